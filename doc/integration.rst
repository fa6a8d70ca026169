Integration notes
=================

Chevrotain-CFE is delivered as the hard macro ``cfe_top``, which contains
eight placed instances of the hard macro ``cfe_slice``. These notes list what
the chip around it must provide. Ports and registers are in the interface
specification.

Placement and edges
-------------------

The ingress ports (``ing_*``) lie on the west edge, next to the link
receivers, and the cluster output (``out_*``) on the east edge, next to the
trigger link. The AHB-Lite port, ``hclk``, ``hresetn``, ``rst_n`` and the scan
ports lie on the north edge. ``clk`` enters on the south edge below the center
channel. The block routes signals up to M7 and carries its power grid on M8
and M9.

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, and the two are
asynchronous. In scan shift both run at 100 MHz.

The port budgets are counted from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. The link receivers and the trigger link
must therefore be clocked so that their own registers see the clock at that
arrival. The budgets are:

================  ==========  ===================================================
ports             clock       external delay, input and output
================  ==========  ===================================================
``ing_*``         ``clk``     650 ps
``out_*``         ``clk``     450 ps
``ahb_*``         ``hclk``    800 ps
scan, ``func``    ``clk``     500 ps
every port,       both        2.0 ns
``shift``
================  ==========  ===================================================

The clock arrives at the port registers some time after the clock pins. The
neighbors' registers must see their clock at that arrival, within a window
that the port paths' slack leaves: a later launch into the block or an earlier
capture from it costs setup at SS, and an earlier launch or a later capture
costs hold at FF. The figures below are from the flat timing of the routed
layout T14 (``make flat-timing``) and change with every new layout of the top.

============  ===========  ===========  ===================  ===================
ports         arrival, SS  arrival, FF  launch may part by   capture may part by
============  ===========  ===========  ===================  ===================
``ing_*``     456 ps       255 ps       -24 to +11 ps        -94 to +32 ps
``out_*``     466 ps       252 ps       -34 to +149 ps       -117 to +59 ps
``ahb_*``     174 ps       86 ps        -16 to +682 ps       -632 to +50 ps
============  ===========  ===========  ===================  ===================

Arrivals are the mean over the port registers, counted from the ``clk`` pin
(``hclk`` for the AHB ports), and the registers of each group lie within 10 ps
of it. A positive figure means a later neighbor clock. The ingress leaves
almost no room for a late launch at SS: the link receivers must be clocked at
the block's arrival, or their budget must shrink by the difference.

Resets and bring-up
-------------------

``rst_n`` is asynchronous and must be held low for at least 32 ``clk``
cycles with ``clk`` running. ``hresetn`` must be released synchronously to
``hclk`` and held low for at least 4 ``hclk`` cycles. The two may be applied
in any order.

After reset:

1. Write the neighbor table once to every slice with slice select 8
   (broadcast), 1,024 words from table address 1024.
2. Write each slice's noise table, 256 words from table address 0. The edge
   flags depend on the slice's position in the sector.
3. Set ``CTRL.run``.

To reload a table, clear ``CTRL.run``, wait for ``STATUS.idle``, write the
table and set ``CTRL.run`` again. A table write while run is set or the core
is busy ends with ERROR and changes nothing.

Power
-----

Static IR drop is divided between the levels: each slice may drop 1.0% of
each rail and the top 2.0%, so that the sum stays within 3%. Each memory is
counted at 3 mW. The chip must feed the top's M9 grid at bump points on the
pitch given in the physical plan: for each net a 43.2 um square grid on its
M9 straps, 126 bumps each, VDD and VSS in a checkerboard, the points listed in
``signoff/cfe_top.bumps.toml``.
