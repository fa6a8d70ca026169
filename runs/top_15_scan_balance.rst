Top: balanced scan chains (T26, T27)
====================================

In release 1.0 chains 0 to 7 ran through the slices alone (7,848 flops each)
and chain 8 held every ``clk`` register of the band (16,295). The longest
chain sets the shift of every pattern, so chain 8 nearly doubled the test
time. The band's ``clk`` registers are now split by location into nine
parts: eight segments of 938 or 939 flops stitched between ``scan_in[0]`` to
``scan_in[7]`` and the first slice of each chain, and chain 8 with the rest.
The RTL, the ports and chain 9 are unchanged. The rule and the order are
described in the physical plan (section Scan).

Two layouts were built from the closed slice and the top's closed synthesis:
T26 walks each lane and chain 8 in columns 5 um wide, and T27 walks each lane
in one sweep along x and chain 8 in rows, as a slice chain is walked. T27 is
the layout kept.

Chain lengths
-------------

=====  ==============  ==============  ===========
chain  release 1.0     T26, T27        band flops
=====  ==============  ==============  ===========
0-4    7,848           8,787           939
5-7    7,848           8,786           938
8      16,295          8,786           8,786
9      180             180             180
=====  ==============  ==============  ===========

The scan check and the shift simulation give the same lengths. The longest
chain falls from 16,295 to 8,787 flops (46% less), and at the 10 ns shift
clock one load of all chains from 163 us to 88 us.

Walk and hold repair
--------------------

T26 closed but came out 2,981 cells larger than T22. Nearly all of the
difference is hold buffers (9,582 against 6,662), and 5,893 of them stand on
the scan links against 3,842. A link in these layouts needs a hold buffer only
where its two flops are clocked from different leaf nets of the tree (none of
the 5,985 links on one net in T26 and 6,917 in T27 had one), and the columns put consecutive flops
on different nets more often (10,480 links against 9,548 in T27). T27 walks
along x instead:

===============================  ===========  ===========  ===========
figure                           T22          T26          T27
===============================  ===========  ===========  ===========
setup at SS, flow                +13.3 ps     +11.9 ps     +12.1 ps
hold at FF, flow                 +6.0 ps      +5.2 ps      +4.9 ps
global route overflow            45           81           68
router violations                0            0            0
cells                            55,859       58,840       57,371
cell area                        10,135 um2   10,360 um2   10,238 um2
SLVT share                       13.2%        12.7%        17.9%
hold buffers, all                6,662        9,582        8,292
hold buffers on scan links       3,842        5,893        4,521
===============================  ===========  ===========  ===========

T22 is the closed layout that these runs started from (T24 adds one port
buffer to it). The lanes in the west of the band still take more hold
buffers than the same registers did on the one long chain of T22 (1,620 in
T27 against 977), and chain 8 takes about as many as before (2,893 against
2,865 over the same part of the band).

Timing-driven placement had buffered the long wires from ``scan_in[0]`` to
``scan_in[7]`` to the first slices, with five to eight buffers and inverters
on the chains looked at (0, 1 and 4). The first placement run of T26 stopped
with ``scan: scan_in[0] reaches no slice``. The stitching now follows such cells to the slice pin and takes
them out, since each port then drives only the first flop of its segment.

Timing
------

The top's slack check of the sign-off command (``--only slack``) timed both
modes at SS, TT and FF on the routed T26 and T27, with the slices' views:

==============================  ==============  ==============  ==============
figure                          T24w            T26             T27
==============================  ==============  ==============  ==============
setup, functional, worst        +16.8 ps        +15.7 ps        +5.5 ps
hold, functional, worst         +3.3 ps         +3.1 ps         +6.7 ps
setup, shift, scan input (SI)   --              +7.65 ns        +7.62 ns
hold, shift, scan input (SI)    --              +9.1 ps         +9.2 ps
hold, shift, slice scan pins    --              +85.6 ps        +82.7 ps
setup, shift, scan outputs      --              +7.57 ns        +7.59 ns
==============================  ==============  ==============  ==============

Both modes close on both layouts. In shift mode every clock has a 10 ns
period (100 MHz). The worst setup in that mode is not a scan path but the
``clk`` to ``hclk`` crossing in the bridge, which keeps its 1 ns limit
(+583 ps in T26, +607 ps in T27). The shift rows above are the worst paths
that end on an SI pin, on a slice's ``scan_in`` pin or on a ``scan_out``
port, read from the check's own timing tables. Hold is given at FF and setup
at SS.

The functional setup of T27 is 11 ps below that of T24w and of T26. Its
worst path runs from the input port ``ing_event[20]`` to its ingress register
(T26: ``ing_data[259]``), and every scan path has nanoseconds in hand, so the
loss lies in how the repairs placed the ingress registers and their port
buffers, not in the chains. T27 is kept for its 1,469 fewer cells. Where the
setup margin matters more, T26 is the other choice.

Checks
------

==================================  ======  =====================================================
check                               result  note
==================================  ======  =====================================================
``make scan-check``                 pass    both levels, T26 and T27; chains 0 to 8 from 8,786 to
                                            8,787 flops, mean 8,786.6
scan check on release 1.0's top     fail    as it must: 9 faults, chain 8 +85.5%, chains 0 to 7
                                            -10.7% off the mean
``make own-shift``                  pass    T26 and T27: 10 of 10 top chains and 4 of 4 slice
                                            chains, each at its expected length
``make own-shift-cut``              pass    the shift check fails as it must: slice chain 1 and
                                            top chain 0 (cut at its first band flop) give no
                                            output
``make own-vt``, ``own-channels``   pass    T27 (SLVT 17.9%, limit 25%)
model and script tests              pass    ``pytest model tests``, 122 tests
==================================  ======  =====================================================

The slice's build had been stamped before commits ``c2db242`` and
``52d47b0`` changed ``flow/scripts/common.tcl`` and the layout hooks, which
every layout stage hashes, so make ran every stage of the slice again. It
came out bit for bit the same (placement, final database, DEF, netlist,
SPEF, views and GDS), and the top's synthesis, which hashes the slice's SS
view, did not run again.

The flat timing across both levels (``make flat-timing``) passes on T27 in
all five runs: setup +16.0 ps at SS and hold +6.9 ps at FF in the functional
mode, and 16.7 ps between the port clocks at SS.

Not run: the whole sign-off of the top, and so its DRC, LVS, IR,
equivalence, rtl and crossing checks on T27; the top's views and hand-off;
the ECO top on T27; the flat timing, ``own-vt`` and ``own-channels`` on T26.

Segments behind the slices (T29)
--------------------------------

The release run R2 built T27's stitching into T28, and the top's whole run
R2-T failed equivalence and the RTL check on it: the scan inputs of slices 0
and 4 were driven by band flops, where the RTL connects them to the scan
input ports, and a hardened block's inputs are compared in functional mode
too (``runs/release_02_make_signoff.rst``). T29 stitches the same segments
between the last slice's scan output and the ``scan_out`` port, in lanes at
the east end of the band, and chain 8 takes the western registers. Its
chains are as long as T27's (8,787 or 8,788), and T29c passed equivalence,
the RTL check, crossings, structure, slack and electrical checks, with setup
+5.4 ps and hold +10.8 ps. A whole run of the top on T29 has not been made.
