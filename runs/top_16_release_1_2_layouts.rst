Release 1.2: layouts S21 and T30
================================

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

Results
-------

=================================  ===========  ===========
figure                             S20, T29     S21, T30
=================================  ===========  ===========
slice setup at SS, flow            +34.1 ps     +30.4 ps
slice hold at FF, flow             +10.5 ps     +12.7 ps
slice cells                        39,176       39,473
top setup at SS, flow              +13.4 ps     +12.6 ps
top hold at FF, flow               +10.5 ps     +6.6 ps
top global route overflow          45           62
top cells                          56,702       57,865
router violations                  0, 0         0, 0
top SLVT share                     13.8%        14.9%
=================================  ===========  ===========

The sign-off command's slack and electrical checks (``--only
slack,electrical``) passed on both: slice setup +41.9 ps and hold +12.6 ps,
top setup +12.4 ps and hold +6.6 ps.

Flat timing (``make flat-timing``) passed at SS, TT and FF in functional mode
and at SS and FF in shift. It now reports the ``scan_en`` paths in shift:

=====  ===============  ==============  ===============  ==============
corner clk setup        clk hold        hclk setup       hclk hold
=====  ===============  ==============  ===============  ==============
SS     +6,074.3 ps      +233.0 ps       +6,763.2 ps      +187.2 ps
FF     +7,004.8 ps      +95.0 ps        +7,385.2 ps      +81.7 ps
=====  ===============  ==============  ===============  ==============

The worst ``scan_en`` setup path ends at the accumulator operand registers
of slice 7, about 1.4 ns from the port after the 2.0 ns input budget. The
whole sign-off of both levels is the release run (``make signoff``).
