Top: routed band and the balance on the slices' registers
==========================================================

With the slice's abstract keeping its edge detail and the link and output
pins off the M6 straps, the fourth top run routed in one pass: 24 router
markers remained, all ``Metal Spacing`` on M5 at slice pins, against 2,855
shorts before.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_018313_ inst:u_slice_4
       bbox = (117.2400, 119.4000) - (117.2640, 119.8800) on Layer M5
   violation type: Metal Spacing
       srcs: net:_017893_ inst:u_slice_0
       bbox = (117.2400, 179.2800) - (117.2640, 179.7600) on Layer M5

Each marker covers one slice pin exactly (0.024 x 0.48 um): the top's wire on
the pin stands beside the slice's own wire to that pin, which the abstract
gives as an obstruction. In the merged layout the two are one net. They stand
in the pending list until the abstract leaves the pins' own wiring out.

The tree builder balanced the slices' clock pins on the clock tree path of
their views (186 to 213 ps at SS), so the band's registers, those facing a
slice included, are clocked at the slices' register latency (design review
finding DR-8): at SS the slices' pins are reached at 279 ps and the band's
registers up to 511 ps. Flat timing of both routed netlists with the SPEF of
each level, one corner a session, confirms the balance:

===========================================  =========  =========
figure                                       SS         FF
===========================================  =========  =========
setup WNS, all paths                         +3.3 ps    +152.2 ps
hold WNS, all paths                          +30.3 ps   +10.3 ps
setup WNS, paths through a slice's pins      +32.0 ps
hold WNS, paths through a slice's pins                  +10.3 ps
===========================================  =========  =========

===============================  ===============
top, final stage                 value
===============================  ===============
setup WNS at SS                  +0.9 ps
setup TNS                        0
hold WNS at FF                   +12.3 ps
overflow at global route         57 edges, none short of tracks
router markers                   24
cell area                        12,296 um2
cells                            77,713, SLVT 14,668 (19%)
ECO rounds                       0 (nothing missed at the ECO's margins)
===============================  ===============

The worst setup paths are ``ing_data`` inputs on the west edge (+0.9 ps), and
the ``scan_in`` and ``scan_out`` paths between the north pins and the south
row's slices, which cross the die in 250 ps of wire.
