Slice: size against the lane count
==================================

The statement of work plans 26,000 cells a slice with four significance
lanes and accepts two to four lanes after a trial synthesis. The frozen
slice had 36,555 cells at four lanes, and no synthesis at two or three lanes
had been recorded. ``tools/size_trial.sh`` synthesizes the frozen RTL at
each lane count with the flow's own synthesis script and constraints, the
slice as a whole and each of its units alone (run on commit ``8fb1a60``,
synthesis only, the lane count set in a copy of the sources).

==================  ==========  ==========  ==========
unit                L = 2       L = 3       L = 4
==================  ==========  ==========  ==========
``cfe_sig_lanes``   6,930       8,198       9,782
``cfe_seed_queue``  2,072       2,140       2,691
``cfe_grower``      14,111      14,111      14,111
``cfe_merge``       6,439       6,439       6,439
``cfe_output``      3,123       3,123       3,123
``cfe_accum``       1,987       1,987       1,987
``cfe_label_xbar``  802         802         802
``cfe_table_port``  413         413         413
``cfe_slice_ctrl``  28          28          28
sum of the units    35,905      37,241      39,376
slice as a whole    **35,115**  36,041      36,555
==================  ==========  ==========  ==========

A unit synthesized alone keeps logic that the whole slice shares or removes
across its borders, so the sum exceeds the whole. Only the lanes and the seed
queue depend on the lane count. Two lanes come nearest 26,000, so the slice
now has two lanes. The event time at 10% occupancy then has to meet
300 + 1024 / 2 = 812 cycles; the testbench's sustained workload measured
701.9 cycles at two lanes (bench check of the top on this RTL).

The size stays 35% over the plan at any lane count. The reasons, from the
synthesis reports of the units:

- The kit has no flop with an enable, so each of the 7,848 registers of the
  slice that holds its value gets a multiplexer in front of it.
- The grower (2,431 registers, 14,111 cells) holds the frontier queue, the
  six neighbor requests of each popped cell and the seven-stage pipeline from
  the label read to the write-back, each stage with its own bank select.
- The merge unit keeps its 128-entry parent table in flops, as planned
  (1,054 registers), and its read ports for the find and relink steps are
  multiplexer trees over all 128 entries.
- Synthesis keeps every register of the RTL, one for one, so that the
  sign-off's checks against the RTL can follow them (about 5% more cells).

The top's own logic, synthesized the same way (unit by unit, independent of
the lane count):

=====================  ========  ==========
unit                   cells     registers
=====================  ========  ==========
``cfe_bmerge``         26,870    9,758
``cfe_ingress``        7,611     3,849
``cfe_sorter``         3,265     1,205
``cfe_ahb_bridge``     822       271
``cfe_egress``         404       132
``cfe_skid_buffer``    333       130
``cfe_reset``          30        11
=====================  ========  ==========

The boundary merge exceeds the plan's 14,000 cells for the whole band by
itself: it stores up to 32 boundary labels of each of the eight slices
(256 labels of 32 bits in flops) and compares every stored label with its
neighbors across each slice edge. The whole top synthesizes to 41,040 cells
at two lanes, slices and buffers aside.

Not run: a layout at three lanes; the trial stops at synthesis.
