Interface specification
=======================

This document gives every port and register of ``cfe_top`` and ``cfe_slice``
and the outcome wherever two requests meet on one address or resource. Data
formats and the clustering result are in the Chevrotain-CFE specification.

Handshakes
----------

Every stream uses valid and ready. A word moves in a cycle in which both are
high. Once valid is high, the sender holds the word and valid until the word
moves. Ready may rise and fall at any time. No port shows valid or ready high
while the logic behind it is in reset.

cfe_top ports
-------------

=================  ====  =====  ======  ==========================================
port               dir   width  clock   use
=================  ====  =====  ======  ==========================================
``clk``            in    1              core clock, 1.0 GHz
``rst_n``          in    1      async   core reset, active low, min 32 cycles
``ing_data``       in    512    clk     link ``k`` in bits ``64k+63:64k``
``ing_valid``      in    8      clk     one bit a link
``ing_last``       in    8      clk     last word of an event
``ing_event``      in    32     clk     4-bit event tag of link ``k`` in ``4k+3:4k``
``ing_ready``      out   8      clk     link ``k`` can take a word
``out_data``       out   64     clk     cluster record or status word
``out_valid``      out   1      clk
``out_last``       out   1      clk     status word, last of the event
``out_ready``      in    1      clk
``hclk``           in    1              fabric clock, 500 MHz, asynchronous to clk
``hresetn``        in    1      hclk    AHB reset, active low, released on hclk
``ahb_hsel``       in    1      hclk
``ahb_haddr``      in    12     hclk    byte address
``ahb_htrans``     in    2      hclk    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``     in    1      hclk
``ahb_hsize``      in    3      hclk    only 2 (32 bits) is accepted
``ahb_hwdata``     in    32     hclk
``ahb_hready``     in    1      hclk    bus HREADY
``ahb_hreadyout``  out   1      hclk
``ahb_hrdata``     out   32     hclk
``ahb_hresp``      out   1      hclk    0 OKAY, 1 ERROR
``scan_en``        in    1              shift enable, 0 in functional mode
``scan_in``        in    10             chain inputs
``scan_out``       out   10             chain outputs
=================  ====  =====  ======  ==========================================

Scan chain c (0 to 3) runs through chain c of slices 0, 1, 2 and 3 in that
order and ends with a segment of the top's ``clk`` registers, and chains 4 to
7 likewise through slices 4 to 7. Chain 8 holds the remaining
``clk`` registers and chain 9 the ``hclk`` registers. The segments bring
chains 0 to 8 to within one flop of each other, and the layout's chain report
gives every length. In the RTL the scan outputs are tied low, and the slices'
chains meet the ports directly. The chains are stitched in the layout.

cfe_slice ports
---------------

Every port lies on the south edge of the slice.

=================  ====  =====  ==========================================
port               dir   width  use
=================  ====  =====  ==========================================
``clk``            in    1      core clock
``rst_n``          in    1      reset, active low, synchronous to ``clk``;
                                every valid and ready output is low from
                                the first ``clk`` edge that samples
                                ``rst_n`` low
``cin_data``       in    64     four cell energies
``cin_valid``      in    1
``cin_last``       in    1      comes with the 256th word of an event
``cin_ready``      out   1
``rec_data``       out   64     slice record or record status word
``rec_valid``      out   1
``rec_last``       out   1      status word, last of the event
``rec_ready``      in    1
``bnd_data``       out   32     boundary label or boundary status word
``bnd_valid``      out   1
``bnd_last``       out   1      status word, last of the event
``bnd_ready``      in    1
``tbl_addr``       in    11     bit 10 set: neighbor word of cell ``9:0``;
                                clear: noise word ``7:0``
``tbl_data``       in    64
``tbl_valid``      in    1
``tbl_ready``      out   1
``scan_en``        in    1
``scan_in``        in    4
``scan_out``       out   4
=================  ====  =====  ==========================================

Table writes with ``tbl_addr[10]`` clear and bits 9:8 not zero are taken and
dropped.

Registers
---------

The bridge decodes ``ahb_haddr[11:0]``. Only word accesses (``ahb_hsize`` = 2)
at word-aligned addresses below 0x018 are served. Every other access ends with
ERROR and has no effect. ERROR is the usual two-cycle response. In a data
phase with no transfer of its own (IDLE, BUSY or not selected), the bridge
drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY.

=======  ===============  ====  ====================================================
offset   name             type  fields
=======  ===============  ====  ====================================================
0x000    ``ID``           RO    [31:16] 0xCFE0, [11:8] ``LANES``, [7:0] revision 1
0x004    ``CTRL``         RW    [0] ``run``
0x008    ``STATUS``       RO    [0] ``idle``, [1] ``run``, [2] ``core_reset``
0x00C    ``TBL_ADDR``     RW    [10:0] table address, [14:11] slice select
0x010    ``TBL_DATA_LO``  RW    [31:0] low half of the table word
0x014    ``TBL_DATA_HI``  RW    [31:0] high half; a write sends the table word
=======  ===============  ====  ====================================================

Unnamed bits read as 0 and ignore writes.

``CTRL.run`` lives in the ``clk`` domain. A write crosses to it by a request
and acknowledge handshake with the data held stable, and the transfer ends
when the ``clk`` side has taken it. A read returns the synchronized copy, as
``STATUS.run`` does, so a read right after a write may return the old value
for a few cycles.

``STATUS.idle`` and ``STATUS.core_reset`` are synchronized to ``hclk``.

A write of ``TBL_DATA_HI`` sends the 64-bit word ``{TBL_DATA_HI, TBL_DATA_LO}``
to table address ``TBL_ADDR[10:0]`` of slice ``TBL_ADDR[14:11]``, or of every
slice when bit 14 is set. The ``clk`` side accepts it only when ``run`` is clear
and the core is idle, and once the ingress has closed (Chevrotain-CFE
specification, section "Run and closing"). The transfer ends OKAY once every
addressed slice has taken the word, and ``TBL_ADDR[10:0]`` then counts up by
one. Otherwise it ends with ERROR, and nothing is written to the tables and
nothing counts up. ``TBL_DATA_HI`` keeps the written value whether the
transfer ends OKAY or with ERROR.

Conflicts
---------

==================================  =================================================
requests that meet                  outcome
==================================  =================================================
six neighbor reads and claim        the result equals the sequential procedure of the
writes of in-flight pops on four    specification; the order of bank accesses is free
label banks
claims of one label in successive   the accumulator forwards, every claim counts once;
cycles (accumulator read, modify,   the order is free, since the word does not depend
write)                              on it
two merge requests on one root      both are served; the roots do not depend on order
table write while an event runs     ERROR, nothing written (run set or core not idle)
table write and the start of an     ERROR if the event started before the ingress
owed event in the same cycles,      closed, and the event reads the old tables; else
run clear                           OKAY, and the event starts after run is set and
                                    reads the new tables
table write during ``rst_n``        ERROR, or OKAY when the ``clk`` side had
                                    written the word and its answer had reached
                                    the AHB side before the reset reached the
                                    bridge
``CTRL`` write during ``rst_n``     ERROR, or OKAY when the ``clk`` side had
                                    carried out the write and its answer had
                                    reached the AHB side before the reset
                                    reached the bridge; run is clear after the
                                    reset in both cases
any access during ``hresetn``       none is possible; the bus is in reset
``hresetn`` during a table write    abandoned on the AHB side; the ``clk`` side writes
                                    the word if it had taken the request, else not
``rst_n`` during a table write      the AHB side sees the core reset and ends the
                                    transfer with ERROR; whether the word was written
                                    is not defined
``out_ready`` low for a long time   the output holds; slices and links stall behind
                                    it; nothing is lost
run cleared while links are skewed  every link finishes the newest event that any
                                    link has started, then stops
==================================  =================================================
