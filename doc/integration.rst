Integration notes
=================

Chevrotain-CFE is delivered as the hard macro ``cfe_top``, which contains
eight placed instances of the hard macro ``cfe_slice``. These notes list what
the chip around it must provide. Ports and registers are in the interface
specification.

Placement and edges
-------------------

The ingress ports (``ing_*``) lie on the west edge, next to the link
receivers, and the cluster output (``out_*``) on the east edge, next to the
trigger link. The AHB-Lite port, ``hclk``, ``hresetn``, ``rst_n`` and the scan
ports lie on the north edge. ``clk`` enters on the south edge below the center
channel. The block routes signals up to M7 and carries its power grid on M8
and M9.

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, and the two are
asynchronous. In scan shift both run at 100 MHz from one source and in phase,
as the shift mode times them, and ``scan_en`` is timed against both.

The port budgets are counted from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. The link receivers and the trigger link
must therefore be clocked so that their own registers see the clock at that
arrival. The budgets are:

================  ==========  ===================================================
ports             clock       external delay, input and output
================  ==========  ===================================================
``ing_*``         ``clk``     650 ps
``out_*``         ``clk``     450 ps
``ahb_*``         ``hclk``    800 ps
scan, ``func``    ``clk``     500 ps
every port,       both        2.0 ns
``shift``
================  ==========  ===================================================

The clock arrives at the port registers some time after the clock pins. The
neighbors' registers must see their clock at that arrival, within a window
that the port paths' slack leaves: a later launch into the block or an earlier
capture from it costs setup at SS, and an earlier launch or a later capture
costs hold at FF. The figures below are from the flat timing of release
1.3's routed layout T33 in the run R5 (``make flat-timing``, functional mode),
and change with every new layout of the top. Release 1.2 (T32) had arrivals
some 35 ps earlier at SS and an ingress launch window of -15.7 to +18.0 ps.

=============  ===========  ===========  ===========
ports          arrival, SS  arrival, TT  arrival, FF
=============  ===========  ===========  ===========
link 0         509 ps       392 ps       282 ps
link 1         508 ps       391 ps       281 ps
link 2         508 ps       391 ps       281 ps
link 3         507 ps       390 ps       280 ps
link 4         510 ps       391 ps       281 ps
link 5         502 ps       385 ps       276 ps
link 6         503 ps       386 ps       277 ps
link 7         504 ps       386 ps       277 ps
``out_*``      500 ps       383 ps       274 ps
``ahb_*``      153 ps       111 ps       75 ps
=============  ===========  ===========  ===========

Arrivals are the mean over each group's port registers, counted from the
``clk`` pin (``hclk`` for the AHB ports). The registers of a link lie within
22 ps of each other at SS. The window is set by the worst register of each
group, so one window holds for all eight links:

============  ===================  ===================
ports         launch may part by   capture may part by
============  ===================  ===================
``ing_*``     -5.9 to +11.8 ps     -72.7 to +28.1 ps
``out_*``     -22.0 to +137.5 ps   -138.1 to +74.8 ps
``ahb_*``     -8.4 to +665.6 ps    -602.7 to +66.2 ps
============  ===================  ===================

A positive figure means a later neighbor clock. Each link receiver must
launch within 11.8 ps after and 5.9 ps before its link's arrival above, at
the corner where it runs, and the trigger link must capture within 138 ps
before and 74 ps after the output's arrival. The ingress window is this narrow
because the 650 ps input budget leaves 350 ps, of which the clock paths' 5%
derate takes some 45 ps at SS and the hold buffers of the port paths most of
the rest.

Slice budgets
-------------

One master of ``cfe_slice`` serves all eight placements, the south row
mirrored, so one set of port budgets holds at every placement. Inputs and
outputs in functional mode have 525 ps of external delay each, counted from the
mean clock arrival at the slice's registers, with a BUFx4 driver and 4 fF of
load; in shift mode 2.0 ns. The derivation is in the physical plan (Port
budgets). Every slice output comes from a register.

Hand-off views
--------------

``make handoff`` writes the views of both levels, each into its own folder
under ``build/handoff`` (``cfe_slice``, ``cfe_top``). Every folder has a
``SHA256SUMS`` file over its contents. An ECO taken on this design writes its
own views with ``make handoff-eco`` (``eco/cfe_slice``, ``eco/cfe_top``).

=====================  ===============================================================
file                   contents
=====================  ===============================================================
``NAME.gds``           layout, with the cells, memories and, at the top, the slices merged
``NAME.lef``           abstract, real shapes within 1.5 um of the edge, the rest blocked
``NAME_SS.lib``        timing model at SS; also ``_TT`` and ``_FF``, each written alone
``NAME.v``             routed netlist
``NAME.spef``          extracted parasitics, one set of rules for every corner
``NAME.sdc``           constraints of the functional mode, as the timing views read them
``flat/``              top only: flat timing across both levels, SS, TT and FF, both modes
=====================  ===============================================================

=============  ==================  ==================  ==============================
release        slice               top                 whole sign-off runs
=============  ==================  ==================  ==============================
1.3            layout S21          layout T33          R6-S (slice), R6-T (top)
1.2            layout S21          layout T32          R4-S (slice), R4-T3 (top)
1.1            layout S20          layout T29          R3-S (slice), R3-T (top)
1.0            layout S15          layout T24          R1-S (slice), R1-T (top)
1.0, ECO       layout E1           layout E2           R1-ES (slice), R1-ET (top)
=============  ==================  ==================  ==============================

The layouts are described in the run table. Every view is rebuilt by make
from the committed files of its release: the run R6 (``make signoff`` from a
clean checkout, release 1.3) rebuilt S21 and T33 and signed off both, R4
(release 1.2) rebuilt S21 and signed off the slice, and R4-T3
signed off T32 on that build after two fixes of the top's constraints and
configuration, R3 did the same for release 1.1's S20 and T29, and R1 for
release 1.0's four layouts.

The memories have one Liberty view each, which every corner reads. Timing into
and out of the memories at SS and FF, and the memories' share of power (3 mW
each, as specified), are therefore estimates.

Resets and bring-up
-------------------

``rst_n`` is asynchronous and must be held low for at least 32 ``clk``
cycles with ``clk`` running. ``hresetn`` must be released synchronously to
``hclk`` and held low for at least 4 ``hclk`` cycles. The two may be applied
in any order.

After reset:

1. Write the neighbor table once to every slice with slice select 8
   (broadcast), 1,024 words from table address 1024.
2. Write each slice's noise table, 256 words from table address 0. The edge
   flags depend on the slice's position in the sector.
3. Set ``CTRL.run``.

To reload a table, clear ``CTRL.run``, wait for ``STATUS.idle``, write the
table and set ``CTRL.run`` again. A table write while run is set or the core
is busy ends with ERROR and changes nothing. Idle rises within the time of a
few events while the links keep sending, also after lost or split frames and
resets in mid-traffic. It does not rise while a link that has stopped sending
for good owes the other links' newest event; ``rst_n`` then clears the core
(Chevrotain-CFE specification, section "Run and closing").

Power
-----

Static IR drop is divided between the levels: each slice may drop 1.0% of
each rail and the top 2.0%, so that the sum stays within 3%. Each memory is
counted at 3 mW. The chip must feed the top's M9 grid at bump points on the
pitch given in the physical plan: for each net a 43.2 um square grid on its
M9 straps (126 VDD and 119 VSS bumps), VDD and VSS in a checkerboard, the
points listed in ``signoff/cfe_top.bumps.toml``. The top lands on each slice's
M6 straps through via stacks 5.4 um apart, the feed of the slice's own IR
check (``signoff/cfe_slice.landings.toml``).

Known difference from a flat clustering
---------------------------------------

A boundary cell that a dropped seedless provisional cluster claimed is lost,
even where a seeded cluster across the slice edge touches it, which would own
it in a flat clustering of the sector. The reference model measures this at
10% occupancy: 1.06 counts of energy per event on average, in 9 of 979
events, under the seed rule of release 1.1 (specification, Difference from a
flat clustering). Release 1.0, whose seeds took absolute energy, lost 0.93
counts per event in 8 of 979.
