Top floorplan, reset distribution and first routed top
======================================================

The partition was rebuilt with spread bus pins and the top was taken from
synthesis to GDS for the first time. The runs below each fixed what the one
before showed. Layout figures are from commit 8047517 (RTL and flow), the
sign-off configuration from the commit that adds this record.

Partition
---------

The 80 broadcast pins and the 34 pixel, credit and ready pins now stand at
fixed pitches (0.576 and 1.152 um) from 18 um above the south edge, in place
of groups a few um wide at mid-height. Registers more than 40 um from their
clock tree driver get a buffer beside them, which took the clock slew of the
bist_mode_in port flop under its limit (72.2 ps in run 009)::

    [INFO FLW-0924] post_cts: u_warp_coord/band_x\[4\]$_DFF_P_ clocked through u_warp_coord_band_x\[4\]__DFF_P__clock_buffer, 42.6 um from clknet_3_0_0_u_warp_coord\/band_clk

A hold margin of 18 ps, chosen because flat timing reads hold inside a block
a few ps worse than alone, doubled the hold buffers (5,596, 8.81% of the
cell area, over the 8% limit). At 15 ps they are 4,302 (6.91%).

Sign-off of the partition fails two items, both listed as pending:

* routing: one M3 corner-spacing marker between a clock leaf net and a
  signal net, which the router's own last iteration did not report. A
  scripted reroute of the marked nets on the routed database (the router's
  checker found 147 nets, most at tile edges) stopped with DRT-1231 on the
  scan-enable pin of an untouched flop, and was set aside.
* electrical: nine strip-write pins at FF read up to 0.328 ns of slew
  against 0.32 ns. They hang on one BUFx10 with 40 loads; the flow repairs
  slew at the slow corner only. An SLVT swap and a buffer two sizes larger,
  judged on the routed parasitics, left the net over the limit. Splitting
  the net needs a flow change (a maximum transition in the partition's
  constraints) and a rebuild.

Top floorplan
-------------

With the column channel soft-blocked like the other channels, global
placement at a density of 0.70 in a 25 um west column diverged::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [INFO GPL-1012] Total routability artificial inflation: 1203.50 (+27.00%)

and left 623 um2 of the broadcast in the east column, 300 um from the west
partitions (setup -302 ps during repair). An inclusive placement region for
the west units was tried next; the global placer counted every blockage of
the die as fixed area inside the region (utilization -41.8%) and diverged
(GPL-0307). The west column is now 40 um wide and the die 460.5 x 307 um;
every west unit stays in the column, with no region.

The top's clock and test pins had been placed before the partitions (the
pin script runs in the floorplan step), so they sat under partition 0 at
x 70 to 80 um. The pin script now runs after the partitions are placed, and
the pins face the column channel.

Global routing
--------------

=============================  =======================  ====================
Figure                         run 010                  run 011
=============================  =======================  ====================
overflow after extra passes    2,215 (stopped)          0
setup after the tree, SS       -120.6 ps (placement)    +4.7 ps
=============================  =======================  ====================

Reset distribution
------------------

After the tree, 834 of 1,056 failing endpoints started at one register,
u_test_ctrl/plane_reset_n[0], beside partition 0's reset pin. Synthesis had
merged the six equal registered copies of the core reset into it::

    1.0  945.4 ^ u_test_ctrl/plane_reset_n[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    3.1 1698.4 ^ u_config_sync/plane[1].u_warp_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
         -240.8   slack (VIOLATED)

With the copies kept (one for the west column, one for the sequencer, one a
partition), 800 of 962 failing endpoints at global route still started at
the west column's copy (-182.6 ps). With one kept copy for each unit, global
route read -47.6 ps before repair and +2.5 ps after it.

Flow constraints
----------------

Scan hops between clk and ring_clk flops shift on one clock (shift_clk0) in
the scan modes. In the flow's constraints they were set up between the two
functional clocks, in 1 ns less ring_clk's 300 ps uncertainty, and read
-238 ps at global route. The flow's constraints now drop their setup check
and keep their hold check. ORFS's metric reports at global route did not end
in 15 minutes (report_checks with the clock multiplexers on the tree) and
are skipped at the top.

Not done
--------

Top sign-off
------------

The top routed with no marker from the router (8,910 after the first pass,
0 after the sixth). The ECO stage swapped no cell, since the top uses LVT
and RVT only. `signoff run` in both variants gave SIGNOFF FAIL:

===============================  ==========================================
Check                            result
===============================  ==========================================
slack                            setup +10.9 ps; hold -21.9 ps at FF
                                 (u_plane1 px_sof to the sequencer), -321 ps
                                 at SS in shift and capture (scan_in[34] to
                                 u_plane2 scan_in[8], 448 endpoints)
ir                               4.45% VDD, 4.33% VSS at 121.2 mW (limit
                                 2.0%)
electrical                       56 broadcast pins over 0.32 ns at SS
clocks                           port skew 89 ps at the BIST status flops
routing, drc                     one M5 spot in the sequencer
constrained                      clk to ring_clk scan hops unbounded in func
structure, crossings             configuration entries missing (fixed after
                                 the run, passes alone)
gatesim, power, ir (shift)       shift workload on the final netlist
levels                           open, since the partition is OPEN
===============================  ==========================================

The shift workload on the final netlist stops on the partition's credit
assertion, since netlist runs simulate the partition by its RTL, which has
no scan; the shift variant's power and drop are therefore not computed. In a
side run with the partition's final netlist as its simulation model, power
and drop ran (33.7 mW, 1.17%, within 2.0%), and the workload failed its
capture check instead::

    BENCH FAIL at 21403.995 ns (clk cycle 3448, ring cycle 345): capture mode: m_axis beat 0 has tdest 3 tlast 0, expected 0 0

Own checks on the final layouts:

=====================================  ===================================
Check                                  result
=====================================  ===================================
scan flush, partition                  2 of 2 seeds pass
scan flush, top, 46 chains             4 of 4 counter states pass
shift stagger, SS                      1222.1 to 1286.5 ps
shift stagger, FF                      1241.1 to 1269.6 ps
hold buffers, top                      1,617, 2.55% of the cell area
floorplan check, top                   364,210 checks pass (with the
                                       core area stated on the site grid)
flat timing                            33 of 54 scopes pass
=====================================  ===================================

Flat timing reads hold inside partitions 0 to 2 at -0.4 to -1.5 ps at FF
(+11.3 ps alone), the 4 to 6 ps loss that a block can see inside its top.

Not done
--------

No top miss was repaired: the drop needs wider M8 and M9 straps, the
scan-mode hold a repair against the shift clocks, and the slew and boundary
hold a repair after routing, each a rebuild of the top. The scripted reroute
of router markers (tried on the partition) is not in the ECO stage. RTL
freeze is not declared.
