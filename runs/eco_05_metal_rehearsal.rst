Metal-only change on release 1.1's slice (M1)
==============================================

Release 1.1 places spare cells at both levels (physical plan, Spare cells),
but until M1 no script took a change through them. The change stage of the
ECO targets places new cells, which needs new base layers. M1 rehearses the
other kind of change, one that a metal-only revision can carry: spare cells
rewired by an edit list on the closed slice's final database, with every cell
and fill cell in its place.

The stage
---------

``flow/scripts/metal.tcl`` (``make metal-slice``) reads S20's final database
and the edit list ``eco/metal/rehearsal.edits``. It lifts the dont_touch of
each spare and tie net only for its own edit, checks that every touched net
has one driver and every touched cell no open input, takes the wires off the
touched nets, and routes them again inside an incremental global route. It
writes the final database, DEF, netlists, SPEF and a summary; the GDS and
picture come from the same rules as every level's.

The rehearsal's list makes no change of logic, so that the equivalence checks
can judge the rewiring against the closed netlist:

- island 9's ``BUFx2`` ahead of the D input of
  ``u_accum.stage1_operand[20]`` (setup slack 750 ps there, in the closed
  slice);
- island 18's two ``INVx1`` in a row ahead of the D input of
  ``u_grower.frontier_word[34][2]`` (815 ps).

Run M1
------

``make metal-slice THREADS=4`` on the build of S20 (commit ``3f38302``) took
30 seconds with the GDS::

    edits 8
    nets_touched 8
    nets_new 3
    cells_touched 5
    cells_changed 0
    router_violations 0

The flow's timing after the change is S20's: setup +34.1 ps at SS, hold
+10.5 ps at FF, 39,176 cells, 6,136.6 um2. The buffered path has 721 ps of
slack. The router used no M1, as in every run (M1 wire length 0 in the
route log), so the cells' own layers are untouched.

A list that gives a net two drivers (``tests/eco/metal_two_drivers.edits``)
stopped the stage before any routing, and ``make metal-bad`` passes on
that::

    metal change, edit list line 5: net _15721_ has 2 drivers after the edits

The first two tries stopped at the spares' dont_touch, first of the cell and
then of its tie net, which bars a change of their pins; the stage now lifts
it for each edit and sets it again.

Sign-off
--------

M1p, ``signoff run signoff/cfe_slice_metal.toml --only frozen,equiv`` (``-j
3``, beside the release run R3), passed both checks in 2 minutes. The frozen
check held the ports, pins, pin order, outline, base layers (the same cells
in the same places, fill included) and logic (only buffers and inverter
pairs apart) to the closed slice, and reported ``cells_added 0``,
``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0`` and
``nets_rerouted 8``. Equivalence with the closed synthesized netlist passed
6 of 6 items.

M1s, the whole run of the same configuration with ``--record`` (``-j 12``,
31 minutes, on the machine alone after R3), ended::

    PASS  frozen       6 of 6 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 812 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1192 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfe_slice_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +35.0 ps at SS and hold +9.5 ps at FF, as in R3-S, IR drop 0.96%,
64.58 mW, DRC 0 violations, LVS clean, coverage 99.2% and 98.6%, mutants 28
of 30 and 15 of 20. The bench was that of the commit after the recovery
rounds were added (``runs/top_14_table_load.rst``), and passed 15 of 15 runs.
The record check has no earlier figures of this configuration, so M1s wrote
them and compared none.

Not covered
-----------

M1 changes no logic. A logic change through the spares (a patched RTL as the
equivalence reference, its gates mapped onto spare cells by hand in the edit
list) has not been made. The top was not taken over M1's slice: its GDS and
views would change with the slice's, and the top's own wires not at all.
