# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

The design is **not signed off**. The RTL is frozen at commit `8e480c5`,
and both levels are routed from it to GDS (slice S10, top T8). The slice's
whole sign-off S11 ends SIGNOFF PASS. The top's whole sign-off T9 fails on
its IR drop and its gate-level runs, both listed in `signoff/pending` and
below. The late change as an ECO has not been started.

## Targets and results

Each figure names the run that made it. The run table and records are in
`runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +46.6 ps, top +11.4 ps, flat +8.5 ps | S11, top final stage T8, flat timing of T8 |
| hold at FF | met | slice +10.5 ps, top +11.9 ps, flat +11.1 ps | the same runs |
| event time at 10% occupancy | 300 + 1024 / L = 556 cycles (L = 4) | 505.1 cycles | testbench run `workload` (bench check of S11) |
| slice size | 26,000 cells estimated; the size check allows 78,000 (1.5 times its 52,000) | 36,539 cells, buffers and ties aside | size check of S11 |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 (1.5 times its 28,000) | 40,956 cells, buffers and ties aside | top synthesis of T8, size check of T9 |
| macros | 80 | 80 | T8 |
| SLVT share | at most 25% | slice 0%, top 11.8% | S10 and T8 (`make own-vt`) |
| slice utilization at start | 52% | 51.95% (179.712 x 113.4 um) | slice floorplan of S10 |
| channels between slices | at most 12 um | 9.936 um | T8 (`make own-channels`) |
| ingress, pin to first flop | 350 ps | inputs land in flops with no logic in front; worst `ing_data` setup +8.5 ps flat | flat timing of T8 |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run | testbench |
| clock balance across the slice ports | 50 ps (physical plan) | 20.2 ps at SS, 8.5 ps at FF | flat timing of T8 |
| static IR drop, slice | 1.0% | 0.68%, fed over the slice's M6 pins | S11 |
| static IR drop, top | 2.0% | 193.7%, a fault of the top's grid (open) | T9 |
| slice clock slew and port skew | 60 ps, 5% or 30 ps | 33.2 ps slew at TT, 10.6 ps port skew at SS | S11 |
| coverage of lines and branches | 90% | slice 99.0% of lines, 98.3% of branches; top passes the 90% | S11, T9 |
| drawn mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 15 of 20 caught (4 more hung); slice draw passes | CI clean clone at freeze |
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

- The top's whole sign-off T9 fails on the IR drop (193.7%, the whole net
  solved to negative voltages): the grid generator leaves uncovered M6
  channels over the band and the north row, so the top's grid needs rework.
- The top's gate-level runs stop at cycle 0 on a slice assertion that checks
  whenever `rst_n` is high, which a random start state trips before the
  band's reset pipeline is loaded. The assertion needs a guard, and both
  sign-offs must then be repeated.
- Surviving mutants, each a weakness of the testbench that stays listed: the
  accumulator's clock-gate enable held open (its registers are read only
  while a valid bit that also opens the gate is set, so it seems equivalent),
  the output unit's label-valid register without reset (cleared anyway within
  the minimum reset), the ingress start limit at a lag of one event (the same
  as a run-bit crossing one cycle later), the core reset synchronizer one
  stage short (one cycle earlier inside the specified 8-cycle window), and
  the grower's bank select for a third waiting seed candidate (no event
  reaches that order yet).
- One known difference from a flat clustering of the sector, stated in the
  specification (boundary merge): a boundary cell claimed by a seedless
  provisional cluster is lost with it.
- The slice's IR run is fed over its whole M6 pins, not at the 10.8 um landing
  points of the top's grid.
- CI takes about 50 minutes against the 20 it aims at, most of it in the
  mutant check (`runs/ci_02_clean_clone.rst`).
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
pictures`.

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
