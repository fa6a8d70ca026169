CI in a clean clone with the steps side by side
===============================================

``make test`` now runs its four groups side by side: the script and model
tests, the slice's function checks (``-j 2``), the top's function checks and
mutants (``-j 8``), and the slice flow through placement with its checks,
equivalence and the early checks. ``.ci/run`` was run in fresh clones with an
empty home folder and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set.

==============  =======================================  ========  ==========================
commit          beside it                                result    time
==============  =======================================  ========  ==========================
``575360b``     the slice's whole sign-off, an IR run    pass      29 min (mutants 1,730 s)
``1626edc``     the top's DRC and IR runs                pass      22 min (mutants 1,314 s)
==============  =======================================  ========  ==========================

In the second run the 113 script and model tests took 115 s, the slice's
bench and coverage 426 s, and the top's bench, coverage and mutants 1,314 s,
which sets the time. Neither run had the machine to itself, so the times are
upper bounds; no run was made on an idle machine. The top's mutant check
stays the longest step, with its twelve bench runs at 97 s against the 40 s
that the sign-off command advises.
