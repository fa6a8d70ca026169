# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

Both designs are signed off at both levels. One `make signoff` from a clean
checkout of commit `63f503b` (run R1, `runs/release_01_make_signoff.rst`)
rebuilt the closed design and the ECO design bit for bit as the layouts S15,
T24, E1 and E2, passed every own check, and ended SIGNOFF PASS at the closed
slice (R1-S) and top (R1-T), and under the release bars at the ECO slice
(R1-ES) and top (R1-ET). That is release 1.0 (see Release).

The late change (a seed also needs positive energy) is applied as an ECO on
the closed slice's routed database, one master for all eight placements,
with 0 standard cells moved and the outline, pins and memories unchanged
(layouts E1 and E2). The ECO top's DEF is the closed top's byte for byte;
only the slice under it changed.

The RTL was frozen at commit `8e480c5` with four significance lanes. The
size trial that the statement of work asks for (`runs/slice_10_size_trial.rst`)
gave 35,115 cells at two lanes, 36,041 at three and 36,555 at four, so the
slice now has two lanes (commit `88da2ed`), the freeze it is built from.

## Targets and results

Each figure names the run that made it; the run table and records are in
`runs/`. R1-S and R1-T are the whole sign-offs of the closed slice and top in
the release run R1, R1-ES and R1-ET those of the ECO slice and top under the
release bars, "flat" the flat timing across both levels (`make flat-timing`
on T24, `make flat-timing-eco` on E2, both in R1). The earlier whole runs S18,
T24w, ES1 and ET1 gave the same figures.

| target | specification | closed design | ECO design |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +41.7 ps (R1-S), top +16.8 ps (R1-T), flat +16.5 ps | slice +29.2 ps (R1-ES), top +16.8 ps (R1-ET), flat +16.9 ps |
| hold, worst corner | met | slice +9.9 ps (R1-S), top +3.3 ps (R1-T), flat +1.7 ps at FF | slice +9.9 ps (R1-ES), top +3.3 ps (R1-ET), flat +1.5 ps at FF |
| event time at 10% occupancy | 300 + 1024 / L = 812 cycles (L = 2) | 701.9 cycles (bench of R1-S, R1-T) | 701.9 cycles (bench of R1-ES; `make eco-bench`) |
| slice size | 26,000 cells estimated; the size check allows 78,000 | 35,105 cells, buffers and ties aside; causes by unit in the physical plan (R1-S) | 38,508 placed cells, 111 added and 4 removed by the ECO (R1-ES) |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 | 41,118 cells synthesized, slices and buffers aside (R1-T) | unchanged: E2's DEF is T24's byte for byte |
| macros | 80 | 80 | 80, none moved |
| SLVT share | at most 25% | slice 0%, top 13.2% (`make own-checks`) | slice 0%, top 13.2% (`make own-checks-eco`) |
| slice outline | 52% starting utilization, at most 20,380 um2 | 51.88%, 175.392 x 113.4 um = 19,889 um2 (R1-S) | unchanged (frozen outline, pins, pin order) |
| ECO: slice cells moved | at most 3%, one master | -- | 0 of 38,401 (frozen check and goal, R1-ES) |
| channels between slices | at most 12 um | 9.936 um (T24) | 9.936 um (E2) |
| ingress, pin to first flop | 350 ps | inputs land in port registers through buffers only; worst ingress setup +16.5 ps | +16.9 ps |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run | the same |
| clock balance across the slice ports | 50 ps (physical plan) | 18.4 ps at SS, 7.9 ps at FF (flat) | 18.4 ps, 8.0 ps |
| static IR drop, slice | 1.0% | 0.96% fed at the top's landings (R1-S) | 0.96% (R1-ES) |
| static IR drop, top | 2.0% | 1.73% (12.1 mV) at the bump plan, slices at 64.47 mW (R1-T); with the slice's 0.96% within 3% | 1.73% (R1-ET) |
| power at TT | -- | slice 64.47 mW (R1-S), top with slices 525.7 mW (R1-T) | slice 64.47 mW (R1-ES), top with slices 525.7 mW (R1-ET) |
| clock slew and port skew | 60 ps, 5% or 30 ps | slice 29.5 ps and 6.2 ps (R1-S), top 36.2 ps and 9.7 ps (R1-T) | slice 29.5 ps and 5.9 ps (R1-ES) |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean at both levels (R1-S, R1-T) | 0 violations, LVS clean at both levels (R1-ES, R1-ET) |
| coverage of lines and branches | 90% | slice 99.2% and 98.6% (R1-S), top 99.0% and 97.4% (R1-T) | slice 99.2% and 98.6% (R1-ES) |
| drawn mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 15 of 20 (R1-S); top 26 of 30 and 20 of 20 (R1-T) | slice 28 of 30 and 15 of 20 (R1-ES) |
| equivalence with the RTL | proved | slice netlist (`make equivalence-slice` in R1, R1-S equiv) | ECO netlist with the patched RTL: EQUIVALENT (`make equivalence-eco` in R1, R1-ES equiv) |

## What is closed and what is open

Closed: the specification with the late change's seed rule, the interface
specification and the review table (`doc/`), the bit-exact reference model
with the seed rule as an option (`model/`), the RTL of both levels (`rtl/`,
frozen at two lanes), the self-checking testbench with twelve runs (`tb/`,
`tests/cases/`), constraints by mode, synthesis, floorplan, power grid,
scan, placement, clock trees, routing and GDS of both levels, the late change
as a scripted ECO with its sign-off configurations, flat timing across both
levels of both designs at SS, TT and FF in both modes, the own checks of scan
shift, reset from X, Vt share and channels on both designs, the hand-off views
built by `make handoff`, and the whole sign-off of every level of both designs
from one clean build (R1).

Open, each with its cause:

- Hold at FF is thin on the ingress in the flat timing (+1.7 ps, +1.5 ps in
  the ECO design, R1), and the ingress window that the link receivers must
  meet is -1.7 to +16.5 ps (integration notes); the 350 ps after the input
  budget is mostly taken by the clock paths' derate and the hold buffers of
  the port paths.
- The west margin's VDD M6 straps have no M9 above them and are fed through
  the band (physical plan, power grid).
- Surviving mutants, each argued in `runs/top_12_mutants.rst`: at the top the
  accumulator's clock-gate enable and the label-valid register without reset
  (both proved equivalent there), the ingress start limit at a lag of one
  event and the reset synchronizer one stage short (argued equivalent); in the
  slice's draw seven, among them `tbl_ready` held at 1, for which no test
  exists, since the specification leaves that outcome undefined. The ECO
  slice's draw (R1-ES) holds the same seven survivors under other numbers.
- One known difference from a flat clustering, stated in the specification
  (boundary merge): 0.93 counts of energy lost per event on average at 10%
  occupancy, 8 of 979 events affected (`model/flat_difference.py`).
- CI took 1,201 s on the landing of commit `c096386`, a second over the 20
  minutes it aims at; most of it is the top's mutant check.

## Release

Release 1.0 is commit `63f503b`. Run R1 (`runs/release_01_make_signoff.rst`)
is one `make signoff SIGNOFF_THREADS=12 THREADS=8` on a fresh checkout of that
commit with an empty build folder: every layout equals the one of the earlier
runs bit for bit, every own check passed, the closed slice and top ended
SIGNOFF PASS, and the ECO slice and top, run with `--release`, ended
SIGNOFF PASS with 30 checks each. The figures in the table above come from
R1. The commits after `63f503b` change only the README, the run records and
the integration notes.

Signed off: both levels of the closed design (R1-S, R1-T) and of the ECO
design under the release bars (R1-ES, R1-ET). Open: the items listed above,
none of which the sign-off counts as failed.

## Use

The test command, which CI runs on every landing:

    make test

It runs the model's and the scripts' tests, the lock, design, bench and
coverage checks of the sign-off command at both levels and the mutant check at
the top, the slice through placement with its constraint, floorplan and
equivalence checks, and the early constraint checks of both levels, in four
groups side by side.

`make signoff` rebuilds both levels of the closed design to GDS, runs the
project's own checks (flat timing, scan shift, reset from X, Vt share,
channels) and the whole sign-off of each level, then does the same for the ECO
design, whose levels it signs off under the release bars (`--release`), and
writes the hand-off views of both. Its steps are also targets of
their own:

| target | what it does |
|---|---|
| `make gds-slice gds-top views-slice views-top` | the closed levels to GDS and their views |
| `make flat-timing scan-check own-checks` | the own checks of the closed design |
| `make signoff-slice signoff-top` | the whole sign-off of each closed level |
| `make eco-bench` | every testbench run on a copy of the RTL and testbench with the late change's patches |
| `make eco-slice-change eco-top-change` | the late change on the closed slice's routed database, and the top over it |
| `make equivalence-eco flat-timing-eco scan-check-eco own-checks-eco` | the own checks of the ECO design |
| `make signoff-slice-eco signoff-top-eco` | the whole sign-off of each ECO level, under the release bars |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each level of both designs, with checksums and the flat timing reports, in `build/handoff` |

`flow/bumps.py` and `flow/landings.py` write the feed points of
the top's and the slice's IR-drop checks (`signoff/cfe_top.bumps.toml`,
`signoff/cfe_slice.landings.toml`); the tests compare the committed files with
their output. The runs of a level take the machine alone: a whole sign-off of
the top ran out of memory beside a build.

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
| `eco/` | the late change as patches to a copy of the RTL and testbench, and their make include |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration of each level of the closed and the ECO design |
| `designs/` | design descriptions of the slice and of the ECO design's two levels |
| `runs/` | run table and run records |
