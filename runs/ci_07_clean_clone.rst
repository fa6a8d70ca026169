CI in a clean clone with the fold case (C7)
===========================================

``.ci/run`` ran in a fresh clone of commit ``a4abc5a`` with an empty build
folder and an empty home folder, on the machine alone, with the Makefile's
defaults (the top's mutant check at 12 threads). It passed in 1,106 s, inside
the 20 minutes that CI aims at but 185 s longer than C6.

=========================================  ==========
step                                       time
=========================================  ==========
132 script and model tests                 67 s
slice bench and coverage (``-j 2``)        428 s
top bench and coverage                     198 s
top mutants                                1,099 s
=========================================  ==========

The sign-off command reported the bench runs at 150 s (slice) and 143 s (top)
in all, where R6-T read 73.5 s. The case ``fold_roots`` adds 8,875 cycles
(about 1.3 s) to one run of twelve, so it accounts for little of the rise. The
mutant check caught 27 of 30 of the whole draw and 20 of 20 in control, with
survivors 2, 7 and 19 as before. Coverage stayed at 99.0% of lines and 97.4%
of branches at the top and 99.2% and 98.6% at the slice. Both levels' early
checks and the equivalence of the placed slice passed in the same run.
