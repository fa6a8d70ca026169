Release 1.3: ``make signoff`` from a clean checkout (R5, R6)
============================================================

Release 1.3 changes the top's boundary merge alone. A group's weight sum and
its column and row moments wrapped beyond 128 records of weight 2,047
(review finding F1.2-3). The group slot now keeps them in 19, 29 and 28 bits
and the divider takes the 19-bit sum. The directed run ``group_weight``
(136 records, weight sum 278,392) fails on release 1.2 with the wrapped word
and passes on the revision:

::

   BENCH FAIL cycle 65188: group_weight event 0: first word 003ffb83f787ffff (weight 16248,
     saturated 1, column 736, row 511, slice 0, label 0), expected 00305837fff7ffff
     (weight 16383, saturated 1, column 525, row 261, slice 0, label 0)

The slice's inputs did not change, so it came out as layout S21 again. The
top was rebuilt from synthesis as T33 (run table), with the same figures in
the working checkout and in both clean runs (first digits of the SHA-256 sum
of the DEF: S21 ``1130dd44``, T33 ``4b01953a``).

R5: the record check
--------------------

R5 is one ``make signoff SIGNOFF_THREADS=12 THREADS=8`` in a fresh checkout
of commit ``3373886`` with an empty build folder, under the release bars,
from 20:33 to 21:55 UTC. Every own check passed and the slice ended
``SIGNOFF PASS`` (29 checks). The top passed every check but the record:

::

   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 17432, recorded as 17382 (within 0.02)
   SIGNOFF FAIL cfe_top (not signed off): 29 passed; failed: record

The record holds the endpoints that the exceptions cover to the exact count.
The shift mode's multicycle paths from ``scan_en`` reach every scan flop, and
the revision adds 50 flops (three bits in each of the 16 group slots and two
in the divider), so the count rose by exactly that. No exception changed.
``signoff run signoff/cfe_top.toml --only exceptions --record`` on T33 renewed
the three figures of that check in ``runs/signoff.csv``, and R6 ran again from
a clean checkout of the commit that holds them. Every other figure lay within
the record's bars: setup +11.0 ps against +12.4 ps recorded, hold +4.0 ps
against +6.6 ps, 41,705 synthesized cells against 41,361, 87,232 timed
endpoints against 86,982.

R6: the release run
-------------------

R6 is the same ``make signoff SIGNOFF_THREADS=12 THREADS=8`` in a fresh
checkout of commit ``e926367`` with an empty build folder, under the release
bars, from 22:37 to 23:56 UTC. It rebuilt S21 and T33 (the same DEF sums),
passed every own check and ended ``SIGNOFF PASS`` at both levels; its make
exited 0 after writing the hand-off views.

Own checks
----------

=========================================  ===================================================
check (make target)                        result in R5 and R6
=========================================  ===================================================
slice through placement (``ci-flow``)      pass
equivalence of the placed slice with RTL   EQUIVALENT
scan chains and scan enable tree           pass; slice 4 chains of 1,962; top chains 0 to 8
                                           of 8,806, chain 9 of 180; 859 scan_en buffers
flat timing, SS/TT/FF, both modes          pass; setup +11.8 ps at SS, hold +5.9 ps at FF,
                                           port clock difference 28.3 ps at SS, 11.4 ps at FF
``scan_en`` in shift, flat                 SS: +6,188.8 / +177.7 ps against ``clk``,
                                           +6,664.5 / +309.9 ps against ``hclk``;
                                           FF: +7,063.5 / +74.1 ps and +7,260.2 / +152.5 ps
                                           (setup / hold)
flat timing on bad constraints             fails as it must (setup -458.2 ps)
scan shift, every chain                    pass (slice 4, top 10 chains)
scan shift on a cut chain                  fails as it must, in a slice chain and in top
                                           chain 0
control outputs from X after reset         pass (top RTL, slice netlist)
SLVT share                                 slice 0.0%, top 12.4% (7,380 of 59,421) of 25%
channels between slices                    pass, 9.936 um
table-load proof (``proof-tables``)        PASS, abc pdr
=========================================  ===================================================

Whole sign-offs
---------------

======  ===========================  ==============  =======  ==========================================
run     configuration                bars            time     verdict
======  ===========================  ==============  =======  ==========================================
R5-S    ``signoff/cfe_slice.toml``   release         20 min   ``SIGNOFF PASS cfe_slice: 29 passed``
R5-T    ``signoff/cfe_top.toml``     release         55 min   ``SIGNOFF FAIL``, 29 passed, failed record
R5-X    ``signoff/cfe_top.toml``     --only          41 min   ``PARTIAL``, exceptions pass, recorded
                                     exceptions
                                     --record
R6-S    ``signoff/cfe_slice.toml``   release         19 min   ``SIGNOFF PASS cfe_slice: 29 passed``
R6-T    ``signoff/cfe_top.toml``     release         53 min   ``SIGNOFF PASS cfe_top: 30 passed``
======  ===========================  ==============  =======  ==========================================

R6-T, from its report::

    PASS  mutants      2 of 2 items passed, 2385 s
    PASS  exceptions   3 of 3 items passed, 2893 s
    PASS  drc          3 of 3 items passed, 3173 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two runs gave the same figures at each level:

===========================  ===================  ===================  ===================
figure                       slice (R6-S)         top (R6-T)           top, release 1.2
                                                                       (R4-T3)
===========================  ===================  ===================  ===================
setup at SS                  +41.9 ps             +11.0 ps             +12.4 ps
hold at FF                   +12.6 ps             +4.0 ps              +6.6 ps
IR drop                      0.96%                1.73%                1.73%
power at TT                  64.60 mW             526.8 mW             527.0 mW
coverage, lines / branches   99.2% / 98.6%        99.0% / 97.4%        99.0% / 97.3%
mutants, all / control       28 of 30, 16 of 20   27 of 30, 20 of 20   27 of 30, 20 of 20
synthesized cells            34,867               41,705               41,361
timed endpoints              40,644               87,232               86,982
DRC, LVS                     0, clean             0, clean             0, clean
===========================  ===================  ===================  ===================

Survivors: at the top 2, 7 and 19 of the whole draw, as in release 1.2; in
the slice 7 and 18 of the whole draw and 99, 100, 106 and 108 of the control
draw. The top's hold slack at FF fell by 2.6 ps against T32, within the
record's bars; the flat hold at FF is +5.9 ps. The RTL simulation of the
bench took 73.5 s of R6-T's run, against the 40 s that the sign-off command's
guide gives for all runs together.

Not run: the ECO targets and the metal-only stage, which stay outside
``make signoff``, and a timed CI run in a clean clone.
