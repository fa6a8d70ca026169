Top: the power grid reaches M9, and the top is fed at bumps
===========================================================

The top's IR run in T9 read 193.7% on VDD. A query of the T8 database
found the cause: the band's M6 straps had no via stack up to M9 at all. The
M8 straps (offset 1.9 um) stood 0.06 um from the M6 strap pairs, so the grid
generator dropped every stack from M6 to M9 over the band, and there was no
M8 over the slices. The band was fed only through the thin M5 straps of the
channels.

T10: M8 between the M6 pairs
----------------------------

The M8 straps now lie between the M6 strap pairs: 3.78 um above the core's
lower edge over the band, and over the slices in a grid of their own for
each orientation (3.78 um above an unmirrored slice's lower edge, 1.995 um
above a mirrored one's). A trial grid on the T8 floorplan got 704 stacks from
the band's VDD M6 straps to M9, where T8 had none, and no slice without a
landing.

The first IR run with bump feed points (126 bumps of each net at 43.2 um,
one point at each bump's centre) read T10 while the slice's run S12 was
rewriting its report, so the slices counted at no power (10.2 mW in all).
Even so VDD dropped 2.81% (19.7 mV) at the bridge's registers in the
channel between ``u_slice_1`` and ``u_slice_2``: that channel holds a full
M9 strap of VSS only, and the narrow VDD strap that the grid generator adds
there met the full straps only in the band, so the channel's cells drew
their current along its 0.12 um M5 strap (0.15 mA, read from the run's
current file).

T11: channel straps joined
--------------------------

After the grid is drawn, each narrow channel strap is widened over its row
to the nearest full strap of its net beside the channel (ten joins: VDD in
the centre channels, VSS in the west channels and, twice, in the east
channels of both rows).
Signal routing is unchanged by M9, and T11's timing equals T10's.

An IR run of T11 with the slices counted at their S11 power (64.1 mW each,
523 mW in all, through a scratch configuration that stated it) read:

==============================================  ========  ========
feed points                                     VDD       VSS
==============================================  ========  ========
one point at each bump's centre                 3.24%     2.25%
nine points 1.6 um apart along the strap,       1.89%     2.05%
within each 16 um pad
==============================================  ========  ========

The worst points sit on the slices' pins between the bumps (VDD on
``u_slice_1``, VSS on ``u_slice_4``), so the drop is in the M9 and M8 mesh.
M9 costs 0.4 ohm a square in the sign-off's solver, so the M9 straps were
widened.

T12: M9 straps 2.4 um wide
--------------------------

The M9 straps are 2.4 um wide at the same centres and 10.8 um pitch (3.0 um
between the nets). The channels now get eight joins: two VDD straps in each
centre channel, one VSS strap in each west and east channel. The wider stack
pads on M7 raise global route overflow
from 52 to 68 edges, none short of tracks, and detailed routing ends with no
marker. SLVT rises to 12,527 of 63,776 cells (19.6%).

===  ========  ========  =========  ======  ========  ===  =========  ======
run  stage     WNS (ps)  TNS (ps)   hold    overflow  DRC  area um2   cells
===  ========  ========  =========  ======  ========  ===  =========  ======
T10  place     -70.8     -359       --      --        --   --         48,768
T10  groute    +1.9      0          +9.9    52        --   10,546.7   60,852
T10  final     +6.6      0          +12.1   52        0    10,735.3   63,354
T12  place     -71.4     -382       --      --        --   --         48,751
T12  groute    -10.2     -18        +10.0   68        --   10,583.6   60,575
T12  final     +8.7      0          +12.3   68        0    10,827.3   63,776
===  ========  ========  =========  ======  ========  ===  =========  ======

The whole sign-off of T12 is the next record. The margins at the die's east
and west edges still show M6 channels without M9 straps (PDN-0178); outside
the band they hold 22 buffers at the band's edge, fed through the band.
