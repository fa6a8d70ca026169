# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

This is release 1.3, a revision of the top's boundary merge, and it is
signed off at both levels. One `make signoff` from a clean checkout of
commit `e926367`, the release commit, under the release bars (run R6,
`runs/release_05_make_signoff.rst`) rebuilt both levels from the RTL (slice
layout S21, unchanged, and top layout T33), passed every own check and ended
`SIGNOFF PASS` at the slice (R6-S, 29 checks) and at the top (R6-T, 30
checks). The run before it, R5, failed only the top's record check, on the
count of endpoints that the exceptions cover, which was then recorded. Releases 1.2 (commit `5b0f0ab`, R4), 1.1 (commit `f506684`, R3) and
1.0 (commit `63f503b`, R1) stay on their own commits.

Release 1.3 mends one defect of release 1.2. The top keeps a group's weight
sum and both position sums exact for every group that the stored boundary
labels allow (256 records of weight 2,047), so such a group reads weight
16,383 and its position is divided by the exact sum (review finding F1.2-3,
directed run `group_weight`, which fails on release 1.2). The specification
also bounds the drift between links at 7 events, counting each extra event of
a split frame as well as each lost event (finding F1.2-2).

Release 1.2 mended five defects of release 1.1, each with a directed run:

- A slice sends no record word of an event, its status word included, before
  that event's boundary status word (F1.1-2, run `slice_order`).
- The closing rule follows the events that the tag check pairs or drops, so a
  run clear ends with every link after the same event and idle rises after
  any reset, split or lost frame, and no table load needs `rst_n` (F1.1-1,
  F1.1-3, F1.1-4, runs `closing` and `tables`).
- Energies never wrap: a saturated slice record reads 131,071, a group's
  energy is summed exactly and clamped to the 20-bit field with the saturated
  flag, and a cluster with a saturated record reads 524,287, so the most
  energetic cluster is sent, and first (F1.1-5, run `energy_range`).
- `scan_en` is a free input in the shift mode of both levels, timed at the
  10 ns period against both clocks at SS and FF, in sign-off and in flat
  timing (F1.1-6).

The slice keeps the outline, pins, pin order and memory places of release
1.1; its outline is a setting of the flow. The metal-only stage and the ECO
targets of earlier releases stay in the tree but are not part of `make
signoff` or CI: the ECO targets (`eco/eco.mk`, `signoff/cfe_slice_eco.toml`,
`signoff/cfe_top_eco.toml`) ran at commit `63f503b` (R1) and, with no patch,
at `f506684` (E3), and the metal-only stage with its rehearsal
(`eco/metal/rehearsal.edits`, `signoff/cfe_slice_metal.toml`) at commit
`1d74404` on layout S20 (M1s). Neither was run on the layouts of releases 1.2
and 1.3.

## Targets and results

Each figure names the run that made it; the run table and records are in
`runs/`. R6-S and R6-T are the whole sign-offs of the slice and the top in
the release run R6 (`runs/release_05_make_signoff.rst`), under the release
bars; "flat" is the flat timing across both levels in R6's make (`make
flat-timing`). Layouts S21 and T33 are the ones signed off. The last column
is release 1.2 (R4, layouts S21 and T32).

| target | specification | release 1.3 | release 1.2 (R4) |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +41.9 ps (R6-S); top +11.0 ps (R6-T); flat +11.8 ps | slice +41.9 ps, top +12.4 ps, flat +18.0 ps |
| hold, worst corner | met | slice +12.6 ps (R6-S); top +4.0 ps (R6-T); flat +5.9 ps at FF | slice +12.6 ps, top +6.6 ps, flat +6.6 ps |
| scan shift at 100 MHz, `scan_en` tree | timed in every mode | met against `clk` and `hclk` at SS and FF in both levels' sign-off and in flat timing; worst flat hold +74.1 ps at FF (R6) | worst flat hold +81.7 ps |
| event time at 10% occupancy | 300 + 1024 / L = 812 cycles (L = 2) | 701.9 cycles (bench of R6-S, R6-T) | 701.9 cycles |
| slice size | 26,000 cells estimated; the size check allows 78,000 | 34,867 cells, buffers and ties aside (R6-S) | 34,867 |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 | 41,705 cells synthesized, slices and buffers aside (R6-T) | 41,361 |
| spare cells | about 1% of each level | 30 islands in the slice (S21), 37 at the top (49,054 placed cells, T33) | the same islands |
| top scan chains | within 10% of their mean, same ports | chains 0 to 8 of 8,806 flops, chain 9 of 180 (`make scan-check` in R6) | 8,800 or 8,801, chain 9 of 180 |
| macros | 80 | 80 | 80 |
| SLVT share | at most 25% | slice 0%, top 12.4% (7,380 of 59,421 cells, T33, R6) | slice 0%, top 14.9% |
| slice outline | 52% starting utilization, at most 20,380 um2 | 175.392 x 113.4 um = 19,889 um2; 51.8% of the netlist (R6-S) | the same outline |
| channels between slices | at most 12 um | 9.936 um (R6) | 9.936 um |
| ingress, pin to first flop | 350 ps | inputs land in port registers through buffers only; launch window -5.9 to +11.8 ps (flat, R6) | -15.7 to +18.0 ps |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run (R6-S, R6-T) | the same |
| table load against an event start | no event reads a table being loaded | proved (`make proof-tables`, abc pdr, R6) and checked by the bench's table-load rounds and monitor | the same |
| run clear | every link stops after the same event, idle rises | after resets, split and lost frames too (run `closing`, R6-S, R6-T) | the same |
| most energetic clusters | the 16 most energetic are sent | no energy wraps; a saturated or clamped cluster ranks first (run `energy_range`) | the same |
| group weight and position | weight sum saturating at 16383, positions by the exact sum | exact for 256 records of weight 2,047 (run `group_weight`) | wrapped beyond 128 such records (F1.2-3) |
| clock balance across the slice ports | 50 ps (physical plan) | 28.3 ps at SS, 11.4 ps at FF (flat, R6) | 9.6 ps, 6.0 ps |
| static IR drop, slice | 1.0% | 0.96% (6.7 mV) at the top's landings (R6-S) | 0.96% |
| static IR drop, top | 2.0% | 1.73% (12.1 mV) at the bump plan, slices at 64.60 mW (R6-T) | 1.73% |
| power at TT | -- | slice 64.60 mW (R6-S), top with slices 526.8 mW (R6-T) | slice 64.60 mW, top 527.0 mW |
| DRC, LVS | no class beyond a stock block's | 0 violations and LVS clean at both levels (R6-S, R6-T) | 0, clean |
| coverage of lines and branches | 90% | slice 99.2% and 98.6% (R6-S); top 99.0% and 97.4% (R6-T) | slice 99.2% and 98.6%, top 99.0% and 97.3% |
| drawn mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 16 of 20 (R6-S); top 27 of 30 and 20 of 20 (R6-T) | the same |
| equivalence with the RTL | proved | both levels (`make equivalence-slice` in R6; equiv and rtl in R6-S and R6-T) | both levels |

## What is closed and what is open

Closed in release 1.3: review finding F1.2-3 in the RTL, the specification
and the review table, with the directed run `group_weight`; the bound on the
drift between links in the specification (F1.2-2, outside the specified
input); one clean `make signoff` of the release commit under the release
bars, after the record of the exceptions' coverage was renewed (R5, R6).

The bench's last run list holds the directed case `fold_roots`, whose
merged sets fold into roots other than label 0, so a slice that folds a label
into the wrong root fails it (`runs/top_17_fold_roots.rst`). The case came
after release 1.3 and runs in CI at both levels, but has not been through a
whole sign-off.

Open, each with its cause:

- The table-load proof keeps the real ingress and bridge but leaves the
  slices, the merge, the tag check's decisions and the other idle terms
  free, assumes `hclk` at most half the `clk` rate and `rst_n` only at the
  start (`runs/top_14_table_load.rst`).
- A link that stops sending for good while another link holds an event keeps
  idle low until `rst_n` (specification, Run and closing).
- No logic change has been taken through the spare cells, and the metal-only
  stage has not been run on S21 or T33.
- The west margin's VDD M6 straps have no M9 above them and are fed through
  the band (physical plan, power grid).
- Surviving mutants, argued in `runs/top_12_mutants.rst` and
  `runs/top_14_table_load.rst`: at the top 2 (the accumulator's clock-gate enable), 7 (the label-valid register without reset) and 19 (the reset synchronizer) of the whole draw (R5-T, R6-T); in the slice's draw 7 and
  18 of the whole draw and 99, 100, 106 and 108 of the control draw (R5-S, R6-S),
  among them 108 (`tbl_ready` held at 1), which the closing ingress makes
  equivalent under the top's protocol; no test catches it.
- One known difference from a flat clustering, stated in the specification
  (boundary merge): 1.06 counts of energy lost per event on average at 10%
  occupancy, 9 of 979 events affected (`model/flat_difference.py`, rerun
  with the model of release 1.2, the same figures).
- The bench takes some 75 s a pass (73.5 s of RTL simulation in R6-T)
  against the 40 s that the sign-off command's guide gives, which lengthens
  the mutant check. CI passed in 1,106 s in a clean clone of `a4abc5a`,
  with the fold case, inside its 20 minutes, where the sign-off command read
  143 s of bench runs at the top (`runs/ci_07_clean_clone.rst`).

## Release

| release | commit | signed off by | what it holds |
|---|---|---|---|
| 1.3 | `e926367` | R6: `make signoff` from a clean checkout under the release bars, both levels `SIGNOFF PASS` (`runs/release_05_make_signoff.rst`) | group weight and position sums exact for 256 records |
| 1.2 | `5b0f0ab` | R4: `make signoff` from a clean checkout of `e4d5435` with `--record`, slice `SIGNOFF PASS`; R4-T3: the top rebuilt and signed off on R4's build after two fixes (`runs/release_04_make_signoff.rst`) | slice port order, the closing rule by the tag check's decisions, energies that never wrap, `scan_en` timed in shift |
| 1.1 | `f506684` | R3: `make signoff` from a clean checkout under the release bars, both levels `SIGNOFF PASS` (`runs/release_03_make_signoff.rst`) | the seed rule in the RTL, the closing ingress, spare cells, balanced top scan |
| 1.0 | `63f503b` | R1: `make signoff` from a clean checkout, the closed levels and the ECO levels under the release bars (`runs/release_01_make_signoff.rst`) | the closed design and the late change as an ECO on its routed slice |

Each release stays buildable from its commit: its `make signoff` reads only
that checkout. R5, on `3373886`, passed every check of both levels but the
top's record of the endpoints that the exceptions cover, which the revision's
50 new flops raise; `e926367` renews that figure. R2 (`runs/release_02_make_signoff.rst`), on `b02bbc2`, signed
off the slice but failed the top's equivalence and RTL checks on layout T28;
T29 moved the top's scan segments behind the slices. A first start of R4 on
`80b8d82` was stopped when the scan trace reported a chain that the shift
simulation passed; `e4d5435` mends the trace. `9ffc5f5` lists the reset
crossing for the shift mode and `5b0f0ab` restores the output delay of
`scan_out[9]`; the commits after it add the documents and the renewed record
(`runs/signoff.csv`).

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
