Partition closure
=================

The partition was rebuilt from synthesis with the fixes that the first
sign-off run (run 007) called for, then again from the clock tree when the
early SRAM clock pins got a new hanging rule, and closed by a
threshold-voltage ECO on the routed database. The layout comes from the RTL
and scripts of commit 1d0212b; sign-off ran with ``make -f flow/flow.mk
plane-signoff``.

Causes and fixes
----------------

Static drop. Run 007 read 0.79% on VDD against 0.4%. The M5 straps stood
5.4 um apart, so the thin M1 and M2 rails carried current over long runs.
The M5 straps now have the kit's usual 2.16 um pitch::

    ir_drop_pct 0.255   ir_drop_mv 1.605

Utilization. Run 007 ended at 55.3% against 54%, after the tree and hold
repair had added 1.8 points. The partition grew by 3% (150.984 x 133.92 um,
core 146.664 x 129.6 um), and the final layout is at 53.3%.

Clock slew. Seven flops behind the strip writer's clock gates saw 69.5 ps at
TT against 60. Leaf clusters of 30 um (CTS_CLUSTER_DIAMETER) cured them; one
lone flop remains, see below.

scan_out ports. The stitcher connected each port to the last flop's QN net,
which also fed logic. A buffer beside the last flop now drives each port.

rtl check. 32 registers disagreed with the RTL while equivalence with the
synthesized netlist passed. Synthesis had removed flops whose value is a
constant after reset: the low bits of the frame width less one (widths are
multiples of 32 columns) and of the band origin and the window's column
bounds (multiples of 16). The RTL now stores only the variable bits, and the
check passes.

SRAM clock pins. Each early SRAM clock pin hangs on the tree net that passes
nearest to it and is driven by a buffer beside the pin, so the long tree
wire that gave one pin a 119 ps slew in run 007 is gone.

Setup. The rebuilt layout missed setup by 2.3 ps at SS on one strip-writer
path through four hold buffers. The ECO (flow/eco.tcl) moved 23 cells on the
paths within 15 ps of failing to their SLVT twins, which share footprint and
pins, so routing stayed as it was::

    [INFO FLW-0972] eco: round 0, 23 cells to SLVT, setup 15.6 ps, hold 1.6 ps

Figures
-------

=====================================  =============  =================
Figure                                 run 007        run 009
=====================================  =============  =================
setup slack, SS (sign-off)             +14.8 ps       +15.6 ps
hold slack, FF (sign-off)              +2.3 ps        +1.6 ps
static drop, VDD                       0.79%          0.255%
utilization                            55.3%          53.3%
hold-buffer share of cell area         2.9%           4.11%
SLVT share of cells                    16.8%          16.56%
cell area                              4,400.7 um2    4,399.3 um2
power, functional workload (u_plane1)  26.1 mW        25.3 mW
clock slew at TT, worst pin            69.5 ps        72.2 ps (1 pin)
chains                                 10 of 411-412  10 of 411-412
router and deck violations             0, 0           0, 0
=====================================  =============  =================

The hold buffers rose with the 12 ps hold margin of the flow, set because
flat timing reads hold inside a block a few ps worse than the block alone.
Tree and global route added 2,392 and 87 of them.

Sign-off
--------

With the rows that the run found empty removed from signoff/pending::

    SIGNOFF FAIL mfp_plane (not signed off): 26 passed; failed: record; open: clocks

The record row was then written with --record (runs/signoff.csv). What
stays open is the clock slew on one pin::

    fail slew/func/TT: 72.19 ps (at most 60), bist_mode_in$_DFF_P_/CLK; 1 of 4114 pins over

bist_mode_in is the port register of bist_mode, placed at the south pins,
away from every other flop of its leaf cluster, at the end of a long leaf
wire. It is listed in signoff/pending.

A later full run, with the recorded figures, gives::

    SIGNOFF OPEN mfp_plane (not signed off): 27 passed; open: clocks

The shift variant (-D variant=-shift) first failed its power check: the
workload ran the bench's clk at 1 ns while the shift mode signs off at 5 ns,
and then its name mixed a run's name with plusargs. Given as plusargs with
+period_ns=5 (clk is stopped in the test modes anyway), it passes::

    SIGNOFF OPEN mfp_plane-shift (not signed off): 26 passed; open: clocks
    power_mw 6.52   macro_power_mw 1.6   ir_drop_pct 0.088

The scan flush (scripts/scan_flush.sh mfp_plane) passes on the ECO
variant's netlist with the regenerated chain definition: two seeds, 840
shifts at 200 MHz, 4,114 cells, no mismatch.

Not checked here: flat timing with the top, which has no routed netlist.
