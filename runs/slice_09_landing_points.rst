Slice: IR drop fed at the top's landing points
==============================================

The slice's whole runs up to S12 fed its IR check over the whole length of
its 21 M6 supply straps of each net, which gives a lower figure than the
slice sees in the top, where the M9 straps land on those M6 straps through
via stacks every 10.8 um. ``flow/landings.py`` now writes these landing
points as the check's feed points (``signoff/cfe_slice.landings.toml``).
The slice pitch (189.936 um) is no whole number of M9 pitches, so each
column of slices sees the crossings at another place; for each net the
script takes the column whose strap ends lie farthest from a crossing (VDD:
the column at x = 196.128 um, 17 crossings a strap, ends 6.65 um from the
nearest one; VSS: the column at x = 575.424 um, 16 crossings, ends 10.76 um
from the nearest one), and feeds each crossing over the 2.4 um width of the
M9 strap.

An IR check of the slice alone (``--only power,ir``, S10 layout, 21 minutes,
through a scratch configuration that added this feed), at the 64.13 mW of
S12:

=====  ==============================  ==============================
net    fed over the M6 pins (S12)      fed at the landing points
=====  ==============================  ==============================
VDD    0.679%, 4.75 mV                 0.92%, 6.43 mV at
                                       ``g_bank[1].u_memory.u_macro``
VSS    0.684%, 4.79 mV                 0.89%, 6.20 mV at
                                       ``u_accum_memory.u_macro``
=====  ==============================  ==============================

Both stay within the slice's 1.0%, and with the top's 1.69% and 1.86% (T13)
the sum stays within 3% on each rail (2.61% and 2.75%). The feed became the
slice configuration's after the top's whole run T15 had started; no whole
run of the slice has used it yet.
