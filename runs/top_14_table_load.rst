Top: table load against an event start (F1.0-2)
================================================

A link that has started fewer events than the leader may still start one
after run is cleared. In release 1.0 the ingress counted such a link as quiet
while it stood at an event boundary, so the idle flag could rise, the bridge
could take a table write, and the owed event could start while the word went
to its slice or just after. Slice mutant 107 (``tbl_ready`` held at 1)
survived on exactly this window (``runs/top_12_mutants.rst``). A link falls
an event behind when it loses a last flag, because the long event swallows
its next one, and when ``rst_n`` comes while only some links are inside an
event.

Test
----

The race is built in ``table_race`` (``tb/cfe_top_tb.sv``). In each round
link 3 sends event A without a last flag, so its event B is dropped and the
top drops event B of the other links. After event C link 3 has started one
event fewer than the others. With the other links held after C, the bench
clears run and queues a table write right behind the clear. The write empties
the noise word of the only cell with energy in link 3's event D (cell 37 of
slice 3, energy 0x400, reciprocal 1.0). Link 3 is let go at one offset a
round, counted in ``clk`` cycles from the moment the clear is queued. The
checks follow the specification (section "Run and closing"):

- a write that ends OKAY leaves event D unstarted until run is set again
- event D gives its cluster (record ``00c08ca001100400``, the reference
  model's) when the write ended with ERROR, and no cluster when it ended OKAY
- every round ends with ``rst_n``, so that the next starts with equal counts

A monitor at the ports (``tb/cfe_table_monitor.sv``) watches every run. It
fails a table write that ends OKAY while a link was inside an event or
started one during its data phase, and an event started after a table word
was written with no write of run since.

The sign-off allows twelve bench runs, so the rounds run in ``tables`` at
every second offset from 8 to 30. ``+test=table_race`` runs every offset from
0 to 30 on its own.

Failing run on release 1.0
--------------------------

On release 1.0's RTL (Verilator, ``+test=table_race``) the write ended with
ERROR up to offset 21. From offset 22 on it ended OKAY while link 3 started
its event during the write or after it, with run clear::

  cycle 51852: round 21, link 3 let go 21 cycles after the run clear: table write ERROR, event D     started
  BENCH FAIL table load: hclk cycle 27088: table write ended OKAY, but link 3 started an event at cycle 54224
  cycle 54232: round 22, link 3 let go 22 cycles after the run clear: table write OKAY, event D     started
  BENCH FAIL race round 22: link 3 started event D with run clear after the table write ended OKAY
  cycle 75926: round 30, link 3 let go 30 cycles after the run clear: table write OKAY, event D not started
  BENCH FAIL table load: cycle 75926: link 3 started an event after a table word was written, with run clear since
  BENCH FAIL 18 errors in run table_race

In rounds 22 to 29 the table word went out in the same cycles as the first
words of event D. Every one of these events gave the new table's output, so
the output check alone would not have caught the race on this bench.

The monitor also fails run ``directed`` on release 1.0. Its framing checks
leave link 3 an event behind, a table write ends OKAY once the core is idle,
and link 3 then starts its owed event with run clear::

  BENCH FAIL table load: cycle 21737: link 3 started an event after a table word was written, with run clear since

Fix
---

Once the core is idle with run clear, the ingress closes. It starts no event
until run is set again, a link that owes an event gives it up, and the counts
of started events are cleared. The bridge takes a table word only while the
ingress has been closed for four cycles and the idle flag is still set. The
change to ``rtl/top/cfe_ingress.sv``, ``rtl/top/cfe_ahb_bridge.sv`` and
``rtl/top/cfe_top.sv`` is made on its own, and the runs below were made on a
copy of this branch with it.

An earlier form of the fix held the idle flag low while any link owed an
event. It left the core busy for good after a lost last flag or ``rst_n`` in
mid-traffic, and runs ``directed`` and ``reset_both`` failed on it::

  BENCH FAIL hclk cycle 11551: framing of empty events: idle at the end: STATUS 00000002, bit 0 not 1 after 2000 hclk cycles
  BENCH FAIL hclk cycle 20283: case after random traffic and both resets: idle at the end: STATUS 00000002, bit 0 not 1 after 2000 hclk cycles

Runs after
----------

With the fix the write ended with ERROR up to offset 9, with event D started
and its cluster from the old table, and OKAY from offset 10, with event D held
at the link until run was set and no cluster::

  cycle 23271: round 9, link 3 let go 9 cycles after the run clear: table write ERROR, event D     started
  cycle 25650: round 10, link 3 let go 10 cycles after the run clear: table write OKAY, event D not started
  run table_race passed at cycle 80913

The sign-off's bench check (``--only lock,design,bench``, ``-j 3``) on this
branch's bench, once with the fix and once on release 1.0's RTL:

.. code-block:: text

   with the fix
   PASS  bench        16 of 16 items passed, 164 s
         note: the runs took 122 s in all; over 40 s makes gatesim and mutants slow

   release 1.0
   FAIL  bench        14 of 16 items passed, 165 s
         fail run/test=tables: BENCH FAIL table load: hclk cycle 48521: table write ended OKAY, but link 3 started an event at cycle 97133, ...
         fail run/test=directed: BENCH FAIL table load: cycle 21737: link 3 started an event after a table word was written, with run clear since, ...

=========================  ====================  ====================
run (Verilator CPU time)   release 1.0 RTL       with the fix
=========================  ====================  ====================
table_race, offsets 0-30   FAIL from offset 22   PASS, 8.8 s
tables                     FAIL from offset 22   PASS, 14.1 s
directed                   FAIL (monitor)        PASS, 8.6 s
other ten runs             PASS                  PASS
all twelve runs            --                    90.3 s
=========================  ====================  ====================

The race rounds take ``tables`` from about 10 s to 14.1 s. With the fix the
twelve runs took 122 s in the sign-off check on a loaded machine, far over
the 40 s that it asks for.

Proof
-----

The harness (``formal/table_load_harness.sv``, ``make proof-tables``) keeps
the real ingress with its eight framers and band stages, the real bridge with
both clock sides, and the top's idle register, wired as in the top with the
fix. The rest is abstracted as follows:

- ``clk`` toggles every step. ``hclk`` holds each level for two steps or
  more, so it runs at half the rate of ``clk`` or slower, at any phase.
- ``rst_n`` acts only at the start. ``hresetn`` may come at any time, for
  four ``hclk`` cycles or more.
- The slices' ``tbl_ready`` and ``cin_ready``, the merge's quiet flag, the
  sorter's and egress's busy flags and the slices' ready flags are free
  inputs. ``info_pop`` is free but pops only what was pushed.
- Event data and tags are zero. The framers' word count and credits and the
  band's ready are cut to free values, which covers every event length and
  stall that the real ones allow.
- The framers' two concurrent assertions are not read, since neither Yosys
  front end takes them.

The property is checked at the link ports. A table word taken by a slice
finds no link inside an event or starting one, and no link starts an event
after it until run is set.

=====================  ==================================================
RTL                    result
=====================  ==================================================
with the fix           proved by PDR (``abc pdr``), converged, 19 s, 30 s
                       for the whole ``make proof-tables``
with the fix, cover    a table word taken after a link has started an
                       event is reached at step 31 (smtbmc), so the proof
                       is not vacuous
release 1.0            counterexample at step 63 (PDR, 141 s)
=====================  ==================================================

The counterexample on release 1.0, in ``clk`` cycles: run is set in cycle 5
and cleared in cycle 20. Ready was still granted from the cycle before, so in
cycle 22 links 0, 2, 3, 5 and 7 start events and links 1, 4 and 6 do not,
which leaves those three one event behind. Links 2, 3 and 7 end their events
in cycle 24, and the ingress is quiet from cycle 26. The idle flag rises,
link 6 starts its owed event in cycle 29 with run clear, the bridge takes a
table write on the idle flag of that cycle in cycle 30, and slice 0 takes the
word in cycle 31 while link 6 is inside its event.

On this branch ``make proof-tables`` stops at elaboration, because release
1.0's bridge has no ``tables_open`` port. The counterexample above came from a
copy of the harness in the build folder without the two new connections.

A first form of the harness left both clocks free and allowed ``hresetn``
pulses of one cycle. On release 1.0 it gave a counterexample in 47 steps that
needs ``hclk`` as fast as ``clk`` and a one-cycle ``hresetn``, both outside
the specification. That form was not run on the fix. The proof therefore
holds only for the clock ratio and reset length stated above.

Slice mutant 108
----------------

The release run R2 ran the mutant check of the slice with the new tests
(R2-S, ``SIGNOFF PASS``, 28 of 30 and 15 of 20 caught). The mutant that holds
``tbl_ready`` at 1, numbered 107 in release 1.0's draw and 108 in R2-S's,
still survives. It lets the slice's table port take a word while the slice
holds an event. The fixed top never offers one then: the bridge takes a table
word only when run is clear, the ingress has been closed for four cycles and
the idle flag is set, and the idle flag needs every slice's end words sent and
the boundary merge, sorter and egress empty. The proof above shows that no
link can start an event from the close until the word is taken. That the
slices hold no event while the idle flag is set rests on the flag's
definition and on the bench monitor, not on a proof, since the proof leaves
the slices and the other idle terms free. Mutant 108 is therefore argued
equivalent under the top's protocol, and no test catches it.

Recovery after an ERROR (F1.1-1)
--------------------------------

A write that ends with ERROR because link 3 started its owed event leaves
the core busy, since that event waits in the top for its partners. The
specification of release 1.1 first had software set run until the other links
had sent their next event and clear it again. The rounds of ``table_race``
that end with ERROR now play that recovery: STATUS is read over the bus for
512 ``clk`` cycles and idle must stay low, run is set until the other links
have sent event D, run is cleared, idle must rise within 2,000 ``hclk``
cycles, and the same write must end OKAY. A fifth event per round (E, a
second cell event of link 3) must then read the new table.

With link 3 held at the end of event D, idle rose 6 cycles after the run
clear in every such round. A variant that let link 3 go on to event E during
the recovery's run set failed::

  BENCH FAIL hclk cycle 3497: race round 0: idle after the recovery: STATUS 00000000, bit 0 not 1 after 2000 hclk cycles

Link 3 lost a frame, so each of its events carries the tag of the others'
next event while the counts of started events are equal. At every run clear
its newest event waits for partners that start nothing, and only ``rst_n``,
which clears the counts, ends it. The specification now names ``rst_n`` as the
recovery and keeps the run toggle for a link that has nothing more to send
(review finding F1.1-1; the RTL is unchanged). The rounds alternate: even
rounds play the run toggle with link 3 held, odd rounds let link 3 send E,
require idle to stay low for 1,000 ``hclk`` cycles after the clear, assert
``rst_n``, and require the write to end OKAY and link 3's next event to read
the new table. Holding link 3 at the end of D in an odd round made that
check fail as it must::

  BENCH FAIL race round 1: STATUS reads 00000001 3 hclk cycles after the recovery's run clear, with event E sent on link 3 only

The ``tables`` run plays the rounds at offsets 7 to 29, so its first two
rounds end with ERROR and run one recovery each. In Verilator:

==============  ===================  ====================================
run             cycles before        cycles with both recoveries
==============  ===================  ====================================
table_race      80,913               114,292 (10 rounds with ERROR)
tables          110,989              120,306 (2 rounds with ERROR)
==============  ===================  ====================================

The odd rounds model a link that sends its lost event again after
``rst_n``, to keep the tags in step; a real link may not. Which offsets end
with ERROR depends on the lengths of the rounds before.

Not run
-------

Coverage and gate-level checks ran only in the release runs R2 and R3. No whole sign-off was run on
release 1.0's RTL with these tests. The bench ran only in Verilator, not in the simulator. The proof
covers the ingress and the bridge only. The slices, the merge and the rest of
the idle terms are free in it, and ``rst_n`` after the start is not covered.
The recovery rounds ran in Verilator only, and were not in R3's bench, which
ran on the commit before them.
