Top: first whole sign-off
=========================

The first whole sign-off of the top (``signoff run signoff/cfe_top.toml --out
build/signoff/cfe_top -j 4``, with ``patience = 3``) started once the slice's
second run had ended. At the end of the working session it had been running
for about 35 minutes and had reported ten checks; it had not reached timing,
routing, drc, lvs or the function checks, and its verdict is not known.

.. code-block:: text

   PASS  placement, design, equiv, crossings, lock
   FAIL  size         1 of 2 items passed
         fail cells: 60784 cells (at most 42000), buffers and ties aside; 28000 planned
   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]

The synthesized band is 60,784 cells against 1.5 times the planned 28,000;
the boundary merge holds 17,666 of the top's 17,846 registers. That is a
matter of the RTL and the plan, and stands in the pending list. The bridge
reads only HTRANS[1], which an AHB-Lite slave may do; the configuration now
lists ``ahb_htrans[0]`` under ``[[allow]]`` with that reason.

Memory rose to 37 GB while four proof jobs of the rtl check ran together,
and fell again once they had ended.

Expected from the layout, and to be confirmed by the run: the 24 router
markers at slice pins (routing), and the levels check, since the slice's own
run did not pass.
