Top: port buffer on hresetn (T23 on T22, layout T24)
=====================================================

The first whole run on the layout T22, T22w, was killed by the machine after
12 minutes: it ran out of memory with a build of both levels and a layout
trial beside it (exit 137). The whole run of the top takes the machine alone
since.

The second, T23 (``--record``, ``-j 12``, on a clean checkout's build of
commit ``34902b3``, whose layouts are bit-identical to S15 and T22), was
stopped by hand 30 minutes in, once its electrical check had failed::

  FAIL  electrical   12 of 13 items passed, 512 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

Thirteen checks had passed by then, among them slack (36 of 36), equiv,
crossings, grid, corners and bench. The DRC, LVS, IR and mutant checks had not
ended.

Diagnosis
---------

Placement gives every input port a buffer of its own. After placement
``hresetn`` drove only its buffer; in the final netlist it drives an inverter,
two gates and a repair buffer, so timing repair behind the tree had taken the
port buffer out and moved its loads onto the port. The slice's ports and the
top's other inputs keep a buffer (a BUF or HB cell) as their only loads.

Fix
---

The timing ECO stage now lists the input ports with any load that is not a
buffer, puts a BUFx2 beside each such pin, keeps it from later repair, and
routes it within its round (commit ``b3bf451``). On T22's routed database it
found hresetn alone.

============================  ==========  ==========
figure                        T22         T24
============================  ==========  ==========
unbuffered input ports        1           0
setup at SS, flow             +13.3 ps    +13.3 ps
hold at FF, flow              +6.0 ps     +6.0 ps
cells                         55,859      55,860
router violations             0           0
============================  ==========  ==========

The slice has no such port, and its layout stays S15. The ECO top E2 is
built from T24.

Whole run T24w
--------------

T24w (``--record``, ``-j 12``, 102 minutes, on a clean checkout's build of
commit ``b3bf451``) passed every item of its 29 checks. Its verdict was
SIGNOFF FAIL only because the two rows that the project had listed for the
top's DRC and levels had nothing left under them::

  PASS  electrical   13 of 13 items passed, 490 s
  PASS  lvs          7 of 7 items passed, 1996 s
  PASS  ir           2 of 2 items passed, 2700 s
  PASS  mutants      2 of 2 items passed, 2977 s
  FAIL  drc          3 of 4 items passed, 6122 s
          fail pending/*: nothing fails under the pending row cfe_top:drc:*: remove the row
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row cfe_top:levels:*: remove the row
  SIGNOFF FAIL cfe_top (not signed off): 27 passed; failed: drc, levels

The DRC ran the kit's 258 rules on the merged GDS with 0 violations (the grid
of ``runs/top_11_grid_widths.rst`` is clean), and levels read the slice run
S18 on the same GDS. Both rows are removed, and the list of open items is
empty. No whole run has yet been made without them.

=====================================  ==============================
figure (T24w)                          value
=====================================  ==============================
setup at SS, worst mode                +16.8 ps
hold, worst corner                     +3.3 ps
static IR drop, worst rail             1.73% (12.1 mV)
power at TT, slices included           525.7 mW
clock slew, port skew                  36.2 ps, 9.7 ps
DRC violations                         0
coverage, lines and branches           99.0%, 97.4%
mutants caught, all and control        86.7%, 100%
cells, all levels                      321,907
=====================================  ==============================
