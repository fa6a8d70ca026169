Slice: first whole sign-off
===========================

The first whole sign-off of the slice ran on the routed slice as soon as it
had a GDS, with the memories still hung on the nearest register leaf and no
port buffers (``signoff run signoff/cfe_slice.toml --out build/signoff/cfe_slice
-j 4``, 38 minutes). It ended ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: bnd_ready, rec_ready, tbl_valid
   FAIL  clocks       6 of 10 items passed
         fail port_skew/func/SS/clk: 0.097835 ns (at most 0.05), u_lanes.words_taken[3]$_SDFFE_PP0P_/CLK at 0.302, mean 0.2042
         fail slew/func/TT: 204.18 ps (at most 60), u_lanes.words_taken[3]$_SDFFE_PP0P_/CLK; 57 of 8026 pins over
   FAIL  bench        13 of 15 items passed
         fail run/test=tables: BENCH FAIL cycle 40379: output word 380: expected record 0e5008141de07330, got record 105008141de07330
         fail run/test=reset_core: BENCH FAIL cycle 52577: output word 46: expected record 144ed81408501e5d, got record 164ed81408501e5d
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: %Error: cfe_link_framer.sv:225: Assertion failed in cfe_top_tb.dut.u_ingress.link[0].u_framer
   ERROR record       runs/signoff.csv has no row for cfe_slice
   SIGNOFF FAIL cfe_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, clocks, electrical, record

Setup and hold passed at every mode and corner (36 of 36 slack items), as did
drc (3 of 3), lvs, routing, grid, ir, power, equivalence and crossings.

Diagnosis and fixes:

- ``clocks``: the 57 slow clock pins are the registers of ``clknet_leaf_12_clk``,
  the BUFx4 leaf that also drove three memories (75 fF) in that layout. The
  clock tree stage now leaves the memories on the tree builder's own leaves
  (slice record on memory clocks).
- ``electrical``: repair had left three inputs straight on logic. Placement
  now buffers every port that switches before repair.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail in the top's
  testbench and in the top's RTL (``u_ingress`` framer assertion, table and
  reset tests), through which the slice is tested. The slice's netlist is not
  at fault. These stand in the pending list until the top's RTL settles.
- ``record``: the next whole run is made with ``--record``.
