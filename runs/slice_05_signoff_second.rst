Slice: second whole sign-off
============================

The second whole run (``--record``, 36 minutes at ``-j 4``) read the slice
with the memories on the tree builder's leaves and every port buffered. It
ended ``SIGNOFF FAIL`` with 23 checks passed, among them clocks, electrical,
slack, routing, drc, lvs, ir and power:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       ...
   FAIL  bench        13 of 15 items passed
         fail run/test=tables: BENCH FAIL cycle 40379: output word 380
         fail run/test=reset_core: BENCH FAIL cycle 52577: output word 46
   ERROR coverage     run test=tables of cfe_top_tb does not pass
   ERROR mutants      with no mutant on, run test=tables of cfe_top_tb does not pass on the RTL
   FAIL  gatesim      0 of 24 items passed
         [0] %Error: cfe_link_framer.sv:225: Assertion failed in cfe_top_tb.dut.u_ingress.link[0].u_framer
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   setup_slack_ns=0.036759 hold_slack_ns=0.010231 cell_area_um2=6386.1 power_mw=64.374

What fails lies outside the slice's layout. The slice is tested through the
top's testbench, and the two failing tests and the coverage and mutant runs
that need them fail on the RTL. Every gate simulation stops at time 0 on the
top framer's credit assertion, which a random start state trips before
``rst_n`` is first asserted. These rows stand in ``signoff/pending`` until the
top's RTL and testbench, which are being reworked, settle. With them the next
whole run ends ``SIGNOFF OPEN``.

=================================  ==============  ==============
item                               first run       second run
=================================  ==============  ==============
electrical port_buffers            3 ports         pass
clocks, slew at TT                 204 ps          pass (at most 60)
clocks, port skew at SS            98 ps           pass (at most 50)
setup slack                        +34 ps          +36.8 ps
hold slack                         pass            +10.2 ps
drc                                pass            pass
=================================  ==============  ==============
