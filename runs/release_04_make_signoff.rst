Release 1.2: ``make signoff`` from a clean checkout (R4)
========================================================

R4 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12 THREADS=8``
in a fresh checkout of commit ``e4d5435`` with an empty build folder, run on
2026-12-26 from 14:33 UTC. Beside it ran short model and document checks of
one thread. It rebuilt both levels of release 1.2 from the RTL (layouts S21
and T31), passed the project's own checks and the whole sign-off of the slice
(R4-S), and started the top's. The top needed two fixes, each found by its
sign-off, and each run again on R4's build with the checkout moved forward:

=======  =========  ==============================================================
run      commit     what ran, and its end
=======  =========  ==============================================================
R4       e4d5435    ``make signoff``: own checks pass, R4-S ``SIGNOFF PASS``;
                    R4-T failed crossings at 142 s and R4 was stopped
R4-T2    9ffc5f5    ``make signoff-top handoff``: ``SIGNOFF FAIL``, 28 passed,
                    failed constrained (``scan_out[9]``)
R4-T3    5b0f0ab    ``make scan-check flat-timing flat-timing-bad own-checks
                    signoff-top handoff`` on the rebuilt top T32: ``SIGNOFF PASS``, 29 passed; exit 0
=======  =========  ==============================================================

R4-T's crossings check found the reset crossing of ``rst_n`` in the shift
mode, which now times ``hclk`` in phase with ``clk``, while the top's
configuration listed it for functional mode alone:

::

   FAIL  crossings    7 of 8 items passed, 142 s
         fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to
         u_reset.u_sync.stage[0] (clk). Mend the design, or list them

Commit ``9ffc5f5`` lists it for both modes. R4-T2 then passed every check but
one: the edit of the constraints that introduced the shift mode's clocks had
dropped the output delay of ``scan_out[9]``.

::

   FAIL  constrained  15 of 19 items passed, 2634 s
         fail output_delay/func: 1 outputs have no set_output_delay: scan_out[9]

Commit ``5b0f0ab`` restores the two lines. The top was rebuilt from synthesis
(T32, with T30's figures at every stage; run record "Release 1.2: layouts
S21, T30, T31 and T32"), and the own checks that read the top's layout ran
again before its sign-off. The slice,
its sign-off R4-S and the own checks of the slice alone stand from R4, since
neither commit changes an input of them.

A first start of R4 on commit ``80b8d82`` was stopped after 12 minutes, when
its scan check and floorplan check reported chain 8 of the top broken after
8,800 flops while the shift simulation passed through it: repair had put a
``CKINVDCx16`` inverter on the chain's tail, which the checks' trace did not
follow. Commit ``e4d5435`` mends the trace and adds a test of it.

All runs used ``--record`` and not the release bars (``--release``, the
Makefile's default). The revision moved the figures that the record check
compares: with ``scan_en`` free in shift, the slice times 40,644 endpoints
against the 32,780 of the record and the top 86,980 against 69,428, far beyond
the 2% that the check allows. R4-S and R4-T3 wrote the new figures into
``runs/signoff.csv``, which is committed with this record. A single clean
``make signoff`` of ``5b0f0ab`` under the release bars has not been made.

Layouts
-------

The slice and T31 came out bit for bit as the ones built in the working
checkout (first digits of the SHA-256 sums of the DEF: S21 ``1130dd44``,
T31 ``52171bb3``); T32's DEF is ``3479992b``.

Own checks
----------

=========================================  ===================================================
check (make target)                        result
=========================================  ===================================================
slice through placement (``ci-flow``)      pass (R4)
equivalence of the placed slice with RTL   EQUIVALENT (R4)
scan chains and scan enable tree           pass on S21 and T32; slice 4 chains of 1,962; top
                                           chains 0 to 8 of 8,800 or 8,801, chain 9 of 180
flat timing, SS/TT/FF, both modes          pass on S21 and T32; setup +18.0 ps at SS, hold
                                           +6.6 ps at FF, port clock difference 9.6 ps at SS,
                                           6.0 ps at FF
``scan_en`` in shift, flat                 SS: +6,074.3 / +233.0 ps against ``clk``,
                                           +6,450.3 / +187.2 ps against ``hclk``;
                                           FF: +7,004.8 / +95.0 ps and +7,170.6 / +81.7 ps
                                           (setup / hold)
flat timing on bad constraints             fails as it must (setup -452.0 ps)
scan shift, every chain                    pass (slice 4, top 10 chains)
scan shift on a cut chain                  fails as it must, in a slice chain and in top
                                           chain 0
control outputs from X after reset         pass (top RTL, slice netlist)
SLVT share                                 slice 0.0%, top 14.9% (8,620 of 57,865) of 25%
channels between slices                    pass, 9.936 um
table-load proof (``proof-tables``)        PASS, abc pdr, 14 s (R4)
=========================================  ===================================================

Whole sign-offs
---------------

=========  ===========================  ============  =========  =====================================
run        configuration                bars          time       verdict
=========  ===========================  ============  =========  =====================================
R4-S       ``signoff/cfe_slice.toml``   --record      19 min     ``SIGNOFF PASS cfe_slice: 28 passed``
R4-T       ``signoff/cfe_top.toml``     --record      stopped    ``FAIL crossings`` at 142 s
R4-T2      ``signoff/cfe_top.toml``     --record      61 min     ``SIGNOFF FAIL``, 28 passed
R4-T3      ``signoff/cfe_top.toml``     --record      54 min     ``SIGNOFF PASS cfe_top: 29 passed``
=========  ===========================  ============  =========  =====================================

R4-S: setup +41.9 ps at SS, hold +12.6 ps at FF, IR drop 0.96% (6.7 mV) at
the top's landing points, 64.60 mW, DRC 0 violations, LVS clean, coverage
99.2% of lines and 98.6% of branches, mutants 28 of 30 (one more proved
equivalent) and 16 of 20 in control, event time 701.9 cycles, 34,867
synthesized cells. The record check is not applicable in a recording run, so
it has 28 checks passed against R3-S's 29. Survivors: 7 and 18 of the whole
draw, 99, 100, 106 and 108 of the control draw.

R4-T2 on T31: setup +8.6 ps, hold +8.5 ps, IR drop 1.73%, 526.8 mW, DRC 0,
coverage 99.0% and 97.3%, mutants 27 of 30 and 20 of 20, 41,361 synthesized
cells.

R4-T3 on T32, from its report::

    PASS  slack        36 of 36 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  gatesim      24 of 24 items passed, 1409 s
    PASS  rtl          7 of 7 items passed, 1457 s
    PASS  mutants      2 of 2 items passed, 2247 s
    PASS  drc          3 of 3 items passed, 2862 s
    SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +12.4 ps at SS, hold +6.6 ps at FF, IR drop 1.73% (12.1 mV) at the
bump plan with the slices at 64.60 mW, 527.0 mW, DRC 0 violations, LVS clean,
coverage 99.0% of lines and 97.3% of branches, mutants 27 of 30 and 20 of 20
in control (survivors 2, 7 and 19, argued before), event time 701.9 cycles,
41,361 synthesized cells, 86,982 timed endpoints. The sign-off of the top ran
from 16:43 to 17:37 UTC, and R4-T3's make, which also wrote the hand-off
views, exited 0.

