Release 1.0: ``make signoff`` from a clean checkout (R1)
========================================================

R1 is one ``make signoff SIGNOFF_THREADS=12 THREADS=8`` in a fresh checkout
of commit ``63f503b`` with an empty build folder, on the machine alone. It
rebuilt both levels of the closed design and of the ECO design from the RTL,
ran the project's own checks of each, the whole sign-off of each level (the
ECO levels under the release bars, ``--release``), and wrote the hand-off
views. No step failed. It ran on 2026-12-25 from 09:32 to 13:29 UTC, 3 hours
56 minutes in all, and its largest process held 23 GB.

Layouts
-------

Every layout came out bit for bit as the one that the earlier whole runs read
(first digits of the SHA-256 sums):

======================  ==============  ==============  ===========================
level                   DEF             GDS             earlier layout, same sums
======================  ==============  ==============  ===========================
closed ``cfe_slice``    ``04bc005b``    ``24e82953``    S15 (S18)
closed ``cfe_top``      ``91975888``    ``44679deb``    T24 (T24w)
ECO ``cfe_slice``       ``82ae83dd``    ``3d80bb91``    E1 (ES1)
ECO ``cfe_top``         ``91975888``    ``538437e8``        E2, rebuilt (no whole run before R1)
======================  ==============  ==============  ===========================

The ECO top's DEF is the closed top's; only the slice's views, abstract and
GDS under it differ. The change stage reported 72 nets changed, 29 cells
added, 4 removed, 0 resized and 0 moved on the closed slice's 38,401 cells.

Own checks
----------

=========================================  ======================================  ======================================
check (make target)                        closed design                           ECO design
=========================================  ======================================  ======================================
slice through placement (``ci-flow``)      pass                                    --
equivalence of the netlist with the RTL    EQUIVALENT                              EQUIVALENT, patched RTL
flat timing, SS/TT/FF, both modes          pass; setup +16.5 ps SS, hold +1.7 FF   pass; setup +16.9 ps SS, hold +1.5 FF
flat timing on bad constraints             fails as it must (setup -453.5 ps)      --
scan chains and scan enable tree           pass, both levels                       pass, both levels
scan shift, every chain                    pass (slice 4, top 10 chains)           pass (slice 4, top 10 chains)
scan shift on a cut chain                  fails as it must (chain 1 no output)    --
control outputs from X after reset         pass (top RTL, slice netlist)           pass (slice netlist)
SLVT share                                 slice 0.0%, top 13.2% of 25%            slice 0.0%, top 13.2%
channels between slices                    pass                                    pass
testbench on the patched RTL (15 runs)     --                                      all BENCH PASS; 701.9 of 812 cycles
=========================================  ======================================  ======================================

Whole sign-offs
---------------

=========  ===============================  ============  =========  ========================================================
run        configuration                    bars          time       verdict
=========  ===============================  ============  =========  ========================================================
R1-S       ``signoff/cfe_slice.toml``       sign-off      27 min     ``SIGNOFF PASS cfe_slice: 29 passed``
R1-T       ``signoff/cfe_top.toml``         sign-off      82 min       ``SIGNOFF PASS cfe_top: 30 passed``
R1-ES      ``signoff/cfe_slice_eco.toml``   release       23 min      ``SIGNOFF PASS cfe_slice_eco: 30 passed``
R1-ET      ``signoff/cfe_top_eco.toml``     release       86 min      ``SIGNOFF PASS cfe_top_eco: 30 passed``
=========  ===============================  ============  =========  ========================================================

Not applicable in each: antenna (the kit has no antenna rules), rebuilt (no
committed view is listed for comparison), faults (none listed), frozen where the
configuration has no [frozen] table, and levels at the slice. Each run's
record check compared its figures with ``runs/signoff.csv`` and passed; its
figures equal those of S18, T24w, ES1 and ET1 to the digits that the file
keeps.

Closed slice, R1-S::

  PASS  ir           2 of 2 items passed, 1618 s        VDD 0.962 %, VSS 0.684 % (at most 1)
  PASS  drc          3 of 3 items passed, 1158 s        258 rules, 0 violations
  PASS  mutants      2 of 2 items passed, 1445 s        28 of 30, 15 of 20 in control
  PASS  slack        36 of 36 items passed              setup +41.7 ps (SS), hold +9.9 ps (FF)
  SIGNOFF PASS cfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closed top, R1-T::

  PASS  ir           2 of 2 items passed, 1937 s        VDD 1.62 %, VSS 1.73 % (at most 2)
  PASS  drc          3 of 3 items passed, 4915 s        258 rules, 0 violations
  PASS  mutants      2 of 2 items passed, 3205 s        26 of 30, 20 of 20 in control
  PASS  slack        36 of 36 items passed              setup +16.8 ps (SS), hold +3.3 ps (FF)
  PASS  levels       1 of 1 items passed                build/signoff/cfe_slice/report.json says PASS
  SIGNOFF PASS cfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO slice under the release bars, R1-ES::

  PASS  frozen       6 of 6 items passed                ports, pins, pin order, outline, placement: 0 changes
  PASS  goals        2 of 2 items passed                moved_cells_pct 0 (at most 3), die_area_um2 19,889 (at most 20,380)
  PASS  ir           2 of 2 items passed, 1397 s        VDD 0.962 %, VSS 0.684 % (at most 1)
  PASS  drc          3 of 3 items passed, 1022 s        258 rules, 0 violations
  PASS  mutants      2 of 2 items passed, 1305 s        28 of 30, 15 of 20 in control
  PASS  slack        36 of 36 items passed              setup +29.2 ps (SS), hold +9.9 ps (FF)
  SIGNOFF PASS cfe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check counted 111 cells added, 4 removed, 0 resized and 0 moved
against the closed slice's routed layout, and 228 nets rerouted. The mutant
draw on the patched RTL holds the same seven survivors as the closed slice's
(numbers 7, 18, 99, 100, 104, 106 and 108 there).

ECO top under the release bars, R1-ET::

  PASS  grid         7 of 7 items passed, 327 s
  PASS  ir           2 of 2 items passed, 1964 s        VDD 1.62 %, VSS 1.73 % (at most 2)
  PASS  drc          3 of 3 items passed, 5179 s        258 rules, 0 violations
  PASS  mutants      2 of 2 items passed, 3036 s        26 of 30, 20 of 20 in control
  PASS  slack        36 of 36 items passed              setup +16.8 ps (SS), hold +3.3 ps (FF)
  PASS  levels       1 of 1 items passed                build/signoff/cfe_slice_eco/report.json says PASS
  SIGNOFF PASS cfe_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grid check that failed ET1 (the fill's supply pins) passed with all seven
items. Both reports carry ``release: true``; with no open items and no
listed faults, the release bars found nothing beyond the sign-off's own.

Hand-off
--------

``make handoff`` wrote ``build/handoff/closed`` and ``build/handoff/eco``
(743 MB), each level with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC and ``SHA256SUMS``, and the flat timing reports at the top. The GDS and
abstracts by the first digits of their sums, the same as the hand-off of the
earlier build:

======================  ==================  ==================
level                   GDS                 LEF
======================  ==================  ==================
closed ``cfe_slice``    ``24e8295363e3``    ``4ad36ea8fd20``
closed ``cfe_top``      ``44679debe5bf``    ``81b44e868de0``
ECO ``cfe_slice``       ``3d80bb91be0f``    ``4ad36ea8fd20``
ECO ``cfe_top``         ``538437e8874c``    ``b5f301ce33a7``
======================  ==================  ==================

Timing views
------------

Each corner's Liberty view of the slice is written in a layout session with
that corner alone (``flow/scripts/views.tcl``, three sessions), from
constraints without driving cells. In R1's views the clock-to-output of
``rec_data[0]`` at the smallest load and slew is 329.5 ps at SS, 232.6 ps at
TT and 178.8 ps at FF, so the fast view carries the fast corner's delays.

What R1 does not cover
----------------------

The DRC deck ran on a drawn share of the windows (44 of 216 at the slice, 450
of 2,250 at the top), markers of the rules that stock blocks break too are not
judged, and LVS traces metal and vias to the cells' pins, since the kit has no
LVS deck; these are the sign-off command's own notes. The power and IR figures
rest on typical-only memory views. The open items in the README stand.
