# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

The design is **not signed off**. The RTL is frozen at commit `8e480c5`;
one change since, with its reason from the top's gate-level runs (commit
`b974594`), holds the slice's assertions until the first reset and leaves
the synthesized netlist unchanged. Both levels are routed from it to GDS
(slice S10, top T14). The slice's whole sign-off S12 ends SIGNOFF PASS.
The top's whole sign-off T15 on T14 reached every check: 27 pass, among them
timing in both modes at every corner, clocks, routing, LVS, the gate-level
runs, coverage and mutants. It fails on DRC in the power grid's via stacks
and M9 width, and on the levels check, since a rebuild had rewritten the
slice's GDS time stamps after S12; both stand in `signoff/pending`. The late
change as an ECO has not been started.

## Targets and results

Each figure names the run that made it. The run table and records are in
`runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +46.6 ps, top +5.9 ps, flat +11.3 ps | S12, T15, flat timing of T14 |
| hold at FF | met | slice +10.5 ps, top +12.1 ps, flat +11.1 ps | the same runs |
| event time at 10% occupancy | 300 + 1024 / L = 556 cycles (L = 4) | 505.1 cycles | testbench run `workload` (bench check of S12) |
| slice size | 26,000 cells estimated; the size check allows 78,000 (1.5 times its 52,000) | 36,539 cells, buffers and ties aside | size check of S11 and S12 |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 (1.5 times its 28,000) | 40,956 cells, buffers and ties aside | top synthesis of T8 (unchanged since), size checks of T9 and T13 |
| macros | 80 | 80 | T14 |
| SLVT share | at most 25% | slice 0%, top 19.6% | S10 and T14 (`make own-vt`) |
| slice utilization at start | 52% | 51.95% (179.712 x 113.4 um) | slice floorplan of S10 |
| channels between slices | at most 12 um | 9.936 um | T14 (`make own-channels`) |
| ingress, pin to first flop | 350 ps | inputs land in flops with no logic in front; worst ingress input setup +11.3 ps flat | flat timing of T14 |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run | testbench |
| clock balance across the slice ports | 50 ps (physical plan) | 13.0 ps at SS, 6.3 ps at FF | flat timing of T14 |
| static IR drop, slice | 1.0% | 0.68% fed over the slice's M6 pins; 0.92% on VDD and 0.89% on VSS fed at the top's landing points | S12; IR check of the slice alone (`runs/slice_09_landing_points.rst`) |
| static IR drop, top | 2.0% | 1.69% on VDD, 1.86% on VSS, fed at 126 bumps of each net at 43.2 um, slices at 64.13 mW | power and IR run of T14 (`runs/top_10_signoff_T14.rst`) |
| slice clock slew and port skew | 60 ps, 5% or 30 ps | 33.2 ps slew at TT, 10.6 ps port skew at SS | S12 |
| coverage of lines and branches | 90% | slice 99.0% of lines, 98.4% of branches; top bench 98.9% and 97.2% | S12, T15 |
| drawn mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20 (hung runs count as caught); slice 26 of 30 and 15 of 20 | T15, S12 |
| late change as an ECO | at most 3% of slice cells moved | not started | |

## What is closed and what is open

Closed: the specification, the interface specification and the review table
(`doc/`), the bit-exact reference model and its tests (`model/`), the RTL of
both levels (`rtl/`, frozen), the self-checking testbench with twelve runs
(`tb/`, `tests/cases/`), constraints by mode, synthesis, floorplan, power
grid, scan, placement, clock trees, routing and GDS of both levels, the
equivalence of the placed slice with its RTL, flat timing across both levels
in both modes, and the own checks of scan shift, reset from X, Vt share and
channels (`make signoff`, physical plan, Checks).

Open:

- The top's whole sign-off T15 fails on DRC, all in the power grid (462 of
  2,310 windows): 1,614 M7 pads of the M6-to-M9 via stacks wider than the
  0.64 um that M7 allows, 34,908 V6 cuts of those stacks closer than 45 nm,
  and 6 places where a channel strap joins a 2.4 um M9 strap beyond M9's
  2.0 um. The grid needs M9 straps of 2.0 um at most, stacks with fewer
  columns and a wider cut pitch, and then new layout, IR and whole runs.
- The levels check of T15 fails: the slice's GDS in T14 is a rebuild with
  new time stamps that S12 did not judge. GDS files are now written without
  time stamps; the slice needs a whole run on such a file.
- The top's IR drop passes with little margin (1.69% and 1.86% against
  2.0% in T13 and again on T14), and only with the chip feeding it at the bump plan of the
  physical plan (126 bumps of each net at 43.2 um). The die's east and west
  margins keep M6 straps without M9 above them (PDN-0178); outside the band
  they hold 22 buffers, fed through the band.
- Surviving mutants, each a weakness of the testbench that stays listed: the
  accumulator's clock-gate enable held open (its registers are read only
  while a valid bit that also opens the gate is set, so it seems equivalent),
  the output unit's label-valid register without reset (cleared anyway within
  the minimum reset), the ingress start limit at a lag of one event (the same
  as a run-bit crossing one cycle later), the core reset synchronizer one
  stage short (one cycle earlier inside the specified 8-cycle window), and
  the grower's bank select for a third waiting seed candidate (no event
  reaches that order yet). The slice's own draw leaves nine survivors, listed
  in `runs/slice_08_signoff_guard.rst`.
- One known difference from a flat clustering of the sector, stated in the
  specification (boundary merge): a boundary cell claimed by a seedless
  provisional cluster is lost with it.
- The slice's IR figure at the top's landing points (0.92%) comes from an IR
  check of the slice alone; its last whole run S12 was fed over the whole M6
  pins (0.68%).
- CI takes 42 to 46 minutes against the 20 it aims at, most of it in the
  mutant check (`runs/ci_03_clean_clone.rst`).
- The late change as an ECO.

The sign-off command's open items are listed in `signoff/pending`.

## Use

The test command, which CI runs on every landing:

    make test

It runs the model's and the scripts' tests, the lock, design, bench and
coverage checks of the sign-off command at both levels and the mutant check at
the top, the slice through placement with its constraint, floorplan and
equivalence checks, and the early constraint checks of both levels.
`make signoff` rebuilds both levels to GDS, runs the project's own checks
(flat timing, scan shift, reset from X, Vt share, channels) and the whole
sign-off of each level.
Other targets: `make synth-slice place-slice views-slice synth-top place-top
pictures`. `flow/bumps.py` and `flow/landings.py` write the feed points of
the top's and the slice's IR-drop checks (`signoff/cfe_top.bumps.toml`,
`signoff/cfe_slice.landings.toml`); the tests compare the committed files with
their output.

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst` (with
their versions and the step each one runs), OpenROAD and KLayout for pictures,
Verilator, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, physical plan, integration notes, review table |
| `rtl/` | SystemVerilog of the slice (`rtl/slice`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | top-level testbench and the memory and clock-gate models |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated test cases and the floorplan check's faulty input |
| `flow/` | constraints, layout scripts and settings by level |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration of each level and the open items |
| `runs/` | run table and run records |
