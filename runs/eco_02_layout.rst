ECO: seed rule on the closed slice's routed database (E1, E2)
=============================================================

The late change was taken into the closed slice S15 by the stage
``flow/scripts/change.tcl`` (``make eco-slice-change``), on a clean checkout's
build of commit ``34902b3``. That build first made the closed slice and top
again from synthesis: their final DEFs, netlists and GDS came out
bit-identical to S15 and T22 (slice GDS ``24e82953``, top DEF ``7693014a``),
at four threads where S15 and T22 had been built with eight.

Netlist update
--------------

The patched RTL was synthesized by the closed slice's script, and the router's
netlist update took it into the closed final database. Given the synthesized
netlist as it was, the update paired every register by name but changed all
of them back to plain flops, since the new netlist has no scan::

  [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 0 go, 7848 change their kind, ...
  [INFO ECO-0023] Of 42801 cells 8945 go and 7881 come; 0 pins of cells that stay change nets; 16064 nets have other pins.

``flow/scan_netlist.py`` now gives the new netlist the closed scan flops and
chain connections first (each scan input traced back through the layout's
buffers to its flop or port). With it, only the changed logic differs::

  [INFO ECO-0020] Of 32239 inputs of registers, blocks and output ports 2 get another signal. 21 gates of the new netlist come, ...
  [INFO ECO-0023] Of 42801 cells 4 go and 29 come; 0 pins of cells that stay change nets; 72 nets have other pins.

The two inputs are bit 0 of ``class_code`` in each lane, which is the bit
that tells a seed (3) from growth (2).

Placement, routing and timing
-----------------------------

Every cell of the closed database was held in place while the 29 new cells
were legalized, and only the changed nets were routed again (0 router
violations). Setup then missed on the new seed condition, whose gates came
unsized from synthesis::

  Startpoint: u_lanes.product_part[0][1][0]$_DFF_P_
  Endpoint: u_lanes.class_code[0][0]$_DFF_P_
    52.3 1101.9 ^ _53916__eco4974/Y (AND5x1_ASAP7_75t_L)
    45.5 1147.4 ^ _53917__eco4969/Y (AND4x1_ASAP7_75t_R)
        -19.3   slack (VIOLATED)

The timing ECO stage that follows repaired it. With the slice's ECO setup
margin at 0 it stopped at +10.8 ps; the margin is now 20 ps (the closed
slice meets that without a round, so its layout is unchanged), which gave
+22.4 ps.

==================================  ==========  ==========
figure                              S15         E1
==================================  ==========  ==========
setup at SS, flow                   +38.7 ps    +22.3 ps
hold at FF, flow                    +10.3 ps    +10.3 ps
cells (fill and taps aside)         38,401      38,508
cells added, removed, moved         --          111, 4, 0
router violations                   0           0
setup at SS, sign-off (slack)       +41.7 ps    +29.2 ps
hold at FF, sign-off (slack)        +9.9 ps     +9.9 ps
==================================  ==========  ==========

The sign-off figures of E1 come from ``--only frozen,placement,macros,goals,slack``
on ``signoff/cfe_slice_eco.toml``: frozen passes (ports, pins, pin order,
outline and placement, 0 cells moved) and the goal of at most 3% moved passes
at 0%. The [frozen] table of this run excepted every synthesized and remapped
gate (``_*_``, ``remap*``), so its 0 moved covered registers, memories,
buffers and the clock tree only. Run EF1 (``runs/eco_03_frozen_check.rst``)
repeated the check with only the four removed gates excepted, and every other
cell of the closed slice was in its closed place. E1's abstract is identical to
S15's, so the top E2 is the closed top's layout over E1's views (T22 at
first, T24 since, ``runs/top_13_port_buffer.rst``); its timing ECO stage
found nothing to repair (setup +13.3 ps against its 12 ps margin, hold
+6.0 ps), and the top's frozen check passes with 0 changes.

Checks of the ECO design
------------------------

==================================================  ===========================================
check                                               result
==================================================  ===========================================
equivalence of E1's netlist with the patched RTL    EQUIVALENT (``make equivalence-eco``)
bench of the ECO design, twelve grouped runs         pass, event time 701.9 cycles (``--only bench``)
flat timing, SS, TT, FF, both modes                 pass: setup +16.9 ps at SS, hold +1.5 ps at FF
scan chains and scan enable tree                    pass at both levels (``make scan-check-eco``)
scan shift, reset from X, Vt, channels              pass (``make own-checks-eco``)
==================================================  ===========================================

Whole run ES1
-------------

ES1 (``--record``, ``-j 12``, 31 minutes, on the clean checkout's build of
commit ``b3bf451``) ended ``SIGNOFF PASS cfe_slice_eco: 29 passed``. Its
frozen check found 111 cells added, 4 removed, 0 resized and 0 moved, and the
goal of at most 3% moved passed at 0%. Setup +29.2 ps, hold +9.9 ps, IR drop
0.96% at the top's landings, 64.47 mW, coverage 99.2% and 98.6%, mutants 28
of 30 and 15 of 20 in control, DRC 0, LVS clean, equivalence and the RTL
check of the netlist against the patched RTL pass (57 of 24,333 compare
points of the rtl check rest on random cycles, in the lanes' product
registers).

Whole run ET1
-------------

ET1 (``--record``, ``-j 12``, 101 minutes, same build) passed 29 checks,
among them DRC (0 violations), LVS, IR (1.73%), slack (setup +16.8 ps, hold
+3.3 ps), levels on ES1, frozen (0 changes against the closed top) and
mutants, and failed one::

  FAIL  grid         6 of 7 items passed, 333 s
          fail pins: 372926 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_10014/VDD, ...

The change stage reads the closed top from its DEF, which carries no supply
rules, so the fill that the final stage placed again stayed unconnected. The
stage now adds the rules after reading a DEF. E2 rebuilt with it is the closed
top T24's DEF byte for byte, and ``--only grid`` then passed 7 of 7. Since the
frozen check refuses a start that equals the final layout, the ECO top's
configuration has no [frozen] table any more. The first whole run of the ECO
top on the rebuilt E2 is R1-ET of the release run R1, which passed
(``runs/release_01_make_signoff.rst``).

Hand-off
--------

``make handoff`` on that build wrote the four folders (743 MB). The GDS and
abstracts, by the first digits of their SHA-256 sums:

======================  ==================  ==================
level                   GDS                 LEF
======================  ==================  ==================
closed ``cfe_slice``    ``24e8295363e3``    ``4ad36ea8fd20``
closed ``cfe_top``      ``44679debe5bf``    ``81b44e868de0``
ECO ``cfe_slice``       ``3d80bb91be0f``    ``4ad36ea8fd20``
ECO ``cfe_top``         ``538437e8874c``    ``b5f301ce33a7``
======================  ==================  ==================

The slice's abstract is the same for both designs.
