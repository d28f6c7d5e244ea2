Top tree, port registers and hold repair
========================================

Run 013 left the top with port skew, setup at the s_axis inputs, hold
between the ring node and the core in the scan modes, slew at clock leaf
buffers and hold buffers at 14% of the cell area. This run rebuilt both
levels from an empty build folder. The partition was signed off again, and
the top took three tries at the clock-tree stage.

Partition
---------

The partition was rebuilt from synthesis at commit 875a84b with the RTL
frozen at 3d595fc, and its layout came out as in the session before (slow
insertion 251.7 ps, fast 162.6 ps). Sign-off, both variants::

    SIGNOFF PASS mfp_plane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mfp_plane-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack +24.4 ps at SS, hold +7.2 ps at FF, 4,449.1 um2 of cells.

Changes to the top flow
-----------------------

* One balance buffer (BUFx4 in a chain) is counted as 25 ps, as measured on
  the routed top of run 013 (25.0 to 25.9 ps at SS), in place of 12.5 ps.
  The port-register chains of run 013 overshot by about twice.
* The ring tree is delayed to the mean arrival of all the other registers on
  shift_clk0, not to the configuration copy alone.
* Hold margin 10 ps in place of 20.
* In func and bist, scan hops stitched between a clk and a ring_clk register
  are found from the netlist and get the crossing bound. On the run 013
  layout there were two clk to ring_clk hops and none the other way.
* A buffer ECO after the threshold-voltage ECO (``flow/eco_route.tcl``)
  repairs slew and hold against the extracted parasitics, legalizes only the
  changed cells and routes only their nets again.

Tries at the clock-tree stage
-----------------------------

First try (commit 875a84b). ``repair_clock_nets -max_wire_length 60`` after
the tree, meant for one 143 um net that fed eleven leaf buffers in the west
column in run 013, found 33 nets and put 55 buffers on them, up to five in
series on one branch::

    [INFO RSZ-0047] Found 33 long wires.
    [INFO RSZ-0048] Inserted 55 buffers in 33 nets.
    [INFO RSZ-0046] Found 11043 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -384.852 | -2638760.750 | u_sequencer/plane_store[1].u_store/px_sof_q$_DFF_P_/D

On a probe database, px_sof_q took its clock at 894 ps against 507 ps at
the broadcast register that feeds it. The run was stopped and the step
removed (commit 988cd2d).

Second try (commit 988cd2d). The flow's constraints also defined shift_clk0
on the three phase-0 muxes once the tree was built, so that hold repair
would see the paths between the ring node and the core as the scan modes
time them. The repair again met about 11,000 endpoints::

    [INFO RSZ-0046] Found 10976 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -366.459 | -2578045.250 | u_ring_node/in_data[0]$_DFF_P_/D

STA in the flow on the probe database listed 2,491 hold violators, 655 of
them configuration-copy registers fed from the ring node (-224 ps on
average). In these paths launch and capture split only after the test_clk
counter, but the flow's timer put the early and late arrivals at the
counter's inverter 165 ps apart and credited no clock reconvergence
pessimism along the generated clock's source path::

     23.1  134.8 ^ u_test_ctrl/_46_/Y (INVx3_ASAP7_75t_R)      launch
     74.0  299.9 ^ u_test_ctrl/_46_/Y (INVx3_ASAP7_75t_R)      capture
      0.0  960.1   clock reconvergence pessimism
           -255.4   slack (VIOLATED)

Padding every ring-to-core path by that much would cost thousands of hold
buffers, so the run was stopped and the flow went back to timing the
functional clocks only (commit aa8e54b). The scan-mode hold between the
ring node and the core is set by the ring tree's balancing alone. Sign-off's
timer, reading the same clock definition on the routed top, puts the two
arrivals at that inverter 30 ps apart (187.3 and 217.2 ps at SS) and
credits 30 ps of reconvergence pessimism, so the 165 ps belong to the flow's
view of the placed design; their cause was not found.

A side trial of the tree builder with a buffer distance of 60 um
(CTS_BUF_DISTANCE) moved the register mean from 571.5 to 575.2 ps and left
14 leaf-buffer inputs over the 320 ps slew limit at placement estimates; it
was not taken up.

Third try (commit aa8e54b)::

    [INFO FLW-0961] post_cts: top registers at 571.4846101532211 ps, partition insertion 251.7 ps, pin target 319.7846101532211 ps
    [INFO FLW-0965] post_cts: shift_clk0 at 941 ring registers 584.9 ps, at 3860 core registers 715.0 ps, 5 buffers
    [INFO FLW-0967] post_cts: 67 of 326 port registers delayed towards 571.4846101532211 ps
    [INFO RSZ-0046] Found 2262 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

At global route the hold repair reached +10.0 ps and setup stood at
-31.6 ps (u_ingress/entry[1][49]).

Routing and ECO
---------------

Detailed routing ended with no violation. The threshold-voltage ECO found
nothing to swap::

    [INFO FLW-0973] eco: 0 cells to SLVT, setup -15.9 ps, hold -22.1 ps

The buffer ECO (``flow/eco_route.tcl``) repaired slew and hold against the
extracted parasitics and then stopped in detailed routing::

    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0046] Found 63 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    [INFO FLW-0975] eco: 95 cells added or resized
    [INFO FLW-0976] eco: 179 nets routed again
    [ERROR DRT-1231] Pin u_config_sync/active_recip\[20\]$_SDFF_PN0_/SE does not have access point

The script was removed (commit d53aafb) and the ECO stage ran again with the
threshold-voltage ECO alone; the figures below come from that database.

Results
-------

Sign-off, both variants, on commit d53aafb::

    SIGNOFF FAIL mfp_top (not signed off): 22 passed; failed: gatesim, slack, clocks, exceptions, levels; open: electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL mfp_top-shift (not signed off): 22 passed; failed: gatesim, slack, clocks, exceptions, levels; open: electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

The gatesim and levels failures are pending rows with nothing left under
them (all 24 gate-level runs pass, the partition report is current), as are
the rows for hold at SS and TT in func and bist and for port skew at SS and
TT. The IR limit holds::

    pass drop/VDD | 1.4187 % (at most 2), 8.94 mV at clkbuf_4_1_0_core_clk_regs (39.204, 163.35)
    pass drop/VSS | 1.5578 % (at most 2), 9.81 mV at u_plane0 (117.636, 77.733)

======================================  ===================  ===================
item                                    run 013              run 014
======================================  ===================  ===================
setup, func SS                          -68.0 ps (86)        -30.9 ps (33)
hold, func FF                           -36.4 ps (48)        -4.9 ps (19)
hold, func SS                           -50.0 ps (2)         +17.5 ps
hold, shift SS                          -369.4 ps (20)       -170.2 ps (17)
port skew, SS                           110.1 ps (71 over)   within 50 ps
port skew, FF                           68.6 ps (92 over)    54.3 ps (52 over)
slew, SS                                37 pins, 438 ps      26 pins, 443 ps
hold buffers                            14.01%               8.11%
drop, func (VDD / VSS)                  1.41% / 1.56%        1.42% / 1.56%
drop, shift (VDD / VSS)                 0.42% / 0.50%        0.41% / 0.42%
shift stagger, SS                       1212.2 to 1302.1 ps  1171.3 to 1308.5 ps
shift stagger, FF                       1234.8 to 1277.4 ps  1221.3 to 1273.4 ps
======================================  ===================  ===================

Diagnosis of what is left:

* Scan-mode hold. The ring mux reaches its phase-0 input through two
  repeaters (u_test_ctrl/u_ring_clock_mux/wire11148 and wire11149) that put
  its B1 pin at 410.9 ps on the capture path against 192.8 ps at the core
  mux on the launch path, at SS. The ring tree's five balance buffers were
  counted at placement estimates without them, so the synchronizer's clock
  arrives at 779 ps against 526 ps at the acknowledge flop.
* The s_axis setup paths and the FF hold on 19 scan hops were left for the
  buffer ECO, which did not route.
* Port skew passes at SS and TT. At FF the delay chains, counted with the
  buffer delay at SS, leave 52 port registers 50 to 54 ps off the mean.
* Slew: a broadcast net in the west column (443 ps at SS) and the inputs of
  the clock leaf buffers there.

The exceptions check found two of the thirteen exceptions matching no path:
the clk to ring_clk scan-hop bound, written through the SI pins. The bound
is now written to the SI pins as endpoints, and with that alone the
exceptions check passes on this layout. The crossing check still called the
path into u_ring_node/plane[1].word[0][90] SI unbounded: that SI pin is the
start of top chain 5, fed from scan_in[5], whose port counts from clk, and
the false path on the scan inputs in func and bist does not bound a
crossing. The scan inputs are now false paths only to clk registers, and an
input that feeds a ring_clk register's SI pin gets the crossing bound.
``signoff run --only exceptions,constrained`` on this layout with that
constraint passes both (33 of 33 items in constrained), and ``--only
sdc,crossings`` passes both (40 of 40 and 13 of 13).

The partition's chain definition had not been written again after the
partition's layout changed, so the first scan flush of the top failed on
every partition chain (about 11 million mismatches a seed). Written again
from the final partition, the flush passes from all four counter states (46
chains, 1,614 shifts, no mismatch), and so does the partition's own.

Own checks on the routed top: floorplan check 374,930 checks, none failed;
shift stagger within 1.25 ns +/- 150 ps at both corners; hold buffers
8.11% (over the limit); SLVT 0%. On the partition: utilization 53.6%, hold
buffers 5.18%, SLVT 15.39%, floorplan check 8,758 checks, none failed.

Flat timing (scripts/flat_timing.sh, every mode at SS and FF) passes inside
every partition. Across the boundaries it passes in func and bist (setup
+110.1 ps at SS, R18's 50 ps met) and in the scan modes at SS, but boundary
hold at FF in shift and capture misses by 10.3 ps on scan_in[43] into
u_plane3. The top's own paths miss as in sign-off.

Not run: the partition's flat figures against its own sign-off were not
compared; the CTS_BUF_DISTANCE trial was not taken past the tree stage.
