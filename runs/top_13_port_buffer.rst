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
