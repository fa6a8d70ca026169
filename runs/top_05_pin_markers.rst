Top: router markers at the slices' pins
=======================================

The routed top T4 keeps 24 router markers, three on each slice, always on the
pins ``rec_data[45]``, ``rec_data[50]`` and ``rec_data[53]``. Each is a Metal
Spacing marker on M5 beside the pin, for the whole pin length (0.024 x 0.48 um).

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_017893_ inst:u_slice_0
       bbox = (117.2400, 179.2800) - (117.2640, 179.7600) on Layer M5

The slice's abstract keeps its real shapes within 1.5 um of the edge, bloated
and merged, so along the port edge M5 is one obstruction with a hole for each
pin. The top reaches most pins on M5 from the band, a wire of the pin's own
width. For these three pins it dropped a via from M4 (``VIA45`` at
``(117.228, 179.292)``), which runs in the 0.19 um strip along the slice's
edge that the abstract leaves open on M4, and the via's M5 pad is wider than
the hole.

Two ECO rounds on the routed database were tried and undone:

====================================================  =======================================
change                                                markers after the detailed route
====================================================  =======================================
slice outlines closed to M1 to M4, the 24 nets        32, among them shorts on M6
routed again
slice outlines closed to M1 to M4 and M6, the same    139 (57 on M5, 82 on M6)
nets routed again
====================================================  =======================================

With the open strips closed, the router still reaches the pins by vias, now
from M6, and the crowded band around the three pins gets worse. The markers
stand in the pending list. The cure lies in the abstract or in the slice's
own pin escape: pins that the top can reach only by a straight M5 wire need
room on M5 beside them, or the abstract must give the pin's own wire as part
of the pin. Whether the merged GDS has a real spacing fault there is judged by
the sign-off's drc check on the top.
