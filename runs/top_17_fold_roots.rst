Testbench: folds into roots other than label 0
==============================================

A hand edit of the slice's output unit inverts the condition that advances
the tail of the fold's root queue (``rtl/slice/cfe_output.sv``, the
``if (fold_read)`` that steps ``fold_tail``). The tail then moves in every
cycle without a fold read, so a fold adds the label's word into whatever
root the head slot holds. Every run of the bench passed on this edit.

Cause
-----

Every merged set of the earlier cases has label 0 as its root. Counted with
the reference model over the slice events of all cases, 40 labels are folded,
39 in six slice events of ``growth`` and one in ``candidates``, and every one
goes into label 0. The bench's build starts every register at zero, so a slot
of the root queue that was never written, or one written by an earlier fold,
still names label 0, and the record comes out right. No output could show the
edit under those cases.

Test added
----------

The case ``fold_roots`` (``model/gen_cases.py``, in ``tests/cases``) holds
only lone seeds, clear of the slice edges, which take their labels in row
order. A seed that is not a root names only its root's seed in its neighbor
word, written for the purpose, so its label merges into that root. Over four
events, slices 1, 3 and 6 fold 45 labels, none into label 0. Event 0 of slice
1 and event 1 of slice 6 fold labels 13 to 24 into twelve different roots out
of order, the other slice events fold one to four labels, and a label folded
in two events of a slice in a row gets a new root. Records differ in energy
and position, and every one is sent as a cluster of its own (16, 16, 11 and
13 in the four events), so a word added into any other label changes an
output word. The model test ``test_fold_roots_beyond_label_0`` holds the case
to these properties. The case joins the last run list of ``tb/runs.txt`` and
of every design description.

Runs
----

The bench was built with ``tb/run_bench.sh`` on commit ``2800394`` and on
the same commit with the hand edit, and each build ran every entry of
``tb/runs.txt`` of commit ``9b0f97a``.

==============================  ================  ==========================================
run                             RTL of 2800394    the hand edit
==============================  ================  ==========================================
eleven runs before the last     BENCH PASS        BENCH PASS
last run list without the case  BENCH PASS        BENCH PASS
last run list with the case     BENCH PASS,       BENCH FAIL from output word 0 of
                                cycle 76,929      ``fold_roots`` event 0, 12 errors
==============================  ================  ==========================================

.. code-block:: text

   cycle 68120: case fold_roots
   BENCH FAIL cycle 73748: output word 0: expected record 1041765c04a01210, got record 0041d5040dc035dc
   BENCH FAIL cycle 73749: output word 1: expected record 064174a403d00f0b, got record 124176880580157d
   BENCH FAIL cycle 73750: output word 2: expected record 1441b63403b00e4d, got record 0c4186240430105b

The expected first word is the cluster of slice 1 label 8. The case adds
8,875 cycles to the last run list (76,929 against 68,054), about 1.3 s of
CPU time on the median of five runs each.

Not run
-------

No whole sign-off was run with the case. Release 1.3's sign-off (R6) used
the bench without it, so its coverage and mutant figures do not include it.
The sign-off command's bench, coverage and mutant checks at the top, and its
bench and coverage checks at the slice, run with the case in CI. The case
was not run on the netlists.
