ECO: seed rule, function of the patched RTL
===========================================

The ECO design changes the seed rule: a seed also needs positive energy
(specification, Seed rule of the ECO design). The RTL change is one condition
in the significance lanes (``eco/seed_rule.patch``). ``eco/bench.patch`` adds
three runs to the testbench in a list of their own (``tb/runs_eco.txt``). The
expected output of every case comes from the reference model with its
``positive_seeds`` option, written by ``model/gen_cases.py --positive-seeds``
to ``tests/cases/eco_seed``. That folder holds every earlier case of the
generator with the new rule and the three cases of the new runs
(``seed_grown``, ``seed_negative``, ``seed_edge``).

The target ``eco-bench`` of ``eco/eco.mk``, run as ``make -f eco/eco.mk
eco-bench``, copied ``rtl/`` (with ``LANES = 2``),
``tb/`` and ``tests/cases`` to ``build/eco/src``, applied both patches with
``patch -p1`` and ran every run of ``tb/runs.txt`` and ``tb/runs_eco.txt``
with the simulator through ``tools/simulate.sh``, one at a time, each with
``+cases=tests/cases/eco_seed``. The earlier runs need that folder too,
because the outputs of six of the earlier cases change with the rule
(``workload``, ``full``, ``empty``, ``framing``, ``accum``, ``reload``). The
whole target took 77 seconds. The same recipe with
``ECO_PATCHES=eco/bench.patch``, which leaves the RTL frozen, ran the same
runs on the frozen RTL in a scratch folder.

=====================  ==========  ==============================================
run                    patched     frozen RTL
=====================  ==========  ==============================================
workload               pass, 9 s   fail, output word 186, 25 clusters found for 24
full                   pass, 4 s   fail, output word 1, label of the key
empty,edges            pass, 4 s   fail, output word 24, label of the key
framing                pass, 4 s   fail, output word 118, 25 clusters found for 24
accum                  pass, 4 s   fail, output word 2, another cluster record
growth,bmerge_limits   pass, 5 s   pass, outputs do not depend on the rule
backpressure           pass, 7 s   fail, output word 186 (workload)
tables                 pass, 7 s   fail, output word 186 (workload)
reset_core             pass, 6 s   fail, output word 186 (workload)
reset_bus              pass, 6 s   fail, output word 186 (workload)
reset_both             pass, 5 s   fail, output word 186 (workload)
directed               pass, 5 s   pass, outputs do not depend on the rule
seed_grown             pass, 4 s   fail, output word 0, label of the key
seed_negative          pass, 3 s   fail, output word 0, a cluster where none is
                                   expected
seed_edge              pass, 4 s   fail, output word 0, a cluster where none is
                                   expected
=====================  ==========  ==============================================

Every new run failed on the frozen RTL at its first output word::

  seed_grown     BENCH FAIL cycle 24144: output word 0: expected record 00860a8000d00302, got record 02860a8000d00302
  seed_negative  BENCH FAIL cycle 24158: output word 0: expected status 0000000000000000, got record 01567624019ffc71
  seed_edge      BENCH FAIL cycle 24154: output word 0: expected status 0000000000000000, got record 000503dc014ffce8

In ``seed_grown`` the frozen RTL seeds the negative cell (12,8) of slice 2, so
it takes label 0 ahead of the isolated seed (12,20). In the other two the
frozen RTL sends clusters of negative energy where the ECO design has none.

Event time
----------

The workload's run gives the mean time between status words 8 and 39.

================================  ==============================  ==========  ========
design                            run                             event time  budget
================================  ==============================  ==========  ========
frozen RTL, frozen cases          ``workload``, scratch copy      701.9       812
ECO design, ``eco_seed`` cases    ``workload`` of ``eco-bench``   701.9       812
================================  ==============================  ==========  ========

The budget is 300 + 1024 / L cycles with L = 2, read from the ``ID``
register by the run (``FIGURE lanes 2``). The workload holds 8 negative cells
above four times noise in its 40 events. They change 14 of its 680 output
words and no cycle of its timing. The recipe checks the figure against the
budget::

  event time 701.9 cycles against 812 cycles (L = 2)

Other runs and what was not checked
-----------------------------------

The twelve earlier runs passed on the frozen RTL with the frozen cases in the
same simulator (54 seconds, two at a time), which gave the first row of the
event time table. The fifteen runs of the ECO design also passed in Verilator,
which sign-off uses for the bench (``tb/run_bench.sh`` on a copy with the new
runs added to its list and ``ARGS=+cases=tests/cases/eco_seed``, 7 minutes
41 seconds with its build). Its workload run gave the same 701.9 cycles.

No sign-off check ran on the ECO design. The bench, coverage and mutant
checks read the runs of ``design.json``, which names the frozen RTL and its
twelve runs, and the bench check takes at most twelve runs, while the ECO
design now has fifteen. Coverage of the changed condition was not measured.
Synthesis, layout, equivalence and gate-level runs of the ECO design have
not started.
