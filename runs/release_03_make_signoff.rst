Release 1.1: ``make signoff`` from a clean checkout (R3)
========================================================

R3 is one ``make signoff SIGNOFF_THREADS=12 THREADS=8`` in a fresh checkout
of commit ``f506684`` with an empty build folder. Beside it ran short
checks and testbench builds of at most four threads. It rebuilt both levels of release 1.1 from the RTL,
ran the project's own checks, the whole sign-off of each level under the
release bars (``--release``), and wrote the hand-off views. It ran on
2026-12-25 and 26 from 22:27 to 01:02 UTC, 2 hours 34 minutes, its largest
process held 21 GB, and it exited 0. Commit ``f506684`` differs from R2's
``b02bbc2`` by the top's scan stitching (layout T29, ``runs/release_02_make_signoff.rst``),
the documents, and the removal of the two pending rows that R2-T's failures
had left.

Layouts
-------

Both layouts came out bit for bit as the ones built in the working checkout
before (S20 and T29, first digits of the SHA-256 sums):

=============  ==============  ==============  ==============
level          DEF             GDS             netlist
=============  ==============  ==============  ==============
``cfe_slice``  ``ad25f667``    ``47bfbeea``    ``d7ba5ce0``
``cfe_top``    ``3df7d4e9``    ``0a50779d``    ``2048c1d6``
=============  ==============  ==============  ==============

Own checks
----------

=========================================  ===================================================
check (make target)                        result
=========================================  ===================================================
slice through placement (``ci-flow``)      pass
equivalence of the placed slice with RTL   EQUIVALENT
scan chains and scan enable tree           pass; slice 4 chains of 1,962; top chains 0 to 8
                                           of 8,787 or 8,788 (four slice chains, then 939 or
                                           940 band flops), chain 9 of 180
flat timing, SS/TT/FF, both modes          pass; setup +13.7 ps at SS, hold +10.5 ps at FF,
                                           port clock difference 14.7 ps at SS
flat timing on bad constraints             fails as it must (setup -456.3 ps)
scan shift, every chain                    pass (slice 4, top 10 chains)
scan shift on a cut chain                  fails as it must, in a slice chain and in top
                                           chain 0
control outputs from X after reset         pass (top RTL, slice netlist)
SLVT share                                 slice 0.0%, top 13.8% (7,812 of 56,702) of 25%
channels between slices                    pass, 9.936 um
table-load proof (``proof-tables``)        PASS, abc pdr, 46 s
=========================================  ===================================================

Whole sign-offs
---------------

=========  ===========================  ============  =========  =====================================
run        configuration                bars          time       verdict
=========  ===========================  ============  =========  =====================================
R3-S       ``signoff/cfe_slice.toml``   release       29 min     ``SIGNOFF PASS cfe_slice: 29 passed``
R3-T       ``signoff/cfe_top.toml``     release       113 min    ``SIGNOFF PASS cfe_top: 30 passed``
=========  ===========================  ============  =========  =====================================

R3-S signed off the same layout as R2-S with the same figures: setup
+35.0 ps at SS, hold +9.5 ps at FF, IR drop 0.96% (6.7 mV) at the top's
landing points, 64.58 mW, DRC 0 violations, LVS clean, coverage 99.2% of
lines and 98.6% of branches, mutants 28 of 30 and 15 of 20 in control, event
time 701.9 cycles.

R3-T, from its report::

    PASS  equiv        6 of 6 items passed, 260 s
    PASS  slack        36 of 36 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 1544 s
    PASS  lvs          7 of 7 items passed, 1668 s
    PASS  rtl          7 of 7 items passed, 2102 s
    PASS  ir           2 of 2 items passed, 2263 s
    PASS  mutants      2 of 2 items passed, 3392 s
    PASS  drc          3 of 3 items passed, 5616 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +5.4 ps at SS and hold +10.8 ps at FF, clock slew 31.3 ps, port skew
8.9 ps, IR drop 1.73% (12.1 mV) at the bump plan with the slices at
64.58 mW, 526.7 mW in all, DRC 0 violations, LVS clean, coverage 99.0% of
lines and 97.4% of branches, mutants 26 of 30 and 20 of 20 in control. The
four survivors are those argued in ``runs/top_12_mutants.rst``. The record
check held every figure within its tolerance of ``runs/signoff.csv``, which
keeps T28's (setup +15.2 ps there; 2% of the period is 20 ps).

Against R2-T, equivalence and the RTL check now pass: the slices' scan inputs
keep the RTL's nets, since the band segments follow the slices. Setup at SS
moved from +15.2 to +5.4 ps with T29's stitching and routing (the flow's own
timing reads +13.4 ps on T29, and flat timing +13.7 ps).

Not covered
-----------

R3 signs off release 1.1 alone. Release 1.0 is signed off by R1 on its own
commit. No ECO is pending, so the ECO configurations were not run. The
commits after ``f506684`` add the metal-only change stage and its rehearsal
(``runs/eco_05_metal_rehearsal.rst``), the recovery rounds of the testbench
and the documents; none of them changes what ``make signoff`` builds, and the
bench change was run by CI's function checks and the metal slice's
sign-off, not by a second release run. The memories have a typical view
only, so their timing and power are estimates, as in every run.
