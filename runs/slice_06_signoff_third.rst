Slice: third whole sign-off
===========================

The third whole run (S9, ``--record``, 59 minutes at ``-j 4``) read the
routed slice S7 with the top's RTL and testbench of commit ``1fcf77c``, whose
assertions hold from a legal state on. The testbench, coverage and the gate
simulation now pass, and 25 checks pass in all:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row cfe_slice:gatesim:*: remove the row
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL cfe_slice (not signed off): 25 passed; failed: mutants, gatesim

The gate simulation's pending row is gone. Five drawn mutants survived: the
table port's neighbor-write bank select, a bit of the merge table's relink
value, two compares in the grower's candidate stage and a bit of its data
index. Eight control mutants survived, among them the output unit's record
count and the table port's ready. These stand until sharper tests are
written, and the draw changes with the RTL of the next run.

======================  ==============  ==============  ==============
item                    S5 (first)      S8 (second)     S9 (third)
======================  ==============  ==============  ==============
checks passed           --              23              25
setup slack             +34 ps          +36.8 ps        +36.8 ps
hold slack              pass            +10.2 ps        +10.2 ps
bench                   fail            fail            pass
coverage                error           error           pass
mutants caught          --              --              25 of 30
======================  ==============  ==============  ==============
