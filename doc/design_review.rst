Design review
=============

The plan was reviewed against the statement of work by reviewers who had no
part in it. Each finding below came with a concrete failing case. The plan was
then fixed, and the specification and the physical plan carry the fixes. The
last column names the test or run that covers the finding. A run named there
that has not yet passed is listed as open in the README.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A seed at slice 0 (10,31) with growth cells at slice 1 (10,0..2) and no
       seed in slice 1: slice 1 never labels them and the top reports the seed
       alone. Two clusters that touch across an edge only through boundary
       cells were joined.
     - high
     - Slices open provisional clusters at unclaimed edge cells. Boundary
       labels carry the class. The top joins only growth-or-higher cells and
       drops groups without a real seed.
     - Case ``edges`` (testbench run ``edges``). Model test comparing the
       hierarchy with a flat clustering of the sector on random events.
   * - DR-2
     - An event with no seed leaves nothing marked last on the output port, so
       the trigger link assigns the next event's clusters to it.
     - high
     - Every processed event ends with one status word, also when empty.
     - Case ``empty``: one status word per event, counted.
   * - DR-3
     - Bank by index mod 4 puts three neighbors of cell 100 in bank 1, so the
       write-back lands in the eighth cycle.
     - high
     - Bank ``(row + column) mod 4`` at address ``index / 4``. At most two
       neighbors share a bank and the write-back lands in the sixth cycle.
     - Assertion on the pop-to-write-back distance of uncontended pops in the
       grower. Case ``growth`` (seed pop with six unclaimed neighbors).
   * - DR-4
     - Energy, weight and two weighted positions need about 72 bits, and a
       record without its weight sum makes the top divide by zero for a part
       of +100, -60, -60, -60 joined to +80.
     - medium
     - A 64-bit accumulator word with a stated exact range and a saturation
       flag. Records carry their weight sums, and weights are never zero.
     - Case ``accum`` (weight sums of 2047, 2048 and far beyond, wrapping
       energies, the opposite-sign join).
   * - DR-5
     - Link 3 loses a last flag, or ``rst_n`` hits while link 0 is at word
       100. The slices stay out of step for good.
     - high
     - Event tags on every link. The ingress frames every event to 256 words
       with short and long flags. The top compares tags and realigns.
     - Case ``framing``. Testbench run with a core reset in mid-traffic,
       checking realignment within one event.
   * - DR-6
     - Software clears run and writes a neighbor table while slice 7 still
       grows its last event.
     - high
     - Run lives in the ``clk`` domain, reset only by ``rst_n``. A table write
       gets ERROR unless run is clear and the core is idle, and ends only when
       the slice has taken the word.
     - Testbench run ``tables``: writes during a long event get ERROR until
       idle, then OKAY.
   * - DR-7
     - The first AHB write after ``hresetn`` rises is lost behind a
       synchronizer.
     - high
     - The bridge uses ``hresetn`` directly, timed against ``hclk``.
     - Testbench reset runs: an access in the first cycle after ``hresetn``
       alone, ``rst_n`` alone and both.
   * - DR-8
     - The clock trunk balanced slice pins, not slice registers, so about
       1,160 band-to-slice paths see the slice's insertion delay as skew.
     - medium
     - The band's slice-facing registers are balanced to the slice's register
       latency, which is a slice budget at SS and FF.
     - Flat timing at SS and FF across both levels, and the count of hold
       buffers in the top (both after the clock tree is built).
   * - DR-9
     - The top's own logic is above its 14,000-cell estimate.
     - medium
     - One ingress pipeline stage only where a hop misses the period. The top
       is counted at its first synthesis and the plan corrected from that.
     - First synthesis of the top, recorded in the run table.
   * - DR-10
     - Two stacked 42 um macros and a 25 um strip fill 109 of 110 um with no
       room for the 2 um keep-out.
     - low
     - Slice about 140 x 112 um, recomputed from the first synthesis at 52%.
     - Floorplan check in CI (utilization, keep-outs, macro placement).

Findings of the second review
-----------------------------

These cases were found by reading the plan and the statement of work. Each
was worked against the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Run is cleared while link 0 has started event 6 and link 1 is still in
       event 5. Each link stops at its own boundary, slice 1 never gets event
       6, the top waits for ever and idle never rises.
     - high
     - While run is clear a link starts an event only if it has started fewer
       than the link that has started most. All links stop after the same
       event. Release 1.2 counts the events that the tag check decides
       instead (F1.1-4).
     - Testbench run ``tables``: run cleared with links one event apart, then
       idle and a table write.
   * - R2-2
     - Slice 0 (10,31) is boundary and (11,31) growth, slice 1 (11,0) is a
       seed. Opening provisional clusters in index order gives (10,31) a
       cluster of its own, which is later dropped, so its energy is lost.
     - medium
     - Provisional clusters open first at unclaimed growth-or-higher edge
       cells and grow, and only then at boundary cells still unclaimed. With
       the classes swapped, the boundary cell is claimed by a seedless
       provisional cluster at the growth cell and lost with it. That case
       stays a listed difference from a flat clustering (specification,
       Boundary merge). The workload loses no such cell. Under the seed rule
       of release 1.1, 9 of 979 further events at 10% occupancy lose 10
       cells, 1.06 counts an event on average and at worst 211 counts, 0.077%
       of that event's clustered energy.
     - Case ``edges`` with both orders of the two classes. The model's
       measurement of the difference (``model/flat_difference.py``), with its
       figures checked by a model test.
   * - R2-3
     - The clock reaches the west and east port registers some hundreds of
       picoseconds late, which eats the 650 ps and 450 ps port budgets unless
       the neighbors' clocks are equally late.
     - high
     - Port budgets count from the mean clock arrival at the port registers.
       The integration notes require the link receivers and the trigger link
       to be clocked at that arrival, within a stated window per corner.
     - Sign-off port budgets and port skew after the clock tree. The flat
       timing (``make flat-timing``) reports the arrival at each link's port
       registers at SS, TT and FF; on layout T22 the links arrive within 5 ps
       of each other, and the integration notes give the window that the
       receivers and the trigger link must meet.
   * - R2-4
     - A slice full of growth cells with one seed at its center overflows a
       64-entry frontier queue. Waiting pushes hang the slice, and dropped
       pushes cut clusters short without a flag.
     - high
     - Frontier depth 64, counted with pops in flight. A push into a full
       queue is dropped, the cell keeps its label and energy, and the event is
       flagged.
     - Case ``full``, and model tests of the counting rule.
   * - R2-5
     - A boundary-only provisional cell touches only a boundary cell of a
       seeded cluster across the edge and is attached to it, although inside a
       slice it would stay out. Touching a seeded and a seedless group, a
       fixed rule can pick the seedless one and lose the cell.
     - medium
     - Such a cell attaches only through a touching growth-or-higher cell, and
       only to a seeded group, the one whose touching cell has the lowest
       sector index.
     - Case ``edges`` (both cases) and model tests of the attachment rule.
   * - R2-6
     - The slice's IR-drop run is fed over whole M6 straps and the top's run
       stops at the slice pins, so the drop along the straps between the top's
       landing vias is counted at neither level.
     - medium
     - The landing pitch of the top's vias on the slice's M6 straps is a
       floorplan rule of both levels, and the slice's IR-drop run is fed only
       at those points.
     - Slice IR-drop run with sources at the landing points, and a check that
       the top places its vias there in both orientations (after routing).

Findings on release 1.0
-----------------------

These cases were found in the RTL, the tests and the sign-off configuration
of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1.0-1
     - Frozen placement check too wide. The ECO slice's [frozen] table
       excepted ``_*_`` and ``remap*``, which match every synthesized and
       remapped gate, so its 0 moved covered registers, memories, buffers and
       the clock tree only, while the ECO record claimed every cell.
     - medium
     - Every [frozen] table names the removed instances one by one. On
       release 1.0's ECO slice, with only its four removed gates named, the
       check found every other cell in place. The ECO record was corrected.
     - Run EF1 (``runs/eco_03_frozen_check.rst``), and the ECO slice's
       configuration with its ``except`` list by name.
   * - F1.0-2
     - Table load against an event start. Link 3 loses a last flag, so it has
       started one event fewer than the others from then on. Run is cleared,
       the other links finish, and the core reads idle although link 3 may
       still start an event. A table write is taken, and link 3 starts its
       event while the word reaches slice 3. Which table that event reads is
       not defined (slice mutant 107 survived on this window).
     - high
     - Once the core is idle with run clear, the ingress closes. It starts no
       event until run is set again, a link that owes an event gives it up,
       and the counts of started events are cleared. The bridge takes a table
       word only while the ingress is closed, the core is idle and run is
       clear, so an owed event either starts before the close and the write
       ends with ERROR, or starts after run is set and reads the new tables.
       Release 1.2 keeps the close and the table gate and replaces the counts
       of started events (F1.1-3, F1.1-4).
     - Testbench run ``tables``: in each round link 3 owes an event and is let
       go at one offset from the run clear, with a table write queued behind
       it. The write's answer must match the start of the event, and the
       event's output must match the table that it read. A bench monitor at
       the ports of every table write in all runs. Proof ``make
       proof-tables`` on the ingress, the bridge and the idle flag.

Findings on release 1.1
-----------------------

F1.1-1 was found in the specification of release 1.1 by a testbench variant
of the table-load rounds, and F1.1-2 to F1.1-6 at the ports and in the
constraints of release 1.1. All are mended in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1.1-1
     - Software recovery of a table load. Link 3 has lost a frame and started
       the event it owed before the ingress closed, so idle stays low. With
       link 3 still sending, its newest event carries the others' next tag
       and waits for partners at every run clear, so idle never rose (2,000
       ``hclk`` cycles in the variant), and only ``rst_n`` recovered.
     - medium
     - The closing rule follows the events that the tag check pairs or
       drops (specification, Run and closing). A plain run clear after the
       lost frame reaches idle, with no recovery step.
     - Testbench run ``tables``: in the ``table_race`` rounds that end with
       ERROR, link 3 sends its event with run set and the others only after
       run is cleared again; idle must rise within 2,000 ``hclk`` cycles and
       the write end OKAY without ``rst_n``, and ``rst_n`` follows as a
       second recovery. Run ``closing``: a lost event and a plain run
       clear.
   * - F1.1-2
     - Slice port order. ``bnd_ready`` low from before an event of 256 zero
       words, ``rec_ready`` high. The record status word left before the
       boundary status word, and the flag that holds records back stayed set
       into the next event, so every later event whose boundary port stalled
       near its end sent records before the rest of its boundary stream.
     - medium
     - The record status word waits for the boundary status word of its
       event, as the records do.
     - Testbench run ``slice_order``: a stand-alone slice at its own ports
       under a port-order monitor, ``bnd_ready`` held low over a zero event
       and dropped four words before the end of six edge events. It fails on
       release 1.1 at all seven events.
   * - F1.1-3
     - A link start granted just before a run clear takes effect was taken
       after the ingress had closed, raised no count on the other links, and
       its event waited in the top for partners that could not start: idle
       stayed low and table writes ended with ERROR.
     - high
     - The ingress closes only when no link shows ready at an event
       boundary, so such a start is taken first and counts, and the other
       links start the same event.
     - Testbench run ``closing``: one link's first word swept over ``clk``
       cycles 0 to 12 after the address phase of the run clear, the other
       links 40 cycles behind. Idle must rise, a table write end OKAY, no
       word be taken while closed and the output be right, whether the start
       counted or was refused; a late round must be refused.
   * - F1.1-4
     - After ``rst_n`` in mid-traffic, a framing split or a lost frame, the
       counts of started events no longer followed the events that the tag
       check pairs, since it drops events without telling the ingress. At
       every later run clear a link that looked behind started an event whose
       partners were gone, and idle never rose.
     - high
     - A link holds an event from its start until the tag check pairs or
       drops it, and the tag check reports every decision to the ingress.
       With run clear a link starts only while it holds none and another link
       holds one.
     - Testbench run ``closing``: run clears with the links sending after
       ``rst_n`` with link 0 an event ahead (whole and in part), after an
       event split by a second last flag, and after a lost event, plainly and
       with ``rst_n`` after the next event. Each clear must reach idle within
       5,000 ``hclk`` cycles with every link after the same event by tag.
   * - F1.1-5
     - Energy range. A seven-cell cluster of 32,767 counts a cell gave a
       saturated record whose 18-bit energy wrapped negative, and a group of
       597,905 counts wrapped in 20 bits, so the most energetic cluster of
       each event ranked last and was cut.
     - high
     - A saturated slice record reads 131,071. The top sums group energies
       exactly and clamps them to the 20-bit field with the saturated flag,
       and a cluster with a saturated record reads 524,287.
     - Case ``energy_range`` (the two events above) in the bench, with the
       bench's own check of each event's first cluster; it fails on release
       1.1. Model tests of the clamp and the order.
   * - F1.1-6
     - ``scan_en`` was held by case analysis in both sign-off modes and in
       flat timing, so its tree was timed in no mode, and only against
       ``clk``.
     - medium
     - In shift mode ``scan_en`` is a free input at the 10 ns period, timed
       against ``clk`` and ``hclk``, with ``hclk`` in phase with ``clk`` as
       the tester drives them.
     - Sign-off of both levels in shift mode, and flat timing at SS and FF,
       which reports the ``scan_en`` paths to each clock and fails when one
       is missing or unmet.

Findings on release 1.2
-----------------------

These cases were found by a review of the revised closing and energy rules
against the specification and the RTL of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1.2-1
     - A saturated record first read 131,071 at the top too, below an exact
       group of 200,000, and a saturated cluster of negative true energy
       ranked above exact ones of smaller value.
     - medium
     - A cluster with a saturated record reads 524,287 and ranks first. Its
       true energy is not known, and the specification says so.
     - Model test of the order (saturated cluster above an exact group of
       200,000).
   * - F1.2-2
     - Link 3 splits event 0, and the other seven links then lose events 1
       to 7. The heads are 0 and 8 apart, neither older, and the events are
       processed together with the mismatch flag from then on. The reference
       model stops on tags more than seven apart.
     - low
     - The specification bounds the drift between links at 7 events,
       counting each lost event and each extra event of a split frame, so
       this input lies outside the bound (Event close and tags). The design
       is unchanged.
     - No test, since the input is outside the specification.
   * - F1.2-3
     - A group of 129 nodes or more, each with a weight of 2,047, overflows
       the boundary merge's 18-bit weight sum, so its weight reads low and its
       position is wrong.
     - medium
     - The group's weight sum is kept in 19 bits and its column and row
       moments in 29 and 28, exact for 256 records of weight 2,047, the
       most that the stored labels allow. The divider takes the 19-bit sum.
     - Directed run ``group_weight``: 136 nodes of weight 2,047, one
       cluster of weight 16,383 at column 525 and row 261; and 110 nodes.
   * - F1.2-4
     - After a dropped event the drain can run one event past the newest
       started one, which the specification did not say.
     - low
     - Specification, Run and closing, and the interface's conflict table
       say so.
     - Not covered by a test of its own.
