CI in a clean clone after release 1.1 (C5)
==========================================

``.ci/run`` ran in a fresh clone of commit ``1d74404`` with an empty home
folder and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set, on the machine
alone, with the top's mutant check at 12 threads in place of 8
(``CI_MUTANT_THREADS``). It passed in 1,232 s.

=========================================  ==========
step                                       time
=========================================  ==========
125 script and model tests                 119 s
slice bench and coverage (``-j 2``)        420 s
top bench, coverage and mutants            1,225 s
=========================================  ==========

The top's mutant check still sets the time. Its bench grew with the recovery
rounds of the ``tables`` run (120,306 cycles against 117,856), and the last
CI before them took 1,239 s with 8 threads. No run with 8 threads was made on
this commit, so the gain of the extra threads is not measured apart from the
bench's growth. CI stays about half a minute over the 20 minutes it aims at.
While the other groups run, in the first seven minutes, the machine's 15
cores carry about 19 threads.
