CI in a clean clone
===================

The landing checks (``make test``) were run in a fresh clone with an empty
home folder, in two parts: the first clone ran the whole target up to the
mutants, and a second clone of the next commit ran ``ci-flow``,
``equivalence-slice`` and ``early``.

==========================================  ======================================  =========
step                                        result                                  time
==========================================  ======================================  =========
model and script tests                      59 passed                               14 s
slice: lock, design, bench                  PARTIAL, 3 checks passed                2 min
top: lock, design, bench                    bench 16 of 16, runs 42 s in all        2 min
top: mutants                                23 of 30 drawn caught (26 needed),      20 min
                                            control mutants passed
slice flow through placement and checks     PASS (constraints, macros, supplies,    4 min
                                            floorplan check)
equivalence of the placed slice             EQUIVALENT                              2 min
early checks, slice DEF and top netlist     PARTIAL, lock, constrained,             4 min
                                            exceptions and sdc passed
==========================================  ======================================  =========

The mutant draw was run a second time on an idle machine with the same
result, so the survivors are not an effect of load:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1445 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         note: survivor 5 (all): rtl/slice/cfe_merge.sv:91: u_slice_5.u_merge.relink_high[0] stuck at 0

Several survivors sit in logic that the cases reach rarely. Merges happen
only behind a frontier drop, since with a symmetric neighbor table a cluster
claims every connected cell before the next one opens, so the merge table's
relink compare is exercised by few events. The item stands in the open list
until sharper tests are written.

The early check of the top first needed the routed slice's timing view,
which put the slice's clock tree and routing into every CI run. The top is
now synthesized for these checks with the slice as a black box of its RTL
ports, and the step takes minutes.
