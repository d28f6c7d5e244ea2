First synthesis of both levels
==============================

Both levels were synthesized at full size with ORFS at the WC corner, flavours
LVT, RVT and SLVT, an empty adder map, ``SYNTH_ARGS = -noabc`` and
hierarchical synthesis (``SYNTH_MINIMUM_KEEP_SIZE = 0``). The top read the
partition as a black box from its Liberty view.

========================  ===========  ===========
Figure                    mfp_plane    mfp_top
========================  ===========  ===========
cells, macros included    26,963       29,505
estimate                  27,000       18,000
macros                    8            12
flip-flops at floorplan   4,095        4,791
SLVT share                23.2%        41.2%
standard cell area, um2   3,703        not counted
========================  ===========  ===========

The partition's macros are its eight SRAMs, the top's the four partitions and
eight register files.

The partition is on its estimate. The top is 64% over its estimate of 18,000
and 23% over the planned 24,000, but within the size check's ceiling of
36,000. Its SLVT share is over the limit already in synthesis (see the top's
placement record).

Partition core
--------------

The core was sized from this netlist for 54% at placement:

==========================================  ==========
Item                                        Area, um2
==========================================  ==========
standard cells after synthesis              3,703
scan flops (4,098 times 0.073 um2)          299
repair during placement, about 8%           315
taps                                        about 55
eight fakeram_256x64                        5,504
total                                       about 9,875
core at 54%                                 18,290
==========================================  ==========

The core is 143.748 x 127.44 um (18,319 um2), keeping the plan's aspect of
140 to 124. Its height is a multiple of eight rows, so that both SRAM rows
are flush with the core edge and their M4 pins stay on the 48 nm track grid.
The die adds 2.16 um on every side: 148.068 x 131.76 um. The first placement
gave 53.5%.

The top die follows: 25 um west column, two partitions with a 12 um channel,
and an east column of 85 um make 422.82 um, and 1.5:1 gives 281.88 um, which
holds both partition rows with their channel.
