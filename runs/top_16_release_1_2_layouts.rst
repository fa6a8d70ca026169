Release 1.2: layouts S21, T30, T31 and T32
==========================================

Release 1.2 changes the RTL of both levels and the constraints of both
modes (review findings F1.1-1 to F1.1-6):

- slice: the record status word waits for its event's boundary status word,
  and a saturated record reads 131,071;
- top: the closing rule follows the tag check's decisions, the ingress closes
  only when no link shows ready at an event boundary, group energies are
  summed over 26 bits and clamped to 20, and a cluster with a saturated
  record reads 524,287;
- constraints: ``scan_en`` is free in shift mode at both levels and is also
  timed against ``hclk`` at the top.

Both levels were rebuilt from synthesis with the flow of release 1.1.

Outline
-------

The first slice build derived its outline from the new netlist at 52%, as the
floorplan did until now, and came out one site column narrower (174.96 um
against 175.392 um). Its top build stopped in the power grid:

::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 22 part(s) with 0 cell and 0 block pins.
   The largest: (184.440, 8.380) - (188.376, 9.980) um ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

The narrower slices moved the channels, and the M8 pieces of the first
channel no longer met the grid. The outline is now a setting of the slice
(``outline_width``), kept at 175.392 x 113.4 um as frozen, which puts the new
netlist at 51.8% (the floorplan check allows 52% within one point). The top's
floorplan, grid and pins are then those of release 1.1.

Constraints of the shift mode
-----------------------------

T30 was built with ``scan_en`` timed against both clocks in every mode, and
each clock's launch of it into the other clock's registers set false. The
sign-off command's early run refused that in shift mode:

::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to hclk: no bound on the paths to u_bridge.bus_state[0]$_SDFF_PP0_/SE, ...
         and 179 more; hclk to clk: no bound on the paths to ...u_main_gate.u_icg/SE ... and 16871 more

A bound of one shift period on those paths instead broke the locked limit on
``set_max_delay`` (at most 1 ns), and the core period cannot hold them, since
the 2.0 ns input budget alone exceeds it. In shift the tester drives both
clocks from one source, so the shift mode now defines ``hclk`` as generated
from ``clk``, in phase, and drops the one-period bound of the crossings;
their hold stays unchecked, as in functional mode. ``scan_en`` is timed
against ``clk`` and, where free, against ``hclk`` too. The early run then
passed with seven exceptions and a largest bound of 1 ns. The layout's mode
keeps the false paths, and T31 is T30 rebuilt from synthesis with these
constraints.

Results
-------

=================================  ===========  ===========  ===========
figure                             S20, T29     S21, T30     S21, T31
=================================  ===========  ===========  ===========
slice setup at SS, flow            +34.1 ps     +30.4 ps     +30.4 ps
slice hold at FF, flow             +10.5 ps     +12.7 ps     +12.7 ps
slice cells                        39,176       39,473       39,473
top setup at SS, flow              +13.4 ps     +12.6 ps     +21.0 ps
top hold at FF, flow               +10.5 ps     +6.6 ps      +8.7 ps
top global route overflow          45           62           61
top cells                          56,702       57,865       58,010
router violations                  0, 0         0, 0         0, 0
top SLVT share                     13.8%        14.9%        18.0%
=================================  ===========  ===========  ===========

The sign-off command's slack and electrical checks (``--only
slack,electrical``) passed on S21 (setup +41.9 ps, hold +12.6 ps) and on T30
(setup +12.4 ps, hold +6.6 ps). T31's whole sign-off is the release run.

Flat timing (``make flat-timing``) on S21 and T31 passed at SS, TT and FF in
functional mode and at SS and FF in shift: setup +17.3 ps at SS and hold
+8.7 ps at FF in functional mode. It now reports the ``scan_en`` paths in
shift, worst of the two launches for each clock's registers:

======  ===============  ==============  ===============  ==============
corner  clk setup        clk hold        hclk setup       hclk hold
======  ===============  ==============  ===============  ==============
SS      +6,307.6 ps      +188.4 ps       +6,884.0 ps      +346.6 ps
FF      +7,128.1 ps      +83.3 ps        +7,352.9 ps      +165.0 ps
======  ===============  ==============  ===============  ==============

On T30, with the earlier constraints, the same paths had +6,074.3 and
+233.0 ps against ``clk`` and +6,763.2 and +187.2 ps against ``hclk`` at SS.

Output delay of ``scan_out[9]``
-------------------------------

The edit of the top's constraints that built T31 also dropped the two
``set_output_delay`` lines of ``scan_out[9]``. The early run let it pass
(``scan_out[9]`` has no driver before the chains are stitched), and flat
timing does not look for unconstrained ports, but the whole sign-off of T31
failed on it (R4-T2, ``runs/release_04_make_signoff.rst``):

::

   FAIL  constrained  15 of 19 items passed
         fail output_delay/func: 1 outputs have no set_output_delay: scan_out[9]
         fail endpoints/func: 1 endpoints are unconstrained: scan_out[9]

With the lines back, the layout's mode reads the same constraints as for
T30, and T32 came out with T30's figures at every stage (setup +12.6 ps,
hold +6.6 ps, 57,865 cells, SLVT 14.9%). Flat timing on S21 and T32 (in R4):
setup +18.0 ps at SS and hold +6.6 ps at FF in functional mode, port clock
difference 9.6 ps at SS, and ``scan_en`` in shift:

======  ===============  ==============  ===============  ==============
corner  clk setup        clk hold        hclk setup       hclk hold
======  ===============  ==============  ===============  ==============
SS      +6,074.3 ps      +233.0 ps       +6,450.3 ps      +187.2 ps
FF      +7,004.8 ps      +95.0 ps        +7,170.6 ps      +81.7 ps
======  ===============  ==============  ===============  ==============
