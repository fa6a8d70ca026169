Both levels at two lanes, and a top grid within the kit's widths
================================================================

The slice now has two lanes (run record "Slice: size against the lane
count"), so both levels were laid out again: the slice at 175.392 x 113.4 um
and the top at 744.768 x 299.16 um. The same pass rebuilt the top's power
grid, whose via stacks and straps had failed DRC in T15:

=================  ======  =====================================================
rule               count   cause
=================  ======  =====================================================
M7.W.2             1,614   M7 pads of the M6-to-M9 stacks spanned the 2.4 um M9
                           strap, against 0.64 um across
V6.S.1-2-3         34,908  bar cuts 0.322 um apart on 0.288 um bars, 34 nm
                           between them against 45
M9.W.5             6       channel straps joined to 2.4 um straps
=================  ======  =====================================================

Grid
----

The M9 straps now stay within M9's width, and the grid carries more M9 than
before from closer straps. A channel between slices (9.9 um) is wider than a
strap plus its pitch, so every channel holds a whole strap of each net and
the joins are gone; the grid script now stops if a channel lacks one. Each
M6-to-M9 stack has two columns of bar cuts 0.34 um apart (``-cut_pitch
{0.34 0.08}``, ``-max_columns 2``), which gives an M7 pad of 0.628 um and
52 nm between cuts.

The grid was judged before routing with the kit's own DRC rules for M6 to M9
and V5 to V8, run on the power grid alone (a GDS of the grid stage without
the slices' layout). The first grid (2.0 um straps every 7.2 um, offset
0.6 um) showed 84 markers of M8.W.2 at the west margin, where an M9 strap
overlapped the end of the margin's M6 straps by 0.128 um and got one-cut
stacks with M8 pads of 54 nm. An offset of 0.8 um cleared the margins and
then showed the same stacks at a slice's west edge, where a strap overlapped
the slice by 0.144 um. No offset keeps every strap clear of, or 0.7 um over,
all eight slice edges and both margins, so the grid script now takes out
every stack whose M8 pad would be under 60 nm (42 stacks then). The same DRC
run on that grid left only the AUX classes (V7.M8.AUX.2, V5.M6.AUX.2) that
the T15 sign-off run did not count.

The slice's whole run S13 on that grid then failed its IR check, fed at the
new landing points: VSS 1.022% against 1.0% (7.15 mV at the accumulator
memory, at the slice's east edge, 7.19 um from the nearest landing in the
worst column), VDD within. Two-column stacks land on 0.63 um of each M6
strap, where the 2.4 um stacks of T15 landed on 2.3 um. The straps became
1.7 um wide every 5.4 um for each net (1.0 um between them, the spacing that
M9 needs beside wide metal), which leaves no strap end more than 5.4 um from
a landing and gives 32 landings a strap instead of 24. The offset moved to
1.7 um, since at 0.7 um the last VDD strap was clipped at the core's east
edge to a 0.1 um sliver whose only stacks were taken out, and the grid's
connectivity check failed (PSM-0069).

Pins of the slice
-----------------

The first top layout at two lanes (T16, grid offset 0.6 um) ended with 8
router markers, all at the slices' pin ``tbl_data[59]``. The slice's own
router had reached that pin from inside at its outer end (M6 at 0.08 um and
M4 at 0.108 um above the edge), which the abstract shows as obstruction, so
the top could only land on the pin through a via whose M5 pad met that
obstruction. Guarding M2 to M4 and M6 along the slices' pin edge at the top
(T17) made it worse (77 shorts on M6, 33 spacing markers), since the top
reaches most pins from M6. The fix went into the slice instead: its router
keeps M4 and M6 off the lowest 0.15 um of the pin edge (a first try at 0.2 um
left one open at ``bnd_data[20]``), so that every pin's outer end is free.
Both levels then routed without a marker.

=====  ==================================  =======  ======  ========  =======
run    change                              setup    hold    overflow  markers
=====  ==================================  =======  ======  ========  =======
S13    two lanes                           +38.7    +10.3   0         0
S14    M4/M6 off the pin edge, 0.2 um      +38.2    +11.7   0         1
S15    the same at 0.15 um                 +38.7    +10.3   0         0
T16    two lanes, new grid, offset 0.6     -0.3     +12.0   38        8
T17    top guard along the slices' pins    --       --      --        110
T18    S15, grid offset 0.8                +13.5    +12.2   38        0
T19    narrow stacks taken out             +2.2     +12.0   38        0
T20    M9 1.7 um every 5.4 um, top hold    +13.0    +8.2    60        0
       margin 4 ps, ECO trims hold chains
=====  ==================================  =======  ======  ========  =======

Slack in ps from the flow's own timing at the final stage (setup at SS, hold
at FF); overflow of the global route; markers of the router's check.

Input ports
-----------

The flat timing of T19 failed at SS in the functional mode by 6.8 ps, on the
ingress: from ``ing_data[81]`` through the input buffer and four hold buffers
(241 ps) to ``u_ingress.link[1].u_framer.port_data_q[17]``. Each port path
pays about 46 ps of the 5% derate on a 460 ps clock path at SS, and the hold
buffers that the repairs before routing put in front of the port registers
left 21 to 42 ps of hold slack at FF, far above need, because every hold
repair also pads ends that meet it. Three trials, each on a copy of the
layout:

=========================================  ==============  =================
trial                                      flow setup      flat setup (SS)
=========================================  ==============  =================
T19 as built (hold margin 10 ps)           +2.2            -6.8
hold margin 4 ps before routing            +4.1            -6.4
and the ECO takes hold buffers with one    +4.5            -1.8
load off input port paths while FF hold
keeps 5 ps (44 buffers)
the same, FF hold kept at 2 ps             +4.6            -4.3
=========================================  ==============  =================

The second and third went into the flow (hold margin 4 ps at the top, the
ECO's trim with a 5 ps port margin and a 12 ps setup aim); on the grid of T20
the clock tree came out shorter (430 ps to the port registers at SS against
490) and the flat timing passes in every corner and mode: setup +13.0 ps at
SS, hold +8.2 ps at FF, port clock difference 15.2 ps at SS.
