Partition placement
===================

mfp_plane was placed on its floorplan: eight SRAMs in facing pairs along the
north and south core edges, scan flops swapped in before placement, the flow
SDC with clk at 1 GHz and scan_en, test_mode and bist_mode free. Timing is
read at placement with ideal clocks, 5% derates on cells and nets, 10% on
fakeram_256x64, and 30/10 ps of uncertainty.

==========================  ===========  ===========
Figure                      3_place      4_cts
==========================  ===========  ===========
cells, no taps or macros    27,330       31,503
SLVT share                  17.7%        15.7%
utilization                 53.5%        56.1%
setup WNS at SS, ps         +89.4        +66.5
setup TNS at SS, ps         0            0
hold WNS at FF, ps          -16.0        +13.7
==========================  ===========  ===========

No endpoint fails at SS. The worst paths run inside the bilinear filter and
from the tap registers into it::

    89.4  u_bilinear/horizontal_fy_rest[7]$_DFF_P_/QN  u_bilinear/g_vertical[2].top_high[20]$_DFF_P_/D
    90.4  u_tap_read/tap[13]$_DFFE_PP_/QN              u_bilinear/g_row[0].g_channel[1].left_high[13]$_DFF_P_/D
   106.5  u_strip_write/row_in[0]$_SDFFE_PP0P_/QN      u_strip_buffer/write_enable[4]$_SDFF_PP0_/D

The clock tree run is only the source of the views that the top reads. Its
hold repair inserted 3,465 buffers, most of them on SRAM inputs, which need
about 50 ps of hold. That repair raised the utilization from 53.5% to 56.1%,
so the final layout will be above 54% unless the SRAM clock pins are clocked
early as planned, or the core grows. Neither is done yet.

The flow took under five minutes from synthesis to detailed placement at
four threads: global placement 192 s, repair 48 s, detailed placement 45 s.
