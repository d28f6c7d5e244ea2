Top placement
=============

mfp_top was placed on its floorplan (die 422.82 x 281.88 um, partitions in a
2 x 2 grid with 11.87 and 11.90 um channels, keep-out in the north-east
corner), with the partition views written from its clock tree database, one
corner a session. Timing is read at placement with ideal clocks, 5% derates,
10% on fakeregfile_64x64 and the locked uncertainties. Five runs led there.

Test controls in the flow
-------------------------

The first placement missed by 260 ps::

    setup WNS slow               -260.4 ps
    setup TNS slow               -704065.4 ps
    4018 scan_en
    678 bist_mode
    4 test_mode

Every failing endpoint started at a test control. The flow leaves them free,
and their 500 ps input budget left about 400 ps for a buffer tree from the
south centre to 4,800 SE pins across the die. They are held constant in
every sign-off mode, so their flow budget only sizes the trees. They now
start at the clock edge at both levels.

SLVT share
----------

ABC mapped 41% of the top's cells to SLVT in synthesis, and placement left
33.6%, over the 32% limit. The top now uses LVT and RVT only. Without SLVT the
broadcast read mux, from the skid buffer's read pointer to the 304 broadcast
registers, missed by 97 ps after placement: an AND3x1 drove 20 fF with a
258 ps slew towards a far partition. ORFS repairs setup only after the clock
tree, so a setup repair now follows repair_design in the placement step at
both levels. It resized 31 cells at the top and found nothing to do in the
partition.

=====  ==========================================  ========  ===========  =====
Run    Change                                      WNS, ps   TNS, ps      SLVT
=====  ==========================================  ========  ===========  =====
1      first placement                             -260.4    -704,065     33.5%
2      test controls start at the clock edge       +14.7     0            33.6%
3      LVT and RVT only                            -19.8     -1,075       0%
4      channels under 12 um                        -97.3     -362         0%
5      setup repair at placement, new views        +5.1      0            0%
=====  ==========================================  ========  ===========  =====

Run 3 failed only on 81 test-control endpoints (ring flops' SE pins, timed
from a clk input into ring_clk); its worst functional slack was +1.4 ps.
Run 4 differs from run 3 only in the macro positions, so the broadcast path
moves by about 100 ps with placement alone. Run 5 also reads partition views
written without the input driving cell, which the timing model would
otherwise count into every arc (35 ps on the clock-to-output arcs).

Result
------

==========================  ===========
Figure                      run 5
==========================  ===========
cells, no taps or macros    31,643
LVT, RVT, SLVT              41.8%, 58.2%, 0%
setup WNS at SS, ps         +5.1
setup TNS at SS, ps         0
hold WNS at FF, ps          -19.3 (before the tree)
==========================  ===========

The worst paths all belong to the broadcast read mux::

     5.1  u_broadcast/read_pointer[1]$_SDFF_PN0_/QN  u_broadcast/bc_data[67]$_DFF_P_/D
    14.9  u_broadcast/read_pointer[2]$_SDFF_PN0_/QN  u_broadcast/bc_data[256]$_DFF_P_/D
    18.8  u_broadcast/read_pointer[1]$_SDFF_PN0_/QN  u_broadcast/bc_data[64]$_DFF_P_/D

The read pointer fans out to the whole 4 x 76-bit mux, and the broadcast
registers are pulled towards the partitions they feed. A register stage
between the mux and the four broadcast buses, or a copy of the read pointer
for each plane, would give this path its margin back.

The partition's timing at the top comes from its clock tree views, which are
estimates: the partition is not routed, and its SRAMs have typical views only.
Nothing above placement was run at the top.
