# Chevrotain-CFE

Chevrotain-CFE is the digital core of a calorimeter trigger ASIC. For every
accepted event it finds topological clusters in one detector sector of 8,192
hexagonal cells and sends the 16 most energetic clusters to the trigger link.
Eight instances of the hardened slice `cfe_slice` (1,024 cells and ten SRAMs
each) stand in two rows around the top band `cfe_top`, which holds the ingress,
the boundary merge, the sorter, the egress and the AHB-Lite bridge. The kit is
ASAP7 and the core clock runs at 1.0 GHz at SS (0.63 V, 100 C).

![routed top level, eight slices around the band](doc/images/cfe_top_routed.png)

The design is **not signed off**. The slice is: its whole sign-off S18 ends
SIGNOFF PASS on the routed two-lane slice (commit `027f723`). The top is
routed on it (layout T22, commit `027f723`), with clean routing, flat
timing met at every corner and mode, and the project's own checks passing,
but no whole run of the top has been made on T22, so the top stays open with
the items in `signoff/pending`. The late change is specified, modelled and
tested on the patched RTL (`eco/`); its layout ECO has not been started.

The RTL was frozen at commit `8e480c5` with four significance lanes. The
size trial that the statement of work asks for (`runs/slice_10_size_trial.rst`)
gave 35,115 cells at two lanes, 36,041 at three and 36,555 at four, so the
slice now has two lanes (commit `88da2ed`), the freeze it is built from.

## Targets and results

Each figure names the run that made it. The run table and records are in
`runs/`. S18 is the slice's whole sign-off, T22 the top's layout, "flat" the
flat timing across both levels of T22 (`make flat-timing`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz | slice +41.7 ps, top +13.3 ps (layout's own timing), flat +16.5 ps | S18, T22, flat |
| hold at FF | met | slice +9.9 ps, top +6.0 ps, flat +1.7 ps | S18, T22, flat |
| event time at 10% occupancy | 300 + 1024 / L = 812 cycles (L = 2) | 701.9 cycles | testbench run `workload` (bench check of S18) |
| slice size | 26,000 cells estimated; the size check allows 78,000 | 35,105 cells, buffers and ties aside; causes by unit in the physical plan | S18, size trial |
| top's own logic | 14,000 cells estimated; the size check allows 42,000 | 41,040 cells synthesized, slices and buffers aside | top synthesis of T22 |
| macros | 80 | 80 | T22 |
| SLVT share | at most 25% | slice 0%, top 13.2% | S15 layout, T22 (`make own-vt`) |
| slice outline | 52% starting utilization, at most 20,380 um2 | 51.88%, 175.392 x 113.4 um = 19,889 um2 | S18 (goal check) |
| channels between slices | at most 12 um | 9.936 um | T22 (`make own-channels`) |
| ingress, pin to first flop | 350 ps | inputs land in port registers through buffers only; worst ingress input setup +16.5 ps flat | flat |
| growth loop, pop to write-back | 7 cycles | assertion holds in every testbench run | testbench |
| clock balance across the slice ports | 50 ps (physical plan) | 18.4 ps at SS, 7.9 ps at FF | flat |
| static IR drop, slice | 1.0% | 0.96% fed at the top's landings (two stacks each) | S18 |
| static IR drop, top | 2.0% | 1.73% (12.1 mV) worst rail, fed at the bump plan, slices at 64.47 mW; with the slice's 0.96% within 3% | `--only power,ir` on T22 |
| slice clock slew and port skew | 60 ps, 5% or 30 ps | 29.5 ps slew, 6.2 ps port skew | S18 |
| coverage of lines and branches | 90% | slice 99.2% and 98.6% | S18 |
| drawn mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 15 of 20 (S18); top 26 of 30 and 20 of 20 (mutant check on the current testbench, `runs/top_12_mutants.rst`) | S18 |
| late change as an ECO | at most 3% of slice cells moved | function only: 15 of 15 testbench runs pass on the patched RTL, event time 701.9 cycles | `make eco-bench`, `runs/eco_01_function.rst` |

## What is closed and what is open

Closed: the specification with the late change's seed rule, the interface
specification and the review table (`doc/`), the bit-exact reference model
with the seed rule as an option (`model/`), the RTL of both levels (`rtl/`,
frozen at two lanes), the self-checking testbench with twelve runs (`tb/`,
`tests/cases/`), constraints by mode, synthesis, floorplan, power grid,
scan, placement, clock trees, routing and GDS of both levels, the slice's
whole sign-off (S18), flat timing across both levels at SS, TT and FF in both
modes, and the own checks of scan shift, reset from X, Vt share and channels
on T22.

Open:

- The top has no whole sign-off on T22. Its grid was rebuilt within the
  kit's widths after T15's DRC failure (M9 straps of 1.7 um every 5.4 um,
  two-column stacks with 0.628 um M7 pads, two stacks at each landing over
  the slices, narrow stacks taken out; `runs/top_11_grid_widths.rst`). A
  trial of the kit's M6 to M9 rules on the grid alone shows only the classes
  that T15 did not count, and the sign-off's IR check passes on T22 (1.73%,
  `--only power,ir`); its DRC on T22 had not ended when this was written and
  stands in `signoff/pending` with the levels check.
- Hold at FF is thin on the ingress in the flat timing (+1.7 ps), and the
  ingress window that the link receivers must meet is -1.7 to +16.5 ps
  (integration notes); the 350 ps after the input budget is mostly taken by
  the clock paths' derate and the hold buffers of the port paths.
- The west margin's VDD M6 straps have no M9 above them and are fed through
  the band (physical plan, power grid).
- Surviving mutants, each argued in `runs/top_12_mutants.rst`: at the top the
  accumulator's clock-gate enable and the label-valid register without reset
  (both proved equivalent there), the ingress start limit at a lag of one
  event and the reset synchronizer one stage short (argued equivalent); in the
  slice's draw seven, among them `tbl_ready` held at 1, for which no test
  exists, since the specification leaves that outcome undefined.
- One known difference from a flat clustering, stated in the specification
  (boundary merge): 0.93 counts of energy lost per event on average at 10%
  occupancy, 8 of 979 events affected (`model/flat_difference.py`).
- The late change's layout ECO, its sign-off configurations and the hand-off
  views of the ECO design.
- CI ran in 22 minutes on a clean clone while two sign-off runs went on
  beside it (`runs/ci_04_clean_clone.rst`), against the 20 it aims at; most
  of it is the top's mutant check.

The sign-off command's open items are listed in `signoff/pending`.

## Use

The test command, which CI runs on every landing:

    make test

It runs the model's and the scripts' tests, the lock, design, bench and
coverage checks of the sign-off command at both levels and the mutant check at
the top, the slice through placement with its constraint, floorplan and
equivalence checks, and the early constraint checks of both levels, in four
groups side by side. `make eco-bench` runs every testbench run on a copy of
the RTL and testbench with the late change's patches applied.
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
| `eco/` | the late change as patches to a copy of the RTL and testbench, and their make include |
| `tools/` | tool-specific scripts and notes |
| `signoff/` | sign-off configuration of each level and the open items |
| `runs/` | run table and run records |
