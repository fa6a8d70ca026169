Top: detailed route shorts at the slices' pins and the band's edges
====================================================================

The third top run (slices balanced on their registers, ``scan_en`` relaxed in
the layout's mode) reached global route at -14.2 ps setup at SS and +10.0 ps
hold at FF, with 81 gcell edges over their derated capacity, all with free
tracks. Detailed routing did not converge: from 9,019 markers after the first
round the count fell to about 2,000 by the fourth and stayed there.

.. code-block:: text

   violation type: Short  srcs: net:_028333_ inst:u_slice_4
       bbox = (37.3010, 119.6160) - (37.3790, 119.6480) on Layer M6
   violation type: Short  srcs: net:_027415_ net:VSS
       bbox = (37.3010, 179.7120) - (37.3790, 179.7440) on Layer M6
   violation type: Short  srcs: net:ing_data[399] net:VSS
       bbox = (0.0000, 124.5690) - (0.0830, 124.5760) on Layer M6

Of the last report's 2,985 markers, 2,855 were shorts, 2,700 of them on M6.
Extraction then refused the layout for its 822 faults, so no repair ran.

Two causes showed in the markers:

- At the slices' port edges (y = 119.6 and 179.7 um) the router reached the
  slices' M5 pins by vias up to M6 inside the slice. The slice's abstract,
  written with every used layer blocked over the whole die, covered its own M5
  pins with the M5 obstruction (from y = -0.023 um), so no wire from the band
  could touch a pin without touching the obstruction.
- At the west and east edges the ``ing_`` and ``out_`` pins had been placed on
  M6 tracks under the band's M6 supply strap pairs, which run out to the die's
  edges (pair from 0.369 um every 5.4 um).

Fixes: the slice's abstract keeps its real shapes within 1.5 um of its edge
and blocks the rest, so its M5 pins are reached on M5 from the band. The top's
floorplan keeps the link and output pins off each M6 strap pair (0.2 um
clear on either side) on both edges.
