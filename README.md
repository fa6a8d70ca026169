# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

This is release 1.1, a revision of the base layers, and it is signed off. One
`make signoff` from a clean checkout of commit `f506684` (run R3,
`runs/release_03_make_signoff.rst`) rebuilt both levels from the RTL, passed
every own check, ended `SIGNOFF PASS` at the slice (R3-S, 29 checks) and at
the top (R3-T, 30 checks) under the release bars, and wrote the hand-off
views. Release 1.0 (commit `63f503b`, run R1) stays signed off on its own
commit.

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
`runs/`. R3-S and R3-T are the whole sign-offs of the slice and top in the
release run R3 (`runs/release_03_make_signoff.rst`), under the release bars;
"flat" is the flat timing across both levels in R3 (`make flat-timing`).
Layouts S20 and T29 are the ones R3 built.

| target | specification | release 1.1 | release 1.0 (R1) |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +35.0 ps (R3-S); top +5.4 ps (R3-T); flat +13.7 ps | slice +41.7 ps, top +16.8 ps, flat +16.5 ps |
| hold, worst corner | met | slice +9.5 ps (R3-S); top +10.8 ps (R3-T); flat +10.5 ps at FF | slice +9.9 ps, top +3.3 ps, flat +1.7 ps |
| event time at 10% occupancy | 300 + 1024 / L = 812 cycles (L = 2) | 701.9 cycles (bench of R3-S, R3-T) | 701.9 cycles |
| slice size | 26,000 cells estimated; the size check allows 78,000 | 34,934 cells, buffers and ties aside (R3-S) | 35,105 |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 | 40,842 cells synthesized, slices and buffers aside (R3-T) | 41,118 |
| spare cells | about 1% of each level | slice 390 of 37,385 placed cells, top 481 of 47,993 (S20, T29) | none |
| top scan chains | within 10% of their mean, same ports | chains 0 to 8 of 8,787 or 8,788 flops, chain 9 of 180 (`make scan-check` in R3) | 7,848 on chains 0 to 7, 16,295 on chain 8 |
| macros | 80 | 80 | 80 |
| SLVT share | at most 25% | slice 0%, top 13.8% (R3) | slice 0%, top 13.2% |
| slice outline | 52% starting utilization, at most 20,380 um2 | 175.392 x 113.4 um = 19,889 um2, unchanged (R3-S) | the same |
| channels between slices | at most 12 um | 9.936 um (R3) | 9.936 um |
| ingress, pin to first flop | 350 ps | inputs land in port registers through buffers only; launch window -18.4 to +13.7 ps (flat, R3) | -1.7 to +16.5 ps |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run (R3-S, R3-T) | the same |
| table load against an event start | no event reads a table being loaded | proved (`make proof-tables`, abc pdr) and checked by the bench's table-load rounds and monitor | not defined (finding F1.0-2) |
| clock balance across the slice ports | 50 ps (physical plan) | 14.7 ps at SS, 6.5 ps at FF (flat, R3) | 18.4 ps, 7.9 ps |
| static IR drop, slice | 1.0% | 0.96% (6.7 mV) at the top's landings (R3-S) | 0.96% |
| static IR drop, top | 2.0% | 1.73% (12.1 mV) at the bump plan, slices at 64.58 mW (R3-T) | 1.73% |
| power at TT | -- | slice 64.58 mW (R3-S), top with slices 526.7 mW (R3-T) | slice 64.47 mW, top 525.7 mW |
| DRC, LVS | no class beyond a stock block's | 0 violations and LVS clean at both levels (R3-S, R3-T) | 0, clean |
| coverage of lines and branches | 90% | slice 99.2% and 98.6% (R3-S); top 99.0% and 97.4% (R3-T) | slice 99.2% and 98.6%, top 99.0% and 97.4% |
| drawn mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 15 of 20 (R3-S); top 26 of 30 and 20 of 20 (R3-T) | the same |
| equivalence with the RTL | proved | both levels (`make equivalence-slice` in R3; equiv and rtl in R3-S and R3-T) | both levels |

## What is closed and what is open

Closed in release 1.1: the seed rule of record in the RTL, model and cases;
the table-load hazard (F1.0-2), defined in the specification, proved and
tested; the frozen check of the 1.0 ECO with the removed cells by name
(F1.0-1, run EF1, `runs/eco_03_frozen_check.rst`); spare cells at both levels;
the balanced top scan; the release sign-off of both levels and the own checks
in R3; the ECO targets kept for the next change (run E3 took release 1.1's
slice through the change stage with no patch, 0 cells changed,
`runs/eco_04_release_1_1_change_stage.rst`).

Added after the release run, with no change to what `make signoff` builds:

- A metal-only change stage (`make metal-slice`, physical plan, Spare cells)
  rewires the slice's spare cells by an edit list. Its rehearsal M1 put a
  spare buffer and a spare inverter pair ahead of two register inputs: 8 nets
  rerouted, no cell added, removed or moved, 0 router violations. Its whole
  sign-off M1s (`signoff run signoff/cfe_slice_metal.toml --record`) ended
  `SIGNOFF PASS`, 29 checks, with the frozen check holding the base layers
  and logic to the closed slice (`runs/eco_05_metal_rehearsal.rst`).
- Review finding F1.1-1: the specified recovery of a table load that ends
  with ERROR (run set and cleared again) does not make idle rise while the
  link that lost a frame keeps sending. The specification now names
  `rst_n` as the recovery, and the testbench's `tables` run plays both
  recoveries (`doc/design_review.rst`, `runs/top_14_table_load.rst`).

Open, each with its cause:

- The table-load proof keeps the real ingress and bridge but leaves the
  slices, the merge and the other idle terms free, assumes `hclk` at most
  half the `clk` rate and `rst_n` only at the start
  (`runs/top_14_table_load.rst`).
- No logic change has been taken through the spare cells; M1 changes no
  logic, and the top was not taken over M1's slice.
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
- CI aims at 20 minutes and took 1,232 s in a clean clone after R3, with the
  top's mutant check at 12 threads setting the time
  (`runs/ci_05_clean_clone.rst`).

## Release

| release | commit | signed off by | what it holds |
|---|---|---|---|
| 1.1 | `f506684` | R3: `make signoff` from a clean checkout under the release bars, both levels `SIGNOFF PASS` (`runs/release_03_make_signoff.rst`) | the seed rule in the RTL, the closing ingress, spare cells, balanced top scan |
| 1.0 | `63f503b` | R1: `make signoff` from a clean checkout, the closed levels and the ECO levels under the release bars (`runs/release_01_make_signoff.rst`) | the closed design and the late change as an ECO on its routed slice |

Each release stays buildable from its commit: its `make signoff` reads only
that checkout. R2 (`runs/release_02_make_signoff.rst`), on `b02bbc2`, signed
off the slice but failed the top's equivalence and RTL checks on layout T28;
T29 moved the top's scan segments behind the slices. The commits after
`f506684` add the metal-only change stage, the testbench's recovery rounds
and the documents.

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
| `make metal-slice metal-bad signoff-slice-metal` | a metal-only change on the routed slice: the edit list in `METAL_EDITS` rewires its spare cells, a bad list must stop the stage, and the sign-off with the base layers frozen (rehearsal M1) |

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
| `tb/` | top-level testbench with a stand-alone slice at its own ports, its monitors (protocol, table load, slice port order), and the memory and clock-gate models |
| `formal/` | the table-load proof |
| `model/` | reference model, its tests and the case generator |
| `tests/` | the scripts' tests; `tests/cases/` holds generated test cases and the own checks' faulty inputs, `tests/eco/` a faulty edit list of the metal-only change |
| `flow/` | constraints, layout scripts and settings by level, the own checks |
| `eco/` | the make include of an ECO on the released design, its patches when one is pending, and the edit lists of a metal-only change (`eco/metal/`) |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration of each level, of an ECO on each, and of the metal-only slice |
| `designs/` | design descriptions of the slice and of an ECO's two levels |
| `runs/` | run table and run records |
