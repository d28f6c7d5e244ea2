Partition route
===============

The partition was routed from the clock tree database of the scan and tree
record (run 4), with the stock ORFS route stage on M2 to M6 at six threads.
Global routing left no overflow, and its timing repair found no setup miss
and added 190 hold buffers::

    Total          1934406        344005           17.78%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 190 hold buffers.

Detailed routing converged in seven iterations and 34 minutes, as the trial
route of the unstitched partition had in 56 minutes at four threads::

    [INFO DRT-0199]   Number of violations = 8889.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 1013.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.        (stubborn tiles)

RTL change during the run
-------------------------

The partition's RTL (mfp_plane, mfp_strip_write, mfp_warp_coord) changed
while that route ran. The finish step's own date rules then rebuilt the
partition from synthesis, so the routed database above was replaced. The
rebuild from the new RTL gave:

==========================  ===========  ===========
Figure                      first RTL    new RTL
==========================  ===========  ===========
setup WNS at SS, placement               +23.0 ps
hold buffers, tree          1,456        1,633
hold buffers, global route  190          97
setup WNS at SS, global     +9.3 ps      +1.1 ps
hold WNS, global route      +8.1 ps      +8.0 ps
global route overflow       0            0
hold-buffer share           2.4%         2.9%
SLVT share                  16.8%        16.8%
==========================  ===========  ===========

Final layout
------------

Detailed routing of the rebuilt partition also converged to no violation.
``signoff run signoff/mfp_plane.toml --out build/pd/signoff/mfp_plane``
(``make -f flow/flow.mk plane-signoff``) took 14 minutes and failed::

    SIGNOFF FAIL mfp_plane (not signed off): 21 passed; failed: coverage, mutants, rtl, ir, clocks, electrical, record

==========================  ===========================
Figure                      6_final
==========================  ===========================
setup slack, sign-off       +14.8 ps
hold slack, sign-off        +2.3 ps
DRC, router and deck        0, 0
cell area                   4,400.7 um2
utilization                 55.3%
hold-buffer share           2.9% (1,730 buffers)
SLVT share                  16.8%
chains                      10, of 411 and 412 flops
power, workload             26.1 mW
static drop, VDD and VSS    0.79%, 0.68% (limit 0.4%)
==========================  ===========================

The ORFS final report, with both corners in one session, shows a hold miss
of 1.67 ps at FF on u_strip_buffer/g_bank[5].u_sram/u_macro/wd_in[20]: that
SRAM's clock pin hangs on the nearest depth-4 net, but the net's driver is
far away, and the routed wire gives 52 ps and a 119 ps slew. Sign-off, one
corner a session, passes hold by 2.3 ps. A buffer beside each SRAM clock pin
would take the wire out of the clock path.

Each sign-off miss stands in signoff/pending. The layout's own are the drop
(the grid needs more straps or wider ones), the clock slew at TT on seven
flops behind the strip writer's clock gates, and the scan_out ports, which
share the last chain flop's QN net with logic and need a buffer from the
stitcher. The rtl check found 31 registers whose next state differs from
the RTL while equivalence with the synthesized netlist passes; that was not
traced. Coverage and mutants belong to the bench. The picture of the routed
partition is runs/plane-6_final.png.
