Chevrotain-CFE specification
============================

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
The sector is cut into eight slices of 1,024 cells. Each slice is processed by
one instance of the hardened partition ``cfe_slice`` (``u_slice_0`` to
``u_slice_7``), and the top level ``cfe_top`` holds the ingress, the boundary
merge, the sorter, the egress and the AHB-Lite bridge. The kit is ASAP7 and the
core clock ``clk`` runs at 1.0 GHz at the SS corner (0.63 V, 100 C).

The ports, registers and the outcome of every conflict are in the interface
specification (``doc/interface.rst``). Floorplan, clocking and power are in
the physical plan (``doc/physical.rst``). This document fixes the function.
The reference model in ``model/`` implements it bit for bit.

Geometry
--------

Slice ``k`` sits in sector row ``k / 4`` (0 north) and sector column ``k % 4``
(0 west). Inside a slice, cell ``i`` (0 to 1023) lies at local row
``r = i / 32`` and local column ``c = i % 32``. Its sector position is
``R = 32 * (k / 4) + r`` and ``C = 32 * (k % 4) + c``, and its sector index is
``128 * R + C``.

The grid is an offset hexagonal grid in which odd rows are shifted half a cell
to the east. The six neighbors of ``(R, C)`` are:

============  ==========================  ==========================
row           even ``R``                  odd ``R``
============  ==========================  ==========================
``R - 1``     ``C - 1``, ``C``            ``C``, ``C + 1``
``R``         ``C - 1``, ``C + 1``        ``C - 1``, ``C + 1``
``R + 1``     ``C - 1``, ``C``            ``C``, ``C + 1``
============  ==========================  ==========================

Positions outside the sector (``R`` outside 0 to 63, ``C`` outside 0 to 127)
do not exist. Because 32 is even, a local row has the parity of its sector row,
so the same rule holds inside every slice. The neighbor table of a slice lists
the neighbors that lie inside the slice. Which cells touch across a slice edge
follows from the rule above and is fixed in the top.

An edge cell is a cell with at least one neighbor in another slice. The edge
flag of each cell is written into the noise table by software, so slices need
no index of their own.

Label banks
~~~~~~~~~~~

The label and significance store of a slice is four single-port banks of
256 x 32 bits. Cell ``i`` lives in bank ``(r + c) mod 4`` at address ``i / 4``.
The four cells of one input word share a row and an address and fall into four
different banks, so the significance phase writes one word a cycle into the
banks rotated by ``r mod 4``. The six neighbors of any cell fall at most two
to a bank.

Data formats
------------

Cell energies are 16-bit two's complement numbers. ``|E|`` is the absolute
value, 0 to 32768.

Input word (64 bits, link and ``cin_data``): the energy of cell ``4w + j`` is
in bits ``16j + 15`` to ``16j`` of word ``w`` (``w`` = 0 to 255).

Noise table word (address 0 to 255): cell ``4w + j`` owns bits ``16j + 15`` to
``16j``. Within those 16 bits:

=======  ===========  ======================================================
bits     field        meaning
=======  ===========  ======================================================
14:0     ``recip``    reciprocal noise, unsigned, 12 fraction bits (Q3.12)
15       ``edge``     the cell is an edge cell
=======  ===========  ======================================================

Neighbor table word (one per cell):

=======  ===========  ======================================================
bits     field        meaning
=======  ===========  ======================================================
9:0      ``n0``       index of the first neighbor
...      ...          ``n1`` to ``n4`` in bits 19:10 to 49:40
59:50    ``n5``       index of the sixth neighbor
62:60    ``count``    number of valid entries, 0 to 6; larger values read as 6
63       reserved     written as 0, ignored
=======  ===========  ======================================================

Label bank word (one per cell, rewritten for every event):

=======  ===========  ======================================================
bits     field        meaning
=======  ===========  ======================================================
15:0     ``energy``   the cell energy
17:16    ``class``    0 empty, 1 boundary, 2 growth, 3 seed
18       ``edge``     copy of the edge flag
19       ``owned``    the cell carries a label
26:20    ``label``    cluster label, valid when ``owned`` is 1
31:27    reserved     written as 0
=======  ===========  ======================================================

Significance and class
----------------------

For each cell the lanes form the product ``p = |E| * recip`` (31 bits) and
set the class:

=============  ===================  ==========================================
class          code                 condition
=============  ===================  ==========================================
seed           3                    ``p > 16384`` (significance above 4) and
                                    ``E > 0``
growth         2                    ``p > 8192`` (above 2), not a seed
boundary       1                    ``p > 0`` (above 0)
empty          0                    otherwise
=============  ===================  ==========================================

A seed needs positive energy, while growth and boundary are decided on the
absolute energy alone. A cell with negative energy and a significance above 4
is therefore growth (see Seed rule of release 1.1). The parameter ``LANES``
(2 to 4, 2 in the shipped design) sets how many cells are classified in each
cycle, and the significance phase of an event takes ``1024 / LANES`` cycles.

Clustering in a slice
---------------------

The result of a slice is defined by the sequential procedure below. The
hardware overlaps pops, but its labels, merges, accumulator words and output
streams must equal those of this procedure exactly. Queues are first in,
first out.

1. Significance. For ``i`` = 0 to 1023 in order: classify the cell, write its
   label bank word with ``owned`` = 0, push ``i`` into the seed queue if it is
   a seed, and append ``i`` to the edge list if ``edge`` is 1 and the class is
   boundary or higher.
2. Seeds. Pop each entry ``s`` of the seed queue in turn. If ``s`` is not
   owned, open a cluster at ``s`` and grow it.
3. Provisional clusters at growth cells. For each entry ``e`` of the edge list
   in order: if ``e`` is not owned and its class is growth or higher, open a
   provisional cluster at ``e`` and grow it.
4. Provisional clusters at boundary cells. For each entry ``e`` of the edge
   list in order: if ``e`` is not owned and its class is boundary, open a
   provisional cluster at ``e``. It holds only that cell.
5. Output. Send the boundary labels, then the records (see below).

Opening a cluster at cell ``x``: if 128 labels are already in use, set the
label-overflow flag and leave ``x`` unowned. Otherwise take the next label
``L`` (labels are given in order from 0), mark it provisional or not, set
``owned`` and ``label`` of ``x`` to ``L``, add ``x`` to the accumulator of
``L``, and push ``x`` into the frontier queue if its class is growth or
higher.

Growing: while the frontier queue is not empty, pop cell ``p`` and let ``Lp``
be its label. For each entry ``n`` of ``p``'s neighbor word in order (``n0``
first, ``count`` entries):

- If ``n`` is not owned and its class is boundary or higher, claim it: set its
  label to ``Lp``, add ``n`` to the accumulator of ``Lp``, and push ``n`` into
  the frontier queue if its class is growth or higher.
- Else, if ``n`` is owned with a label other than ``Lp`` and its class is
  growth or higher, request a merge of ``Lp`` and the label of ``n``.
- Else, do nothing.

A claim made for one entry is seen by the later entries of the same pop and by
every later pop. An entry that names ``p`` itself or repeats an earlier entry
therefore does nothing.

Merge. The merge unit keeps a parent table of 128 entries in flops. A merge
request ``(a, b)`` finds the roots of ``a`` and ``b``. If they differ, the root
with the higher label gets the lower root as its parent. The root of every
merged set is its lowest label, so the final sets and roots do not depend on
the order in which requests are served.

Queue limits
~~~~~~~~~~~~

============  =======  ==================================================
queue         depth    when full
============  =======  ==================================================
seed queue    64       the push is dropped, seed-overflow flag
frontier      64       the push is dropped, frontier-overflow flag; the
                       cell keeps its label and its energy
edge list     128      the entry is dropped, edge-overflow flag
labels        128      no cluster is opened, label-overflow flag
============  =======  ==================================================

The frontier queue counts a popped entry as held until its pop has finished.
A push therefore finds the queue full when the entries waiting plus the pop
that makes the push come to 64. A push made when a cluster is opened sees an
empty queue. With this rule the occupancy, and so every drop, is the same
however many pops the hardware has in flight.

Accumulator word
~~~~~~~~~~~~~~~~

Each label has one 64-bit accumulator word. Adding cell ``x`` (energy ``E``,
local row ``r``, local column ``c``) uses the position weight
``w = 1 + (|E| >> 6)`` (1 to 513), which is never zero.

=======  ======  =========================================================
bits     field   update
=======  ======  =========================================================
17:0     ``E``   energy sum, two's complement, modulo 2^18
28:18    ``W``   weight sum, saturating at 2047
44:29    ``X``   sum of ``w * c``, saturating at 65535
60:45    ``Y``   sum of ``w * r``, saturating at 65535
61       ``S``   set once the true weight sum exceeds 2047
63:62    zero
=======  ======  =========================================================

A new label's word starts at zero. While ``S`` is 0 every field is exact:
``|E| < 64 w``, so the energy sum stays below 64 x 2047 = 131,008 in
magnitude, inside 18 bits, and ``X`` and ``Y`` stay below 31 x 2047. Beyond
that range ``W``, ``X`` and ``Y`` clamp and ``E`` wraps, so the record does
not carry ``E`` of a saturated word (see Folding and records). Since every update is
either a modular sum or a clamped sum of non-negative terms, the word does not
depend on the order of the updates, in range or beyond it.

Folding and records
~~~~~~~~~~~~~~~~~~~

After growth every label is folded into its root: the words of a merged set
are combined field by field with the same rules (``E`` modulo 2^18, ``W``
saturating at 2047 with ``S`` set when the sum exceeds it or either ``S`` is
set, ``X`` and ``Y`` saturating at 65535). The result equals the word of one
label that had received every claim of the set.

The slice then sends one record for each root, in increasing label order.
The position is the weighted mean in eighths of a cell, rounded down:
``col = (8 X) / W`` and ``row = (8 Y) / W`` by integer division. In the exact
range this is 0 to 248. A saturated word can give more, and the result is then
clamped to 255.

Slice record (``rec_data``, ``rec_last`` = 0):

=======  ===============  ================================================
bits     field            meaning
=======  ===============  ================================================
17:0     ``energy``       ``E`` of the folded word, or 131,071 when ``S``
                          is set
28:18    ``weight``       ``W``
29       ``saturated``    ``S``
37:30    ``col``          local column in eighths
45:38    ``row``          local row in eighths
52:46    ``label``        root label
53       ``provisional``  the root was opened as a provisional cluster
63:54    zero
=======  ===============  ================================================

The energy of a saturated record is not known, since its sum may have
wrapped, and it reads 131,071, the largest 18-bit value.

Because seeds are opened before any provisional cluster, a set that holds a
seeded label has a seeded root. A record is therefore provisional exactly when
its whole set has no real seed.

Boundary label (``bnd_data``, ``bnd_last`` = 0), one for every owned entry of
the edge list, in edge-list order:

=======  ===============  ================================================
bits     field            meaning
=======  ===============  ================================================
9:0      ``cell``         cell index in the slice
11:10    ``class``        class of the cell
18:12    ``label``        root of the cell's label
19       ``provisional``  that root is provisional
31:20    zero
=======  ===============  ================================================

Slice status words close each stream of every event, also when the stream is
otherwise empty. The record stream's last word (``rec_last`` = 1):

=======  ====================================================
bits     meaning
=======  ====================================================
7:0      number of records sent for the event
15:8     number of labels used (0 to 128)
16       seed-overflow flag
17       frontier-overflow flag
18       label-overflow flag
19       edge-overflow flag
20       framing flag: ``cin_last`` did not come with the 256th word
63:21    zero
=======  ====================================================

The boundary stream's last word (``bnd_last`` = 1) carries the number of
boundary labels sent in bits 7:0, the same five flags in bits 12:8, and zero
above.

Event order in a slice
~~~~~~~~~~~~~~~~~~~~~~

A slice takes exactly 256 words an event and treats the 256th as the last. For
each event it sends its whole boundary stream before the first word of its
record stream. The boundary stream must be finished before the next event's
significance phase begins, because both use the label banks. Records use only
the parent table and the accumulator memory, so they may be sent while the
next event's significance phase runs, and must be finished before its growth
starts.

The slice budget is 300 + 1024 / ``LANES`` cycles an event at 10% occupancy
(a tenth of the sector's cells with a non-zero energy), 812 cycles with two
lanes.

Growth loop timing
~~~~~~~~~~~~~~~~~~

A frontier pop reads the neighbor word, then the label words of up to six
neighbors, then writes back its claims. When no other pop contends for a bank,
the pop's last label write must come at most seven cycles after the pop. The
busiest bank of a pop sees two reads and two writes, so that write comes in
the sixth cycle. A later pop that reads a cell which an earlier pop in flight
may still claim must see the claim: the grower's scoreboard of in-flight cells
forwards the new word or stalls the later pop.

Top level
---------

Ingress framing
~~~~~~~~~~~~~~~

Link ``k`` (``ing_data[64k+63:64k]``, ``ing_valid[k]``, ``ing_last[k]``,
``ing_event[4k+3:4k]``, ``ing_ready[k]``) carries the cells of slice ``k``.
A word is taken when ``ing_valid[k]`` and ``ing_ready[k]`` are both high. The
event tag is taken from the first word of each event. The ingress frames every
event to exactly 256 words:

- A word with ``ing_last`` set before the 256th word closes the event. The
  ingress pads it with zero words up to 256 and sets the short flag.
- If the 256th word comes without ``ing_last``, it closes the event. The
  ingress then takes and drops every word up to and including the next word
  with ``ing_last`` set, and sets the long flag. For the idle flag and the
  close, the link stays inside the event until that word.

Run and closing
~~~~~~~~~~~~~~~

The run bit (register ``CTRL``) lives in the ``clk`` domain and is cleared
only by ``rst_n`` or a write. While it is set every link starts events freely.

A link holds an event from its start until the tag check (see Event close and
tags) pairs it with the other links' events or drops it. The tag check decides
the heads of all eight links in one step. While run is clear, a link at an
event boundary starts its waiting event only when it holds no event and some
other link holds one, because the tag check cannot decide that other link's
event without an event of this link. A clear therefore lets the links finish
the newest event that any link has started, and then they all stop after the
same event by tag. This holds after any sequence of resets, split or lost
frames and dropped events, since the rule follows the events that the tag check
pairs and not a count of starts. A dropped event can make the links run one
event further, for example when one link holds the second part of a split
event: the others start their next event for it, and it is then dropped. While
the links keep sending, they stop within the time of as many events as the
newest link is ahead of the oldest, seven at most.

The core is idle when no link is inside an event and no slice, band stage or
top unit holds any part of an event. ``STATUS.idle`` is that signal
synchronized to ``hclk``.

Ready is decided two ``clk`` cycles ahead of a start, so ``ing_ready`` can
still be high at an event boundary, and a start be taken, in the cycle in which
the run bit clears in the ``clk`` domain and in the cycle after it. Such a
start counts like any other: the link holds the event, and the other links
start the same event. The ingress closes one cycle after a cycle in which the
core is idle, run is clear and no link has shown ``ing_ready`` high at an
event boundary in that cycle or the one before. A closed ingress starts no
event on any link until run is set again.

A table word is taken only after the ingress has been closed for four cycles,
while the core is idle and run is clear. Every other table write ends with
ERROR and writes nothing. No event therefore ever reads a table that is being
loaded. When a link starts an event in the same cycles as a table write,
either the event started before the close, and the write ends with ERROR and
the event reads the old tables, or the ingress closed first, and the write
ends OKAY and the event starts only after run is set, with the new tables.

Software that loads tables clears run, waits for ``STATUS.idle``, writes the
tables and sets run again. A link that has stopped sending for good while
another link holds an event keeps the core busy, since that event waits in
the top for its partner. Only ``rst_n`` recovers from that.

Event close and tags
~~~~~~~~~~~~~~~~~~~~

The top processes events in order. For each slice it keeps the tag, short flag
and long flag of every event that link ``k`` has framed and slice ``k`` has not
finished. Before it processes an event, it waits for the boundary streams of
the oldest unfinished event of all eight slices and compares their tags. Tag
``a`` is older than tag ``b`` when ``(b - a) mod 16`` is 1 to 7. If the tags
differ, every slice whose tag is older than the newest one drops that event
(its boundary labels and, when they arrive, its records), and the comparison
is repeated with that slice's next event. The next event that is processed
carries the tag-mismatch flag. A dropped event produces no output.

The links may drift at most 7 events apart, because the 4-bit tags cannot
tell a longer drift from a lag. The drift between two links counts each event
that one of them lost and each extra event that a split frame made on the
other (a frame closed early by ``ing_last`` and framed again from its next
word, with the same tag). Beyond that bound the top may combine events of
different links. Of two tags exactly 8 apart neither is older, so their events
are processed together as one event with the mismatch flag. After a loss of 9
to 15 events the returning link's events are dropped as older until its tag
wraps. From then on they are combined with the other links' events 16
earlier, and only the first of these carries the mismatch flag.

Boundary merge
~~~~~~~~~~~~~~

The boundary merge stores up to 32 boundary labels of each slice, the first 32
in stream order. Later ones are discarded and set the boundary-overflow flag.
A node is a pair (slice, root label). The result is defined on the stored
labels as follows.

1. Join. Two nodes join when a stored boundary label of one and a stored
   boundary label of the other, in different slices, are neighbors in the
   sector and both have class growth or higher. Joins are transitive and form
   groups. A node that joins nothing is a group of its own.
2. Seeded groups. A group is seeded if it holds a node whose record is not
   provisional.
3. Attach. A stored boundary label ``a`` of class boundary whose node is
   provisional and has no stored label of class growth or higher (in practice
   a single-cell cluster from step 4 of the slice procedure) looks
   at the stored boundary labels of other slices that are its neighbors in the
   sector, have class growth or higher and belong to a seeded group. If there
   is one, the node of ``a`` joins the group of the one with the lowest sector
   index. If a node has several such labels, the lowest sector index over all
   of their candidates decides. Attachment uses the groups of step 1 only.
4. Output. Every seeded group becomes one cluster. Every group without a real
   seed is dropped, and so is every provisional node that joined or attached to
   nothing.

Difference from a flat clustering. A seedless provisional cluster that
starts at a growth-class edge cell claims the boundary cells around it in its
slice. When the top drops that cluster, such a boundary cell is lost, even if
it also touches a growth cell of a seeded cluster across the edge, which would
own it in a flat clustering of the sector. The reference model counts these
cells separately when it compares the two.

The difference stays, since the loss is small at 10% occupancy. The model's
measurement (``model/flat_difference.py``, rerun for release 1.1 with the
model's default rule) ran the 40 events of case ``workload`` and 1,000 further
events of the same generator at 10% occupancy on the workload's tables (seed
1101). A cell counts as lost when a seeded cluster of the flat clustering
holds it and the top drops the provisional cluster that claimed it. Events
that set a slice or merge flag are left out, because the flat clustering has
no queue or store limits. Energies are in counts of the cell energy, and the
clustered energy of an event is the sum over its clusters before the top-16
cut.

=====================================  ==========  =================================
figure                                 workload    further events
=====================================  ==========  =================================
events compared                        40          979 (21 flagged)
events that lose boundary cells        0           9
boundary cells lost                    0           10, one or two an event
energy lost per event, mean            0           1.06 counts, 115 over the 9
energy lost in the worst event         0           211 counts, 0.077% of its
                                                   clustered energy
share of clustered energy, mean        --          0.039% over the 9 events
=====================================  ==========  =================================

No other cell of a flat cluster was missing in these events.

Records are taken in slice order: all records of slice 0 for the event, then
slice 1, and so on. A record whose node is in a group of more than one node
needs a slot of the group table, which has 16 slots. Every such group takes a
slot, seeded or not, in the order of its first record. When every slot is taken, records of further
groups pass on as clusters of their own, as if they had joined nothing, and
set the group-overflow flag.

The cluster of a group combines its records: the energy is the exact sum of
their energy fields, the weight the sum of their weights, and the saturation
flag the OR of theirs. A cluster with a saturated record has no known energy
and reads 524,287, the largest value of the field, whatever its group. An exact
sum outside -524,288 to 524,287 is clamped to the nearer end of that range and
sets the saturation flag. The top keeps the energy, weight and position sums
exact for every group that the stored labels allow, up to 256 records of
weight 2047. The weight field saturates at 16383, since a group can hold
several records of one slice. The positions below are divided by the exact
weight sum. The position is taken in sector coordinates, in eighths:
``col8 = 256 * (k % 4) + col`` and ``row8 = 256 * (k / 4) + row`` for a record
of slice ``k``. The group's position is
``sum(weight * col8) / sum(weight)`` and likewise for the row, by integer
division. For a group of one record this is the record's own position. The
cluster's key is its lowest node, slice first and label second.

Output cluster record (``out_data``, ``out_last`` = 0):

=======  ===============  ================================================
bits     field            meaning
=======  ===============  ================================================
19:0     ``energy``       sum of energies, two's complement, clamped;
                          524,287 when ``saturated`` comes from a record
33:20    ``weight``       sum of weights, saturating at 16383
43:34    ``col``          sector column in eighths, 0 to 1023
52:44    ``row``          sector row in eighths, 0 to 511
53       ``saturated``    some record was saturated or the energy clamped
56:54    ``slice``        slice of the key
63:57    ``label``        label of the key
=======  ===============  ================================================

Sorter
~~~~~~

The sorter keeps the 16 clusters of the event that come first in the order
below and sends them in that order:

- higher energy first (the 20-bit field, signed);
- then lower key slice;
- then lower key label.

No cluster energy wraps, so among clusters of exact energy none ranks below
one of smaller energy. A cluster with a saturated record ranks with the
largest energy, whatever its true energy, since that is not known, and
clusters that share a clamped value rank by key.

Keys are unique within an event, so the order is total and does not depend on
the order of arrival.

Status word
~~~~~~~~~~~

Every processed event ends on the output port with one status word
(``out_last`` = 1), also when it has no cluster.

=======  ==================================================================
bits     meaning
=======  ==================================================================
3:0      event tag
8:4      clusters sent for this event, 0 to 16
19:9     clusters found after the boundary merge, before the top-16 cut
27:20    bit ``20 + k``: slice ``k`` set any of its five flags for the event
28       some link framed this event short
29       some link framed this event long
30       tag mismatch: events were dropped just before this one
31       boundary-overflow flag
32       group-overflow flag
63:33    zero
=======  ==================================================================

Resets
------

``rst_n`` resets the ``clk`` domain: the ingress, band stages, slices, boundary
merge, sorter, egress and the ``clk`` side of the bridge, including the run
bit. It is asynchronous at the pin and is synchronized in the ``clk`` domain,
then carried to the slices by pipeline registers in the band. It must be held
low for at least 32 ``clk`` cycles. It takes effect within 8 ``clk`` cycles
of its falling edge, and leaves in the same time after its rising edge. While
it acts, ``ing_ready`` and ``out_valid`` are low, ``STATUS.core_reset`` reads 1 after synchronization,
and AHB accesses that need the ``clk`` domain (a write of ``CTRL``, a table
write) end with ERROR. ``ing_ready`` stays low until every slice has left
reset. After ``rst_n`` the run bit is clear, so no event starts until software
sets it. A link that was in the middle of an event resumes with the rest of
it, which is framed as a short event. The tables are memories and keep their
contents through ``rst_n``.

``hresetn`` resets the ``hclk`` domain: the AHB side of the bridge and its
registers ``TBL_ADDR``, ``TBL_DATA_LO`` and ``TBL_DATA_HI``, which it clears
to 0. The system releases it
synchronously to ``hclk`` and the bridge uses it directly, so the first
transfer after its release is served. It must be held low for at least 4
``hclk`` cycles. ``ahb_hreadyout`` is high from the first ``hclk`` edge at
which ``hresetn`` is low. ``STATUS`` reads 0 for up to 4 ``hclk`` cycles after the
release, while its synchronizers fill. A table write or ``CTRL`` write whose request was in flight is
abandoned on the AHB side. The ``clk`` side finishes the step that it had
started and then waits for a new request. The core keeps running.

Both resets may come together, in any order and from any state. Each clears
every pipeline and handshake that it owns within its minimum length.

Seed rule of release 1.1
------------------------

Release 1.0 took the seed condition on the absolute energy, like growth and
boundary, so a negative cell above 4 was a seed. The late change of the
specification (a seed also needs positive energy) was carried by release 1.0
as an ECO on the routed slice. Release 1.1 takes it into the RTL, and it is
the rule of Significance and class.

The lanes carry the sign of the energy next to the product and take it into
the seed comparison in the same cycle, so the rule adds no pipeline stage and
the slice budget is unchanged.

Negative cells above 4
~~~~~~~~~~~~~~~~~~~~~~

A negative cell above 4 pushes no seed and takes no place in the seed queue,
so it never opens a cluster in step 2, and the seed-overflow flag counts
positive seeds only. A cluster that reaches the cell claims it like any growth
cell. Its energy goes into that label's accumulator, it is pushed into the
frontier and grows the cluster further, and a pop that finds it owned by
another label requests a merge. An event whose only cells above 4 are
negative has no cluster and ends with its status word alone.

Provisional clusters and the boundary merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A negative edge cell above 4 that no seed claims opens a provisional cluster
in step 3, as every unclaimed growth-class edge cell does. The cluster grows
through the growth cells around it and claims the boundary cells next to
them, and every boundary label of the cluster carries the provisional bit. The
boundary label of a negative cell above 4 carries class growth in any
cluster, where release 1.0 gave class seed.

The boundary merge itself is unchanged. Such a label joins nodes across the
edge like any label of class growth, and a boundary-only provisional cell can
attach through it to a seeded group. A group that holds only provisional
nodes has no real seed and is dropped with every cell that its nodes claimed.
Two negative cells above 4 that touch across an edge with no seed near them
form such a group, which still takes a slot of the group table.

Flat clustering under both rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each negative edge cell above 4 that no seed reaches is a seedless
provisional cluster at a growth cell, the case of the difference from a flat
clustering (see Boundary merge). The figures of that section are for the
rule of release 1.1. The same measurement with the rule of release 1.0
(``model/flat_difference.py --absolute-seeds``, rerun with the release 1.1
model) finds 8 of the 979 further events losing boundary cells, 9 cells and
913 counts in all (0.93 counts an event). The worst event loses 211 counts
under both rules, and the workload loses none.

The reference model implements both rules. Its option ``positive_seeds`` is
on by default and gives the rule of release 1.1. With ``positive_seeds=False``
it gives the rule of release 1.0, and the case generator writes cases under
that rule with ``--absolute-seeds``.
