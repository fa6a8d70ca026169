Release 1.1: ``make signoff`` from a clean checkout (R2)
========================================================

R2 is one ``make signoff SIGNOFF_THREADS=12 THREADS=8`` in a fresh checkout
of commit ``b02bbc2`` with an empty build folder and an empty home folder, on
the machine alone but for short checks beside its first hour. It rebuilt
both levels of release 1.1 from the RTL, ran the project's own checks, the
whole sign-off of each level under the release bars (``--release``), and
wrote the hand-off views. It ran on 2026-12-25 from 19:00 to 21:38 UTC,
2 hours 37 minutes, its largest process held 22 GB, and it exited 2 because
one step failed: the sign-off of the top (``make signoff: signoff-top
failed``). Every other step passed, the hand-off views (372 MB) included.

Layouts
-------

Both layouts came out bit for bit as the ones built in the working checkout
before (S20 and T28, first digits of the SHA-256 sums):

=============  ==============  ==============  ==============
level          DEF             GDS             netlist
=============  ==============  ==============  ==============
``cfe_slice``  ``ad25f667``    ``47bfbeea``    ``d7ba5ce0``
``cfe_top``    ``816126b2``    ``d1621036``    ``b019d806``
=============  ==============  ==============  ==============

Own checks
----------

=========================================  ===================================================
check (make target)                        result
=========================================  ===================================================
slice through placement (``ci-flow``)      pass
equivalence of the placed slice with RTL   EQUIVALENT
scan chains and scan enable tree           pass; slice 4 chains of 1,962; top chains 0 to 8
                                           of 8,787 or 8,788 (939 or 940 band flops ahead
                                           of four slice chains), chain 9 of 180
flat timing, SS/TT/FF, both modes          pass; setup +15.5 ps at SS, hold +8.5 ps at FF,
                                           port clock difference 5.5 ps
flat timing on bad constraints             fails as it must (setup -454.5 ps)
scan shift, every chain                    pass (slice 4, top 10 chains)
scan shift on a cut chain                  fails as it must, in a slice chain and in a
                                           band segment of top chain 0
control outputs from X after reset         pass (top RTL, slice netlist)
SLVT share                                 slice 0.0%, top 15.9% (9,036 of 56,721) of 25%
channels between slices                    pass, 9.936 um
table-load proof (``proof-tables``)        PASS, abc pdr
=========================================  ===================================================

Whole sign-offs
---------------

=========  ===========================  ============  =========  =====================================
run        configuration                bars          time       verdict
=========  ===========================  ============  =========  =====================================
R2-S       ``signoff/cfe_slice.toml``   release       29 min     ``SIGNOFF PASS cfe_slice: 29 passed``
R2-T       ``signoff/cfe_top.toml``     release       115 min    ``SIGNOFF FAIL cfe_top``: 28 passed, equiv and rtl failed
=========  ===========================  ============  =========  =====================================

R2-S, from its report::

    PASS  drc          3 of 3 items passed, 1229 s
    PASS  gatesim      24 of 24 items passed, 1339 s
    PASS  mutants      2 of 2 items passed, 1617 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +35.0 ps at SS and hold +9.5 ps at FF, 6.6 ps at most on the port
registers' clocks, clock slew 29.0 ps, IR drop 0.96% (6.7 mV) at the top's
landing points, 64.58 mW, DRC 0 violations, LVS clean, coverage 99.2% of
lines and 98.6% of branches, mutants 28 of 30 and 15 of 20 in control, event
time 701.9 cycles. The survivors are those of release 1.0 under new numbers
(``runs/top_12_mutants.rst``), among them 108 (``tbl_ready`` held at 1),
argued in ``runs/top_14_table_load.rst``.

R2-T, from its report::

    PASS  gatesim      24 of 24 items passed, 1472 s
    FAIL  equiv        5 of 6 items passed, 1893 s
            fail macros: 8 of 1208 macro inputs differ from the synthesised netlist: u_slice_4/scan_in[0], u_slice_4/scan_in[1], u_slice_4/scan_in[2], u_slice_4/scan_in[3], u_slice_0/scan_in[0] and 3 more
    PASS  lvs          7 of 7 items passed, 2012 s
    PASS  ir           2 of 2 items passed, 2080 s
    FAIL  rtl          4 of 6 items passed, 2092 s
            error registers: 99 of 16490 registers' next states are undecided, with differences elsewhere: u_bmerge.event_long, u_bmerge.event_short, ...
            fail macros: 8 of 1208 macro inputs differ from the RTL: u_slice_4/scan_in[0], ...
    PASS  mutants      2 of 2 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 5594 s

Every other check passed as well: lock, size, design, structure, placement,
crossings, grid, electrical, parasitics, slack (setup +15.2 ps, hold
+3.0 ps), corners, bench, macros, coverage, power, routing, clocks, exceptions, constrained, sdc, levels (on R2-S), goals and
record. IR drop 1.73% (12.1 mV), 527.3 mW with the slices, DRC 0 violations,
coverage 99.0% and 97.4%, mutants 26 of 30 and 20 of 20.

Cause and fix
~~~~~~~~~~~~~

T28 stitched each of chains 0 to 7 from its ``scan_in`` port through a band
segment into the first slice of its row, so the scan inputs of slices 0 and 4
were driven by band flops instead of the ports that the RTL connects to them.
Equivalence compares a hardened block's inputs in functional mode too, and
only ports can be named as rewired by scan in the [[inserted]] table (a trial
with the slice pins named there was refused: ``[[inserted]] ports:
u_slice_0/scan_in* matches no port of the final netlist``). The chains'
neighbors in the RTL are the slices' scan outputs and the scan output ports,
so the segments now follow the slices, from the last slice's scan output to
the ``scan_out`` port (commit ``9e1a59b``, layout T29). The slices' inputs
then keep the RTL's nets. The balance is the same (8,787 or 8,788 flops on
chains 0 to 8).

T29c (``--only equiv,rtl,crossings,structure,slack,electrical,placement``
on T29, ``-j 8``) passed all seven::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 137 s
    PASS  slack        36 of 36 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 726 s
    figures: ... setup_slack_ns=0.005432 hold_slack_ns=0.010808

and on T29 the scan check (chains 8,787 to 8,788 against a mean of 8,787.1),
the shift check through all ten chains (a cut chain fails as it must) and flat
timing at SS, TT and FF in both modes (setup +13.7 ps at SS, hold +10.5 ps at
FF) pass. A whole run of the top on T29 was not made: it takes about 95
minutes, and the release run of 1.1 with it is the next work.

Not covered
-----------

R2 signs off release 1.1 alone. Release 1.0 is signed off by R1 on its own
commit. No ECO is pending, so the ECO configurations were not run; run E3
took the change stage through the design with no patch
(``runs/eco_04_release_1_1_change_stage.rst``). The memories have a typical
view only, so their timing and power are estimates, as in every run.
