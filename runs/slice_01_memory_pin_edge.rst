Slice: router violations at the register file's pin edge
=========================================================

The first detailed route of the slice (global route with one overflowed
gcell edge that still had free tracks, adjustment 25%) ended with 359
violations after four rounds, and the count no longer fell. The router's
report, by kind:

.. code-block:: text

   violation type: Metal Spacing    181
   violation type: Short             88
   violation type: Lef58EolKeepOut   63
   violation type: Cut Spacing        8
   violation type: Short
       srcs: net:_08507_ net:_08510_
       bbox = (170.6400, 32.5650) - (170.6640, 32.7710) on Layer M5

Every marker lay between x = 170.62 and 170.74 um, the west edge of the
accumulator memory (``fakeregfile_128x64``), and in bands of y around the M6
supply straps. The register file's pins are 24 nm squares on M4, one every
third M4 track, and its M4 obstruction starts 0.1 um inside the edge. A
picture of the route showed the router taking the pins by vias up to the one
M5 track (x = 170.652) that runs over the pin column, where the pins under a
strap pair could not leave on M6. The shorts were between neighbouring pins'
nets on that M5 track.

Fix: while routing, an M5 obstruction 0.1 um wide over the pin edge of every
memory (and 0.04 um outside it) keeps the memory pins to M4, which leaves the
macro westwards on free tracks. The obstruction is taken out before the route
database is written, and again after an ECO route.

=============================  ==========  =========
figure                         before      after
=============================  ==========  =========
router violations              359         0
setup WNS at SS (routed)       not timed   +21.2 ps
hold WNS at FF (routed)        not timed   +11.6 ps
detailed route, wall           19 s        22 s
=============================  ==========  =========

The fakeram memories, whose pins stand every sixth track, routed clean in both
runs.
