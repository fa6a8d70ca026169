Top: whole sign-off of T12, stopped at the DRC
==============================================

The whole run T13 (``--record``, ``-j 8``, ``patience = 3``) read the top T12
with the slice S10 after the slice's run S12 had passed. It was stopped
after 67 minutes, once its routing check had failed, so that the fix could
be laid out and a whole run repeated on it; the DRC had read 99 of its 462
windows by then, and the mutant, levels and record checks had not ended.
What had ended:

.. code-block:: text

   PASS  lock, size, placement, structure, design, parasitics, electrical,
         slack (36 of 36), corners, crossings, grid, equiv, macros, bench, power,
         coverage, lvs, rtl, ir, gatesim (24 of 24)
   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 8 in routing/violations.txt:
              clknet_leaf_1_clk_band13561 and inst:u_slice_0 at 96.336 179.760 um, ...
   N/A   frozen, rebuilt, antenna

IR drop, fed at the 126 bumps of each net with nine points along the strap
under each pad (1,134 points a net), with each slice at the 64.13 mW of S12
and 524 mW in all: 1.69% on VDD (11.9 mV, worst on ``u_slice_5``'s pins at
290.5, 58.3 um) and 1.86% on VSS (13.0 mV, on ``u_slice_4``'s pins at 101.1,
58.5 um), against 2.0%. These figures are read from the solver's own logs in
the run's folder, since the stopped run wrote no report.

Routing. The router's checker, run afresh by the sign-off command, finds
eight end-of-line keep-out markers on M5, two at the clock pin of each of
``u_slice_0``, ``u_slice_1``, ``u_slice_5`` and ``u_slice_6``. Each slice's
``clk`` pin is a 24 nm wide M5 stub, 0.48 um long, at its port edge. At these
four slices the clock leaf (a non-default-rule net, tapered to the default
width at the pin) ran into the stub along M5 across the slice's edge; at the
other four it dropped onto the stub from M6 through a via, and those pass.
The router's own check reported no marker. The route stage now puts an M5
obstruction in front of each slice clock pin, outside the slice, while it
routes (as it does at the memories' pin edges), and removes it after. In a
trial from T12's global route all eight pins are reached from M6, with setup
(+8.7 ps) and hold (+12.3 ps) unchanged; that layout is T14.
