# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

This is release 1.2, a revision of both levels, and it is signed off at both
levels. One `make signoff` from a clean checkout of commit `e4d5435` (run R4,
`runs/release_04_make_signoff.rst`) rebuilt both levels from the RTL, passed
every own check and ended `SIGNOFF PASS` at the slice (R4-S, 28 checks). The
top's sign-off then found two faults of the top's configuration and
constraints, a reset crossing listed for one mode only and an output delay
lost in an edit. Each was mended, and with commit `5b0f0ab`, the release
commit, the top was rebuilt on R4's build (layout T32), its own checks ran
again, and its sign-off R4-T3 ended `SIGNOFF PASS` (29 checks). All sign-offs ran with
`--record` rather than under the release bars, because the revision moved
the recorded figures beyond the record check's 2% (the shift mode now times
`scan_en`, which adds about 8,000 timed endpoints at the slice and 17,500 at
the top), so the record had to be renewed first. Releases 1.1 (commit
`f506684`, R3) and 1.0 (commit `63f503b`, R1) stay signed off on their own
commits.

Release 1.2 mends five defects of release 1.1 found at its ports and in its
constraints (review findings F1.1-1 to F1.1-6, `doc/design_review.rst`):

- A slice sends no record word of an event, its status word included, before
  that event's boundary status word (F1.1-2).
- The closing rule follows the events that the tag check pairs or drops, so a
  run clear ends with every link after the same event and idle rises after
  any reset, split or lost frame, and no table load needs `rst_n` (F1.1-1,
  F1.1-4). A start granted just before the clear is counted (F1.1-3).
- Energies never wrap: a saturated slice record reads 131,071, a group's
  energy is summed exactly and clamped to the 20-bit field with the saturated
  flag, and a cluster with a saturated record reads 524,287, so the most
  energetic cluster is sent, and first (F1.1-5).
- `scan_en` is a free input in the shift mode of both levels, timed at the
  10 ns period against both clocks at SS and FF, in sign-off and in flat
  timing (F1.1-6).

Each defect has a directed testbench run that fails on release 1.1 and passes
on 1.2 (`slice_order`, `closing`, `energy_range` and the `tables` run's
recovery rounds). The slice keeps the outline, pins, pin order and memory
places of release 1.1; its outline is now a setting of the flow, since the new
netlist would derive one site column less. The metal-only stage and the ECO
targets of earlier releases stay in the tree but are not part of `make
signoff` or CI: the ECO targets (`eco/eco.mk`, `signoff/cfe_slice_eco.toml`,
`signoff/cfe_top_eco.toml`) ran at commit `63f503b` (R1) and, with no patch,
at `f506684` (E3), and the metal-only stage with its rehearsal
(`eco/metal/rehearsal.edits`, `signoff/cfe_slice_metal.toml`) at commit
`1d74404` on layout S20 (M1s). Neither was run on the layouts of release 1.2.

## Targets and results

Each figure names the run that made it; the run table and records are in
`runs/`. R4-S is the whole sign-off of the slice in the release run R4 and
R4-T3 that of the top on R4's build (`runs/release_04_make_signoff.rst`),
both with `--record`; "flat" is the flat timing across both levels in R4-T3's
make (`make flat-timing`). Layouts S21 and T32 are the ones signed off. The last column is release 1.1 (R3, layouts
S20 and T29).

| target | specification | release 1.2 | release 1.1 (R3) |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +41.9 ps (R4-S); top +12.4 ps (R4-T3); flat +18.0 ps | slice +35.0 ps, top +5.4 ps, flat +13.7 ps |
| hold, worst corner | met | slice +12.6 ps (R4-S); top +6.6 ps (R4-T3); flat +6.6 ps at FF | slice +9.5 ps, top +10.8 ps, flat +10.5 ps |
| scan shift at 100 MHz, `scan_en` tree | timed in every mode | met against `clk` and `hclk` at SS and FF in both levels' sign-off and in flat timing; worst flat hold +81.7 ps at FF (R4-T3) | held constant in every mode, so not timed |
| event time at 10% occupancy | 300 + 1024 / L = 812 cycles (L = 2) | 701.9 cycles (bench of R4-S, R4-T3) | 701.9 cycles |
| slice size | 26,000 cells estimated; the size check allows 78,000 | 34,867 cells, buffers and ties aside (R4-S) | 34,934 |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 | 41,361 cells synthesized, slices and buffers aside (R4-T3) | 40,842 |
| spare cells | about 1% of each level | unchanged: 30 islands in the slice (37,400 placed cells, S21), 37 at the top (48,602, T32) | the same islands |
| top scan chains | within 10% of their mean, same ports | chains 0 to 8 of 8,800 or 8,801 flops, chain 9 of 180 (`make scan-check` in R4-T3) | 8,787 or 8,788, chain 9 of 180 |
| macros | 80 | 80 | 80 |
| SLVT share | at most 25% | slice 0%, top 14.9% (T32, R4-T3) | slice 0%, top 13.8% |
| slice outline | 52% starting utilization, at most 20,380 um2 | 175.392 x 113.4 um = 19,889 um2, kept; 51.8% of the new netlist (R4-S) | the same outline |
| channels between slices | at most 12 um | 9.936 um (R4-T3) | 9.936 um |
| ingress, pin to first flop | 350 ps | inputs land in port registers through buffers only; launch window -15.7 to +18.0 ps (flat, R4-T3) | -18.4 to +13.7 ps |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run (R4-S, R4-T3) | the same |
| table load against an event start | no event reads a table being loaded | proved (`make proof-tables`, abc pdr, R4) and checked by the bench's table-load rounds and monitor | the same |
| run clear | every link stops after the same event, idle rises | after resets, split and lost frames too (run `closing`, R4-S, R4-T3) | not after a dropped event (F1.1-1, F1.1-4) |
| most energetic clusters | the 16 most energetic are sent | no energy wraps; a saturated or clamped cluster ranks first (run `energy_range`) | wrapped beyond 18 and 20 bits (F1.1-5) |
| clock balance across the slice ports | 50 ps (physical plan) | 9.6 ps at SS, 6.0 ps at FF (flat, R4-T3) | 14.7 ps, 6.5 ps |
| static IR drop, slice | 1.0% | 0.96% (6.7 mV) at the top's landings (R4-S) | 0.96% |
| static IR drop, top | 2.0% | 1.73% (12.1 mV) at the bump plan, slices at 64.60 mW (R4-T3) | 1.73% |
| power at TT | -- | slice 64.60 mW (R4-S), top with slices 527.0 mW (R4-T3) | slice 64.58 mW, top 526.7 mW |
| DRC, LVS | no class beyond a stock block's | 0 violations and LVS clean at both levels (R4-S, R4-T3) | 0, clean |
| coverage of lines and branches | 90% | slice 99.2% and 98.6% (R4-S); top 99.0% and 97.3% (R4-T3) | slice 99.2% and 98.6%, top 99.0% and 97.4% |
| drawn mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 16 of 20 (R4-S); top 27 of 30 and 20 of 20 (R4-T3) | slice 28 of 30 and 15 of 20, top 26 of 30 and 20 of 20 |
| equivalence with the RTL | proved | both levels (`make equivalence-slice` in R4; equiv and rtl in R4-S and R4-T3) | both levels |

## What is closed and what is open

Closed in release 1.2: review findings F1.1-1 to F1.1-6 in the RTL, the
constraints, the model, the cases and the documents, each with a directed
run that fails on release 1.1 (`doc/design_review.rst`); a review of the
revised closing and energy rules, whose medium finding (the rank of a
saturated cluster, F1.2-1) is mended; the scan trace of the own checks,
which now follows the repair inverters on a chain's tail; the sign-off of
both levels and the own checks in R4.

Open, each with its cause:

- R4 and R4-T3 recorded their figures (`--record`) because the revision
  moved them past the record check's 2%, and the top's sign-off ran again on
  R4's build after two fixes. A single clean `make signoff` of the release
  commit under the release bars, on the renewed record, is still to be made.
- The table-load proof keeps the real ingress and bridge but leaves the
  slices, the merge, the tag check's decisions and the other idle terms
  free, assumes `hclk` at most half the `clk` rate and `rst_n` only at the
  start (`runs/top_14_table_load.rst`).
- A link that stops sending for good while another link holds an event keeps
  idle low until `rst_n` (specification, Run and closing).
- Finding F1.2-3 of the review is listed without a fix: a group of more
  than 128 nodes at the largest weight overflows the boundary merge's
  weight sum.
- No logic change has been taken through the spare cells, and the metal-only
  stage has not been run on S21.
- The west margin's VDD M6 straps have no M9 above them and are fed through
  the band (physical plan, power grid).
- Surviving mutants, argued in `runs/top_12_mutants.rst` and
  `runs/top_14_table_load.rst`: at the top 2 (the accumulator's clock-gate enable), 7 (the label-valid register without reset) and 19 (the reset synchronizer) of the whole draw (R4-T3); in the slice's draw 7 and
  18 of the whole draw and 99, 100, 106 and 108 of the control draw (R4-S),
  among them 108 (`tbl_ready` held at 1), which the closing ingress makes
  equivalent under the top's protocol; no test catches it.
- One known difference from a flat clustering, stated in the specification
  (boundary merge): 1.06 counts of energy lost per event on average at 10%
  occupancy, 9 of 979 events affected (`model/flat_difference.py`, rerun
  with the model of release 1.2, the same figures).
- CI aims at 20 minutes and took 1,232 s in a clean clone after R3
  (`runs/ci_05_clean_clone.rst`); the bench of release 1.2 takes some 75 s a
  pass against about 45 s, which lengthens the top's mutant check. No clean
  clone of release 1.2 has been timed.

## Release

| release | commit | signed off by | what it holds |
|---|---|---|---|
| 1.2 | `5b0f0ab` | R4: `make signoff` from a clean checkout of `e4d5435` with `--record`, slice `SIGNOFF PASS`; R4-T3: the top rebuilt and signed off on R4's build after two fixes (`runs/release_04_make_signoff.rst`) | slice port order, the closing rule by the tag check's decisions, energies that never wrap, `scan_en` timed in shift |
| 1.1 | `f506684` | R3: `make signoff` from a clean checkout under the release bars, both levels `SIGNOFF PASS` (`runs/release_03_make_signoff.rst`) | the seed rule in the RTL, the closing ingress, spare cells, balanced top scan |
| 1.0 | `63f503b` | R1: `make signoff` from a clean checkout, the closed levels and the ECO levels under the release bars (`runs/release_01_make_signoff.rst`) | the closed design and the late change as an ECO on its routed slice |

Each release stays buildable from its commit: its `make signoff` reads only
that checkout. R2 (`runs/release_02_make_signoff.rst`), on `b02bbc2`, signed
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
