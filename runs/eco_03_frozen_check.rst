Frozen check of the ECO slice, removed cells by name
====================================================

The ECO slice of release 1.0 (E1, commit ``63f503b``) was signed off with a
[frozen] table whose ``except`` list held the patterns ``_*_`` and
``remap*``. These match every gate that synthesis (``_N_``) or timing repair
(``remapN``) named, so the check's "placement: 0 changes" covered only the
registers, memories, buffers and clock tree, while the ECO record said that
every cell but the changed gates kept its place. The sign-off command needs
only the removed cells listed (and added flops, for the clock tree), so the
patterns excused far more than the change.

Run EF1
-------

EF1 compares R1's closed slice (``final.def``, GDS ``24e82953``) with R1's
ECO slice (``final.def`` ``82ae83dd``), both built from commit ``63f503b``,
with the [frozen] table of that commit except for ``except``, which names the
four cells that the change removed. They were found by comparing the
components of the two DEFs (fill aside):

===============  =======================
instance         cell
===============  =======================
``_52620_``      ``AO21x1_ASAP7_75t_L``
``_53673_``      ``OR3x1_ASAP7_75t_L``
``remap3234``    ``INVx1_ASAP7_75t_R``
``remap3236``    ``NAND3x1_ASAP7_75t_L``
===============  =======================

``signoff run signoff/cfe_slice_eco.toml --only frozen,placement,goals``
(``-j 4``, own output folder) reported::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  frozen       6 of 6 items passed, 113 s
            note: placement: frozen.except allows 4 changes
    PASS  goals        2 of 2 items passed, 0 s
    figures: die_area_um2=19889 core_area_um2=19889 cell_area_um2=6080.3 moved_cells_pct=0

The frozen items ports, pins, pin order, outline and placement each found 0
changes, and the item ``listed`` found no name of the list that matches no
change. Every one of the closed slice's 38,401 cells (fill and taps aside)
but the four removed ones is in its closed place, so 0 moved holds for all of
them. A first try with ``--only frozen,goals`` passed frozen but could not
judge the goals, which take their figures from the placement check.

Correction
----------

The figures of ES1 and R1-ES stand, but their frozen check excused every
gate. The record of the ECO layout (``runs/eco_02_layout.rst``) now says so
and points here. From release 1.1 on, every [frozen] table names its removed
instances one by one, as ``signoff/cfe_slice_eco.toml`` does.
