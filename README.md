# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

This is release 1.1, a revision of the base layers. Its slice is signed off: one `make signoff` from a clean checkout of commit
`b02bbc2` (run R2, `runs/release_02_make_signoff.rst`) rebuilt both levels,
passed every own check and ended `SIGNOFF PASS` at the slice under the release
bars (R2-S). Its top is not signed off yet. R2's whole run of the top (R2-T)
passed every check but equivalence and the RTL check, which found the scan
inputs of slices 0 and 4 driven by the band's scan segments, stitched ahead of
the slices in that layout (T28). Layout T29 moves the segments behind the
slices, and on T29 the equivalence, RTL, slack, electrical, crossing,
structure and placement checks pass (T29c), as do the own checks of scan,
shift and flat timing. A whole run of the top on T29, and with it the release
run of 1.1, is the next work (signoff/pending). Release 1.0 (commit `63f503b`,
run R1) stays signed off.

Release 1.1 differs from release 1.0 in four ways:

- The late change's seed rule (a seed also needs positive energy) is in the
  RTL, the reference model and the test cases of record. Release 1.0 carried it
  as an ECO on its routed slice.
- The ingress closes once the core is idle with run clear, so a table word
  never reaches a slice while an event may still start (review finding
  F1.0-2, specification, Run and closing). A proof (`make proof-tables`) and
  the testbench's table-load rounds cover it.
- Both levels carry spare cells for a later metal change: 30 islands of 13
  cells in the slice (390 cells) and 37 at the top (481), about 1% of each
  level's cells, denser in the grower, crossbar and merge unit and in the
  bridge, ingress and boundary merge (physical plan, Spare cells;
  `doc/images/cfe_slice_spares.png`, `doc/images/cfe_top_spares.png`).
- The top's scan chains are balanced: the band's `clk` registers are split by
  location, so chains 0 to 8 hold 8,787 or 8,788 flops each, against 16,295 on
  chain 8 before, with the same ports (physical plan, Scan).

The RTL of release 1.1 is frozen at commit `afe8daa`. The slice keeps the
outline, pins, pin order and memory places of release 1.0.

## Targets and results

Each figure names the run that made it; the run table and records are in
`runs/`. R2-S and R2-T are the whole sign-offs of the slice and top in the
release run R2 (`runs/release_02_make_signoff.rst`), under the release bars;
"flat" is the flat timing across both levels in R2 (`make flat-timing`).
Layouts S20 and T28 are the ones R2 built.

| target | specification | release 1.1 | release 1.0 (R1) |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +35.0 ps (R2-S); top +15.2 ps on T28 (R2-T), +5.4 ps on T29 (T29c); flat +13.7 ps on T29 | slice +41.7 ps, top +16.8 ps, flat +16.5 ps |
| hold, worst corner | met | slice +9.5 ps (R2-S); top +3.0 ps on T28 (R2-T), +10.8 ps on T29 (T29c); flat +10.5 ps at FF on T29 | slice +9.9 ps, top +3.3 ps, flat +1.7 ps |
| event time at 10% occupancy | 300 + 1024 / L = 812 cycles (L = 2) | 701.9 cycles (bench of R2-S, R2-T) | 701.9 cycles |
| slice size | 26,000 cells estimated; the size check allows 78,000 | 34,934 cells, buffers and ties aside (R2-S) | 35,105 |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 | 40,842 cells synthesized, slices and buffers aside (R2-T) | 41,118 |
| spare cells | about 1% of each level | slice 390 of 37,385 placed cells, top 481 of 47,975 (S20, T28) | none |
| top scan chains | within 10% of their mean, same ports | chains 0 to 8 of 8,787 or 8,788 flops, chain 9 of 180 (`make scan-check` on T29) | 7,848 on chains 0 to 7, 16,295 on chain 8 |
| macros | 80 | 80 | 80 |
| SLVT share | at most 25% | slice 0%, top 15.9% (T28, R2); 13.8% on T29 | slice 0%, top 13.2% |
| slice outline | 52% starting utilization, at most 20,380 um2 | 175.392 x 113.4 um = 19,889 um2, unchanged (R2-S) | the same |
| channels between slices | at most 12 um | 9.936 um (R2) | 9.936 um |
| ingress, pin to first flop | 350 ps | inputs land in port registers through buffers only; launch window -8.5 to +15.5 ps (flat, T28) | -1.7 to +16.5 ps |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run (R2-S, R2-T) | the same |
| table load against an event start | no event reads a table being loaded | proved (`make proof-tables`, abc pdr) and checked by the bench's table-load rounds and monitor | not defined (finding F1.0-2) |
| clock balance across the slice ports | 50 ps (physical plan) | 5.5 ps at SS, 5.5 ps at FF on T28; 14.7 and 6.5 ps on T29 (flat) | 18.4 ps, 7.9 ps |
| static IR drop, slice | 1.0% | 0.96% (6.7 mV) at the top's landings (R2-S) | 0.96% |
| static IR drop, top | 2.0% | 1.73% (12.1 mV) at the bump plan, slices at 64.58 mW (R2-T, on T28) | 1.73% |
| power at TT | -- | slice 64.58 mW (R2-S), top with slices 527.3 mW (R2-T) | slice 64.47 mW, top 525.7 mW |
| DRC, LVS | no class beyond a stock block's | 0 violations and LVS clean at the slice (R2-S) and on T28 (R2-T) | 0, clean |
| coverage of lines and branches | 90% | slice 99.2% and 98.6% (R2-S); top 99.0% and 97.4% (R2-T) | slice 99.2% and 98.6%, top 99.0% and 97.4% |
| drawn mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 15 of 20 (R2-S); top 26 of 30 and 20 of 20 | the same |
| equivalence with the RTL | proved | slice (`make equivalence-slice` in R2, R2-S equiv and rtl); top on T29 (T29c equiv and rtl pass), failed on T28 (R2-T) | both levels |

## What is closed and what is open

Closed in release 1.1: the seed rule of record in the RTL, model and cases;
the table-load hazard (F1.0-2), defined in the specification, proved and
tested; the frozen check of the 1.0 ECO with the removed cells by name
(F1.0-1, run EF1, `runs/eco_03_frozen_check.rst`); spare cells at both levels;
the balanced top scan; the slice's release sign-off (R2-S); the own checks
of both levels in R2 and on T29; the ECO targets kept for the next change (run
E3 took release 1.1's slice through the change stage with no patch, 0 cells
changed, `runs/eco_04_release_1_1_change_stage.rst`).

Open, each with its cause:

- The top of release 1.1 is not signed off. R2-T failed equivalence and the
  RTL check on T28, whose band segments rewired the scan inputs of slices 0
  and 4. T29 fixes the stitching and passes those checks in T29c,
  but no whole run of the top on T29, and so no release run of 1.1, has been
  made (signoff/pending). The hand-off views of R2 are T28's.
- The table-load proof keeps the real ingress and bridge but leaves the
  slices, the merge and the other idle terms free, assumes `hclk` at most
  half the `clk` rate and `rst_n` only at the start
  (`runs/top_14_table_load.rst`). Software's recovery when idle does not rise
  is specified but not tested.
- The spare cells are placed and kept, but the change stage takes a change by
  placing new cells; a metal-only change that rewires the spares has no
  script yet.
- The west margin's VDD M6 straps have no M9 above them and are fed through
  the band (physical plan, power grid).
- Surviving mutants, argued in `runs/top_12_mutants.rst` and
  `runs/top_14_table_load.rst`: four at the top (the accumulator's clock-gate
  enable and the label-valid register without reset, proved equivalent; the
  ingress start limit and the reset synchronizer, argued equivalent) and seven
  in the slice's draw, among them 108 (`tbl_ready` held at 1), which the
  closing ingress makes equivalent under the top's protocol; no test catches
  it.
- One known difference from a flat clustering, stated in the specification
  (boundary merge): 1.06 counts of energy lost per event on average at 10%
  occupancy, 9 of 979 events affected, under the seed rule of record
  (`model/flat_difference.py`).
- CI took 1,246 s on the last landing of release 1.0's work, over the 20
  minutes it aims at; most of it is the top's mutant check, which took
  1,469 s at 5 threads on release 1.1's RTL.

## Release

| release | commit | signed off by | what it holds |
|---|---|---|---|
| 1.1 | not yet made (R2 ran on `b02bbc2`) | R2: `make signoff` from a clean checkout under the release bars (`runs/release_02_make_signoff.rst`) signed off the slice; the top's whole run is open | the seed rule in the RTL, the closing ingress, spare cells, balanced top scan |
| 1.0 | `63f503b` | R1: `make signoff` from a clean checkout, the closed levels and the ECO levels under the release bars (`runs/release_01_make_signoff.rst`) | the closed design and the late change as an ECO on its routed slice |

Release 1.0 stays buildable from its commit: its `make signoff` reads only
that checkout. The commits after `b02bbc2` move the top's scan
segments behind the slices (T29) and update the documents; release 1.1 is
made when a release run passes on them.

## Use

The test command, which CI runs on every landing:

    make test

It runs the model's and the scripts' tests, the lock, design, bench and
coverage checks of the sign-off command at both levels and the mutant check at
the top, the slice through placement with its constraint, floorplan and
equivalence checks, and the early constraint checks of both levels, in four
groups side by side.

`make signoff` rebuilds both levels to GDS, runs the project's own checks
(equivalence of the placed slice, scan chains and shift, flat timing, reset
from X, Vt share, channels, the table-load proof) and the whole sign-off of
each level under the release bars (`--release`; `SIGNOFF_FLAGS=--record`
records the figures instead), and writes the hand-off views. Its steps are
also targets of their own:

| target | what it does |
|---|---|
| `make gds-slice gds-top views-slice views-top` | both levels to GDS and their views |
| `make flat-timing scan-check own-checks proof-tables` | the own checks |
| `make signoff-slice signoff-top` | the whole sign-off of each level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each level, with checksums and the flat timing reports, in `build/handoff` |
| `make pictures-routed pictures-spares` | the pictures in `doc/images` |
| `make eco-slice-change eco-top-change signoff-eco` | a change taken as an ECO on the routed slice: patches in `eco/` applied to a copy of the RTL and testbench, the change stage, the ECO's own checks and sign-off (run E3 took the design through it with no patch) |

`flow/bumps.py` and `flow/landings.py` write the feed points of the top's and
the slice's IR-drop checks (`signoff/cfe_top.bumps.toml`,
`signoff/cfe_slice.landings.toml`); the tests compare the committed files with
their output. The runs of a level take the machine alone: a whole sign-off of
the top ran out of memory beside a build.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst` (with
their versions and the step each one runs), OpenROAD and KLayout (with its
Python module, `$PYTHON_EXE`) for pictures, SymbiYosys with Yosys and ABC for
the table-load proof, Verilator, Python 3 with pytest, and the ASAP7 platform
in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, physical plan, integration notes, review table, pictures |
| `rtl/` | SystemVerilog of the slice (`rtl/slice`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | top-level testbench, its table-load monitor, and the memory and clock-gate models |
| `formal/` | the table-load proof |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated test cases and the own checks' faulty inputs |
| `flow/` | constraints, layout scripts and settings by level, the own checks |
| `eco/` | the make include of an ECO on the released design, and its patches when one is pending |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration of each level and of an ECO on each |
| `designs/` | design descriptions of the slice and of an ECO's two levels |
| `runs/` | run table and run records |
