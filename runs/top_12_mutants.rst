Testbench: surviving mutants after the lane change
==================================================

The slice's ``LANES`` went from 4 to 2, which doubles the significance phase
(workload ``event_cycles`` 701.9). With it, run ``reset_both`` failed on the
RTL in Verilator and in the simulator (seeds 3 and 7 of 16 in the
simulator). The cause was in the testbench. When both resets come in
mid-traffic, a link that stood at an event boundary was moved straight to the
case, and the port took the case's first word in the cycles before the reset
reached it. The word was lost with the reset, so the case's event 0 arrived
with 255 words and was framed short. The links now wait at the case until the
reset is over. No check was changed, and all twelve runs pass on the current
RTL in Verilator (the bench checks below) and in the simulator, ``reset_both``
over seeds 1 to 16.

Survivors before
----------------

The top's mutant check on the current RTL, with the earlier testbench and the
``reset_both`` fix (``--only lock,design,bench,mutants``, ``-j 3``, 33
minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1975 s
         all       86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
         control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
         survivor 2 (all): rtl/slice/cfe_accum.sv:119: '...' stuck at 1 ..., u_slice_2.u_accum.u_gate.enable
         survivor 7 (all): rtl/slice/cfe_output.sv:71: ... rst_n stuck at 1 ..., u_slice_0.u_output.label_valid
         survivor 11 (all): rtl/top/cfe_ingress.sv:62: u_ingress.lag_next[22] stuck at 1 in 'lag_next[k] > 3'd2'
         survivor 19 (all): rtl/common/cfe_sync.sv:27: bit 0 of a constant inverted in 'stage[STAGES-1]', u_reset.u_sync
         survivor 101 (control): rtl/slice/cfe_grower.sv:845: '...' stuck at 1, u_slice_4.u_grower.look_address

The draw is the one of T15. In the mutated netlist, survivor 101 forces
``found`` of bank 0 for the candidate behind the head (``n`` = 1) and leaves
the choice of the entry to the unforced conditions, so with no real match
the look takes entry 0. The slice's draw was not run again before the tests
were written. Its survivors are those of S12 (run records, "Slice: whole
sign-off after the assertion guard").

Tests added
-----------

Each new test was run in the simulator on a hand-edited copy of the RTL and
failed there. The same run of the earlier testbench passes on each copy.

============================  ==========  ========================================  ==========================================
test                          run         hand edit                                 result on the edit
============================  ==========  ========================================  ==========================================
links one event behind        directed    ``start_ok[k][1]`` compares ``lag_next``  link 0 stopped at word 769, expected 513
(run cleared, next event a                against 0 instead of 1
single word), link 0
or link 7 ahead
case ``candidates`` event 0   directed    ``found`` held at 1 for bank 0 and the    output word 0: record energy 0x13904e20,
                                          candidate behind the head (survivor 101)  expected 0x13b04e71
case ``candidates`` event 1   directed    ``parent[94]`` written with bit 5 set     output word 17 differs
                                          (slice mutant 14)
case ``candidates`` event 2   directed    ``data_index`` bit 6 held at 0            status word 50 carries the flag of slice 1
                                          (slice mutant 27)
rst_n window at both edges    reset_core  reset synchronizer of 6 stages            STATUS reads 0 eight clk cycles after
                                                                                    ``rst_n`` fell
STATUS four hclk cycles       reset_bus   the bridge's hclk synchronizer of 6       STATUS read four hclk cycles after
after ``hresetn``                         stages                                    ``hresetn``: 00000000
============================  ==========  ========================================  ==========================================

The case ``candidates`` (``model/gen_cases.py``) writes neighbor words of its
own. Event 0 puts three seeds in every slice. The first grows a chain while
the other two wait as candidates. The head names six empty cells of bank 1,
so its looks hold that bank, and the candidate behind it names a free
boundary cell of bank 1 and then five empty cells of bank 2. With survivor
101, the look at bank 0 takes the first entry, reads the empty cell of bank
0 in the same input word, and the candidate opens without a pop, so the
boundary cell is lost. Event 1 opens label 94 at the 31st growth cell of
slice 0's edge list, whose only neighbor entry is a growth cell of label 0.
Event 2 sets all 94 edge cells of slice 1, with growth cells at entries 64
to 69 that each have a chain of 30 cells to claim, and 34 lone seeds, so
that exactly 128 labels are used. A replay past entry 64 that loses bit 6
reads entries again and opens a candidate twice, and the label overflow
shows in the status word. The directed run loads the case after its other
checks and grew from 7.0 to 9.7 s in Verilator.

The Chevrotain-CFE specification gives ``rst_n`` 8 cycles to act at either
edge (section "Resets"). The window check asserts ``rst_n`` at six phases of
``hclk`` against ``clk`` and reads ``STATUS`` with its address phase on the
third ``hclk`` edge after those 8 cycles, once after the falling and once
after the rising edge. The ``hresetn`` check reads ``STATUS`` with its
address phase on the fifth edge after the release, the first that the
4-cycle bound of the same section covers.

Survivors after
---------------

A first run of the top's check with the new tests (36 minutes) still left
survivor 101. Event 0 had named the free boundary cell as the sixth entry of
the candidate, after a hand edit that forced the condition of entry 5. The
mutated netlist forces only ``found``, so its look took entry 0, and the
event missed it. With the free cell moved to the first entry the case was
written again, and the check was run once more (34 minutes, 127 s for the
twelve runs on a loaded machine):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 2023 s
         all       86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
         control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
         caught 101 (control): rtl/slice/cfe_grower.sv:845: ..., u_slice_4.u_grower.look_address, test=directed
         survivor 2, 7, 11 and 19 (all) as before

The slice's mutant check (``signoff/cfe_slice.toml``, same groups, ``-j 3``,
25 minutes, 115 s for the twelve runs) with the new tests:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1519 s
         all       93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
         control   75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
         caught 14 (all): u_merge.relink_low[5] stuck at 1 in 'memwr_v2' ..., test=directed
         caught 27 (all): rtl/slice/cfe_grower.sv:752: u_grower.data_index[6] stuck at 0, test=directed
         survivor 7 (all): rtl/slice/cfe_table_port.sv:71: 'pending_address[9:8] == 2'(m)' stuck at 1
         survivor 18 (all): rtl/slice/cfe_grower.sv:797: u_grower.cand_snoop[1] stuck at 0 in 'cand_snoop[cand_head]'
         survivor 98 (control): rtl/slice/cfe_output.sv:353: u_output.record_count[6] stuck at 0
         survivor 99 (control): rtl/slice/cfe_output.sv:106: '!label_valid' stuck at 1
         survivor 103 (control): rtl/slice/cfe_output.sv:353: bit 0 of 'record_count + 8'd1' stuck at 1
         survivor 105 (control): rtl/slice/cfe_grower.sv:388: u_grower.ahead_valid stuck at 0
         survivor 107 (control): rtl/slice/cfe_table_port.sv:43: u_tables.tbl_ready stuck at 1

The lane change renumbered the slice's draw (14, 18 and 27 were 15, 21 and
30 in S12), but it holds the same mutants of the grower, the merge unit, the
output unit and the table port.

======================  ====================  ====================
draw                    before                after
======================  ====================  ====================
top, all                26 of 30              26 of 30
top, control            19 of 20              20 of 20
slice, all              26 of 30 (S12)        28 of 30
slice, control          15 of 20 (S12)        15 of 20
======================  ====================  ====================

Arguments for the survivors that stay
-------------------------------------

Top 2 holds the accumulator's clock-gate enable at 1. It is equivalent, and
this was proved. Two copies of ``cfe_accum`` with common inputs, one as
written and one with the enable held at 1 (gated registers written as
registers with a load enable), were compared in SymbiYosys from a reset,
with the unit's own assertion assumed (never a cell and a word request in
one cycle). The read valid, memory read and memory write are equal in every
cycle, and the read word, label and tag, the read address, and the write
address and data are equal whenever their strobe is set. K-induction of
depth 4 proved it in 12 s. The output unit and the divider load the read
word only with read valid. A copy whose enable leaves out stage 3 and the
written words fails the same comparison at step 6.

Top 7 drops the reset of the output unit's ``label_valid``. It is equivalent
for resets of two cycles or more, and this was proved. Two copies of
``cfe_output`` with its divider, one without that reset, share all inputs,
and the merge unit's tables are common inputs that each copy reads at its
own indexes. The run starts in reset, every reset lasts two cycles or more,
and ``result_valid`` is low after a reset cycle (it is the grower's
``hold_valid``, which the reset clears). Under these assumptions every
output is equal in every cycle out of reset, and the lookup of the label
stage while that stage is valid (k-induction of depth 6, 24 s). Without the
assumption on the reset length the comparison fails at step 1. The slice's
reset is ``rst_n`` carried by band registers, and ``rst_n`` is held for at
least 32 cycles.

Top 11 sets bit 1 of ``lag_next`` in the compare ``lag_next > 2``, which
decides a third start. The framer asks for one (``own_starts`` = 2) when it
takes a single-word event while ready is still high from the cycle before.
Following the framer's two-cycle look-ahead, ``own_starts`` = 2 with
``lag_next`` = 1 occurs only in the cycle in which ``run_q`` falls, because
in any later cycle ready was refused a cycle earlier (``start_ok[1]`` is
false at that lag). There the survivor lets the link take one more word,
which the RTL also does for that link when the clear lands one cycle later.
The clear crosses from ``hclk`` through a synchronizer and the interface
specification (section "Registers") gives it no cycle, so no test at the
ports can tell the two apart. This was argued, not proved. The new check
with links one event behind tests the limit itself.

Top 19 takes one stage from the reset synchronizer. Both edges of ``rst_n``
then act one cycle earlier (the ports fall after 2 cycles instead of 3, and
the last slice leaves reset after 4 instead of 5), inside the 8-cycle window
that the new check covers at both edges. A test that fails it would need a
minimum latency, which the specification does not give. The lost stage is a
metastability risk that no simulation shows.

Slice 7 sends the table port's neighbor write strobe to every neighbor
memory. A memory writes only with its enable, which is set for the addressed
memory or for a read. The table port's assertion that no read comes while a
table word is pending held in all twelve runs, and the bridge sends table
words only while the core is idle with run clear. This was argued, not
proved.

Slice 18 (the snoop of the candidate behind the head held at 0) and slice
105 (``ahead_valid`` held at 0) change cycles only. The snoop only lets an
owned head leave a cycle earlier, since the head cannot open before the
growth in flight has settled, and a lost stored read-ahead makes a pop read
its neighbor word again. A logger bound to every slice (build folder only)
listed each boundary and record word that moved, in all twelve runs, on the
RTL and on a hand-edited copy of each. The words and their order are the
same in every run but ``reset_core`` (both) and ``reset_both`` (105), where
the resets cut the streams at other points because the slices run a few
cycles apart. All runs pass on both copies.

Slice 98 and 103 change the record count of the record status word, which
does not reach the top's ports. The band stage carries bits 53:0 of the
word, and the boundary merge reads only bit 54 and bits 20:16 (the flags) of
a status word, and bits 52:46, which a status word holds at zero. No test of
this testbench can see them.

Slice 99 lets the boundary status push ignore ``label_valid``. ``released``
rises two cycles after the grower's walk has ended, when the label stage is
already empty. It falls with the status push before the next event's walk
can give a label, since that event's growth waits for the record status
word, which waits for the boundary status word whenever the event has a
boundary label. With no label, nothing holds the push. A check bound into
``cfe_output`` (build folder only) found ``label_valid`` clear whenever
``released`` was set, in all twelve runs, with ``released`` set for up to
1,530 cycles in run ``tables``.

Slice 107 lets the table port take a word while its slice is busy. It stays
open. The bridge offers a word only when the core is idle with run clear, so
this shows only if a link that may still start an event after run was
cleared starts it in the few cycles between the idle flag and the slice
taking the word. Which table such an event sees is not defined, and no test
was written.

Not run
-------

The slice's mutant check was not run before the tests, and its earlier
survivors come from S12. The hand-edited copies ran in the simulator on the
runs named above, not on all twelve, and the proofs and checkers of the
arguments stay in the build folder. No test was written for slice survivor
107. Coverage and gate-level simulation were not run with the new tests.
The twelve runs now take 97 s in Verilator at the top (94 s before) and
115 s in the slice's check, well over the 40 s that the sign-off asks for,
which slows its gate-level and mutant checks. The copy of case
``candidates`` under the seed rule of the late change
(``tests/cases/eco_seed/candidates``) was written again from the generator,
since event 0 changed after it had been made. It gives the same expected
output, because all energies of the case are positive.
