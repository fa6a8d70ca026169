# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

The design is **not signed off**. Both levels are routed to a final database
and GDS. The slice's whole sign-off run fails only on checks that run through
the top's testbench and RTL, which were being reworked at the time of that
run (`runs/slice_05_signoff_second.rst`); the top's whole sign-off and the
late change are open.

## Targets and results

Each figure names the run that made it. The run table and records are in
`runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +36.8 ps, top +0.9 ps, flat +3.3 ps | slice sign-off S8, top final stage T4, flat timing of T4 |
| hold at FF | met | slice +10.2 ps, top +12.3 ps, flat +10.3 ps | the same runs |
| event time at 10% occupancy | 300 + 1024 / L = 556 cycles (L = 4) | 505.1 cycles | testbench run `workload` (sign-off bench check) |
| slice size | 26,000 cells planned, 52,000 limit | 36,250 cells | slice synthesis in S8 |
| top's own logic | 14,000 cells planned, 28,000 limit | about 61,400 cells | top synthesis of the current RTL |
| macros | 80 | 80 | top final stage T4 |
| SLVT share | at most 25% | slice 0%, top 19% | S7 and T4 |
| slice utilization at start | 52% | 52.0% (179.28 x 113.4 um) | slice floorplan |
| channels between slices | at most 12 um | 10 um | top floorplan |
| ingress, pin to first flop | 350 ps | inputs land in flops with no logic in front; worst `ing_data` setup +0.9 ps | T4 |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run | testbench |
| static IR drop, slice | 1.0% | 0.67% | slice sign-off S8 |
| static IR drop, top | 2.0% | not yet judged | |
| slice clock slew, skew | 60 ps, port skew 5% or 30 ps | 31 ps slew, 10.6 ps skew, 6.0 ps port skew | slice sign-off S8 |
| late change as an ECO | at most 3% of slice cells moved | not started | |

## What is closed and what is open

Closed: the specification, the interface specification and the review table
(`doc/`), the bit-exact reference model and its tests (`model/`), the RTL of
both levels (`rtl/`), the self-checking testbench with twelve runs that all
pass against the model's cases and catch the drawn mutants (`tb/`,
`tests/cases/`), constraints by mode, synthesis, floorplan, power grid, scan,
placement, clock trees and routing of both levels, the equivalence of the
placed slice with its RTL, and flat timing across both levels.

Open:

- The top's own logic is about 61,400 cells against 14,000 planned and the
  28,000 of its limit, most of it in the boundary merge's label store (32
  labels a slice) and its group table. The store needs a denser structure.
- The testbench catches 23 of the 30 drawn mutants, against 26 needed
  (`runs/ci_01_clean_clone.rst`).
- The top's whole sign-off run, and a repeat of the slice's with the current
  testbench. RTL freeze is not declared, so coverage is not yet in CI.
- 24 router markers at the top, each on one slice pin (`runs/top_03_routed.rst`).
- One known difference from a flat clustering of the sector, stated in the
  specification (boundary merge): a boundary cell claimed by a seedless
  provisional cluster is lost with it.
- The latency window that the link receivers and the trigger link must meet
  (integration notes), the top's IR drop, and the late change as an ECO.

The sign-off command's open items are listed in `signoff/pending`.

## Use

The test command, which CI runs on every landing:

    make test

It runs the model's tests, the lock, design, bench and mutant checks of the
sign-off command, the slice through placement with its constraint, floorplan
and equivalence checks, and the early constraint checks of both levels.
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
