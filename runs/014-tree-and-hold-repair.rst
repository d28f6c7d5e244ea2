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

STA on the probe database listed 2,491 hold violators, 655 of them
configuration-copy registers fed from the ring node (-224 ps on average).
In these paths launch and capture split only after the test_clk counter,
but the early and late arrivals at the counter's inverter differ by 165 ps
and no clock reconvergence pessimism is credited along the generated
clock's source path::

     23.1  134.8 ^ u_test_ctrl/_46_/Y (INVx3_ASAP7_75t_R)      launch
     74.0  299.9 ^ u_test_ctrl/_46_/Y (INVx3_ASAP7_75t_R)      capture
      0.0  960.1   clock reconvergence pessimism
           -255.4   slack (VIOLATED)

Padding every ring-to-core path by that much would cost thousands of hold
buffers, so the run was stopped and the flow went back to timing the
functional clocks only (commit aa8e54b). The scan-mode hold between the
ring node and the core is set by the ring tree's balancing alone.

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
