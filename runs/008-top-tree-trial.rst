Top clock tree, first trial
===========================

The top was rebuilt through its clock tree with the flow of the partition:
six chains stitched after global placement, the register files taken off
the tree and hung one buffer above the register leaves. It read the views
of the partition's earlier clock tree database (unstitched), since the
routed partition did not exist yet. The run judges the flow, not the
figures of the final top.

Chains
------

``scan_replace`` swapped 4,777 flops and kept 14 (the synchronizer stages
and the two Johnson counter flops). ``scan_stitch`` made six chains of 796
and 797 flops on scan_in[5:0] and scan_out[5:0], and the floorplan check
passed them at placement::

    check_floorplan mfp_top: 142822 checks, 0 failed

Timing
------

Placement lost its margin. The worst path now runs from scan_in[5] into a
ring register at the end of chain 5, and from the last ring register to
scan_out[5], both under the 500 ps functional budget of the scan ports::

    -38.86  scan_in[5]  u_ring_node/plane[1].word[0][71]$_DFFE_PP_/SI
    -19.49  u_plane2    u_sequencer/plane_store[2].u_store/px_sof_q$_DFF_P_/D

After the tree, setup repair ended at -629 ps on the Johnson counter
(u_test_ctrl/johnson_q1, test_clk) with 645 failing endpoints, and hold
repair stopped with RSZ-0064 after 6,365 buffers, 9.3% of the cell area, at
-45.7 ps on the same scan_in[5] hop.

Shift stagger
-------------

``make -f flow/flow.mk top-stagger TOP_STAGGER_STAGE=4_cts`` measures the
shift clock latency at each partition's clock pin in shift mode, one corner
a session. The partitions are one layout, so the stagger at their flops is
the stagger at their pins.

=====================  ===========  ===========
Pair                   SS, ps       FF, ps
=====================  ===========  ===========
u_plane0 to u_plane1   1313.5       1327.2
u_plane1 to u_plane2   1045.7 FAIL  1118.4
u_plane2 to u_plane3   1410.5 FAIL  1334.0
u_plane3 to u_plane0   1230.3       1220.4
=====================  ===========  ===========

u_plane2's clock pin is reached 140 to 200 ps before the others at SS, so
its shift clock branch needs about 150 ps more insertion delay than the tree
builder gave it.

Not done
--------

The top was not routed, and has no GDS. The chains should end near the
south edge, where the scan ports are; the shift clock branches need
balancing; and the Johnson counter path needs its own reading. Signoff did
not run on the top.
