Slice: memory clocks and the slice's insertion delay
=====================================================

Following the known trap of builders that put memories on a tree of their
own, the memories' clock pins were taken off the clock net before the tree
was built and hung on the register tree afterwards, each on the leaf net whose
driver stood nearest. Timing of the routed slice at SS showed the memories
clocked far behind the registers:

.. code-block:: text

   register mean arrival    180.8 ps
    159.0   network latency u_lanes.pair_noise[4]$_DFFE_PP_/CLK   (min)
    331.3   network latency u_noise.u_macro/clk                   (max)
    101.3  761.8 v clkbuf_leaf_12_clk/Y (BUFx4_ASAP7_75t_L)
     53.5  815.3 v u_noise.u_macro/clk (fakeram_256x64)

The nearest leaf was the same BUFx4 for three memories. A fakeram clock pin is
25 fF, so that leaf drove 88 fF (14 pins) and the noise memory, 47 um away,
got its edge 150 ps after the registers. The slice's SS view then gave a
clock tree path of 167 to 316 ps, its latest sink being a memory, and the
top's tree balanced its band registers to that latest sink: at the top's
first clock tree the band registers were clocked at 643 ps and the slices'
pins at 265 ps, and the eight ``scan_in`` paths into the slices missed setup
by up to 188 ps.

A run that left the memories on the clock net showed that this tree builder
does not make a separate macro tree: it puts each memory on a leaf of its own
within the register tree, balanced with the registers' leaves. The clock
tree stage now leaves the memories to it and reports every memory's arrival
beside the registers' mean.

=====================================  =================  ==================
figure                                 nearest leaf       builder's leaves
=====================================  =================  ==================
register mean arrival, SS              181 ps             254 ps (tree stage)
memory clock arrival, SS               up to 331 ps       234 to 271 ps
memory clock arrival, FF               up to 192 ps       136 to 159 ps
clock tree path in the SS view         167 to 316 ps      186 to 213 ps
routed setup WNS at SS                 +25.9 ps           +32.4 ps
routed hold WNS at FF                  +12.8 ps           +12.6 ps
=====================================  =================  ==================

The routed slice's insertion delay is 199 ps at SS, 150 ps at TT and 122 ps
at FF, recorded as the slice's budget in the physical plan.
