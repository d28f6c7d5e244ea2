Partition scan chains and clock tree
====================================

The partition's 4,114 scan flops are stitched into ten chains after global
placement by ``flow/scan_stitch.tcl``, and the clock tree is built with the
SRAM clock pins taken off it (``flow/pre_cts.tcl``) and hung back on the
register tree two buffers above its leaves (``flow/post_cts.tcl``). Four
clock tree runs led there, each from the same placement apart from the
chain order.

Hold buffers on the scan hops
-----------------------------

With the chains stitched purely by location and the SRAMs clocked three
buffers above the leaves, the SRAM inputs needed no hold buffers any more,
but almost every scan hop did::

    [INFO RSZ-0046] Found 3273 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -112.374 | -36203.008 | u_strip_buffer/chip_enable[4]$_SDFF_PP0_/SI
    [INFO RSZ-0032] Inserted 4108 hold buffers.

The worst hops ran from a flop behind a clock gate to an ungated neighbour.
The tree builder hangs the 24 clock gates on its macro tree, and at FF that
reached the gated flops at 166 to 215 ps and the ungated ones at 235 to
285 ps. A flop's clock to QN is about 30 ps at FF, against 5 ps of SI hold
and 10 ps of uncertainty, so any such hop needs several buffers::

      166.55 ^ u_strip_write/g_entry[13].data_stored[24]$_DFF_P_/CLK
      284.66 ^ u_strip_buffer/chip_enable[4]$_SDFF_PP0_/CLK
     (ten BUFx2 between them after repair)

A lower hold margin (15 to 5 ps) did not change the count, which showed
that the misses were real skew. Moving the clock gates onto the register
tree at the SRAMs' depth made it worse (5,642 buffers), because the long
wires from those buffers to the gates spread the gated branches by another
40 ps. The chains are now stitched by clock net: the flops of each clock
net in one serpentine, the largest net (the free clock) first, so that only
about one hop per clock gate crosses between branches.

=====  =====================================================  ============  ==========  ===========
Run    Change                                                 hold buffers  cell area   utilization
=====  =====================================================  ============  ==========  ===========
1      chains by location, SRAMs 3 levels early, margin 15    4,108         +5.6%       57.7%
2      hold margin 5 ps                                       4,115         +3.7%
3      clock gates moved onto the register tree               5,642         +4.1%
4      chains by clock net, SRAMs 2 levels early, margin 8    1,456         +1.1%       55.2%
=====  =====================================================  ============  ==========  ===========

Cell area is the repair's own figure for the hold step. The clock tree run
of the placement record inserted 3,465 hold buffers with unstitched chains,
most of them on SRAM inputs.

SRAM clocks
-----------

Two buffers above the leaves, the SRAM clock pins are reached at about
126 ps at FF, against 250 to 285 ps at the registers that feed them. The
SRAM inputs then need no padding, and setup into the SRAMs, which had
295 ps of slack at SS, keeps enough. The SRAM read paths gain the same
amount.

Result
------

The figures of run 4 through global route and the final layout are in the
partition route record.
