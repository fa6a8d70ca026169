Top: whole sign-off of T14
==========================

The whole run T15 (``--record``, ``-j 12``, ``patience = 3``, 86 minutes)
read the top T14 (T12 with the M5 guard at the slices' clock pins) with the
slice S10. It is the first whole top run that reached every check. It ends
``SIGNOFF FAIL`` with 27 checks passed and two failed:

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, equiv, bench, grid,
         parasitics, electrical, slack, corners, coverage, macros, power, gatesim,
         lvs, ir, rtl, routing, mutants, exceptions, constrained, clocks, sdc, goals
         setup/func/SS   0.005919 ns, ing_data[55] to u_ingress.link[0].u_framer.port_data_q[55]/D
         hold/func/FF    0.012142 ns, u_bmerge.head[8].entry_raw[9] to ...entry_raw[10]/SI
         setup/shift/SS  0.54953 ns
         slew/func/TT    33.074 ps (at most 60); 0 of 16475 pins over
         port_skew/func/SS/clk  0.014364 ns (at most 0.05); 0 of 638 port registers over
         size/cells      40956 cells (at most 42000)
         coverage        98.898 % of lines, 97.153 % of branches
         mutants         26 of 30 caught, 19 of 20 in control
         gatesim         24 of 24
         routing         0 violations, 0 opens, 0 shorts
   FAIL  drc          3 of 6 items passed (462 of the die's 2310 windows)
         rule/M7.W.2       1614 of 'Max. horizontal width of M7 : 640nm'
         rule/M9.W.5       6 of 'Max. width of M9 : 2000nm'
         rule/V6.S.1-2-3   34908 of 'Min. spacing between V6 : 45nm'
   FAIL  levels       cfe_slice: no run of its own has judged this GDS
   N/A   frozen, antenna, rebuilt, faults, record (figures written)

The routing check passes: the guard at the slices' clock pins removed the
eight markers of T13.

DRC. All three rules break in the power grid. The via stacks from M6 to
M9 carry M7 pads as wide as the M9 strap they land (1.6 um over the band,
2.4 um since T12), over the 0.64 um that M7 allows across; their V6 cuts
stand closer than 45 nm (the help of the sign-off command gives the same
cure: a wider ``-cut_pitch`` on these connections); and where a channel
strap joins a 2.4 um M9 strap, the joined shape is wider than the 2.0 um that
M9 allows. The 2.4 um M9 straps were chosen for the IR drop before this rule
was seen. The grid needs M9 straps of 2.0 um at most, joins within that
width, and stacks of fewer columns with a wider cut pitch; the IR drop must
then be judged again. Both misses stand in ``signoff/pending``.

Levels. The route-stage change of T14 edited the shared layout script, so
make rebuilt the slice as well. Its layout came out the same (its DEF has the
hash that S12 read), but the GDS writer put new time stamps into the slice's
GDS, so the top's GDS holds a slice file that S12 never judged, and the
sign-off took the slices at no power in the power and IR checks (10.74 mW in
all; IR 0.52% and 0.57%, figures that do not count the slices). The GDS is
now written without time stamps, and two writes of the slice give one hash;
the slice needs one more whole run on such a file, and the top a new one.

IR drop with the slices counted. A power and IR run of T14 (``--only
power,ir``) after the slice's GDS file of S12 was put back read 523.8 mW in
all (the eight slices at 64.13 mW) and 1.69% on VDD (11.9 mV on
``u_slice_5``'s pins) and 1.86% on VSS (13.0 mV on ``u_slice_4``'s pins),
within 2.0%. A ``--only power --record`` run then renewed the power figure in
``runs/signoff.csv``.
