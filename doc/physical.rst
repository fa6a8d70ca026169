Physical plan
=============

Chevrotain-CFE is laid out in two levels on ASAP7. The hardened partition
``cfe_slice`` holds one slice with its ten memories and is placed eight times
in the top level ``cfe_top``, which holds the band logic between the two rows
of slices. Both levels close setup at 1.0 GHz at SS (0.63 V, 100 C) with the
Liberty of the SS corner, RVT first with LVT allowed, and hold at FF. SLVT is
allowed on at most a quarter of the cells. Placement keeps it barred, and it
is left for timing repair after the clock tree.

The flow and its make targets are described with the tools (see the tools
folder). Every size and margin below is set in the flow settings of its level
(``flow/settings``) and held by the floorplan check.

Slice
-----

Outline
~~~~~~~

The slice height follows from the memory stack and the south strip, and the
width from a utilization of 52% of the synthesized netlist and the memories.
All ports lie on the south edge.

==================================  ============  ==========================================
item                                value         derivation
==================================  ============  ==========================================
south strip                         25.0 um       port registers, lanes, merge, output
keep-out around memories            2.0 um        rows cut back, placement blockages
lower memory row, bottom edge       28.08 um      25 + 2, up to the 2.16 um grid
upper memory row, bottom edge       71.28 um      28.08 + 42.0 + 1.08 gap, up to the grid
height                              113.4 um      71.28 + 42.0, up to the row height (0.27 um)
memory area                         5,196.6 um2   5 x 702.24 + 4 x 351.12 + 280.90
width                               W             (A + 5,196.6) / 0.52 / 113.4, up to 0.432 um
==================================  ============  ==========================================

A is the cell area of the synthesized netlist, before scan flops are swapped
in. The 2.16 um grid is the common multiple of the row height and the M4 and
M5 track pitches, so that the memories' M4 pins sit on tracks. The plan's
estimate of 26,000 cells gave about 140 um.

Size
~~~~

The statement of work estimates 26,000 cells a slice with four significance
lanes and accepts two to four lanes after a trial synthesis. The trial
(run record "Slice: size against the lane count") synthesized the slice and
each unit at two, three and four lanes with the flow's own script: 35,115,
36,041 and 36,555 cells. Two lanes come nearest the estimate, so the slice
has two lanes. The event time at 10% occupancy is then held to
300 + 1024 / 2 = 812 cycles.

Cells by unit, each unit synthesized alone (the whole slice shares logic
across the units' borders and comes out 790 cells smaller than their sum):

=====================  ======  =========  =========================================================
unit                   cells   registers  why it exceeds the plan
=====================  ======  =========  =========================================================
``cfe_grower``         14,111  2,431      frontier queue, six neighbor requests and the seven-stage
                                          read to write-back pipeline, each stage with its bank select
``cfe_sig_lanes``      6,930   1,991      two 16 x 15 bit multipliers and the word-cutting registers
``cfe_merge``          6,439   1,054      128-entry parent table in flops, with read multiplexers over
                                          all entries for the find and relink steps
``cfe_output``         3,123   901        record fold and the boundary label stream
``cfe_seed_queue``     2,072   688        seed and edge lists
``cfe_accum``          1,987   587        read-modify-write of the accumulator memory
``cfe_label_xbar``     802     132        four label banks to six requests
``cfe_table_port``     413     78
``cfe_slice_ctrl``     28      6
=====================  ======  =========  =========================================================

Two causes run through every unit. The kit has no flop with an enable, so
each register that holds its value gets a multiplexer in front of it, and
synthesis keeps every register of the RTL, one for one, so that the sign-off
checks against the RTL can follow it (about 5% more cells). The top's own
logic, planned at 14,000 cells, synthesizes to 41,040 (slices and buffers
aside), most of it in the boundary merge:

=====================  ======  =========  =========================================================
unit                   cells   registers  why it exceeds the plan
=====================  ======  =========  =========================================================
``cfe_bmerge``         26,870  9,758      32 boundary labels of each slice stored in flops
                                          (256 of 32 bits), each compared with its neighbors
                                          across the slice edges
``cfe_ingress``        7,611   3,849      eight link framers and the registered 512-bit bus
``cfe_sorter``         3,265   1,205      16-entry streaming top list
``cfe_ahb_bridge``     822     271        registers, table-load path and the clock crossing
``cfe_egress``         404     132
``cfe_skid_buffer``    333     130        one at 64 bits; the band holds 16, on each slice's record
                                          (55 bits) and boundary (21 bits) streams
``cfe_reset``          30      11
=====================  ======  =========  =========================================================

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit ``8e480c5`` with four lanes. The size
trial is the reason for the one change of the frozen design since then, two
lanes (commit ``88da2ed``), and the freeze now stands at that commit. Its
slice netlist has 35,115 cells with A = 5,122.7 um2, which gives the outline
below. Die and core are the same rectangle, and every later RTL change needs
a reason from a report, a review or a failing test.

Release 1.1 freezes the RTL again at commit ``afe8daa``. It differs from the
frozen RTL of release 1.0 in two changes: the late change's seed rule in the
significance lanes, and the ingress that closes before a table load (review
finding F1.0-2). The slice keeps the outline below, its pins, their order and
its memory places, since the seed rule adds only a few gates.

Release 1.2 changes the RTL of both levels for the review findings F1.1-2 to
F1.1-5 (slice port order, the closing rule, the energy range), frozen again at
commit ``2a6842d``. Its slice
netlist derives an outline one site column narrower, which would move the
top's channels and grid, so the width is a setting of the flow, fixed at the
frozen 175.392 um. The new netlist then starts at 51.8%. Release 1.3 changes
the top's boundary merge alone (review finding F1.2-3), frozen again at
commit ``8a49f7b``, and leaves the slice as it is.

==========================  =====================================================
item                        value
==========================  =====================================================
width                       (5,122.7 + 5,196.6) / 0.52 / 113.4 = 175.0 um,
                            up to 0.432 um: 175.392 um
height                      113.4 um
die and core                (0, 0) to (175.392, 113.4) um
starting utilization        10,319.3 / 19,889.5 um2 = 51.88%
==========================  =====================================================

Memories
~~~~~~~~

The memories stand in two groups. The west group is mirrored (MY) and the east
group is not rotated (R0), so that every memory's pins, which lie on M4 along
its west edge in R0, face the middle of the slice.

=====================  ===================  ======  =====================================
memory                 master               orient  place
=====================  ===================  ======  =====================================
noise                  fakeram_256x64       MY      west edge, lower row
neighbor 0, 1          fakeram_256x64       MY      8 um east of the noise memory, stacked
label bank 0, 1        fakeram7_256x32      MY      8 um east of the neighbor memories, stacked
label bank 2, 3        fakeram7_256x32      R0      8 um west of the neighbor memories, stacked
neighbor 2, 3          fakeram_256x64       R0      8 um west of the accumulator, stacked
accumulator            fakeregfile_128x64   R0      east edge, lower row
=====================  ===================  ======  =====================================

The 8 um channels between the neighbor memories and the label banks hold the
neighbor read registers. The grower and the label crossbar lie between the
two groups of banks. Memories are found by master and instance path: the
fakeram_256x64 whose path names the noise table is the noise memory, and the
others of each master are taken in the order of their paths.

Ports
~~~~~

The ports are on M5 at the south edge, 0.384 um apart (eight M5 tracks). The
clock pin lies at the middle of the edge, the inputs (``cin_``, ``tbl_``,
``rst_n``, scan and the ready inputs) west of it and the outputs (``rec_``,
``bnd_``, the ready outputs and scan) east of it. In the south row of the top
the slice is mirrored about its horizontal axis, so its pins keep their x
positions.

Power grid
~~~~~~~~~~

The rails are on M1 and M2. M5 straps (0.12 um) and M6 straps (0.288 um) run
at a pitch of 5.4 um over the whole slice, memories included, and the M5
straps meet the memories' M4 supply pins. The M6 straps are the slice's supply
pins. The slice may drop 1.0% of each rail.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M6, clocks on M4 to M6. M1 carries only cell pins and
rails. Along the port edge the slice's router keeps M4 and M6 off the lowest
0.15 um, so that the slice's own wires reach each pin from inside and leave its
outer end to the top's wire on M5.

Port budgets
~~~~~~~~~~~~

The slice's inputs come from band registers and its outputs go to band
registers, at every one of the eight placements. The band's slice-facing
registers are clocked at the slice's own register latency, so the clock tree
difference that remains between the two sides is the spread of that latency
over the placements and corners. It is budgeted at 50 ps.

=================================  ===========  =======================================
figure                             value        note
=================================  ===========  =======================================
period                             1,000 ps     ``clk`` at SS
tree difference between the sides  50 ps        spread of the slice's register latency
share of each side                 475 ps       (1,000 - 50) / 2
input delay, ``func``              525 ps       1,000 - 475: the band's share and the difference
output delay, ``func``             525 ps       the same
minimum input and output delay     0 ps
input and output delay, ``shift``  2,000 ps     10 ns period, as at the top
driver and load                    BUFx4, 4 fF  as at the top
=================================  ===========  =======================================

The delays count from the mean clock arrival at the slice's registers. A
path from an input port straight to an output port cannot meet these
budgets, so every output must come from a register.

Top
---

Floorplan
~~~~~~~~~

The slices stand in two rows of four around an east-west band. The north row
is placed R0 with its port edge on the south, and the south row is mirrored
(MX) so that its port edge faces the band.

=========================  =============  ======================================================
item                       value          derivation
=========================  =============  ======================================================
channel between slices     10.0 um        at most 12; 6 um of rows between the keep-outs
edge margin                6.48 um        rows and pins outside the slices; 2.16 um grid
core inset, east and west  1.08 um        keeps rows, rails and straps off the M4 and M6 pins
band                       59.4 um        horizontal tracks, see below; 2.16 um grid
die width                  4 W + 43.0 um  4 slices, 3 channels, 2 margins, up to 0.432 um
die height                 2 H + 72.4 um  2 slice rows, the band, 2 margins
=========================  =============  ======================================================

With the frozen slice the die is 744.768 x 299.16 um. The plan's figure of about
600 x 295 um assumed the 140 um slice.

The band is sized by its long horizontal wires. The worst cut lies west of
the middle, where the ingress bus still carries the links of the two eastern
columns and the record and boundary streams of the four western slices return
to the merge.

=======================================  ========  ===========================================
wires across the worst cut               count     note
=======================================  ========  ===========================================
ingress bus to columns 2 and 3           280       4 links of 64 data, valid, last, 4-bit tag
record and boundary streams, 4 slices    408       64 + 32 data, valid, last and ready, each
table write bus                          78        64 data, 11 address, valid, ready, select
total                                    766
=======================================  ========  ===========================================

M4 (0.048 um pitch) and M6 (0.064 um pitch) give 36.5 horizontal tracks per
um. Half of them are left to the band's own logic, the M6 supply straps and
the crossings to the slices, so the long wires need 766 / 18.2 = 42 um. The
band's registers and the two 2 um keep-outs bring it to about 60 um.

The band holds, from west to east, the ingress registers at the ``ing_``
pins, the ingress bus, the bridge with the boundary merge and the sorter in
the middle, and the output registers at the ``out_`` pins.

Ports
~~~~~

=================================================  =====  =====================================
ports                                              edge   place
=================================================  =====  =====================================
``ing_*``                                          west   within the band, M4 and M6
``out_*``                                          east   within the band, M4 and M6
``clk``                                            south  below the center channel, M5
``ahb_*``, ``hclk``, ``hresetn``, ``rst_n``, scan  north  60 um around the middle, M7
=================================================  =====  =====================================

Power grid
~~~~~~~~~~

Where the top has rows it has rails on M1 and M2 and M5 and M6 straps as in
the slice. M8 straps (1.6 um, 10.8 um pitch) run across the whole die, and M9
straps run over the whole die, 1.7 um wide, with both nets repeating every
5.4 um (1.0 um between a VDD and a VSS strap, the spacing that M9 needs beside
wide metal). M9 is thin in this kit, so it carries most of the drop; the grid
gets its metal from more straps rather than wider ones, which also gives the
slices more landing points. A via stack from M6 to M9
cannot pass an M8 strap of the other net, so the M8 straps lie between the
M6 strap pairs: 3.78 um above the lower edge of the core over the band and the
margins, and over the slices 3.78 um above the lower edge of an unmirrored
slice and 1.995 um above that of a mirrored one, since mirroring moves the
slice's M6 straps. The M9 straps are the top's supply pins, fed at the bumps.

Where an M9 strap crosses an M6 supply strap of its net, a via stack joins
them. Each stack has two columns of bar cuts (0.288 um long) 0.34 um apart
and four rows 0.08 um apart on V6, so that its M7 pad is 0.628 um across,
within the 0.64 um that M7 allows, and its cuts keep the 45 nm that V6 and V7
need. Over a slice each landing has two such stacks, 0.55 um either side of
the strap's centre, joined by an M8 bar to the strap's M8-to-M9 vias, since
one stack feeds only 0.63 um of the slice's M6 strap and the slice's drop at
its accumulator memory needs more (1.03% with one stack, 0.96% with two, in
the slice's IR check). The landings are 5.4 um apart along every M6 strap, so
that no strap end lies more than 5.4 um from one. Mirroring about the horizontal axis keeps the x positions, so
the landing points are the same in both rows. The slice's own IR check is
fed at these landing points: ``flow/landings.py`` writes them
(``signoff/cfe_slice.landings.toml``), for each net at the column of slices
whose strap ends lie farthest from a crossing, since the slice pitch is no
whole number of M9 pitches, and feeds each crossing over the width of its
stacks. The top may drop 2.0% of each rail.

A channel between two slices (9.9 um) is wider than a strap and its pitch
(7.1 um), so it always holds a whole M9 strap of each net, and the grid
script stops if one does not. The margins between the die's east and west
edges and the outer slices hold, outside the band, only the buffers at the
band's edge. Their M6 straps end 2.07 um short of the slices. The M9 offset
(1.7 um from the core's west edge) puts every strap either clear of these M6
straps or at least 0.7 um over them, and keeps the last strap short of the
core's east edge, where the grid generator would clip it to a sliver. The
east margin then has stacks of both nets and the west margin of VSS only;
the west margin's VDD straps are fed through the band's M5 and M6 straps. A
strap that only just overlaps the end of an M6 strap, at a slice's edge,
gets a one-cut stack whose M8 pad is narrower than M8 allows; the grid script
takes such stacks out.

The bumps stand on the M9 straps. The VDD and the VSS bumps each form a square
grid of 43.2 um pitch, eight strap pitches, so that every bump of a net lands
on the same place of a strap; the VSS grid is shifted by half a pitch in y
and by 18.9 um in x (the strap of its net next to the half pitch), which makes
a checkerboard. The rows are centred on the die: 126 VDD bumps and, since the
die is 17.2 bump pitches wide, 119 VSS bumps. A bump's 16 um pad meets the M9
strap of its net that runs under it, so ``flow/bumps.py`` writes for each bump
nine feed points 1.6 um apart along that strap, within the pad, as the feed
points of the top's IR-drop check (``signoff/cfe_top.bumps.toml``).

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, and M7 carries the top's vertical wires over the
slices too. M8 and M9 carry only the power grid.

Clocks
------

``clk`` enters on the south edge below the center channel and feeds a trunk
along the middle of the band, driven from the band's center. Every slice's
clock pin lies at the middle of its port edge, so the pins of a row stand at
one pitch on the band's edges and see the same latency from the trunk. The
slice's own tree adds its insertion delay behind the pin. That insertion delay
at SS and FF is a budget of the slice, taken from the routed slice's timing
views, and the band's registers that talk to a slice are balanced to it.
``hclk`` enters on the north edge and clocks only the AHB side of the bridge.

Slice tree
~~~~~~~~~~

The slice's tree is built after placement with the clock wires estimated on
M5. Its leaves aim at a slew of 45 ps at SS, so that ASAP7's limit of 60 ps at
the clock pins holds at every corner with room for routing. The tree builder
takes the memories' clock pins into the register tree, on leaves of their
own that are balanced with the registers' leaves, so every memory is clocked
within a few picoseconds of the registers' mean arrival. The stage reports
each memory's arrival beside that mean.

The insertion delay of the routed slice, the mean clock arrival at its
registers behind the ``clk`` pin, is a budget of the slice. The views of the
slice carry it, and the top balances its registers to it.

======  ======================  ===================================
corner  insertion delay         clock tree path in the view
======  ======================  ===================================
SS      187 ps                  186 to 213 ps (S7)
TT      141 ps
FF      115 ps                  115 to 132 ps (S7)
======  ======================  ===================================

The insertion delays are those of the frozen slice (S10), from the mean
clock arrival that each view's session reports. Measured flat from the slice's
``clk`` pin to its port registers in T14, the delay is 214 ps at SS and 110 ps
at FF, the pin's own wire and input slew included.

Top tree
~~~~~~~~

A buffer at the center of the band drives the ``clk`` tree, so the trunk
runs out along the band from its middle. The tree builder balances the slices'
clock pins against the band's registers with the insertion delay that the
slices' views give, so the band's registers, those that face a slice
included, are clocked at the slices' register latency (design review finding
DR-8). ``hclk`` gets a tree of its own. The flat timing of both levels at SS
and FF checks the balance.

Scan
----

After the floorplan every flop (DFFHQN of any drive and threshold) is
replaced by the SDFH of the same drive and threshold. Both have only the
inverted output, so the chains invert at every stage. No scan flop has an
asynchronous reset, and the RTL uses synchronous resets throughout.
``scan_en`` drives every SE pin and the test enable of every clock gate, and
placement builds its buffer tree. It is held at 0 in functional mode and is a
free input in shift, timed at the 10 ns period against ``clk`` and, at the
top, against ``hclk`` too. The tester drives both clocks from one source in
shift, so the top's shift mode times ``hclk`` in phase with ``clk``, and paths
between the domains are timed there at the shift period without a hold check.

After the first global placement the chains are stitched by location. A slice
has four chains. Its flops are split into four stripes from west to east, and
each chain runs north through the west half of its stripe and back south
through the east half, so both of its ends lie near the south edge. No chain
ends on the first stage of a synchronizer.

Top chains
~~~~~~~~~~

The top has ten chains. Chain c (0 to 3) runs through chain c of slices 0 to
3, and chain 4 + c through chain c of slices 4 to 7, as the RTL wires them.
The band's ``clk`` registers are shared among chains 0 to 8 so that these
chains are as equal as the counts allow, because the longest chain sets the
shift time of every pattern. Chains 0 to 7 each take a segment of band
registers between their last slice and their ``scan_out`` port, and chain 8
holds the rest alone, from port to port. The slices' scan inputs thus stay on
the nets that the RTL gives them, and equivalence compares them as they are
(T27 had the segments ahead of the slices, which rewired the scan inputs of
slices 0 and 4 and failed the sign-off's equivalence in R2-T). Chain 9 holds the ``hclk`` registers
and is kept apart, so that no chain crosses between the clocks.

With T the number of ``clk`` flops on chains 0 to 8, every chain is given
floor(T / 9) flops and the first T mod 9 chains one more. The segment of chain
c (0 to 7) is that length less the flops in its slices, and chain 8 takes the
remaining band registers. Placement reads the slice chains from the slice's
chain report and counts them along each chain's netlist, so the sizes follow
the counts of each build, and it stops if a segment would be empty. With the
frozen slice (T27, T29):

================================  ===========  ==================================
item                              flops        derivation
================================  ===========  ==================================
slice chain                       1,962        slice chain report
slices on each of chains 0 to 7   7,848        4 x 1,962
band ``clk`` registers            16,295
chains 0 to 8 in all              79,079       8 x 7,848 + 16,295
chains 0 to 4                     8,787        floor(79,079 / 9) + 1
chains 5 to 8                     8,786        floor(79,079 / 9)
segments of chains 0 to 4         939          8,787 - 7,848
segments of chains 5 to 7         938          8,786 - 7,848
chain 8                           8,786        16,295 - 5 x 939 - 3 x 938
chain 9 (``hclk``)                180
================================  ===========  ==================================

The segments are chosen by location along the path that each chain already
takes. The last slices of chains 0 to 7 (slices 3 and 7) stand at the east
end, and the scan ports lie on the north edge around x = 342 to 376 um. The
band's ``clk`` registers are sorted by x, and the eastern ones, as many as the
eight segments need, are cut by y into eight lanes, the northern four for
chains 0 to 3 beside the north row's pins and the southern four for chains 4
to 7. A lane is walked in one sweep from east to west, so a segment starts
near its last slice's scan output and ends towards the ports. Chain 8 is
stitched as a slice chain is, north through the western half of the remaining
registers in rows 5 um high and back south through the eastern half. No chain
ends on the first stage of a synchronizer.

The walk decides the hold repair on the scan links. In T26 and T27 a link
needed a hold buffer only where its two flops are clocked from different leaf
nets of the tree. Walking the lanes and chain 8 in columns 5 um wide puts
consecutive flops on different nets more often, and it needed 5,893 hold
buffers on the scan links (T26) against 4,521 for the walk above (T27).

Timing-driven global placement buffers the long wires from the last slices to
``scan_out[0]`` to ``scan_out[7]`` with buffers and pairs of inverters. The
stitching takes these cells out, because each of these ports is then driven
by the last flop of its segment.

The layout writes every chain's length to ``reports/scan_chains.txt``, with
the band and slice flops of each. The scan check counts the same lengths
independently from the routed DEFs of both levels.

Routing
-------

The global router derates every signal layer by 20% in the slice and by 25% at
the top. Detailed routing starts only when every gcell edge that overflows its
derated capacity still has free tracks. The memories' pins stand on M4 at their pin edge, those of the
register file every third track, and vias from them crowd the one M5 track
over that edge. While routing, an M5 obstruction 0.1 um wide along the pin
edge of every memory keeps those pins to M4, and it is removed before the
final database is written.

After detailed routing the timing is repaired on extracted wires, and an ECO
stage repairs the last misses of setup at SS or hold at FF (hold with 5 ps in
hand) before the rows are filled. Every corner is timed with the one SPEF of
the extraction, since ASAP7 has one set of rules.

Spare cells
-----------

Both levels carry spare cells for a later metal change. They stand in islands
of 13 cells, each cell of the R flavour, abutted in one row:

====================  ======  ==================================================
cell                  count   use
====================  ======  ==================================================
``NAND2xp5``          2
``NOR2xp33``          2
``INVx1``             2
``AOI21xp5``          1
``OAI21xp5``          1
``AOI22xp5``          1       with an inverter, a two-input multiplexer (the
                              kit has no MUX2)
``BUFx2``             1
``DFFHQNx1``          1       clock pin on the level's clock, so the tree
                              reaches it
``TIEHIx1``           1       a constant 1 for the change
``TIELOx1``           2       tie every input of the island low (11 each)
====================  ======  ==================================================

The islands are placed after the first global placement, before
legalization, so the legalizer moves the design's cells off them. Each island
takes the first free span of its width near its point, in the nearest of
twelve rows, clear of taps, memories with their halo, slices and blockages.
The points follow the cells. The level's cells are sorted into bands of equal
count from south to north and each band into columns of equal count, one
island at the centre of each. More islands go among the cells of the units
where a logic change is likeliest, spread over each unit's cells from south to
north. The spare cells and their tie nets are kept from repair, and their
outputs stay open. The change stage carries them into a new netlist, so they
stay where they stand.

=====  ==================  =====================================  =======  ===========
level  grid                more islands                           islands  spare cells
=====  ==================  =====================================  =======  ===========
slice  5 columns, 4 bands  grower 4, crossbar 3, merge unit 3     30       390
top    8 columns, 3 bands  bridge 3, ingress 5, boundary merge 5  37       481
=====  ==================  =====================================  =======  ===========

The count by type, from each level's spare report (``reports/spares.txt``):

====================  =====  ===
cell                  slice  top
====================  =====  ===
NAND2xp5              60     74
NOR2xp33              60     74
INVx1                 60     74
AOI21xp5              30     37
OAI21xp5              30     37
AOI22xp5              30     37
BUFx2                 30     37
DFFHQNx1              30     37
TIEHIx1               30     37
spare cells           390    481
TIELOx1 (input ties)  60     74
====================  =====  ===

Ties aside, that is 390 of the slice's 37,385 placed cells (1.0%) and 481 of
the top's 47,993 (1.0%) in release 1.1's layouts S20 and T29 (the slice
keeps its outline, pins, pin order and memory places). The pictures
``doc/images/cfe_slice_spares.png`` and ``doc/images/cfe_top_spares.png``
(``make pictures-spares``) mark every island in red.

A metal-only change rewires the spares on the closed slice's final database
(``flow/scripts/metal.tcl``, ``make metal-slice``). It reads an edit list
(``METAL_EDITS``, by default ``eco/metal/rehearsal.edits``) of three kinds of
line: ``net NAME`` makes a new net, ``connect CELL PIN NET`` moves a pin to a
net, and ``disconnect CELL PIN`` leaves it open. A spare input that is
connected leaves its tie net. The stage stops and writes nothing on an
unknown cell, pin or net, on a touched net with no driver or two, and on an
open input of a touched cell (``make metal-bad`` gives it a list with two
drivers on one net and passes only when it stops). The touched nets lose
their wires and are routed again inside an incremental global route. No cell
is added, removed, resized or moved and the fill stays, so the base layers
keep their masks; the sign-off configuration of the metal-only slice
(``signoff/cfe_slice_metal.toml``) holds the frozen check to that
(``base_layers``), and to the outline, ports, pins and pin order. The
rehearsal's list puts island 9's buffer ahead of a data input of the
accumulator's operand register and island 18's two inverters in a row ahead
of one of the grower's frontier register, as a delay fix would, so its logic
is the RTL's (``runs/eco_05_metal_rehearsal.rst``). A logic change through
the spares is written the same way, with its patched RTL as the reference of
the equivalence checks; none has been made.

Late change
-----------

The change of the seed rule is made on the closed slice's final database, so
that one master still serves all eight placements. The patched RTL is
synthesized by the closed script, and the new netlist first takes the closed
database's scan flops and chains, so that it differs from the routed netlist
only in the changed logic. The router's netlist update then brings that logic
in and keeps every cell whose signal still serves. Every cell of the closed
database is held in place while the new cells are legalized into the gaps
that the removed fill leaves, and only the changed nets are routed again. The
timing ECO stage follows with a setup margin of 20 ps, then fill, GDS and
views as for the closed slice.

The outline, pins and memories do not move, and at most 3% of the slice's
standard cells may (the ECO's sign-off configuration holds both). The
slice's abstract stays the same when no wire near the edge changes, and the
top is then its closed layout over the changed slice's views and GDS, with its
own timing ECO stage in case the views cost slack.

Hand-off
--------

``make handoff`` writes the views of each level, for the closed design and
the ECO design, into folders under ``build/handoff``.

=====================  ===================================================
file                   content
=====================  ===================================================
``LEVEL.gds``          layout with cells, memories and, at the top, slices
``LEVEL.lef``          abstract, real shapes within 1.5 um of the edge
``LEVEL_SS.lib``       timing view at SS, and likewise TT and FF
``LEVEL.v``            routed netlist
``LEVEL.spef``         parasitics of the routed level
``LEVEL.sdc``          constraints of the functional mode as timed
``flat/``              top only: flat timing reports across both levels
``SHA256SUMS``         checksums of the files above
=====================  ===================================================

Each timing view is written in a session with its own corner alone, from the
constraints without driving cells, which the level above adds itself.

Checks
------

The floorplan check holds the placed DEF and the settings of each level to
this plan: the start utilization, the keep-outs, the edge of every port, the
place and orientation of every memory or slice, the scan chains traced from
``scan_in`` to ``scan_out``, and the routing and grid layers. Its test runs it
on a small faulty floorplan and expects it to fail.

The scan check traces the chains of each routed level from ``scan_in`` to
``scan_out``, through the slices at the top, and counts each slice chain from
the slice's own routed DEF. It fails a chain, or a segment ahead of a slice,
that ends on the first stage of a synchronizer, and a chain more than 10% off
the mean length of the chains of its clock (the four of the slice, chains 0 to
8 of the top). It also follows ``scan_en`` through its buffer tree to every SE
pin and clock gate. Its test runs it on a small slice with one long chain and
expects it to fail.

``make signoff`` adds the checks that the sign-off command does not make,
each with a faulty input that it must fail on:

=============================  ==========================================  ==============================
check                          what it holds                               faulty input
=============================  ==========================================  ==============================
flat timing                    setup and hold of both routed levels with   ``make flat-timing-bad`` (500 ps
(``make flat-timing``)         their own SPEF at SS and FF in both modes,  of setup uncertainty)
                               and at most 50 ps between the mean clock
                               arrival at the band's registers facing a
                               slice and at the slice's port registers
scan shift                     a pattern through every chain of the        ``make own-shift-cut`` (slice
(``make own-shift``)           routed netlists, each length equal to the   chain 1 cut at its first flop,
                               stitched one                                top chain 0 at its first band
                                                                           flop), and a small netlist in
                                                                           tests
reset from X                   every control output of the top (RTL) and   a forced X on an output, in
(``make own-reset``)           of the routed slice known after the         tests
                               minimum resets, in four states
threshold share                at most 25% SLVT cells on each routed       an SLVT-heavy DEF in tests
(``make own-vt``)              level, fill, taps and memories aside
channels                       the channels between slices at most 12 um   a 14 um channel in tests
(``make own-channels``)        on the routed top
=============================  ==========================================  ==============================

The constraints set no slew limit on clock paths, so no own check of clock
pin slew is needed; the sign-off's clocks check holds the kit's 60 ps.
