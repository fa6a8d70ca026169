CI in a clean clone of release 1.3 (C6)
=======================================

``.ci/run`` ran in a fresh checkout of commit ``ab78436`` with an empty build
folder, an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` set, on the machine alone, with the Makefile's defaults
(the top's mutant check at 12 threads). It passed in 921 s, inside the 20
minutes that CI aims at.

=========================================  ==========
step                                       time
=========================================  ==========
131 script and model tests                 50 s
slice bench and coverage (``-j 2``)        302 s
top bench and coverage                     160 s
top mutants                                917 s
=========================================  ==========

The mutant check of the top sets the time, as before. Both levels' early
checks and the equivalence of the placed slice passed in the same run.
