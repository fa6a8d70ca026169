Top: the band's size and the next layouts
=========================================

The size check had counted the band at 60,784 cells against 42,000 (T5). By
register names, the boundary merge held 11,129 of the top's 17,846 registers,
and synthesized alone it came to 39,365 cells, the ingress to 10,499 and the
sorter to 5,240. Most of the logic was enable multiplexers in front of
registers that load one entry at a time.

Changes, each measured by a full synthesis of the top and kept only where the
testbench still passed with the same event time (505.1 cycles):

=================================================  ==============  ===========
change                                             band cells      est. miss
=================================================  ==============  ===========
RTL of T4                                          60,729          15 ps
clock gates per entry (group table, label block    42,424          12 ps
0, slot sums and keys, sorter slots, framer
queues, skid buffers), 7-bit rim positions,
group-valid flags from per-slice counts, six
partner entries, one shared encoder
registers that follow a register hold its          40,956          12 ps
complement (framer queues, lookup stages 3 and
5, group flags)
=================================================  ==============  ===========

Trials that did not pay: the skid buffers' registers held inverted (42,260 to
43,135 cells, since synthesis rebuilt the load multiplexer in true polarity),
and the slot group ids held inverted (102 fewer alone, 155 more with the flag
change). The largest logic left is the group table's relabel compare (about
2,400 cells) and its 256:1 read multiplexer (about 1,570).

The same round reset two port flags that the four-state reset run found
unknown after reset: ``out_last`` (the flag bit of the output skid buffer) and
the slice's ``bnd_last``. The slice was laid out again (S10: +40.3 ps setup,
+11.1 ps hold, no marker) and its outline grew from 179.28 to 179.712 um, so
the top's die grew to 762.048 um.

The first top on that slice (T6) routed with 29 markers on M4 at the east
output pins, all against VDD: the last M5 strap pair now ended at the die edge,
and its via stacks stood on the pins. The core now stops 1.08 um inside the
east and west edges (T7), and the router left no marker. With the band at
40,956 cells (T8) the top closed with margin:

==========================  ==========  ==========  ==========
figure                      T4          T7          T8
==========================  ==========  ==========  ==========
setup WNS at SS             +0.9 ps     +0.9 ps     +11.4 ps
hold WNS at FF              +12.3 ps    +12.2 ps    +11.9 ps
overflow at global route    57          48          63
router markers              24          0           0
cells after routing         77,713      59,665      59,535
SLVT share                  19%         16.3%       11.8%
==========================  ==========  ==========  ==========

The 24 markers at the slices' pins of T4 (see the record of the pin markers)
did not come back on the new slice and floorplan. The whole sign-off of T8
is recorded separately.
