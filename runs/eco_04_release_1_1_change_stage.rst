Change stage on release 1.1's slice (E3)
========================================

The ECO targets of ``eco/eco.mk`` stay for the next change on release 1.1's
layout. A change comes as patches in ``eco/`` to a copy of the RTL and
testbench, and its removed cells are listed by name in the [frozen] table of
``signoff/cfe_slice_eco.toml``. With no patch in ``eco/`` the targets take
the released design itself through the change stage, which shows that the
stage still reads the new layout.

Run E3
------

``make THREADS=4 eco-slice-change`` on the build of S20 (commit ``b02bbc2``,
no patch in ``eco/``) synthesized the copy of the RTL by the closed script,
gave the new netlist S20's chains and spare cells, took it into S20's routed
database, and ran the timing ECO stage, fill, GDS and the three views::

    scan flops 7848, scan outputs 4, inverters added 0, spare cells 420

    nets_changed 0
    cells_start 39176
    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    cells_macros_moved 0

The final DEF is S20's byte for byte (SHA-256 ``ad25f667``), with all 420
spare cells and ties in place. The spare cells come over from the routed
netlist, their flops on the clock port in place of the tree's leaf net
(``flow/scan_netlist.py``); without that step the netlist update would
remove them, since synthesis knows nothing of them.

Not run
-------

The ECO configurations were not run on E3. The frozen check refuses a final
layout that equals its start, as it did on the ECO top of release 1.0, so it
has something to judge only once a change is taken. The ECO top
(``make eco-top-change``) and the ECO's own checks were not run either.
