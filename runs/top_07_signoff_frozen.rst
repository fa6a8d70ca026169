Top: whole sign-off of the frozen top
=====================================

The whole run T9 (``--record``, ``-j 4``, ``patience = 3``) read the top T8
with the slice S10, both from the frozen RTL of commit ``8e480c5``, after the
slice's own run S11 had passed. It is the first top run to get past the
first ten checks. By 81 minutes in, these had ended:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure, placement, design, crossings, equiv, macros, parasitics,
         electrical, corners, lvs, power, coverage, bench, rtl, routing,
         exceptions, clocks, constrained, sdc
   PASS  slack        36 of 36 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 193.73 % (at most 2), 1.36e+03 mV at clkbuf_leaf_87_clk_band13551 (3.996, 123.39)
         fail drop/VSS: 196.3 % (at most 2), 1.37e+03 mV at clkbuf_leaf_88_clk_band13551 (4.266, 125.82)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed2, ones: %Error: cfe_label_xbar.sv:119:
              Assertion failed in cfe_top_tb.dut.u_u_slice_0.u_xbar.unnamedblk7

IR drop. The run feeds the grid over all of its M9 straps and draws 0.52 W,
of which 0.51 W are the eight slices at the 64.1 mW of their own run. The
solution puts 251,641 of the 263,156 VDD nodes below 0.686 V and the median
node at -0.58 V, so the current reaches the cells through far too little
metal rather than through a grid that is merely thin. The grid generator
warns on every top layout, with the core inset and without it, that channels
on M6 over the band and the north row of slices are left without straps
(PDN-0178). The top grid, and in it the landing of the M9 straps on the
slices' M6 pins, is the next work; no figure of the top's drop stands.

Gate simulation. Every run of the band's netlist (the slices as RTL) stops in
its first cycle on the slice crossbar's check that no two users write one
bank. The slices' ``rst_n`` comes from band registers, which the run starts
at random, so the check sees ``rst_n`` high before any reset has been given.
The check needs a guard that holds it until a reset has been seen, as the
top's own checks already have. That is an RTL change after freeze, with this
report as its reason, and it calls for both whole runs again.

Both misses stand in ``signoff/pending``. Setup at SS and hold at FF pass in
both modes, as do the clocks, the electrical limits, routing and LVS, and the
band's 40,956 cells pass the size check.

The run did not finish: it was stopped with the working session before the
mutant, grid, DRC and levels checks and the record had ended, so T9 left no
whole report. The gate simulation was then repeated on its own (``--only
gatesim`` on T10) with the slice assertions guarded: 24 of 24 runs pass. The grid
work and the next whole run are in the records that follow.
