Top floorplan and clock tree
============================

The top was taken again from synthesis against the views of the closed
partition (run 009), through placement and the clock tree, in several runs
that each fixed what the one before showed. None reached detailed routing.
Figures are from commit 995a60e unless a row says otherwise; timing at the
tree is read with placement parasitics.

What the runs showed
--------------------

Test controls across clocks. In the flow's combined constraints, test_mode
(timed from clk) reached the Johnson counter on test_clk with a 250 ps
window, which gave the -629 ps of run 008. test_clk now runs only in the test
modes, so the flow declares it physically exclusive with clk and ring_clk.
The static test controls get two clk periods for their die-wide fanout
(set_multicycle_path -setup 2, and -hold -end 1; a first -hold 1 without
-end, which defaults to the start clock, produced hold checks of -8.9 ns on
the ring node's SE pins and about 3,000 hold buffers).

Scan ports in the functional modes. The top's chains end wherever the
serpentine ends, up to 400 um from the scan ports, and the 500 ps budget
failed by 193 ps. Nothing samples scan_out and no flop takes scan_in outside
the scan modes, so func and bist hold both as false paths, with that reason;
the flow times them at the clock edge.

South pins. With the partitions centred in height, partitions 0 and 2 kept
about 1 um between their south edge, which carries their clock, reset, scan,
test and BIST pins, and the core edge. Global routing overflowed there
(capacity 0). The die grew to 445.5 x 297 um with a 10.8 um channel below
the south row.

Partition clock pins. Each partition clock pin hangs alone on its clock mux.
After the tree, buffers beside each mux bring the pin to the mean arrival of
the top's registers less the partition's insertion delay (220.5 ps at SS,
from its slow view)::

    [INFO FLW-0961] post_cts: top registers at 790.98 ps, partition insertion 220.5 ps, pin target 570.48 ps
    [INFO FLW-0962] post_cts: u_plane0/clk at 551.7 ps, 2 buffers

Shift stagger. The counter and the four muxes stand midway between the four
partition clock pins. In the first run of that placement the inverters that
form the phases were left where the placer had put them, 80 to 150 um away,
and the stagger at SS read 1416.5, 689.5, 1641.6 and 1252.4 ps. The cone
from the counter to each mux now moves with them (11 cells)::

    ok stagger u_plane0 to u_plane1 1223.5 ps (slow)
    ok stagger u_plane1 to u_plane2 1132.3 ps (slow)
    ok stagger u_plane2 to u_plane3 1304.5 ps (slow)
    ok stagger u_plane3 to u_plane0 1339.7 ps (slow)
    ok stagger u_plane0 to u_plane1 1242.6 ps (fast)
    ok stagger u_plane1 to u_plane2 1191.4 ps (fast)
    ok stagger u_plane2 to u_plane3 1274.2 ps (fast)
    ok stagger u_plane3 to u_plane0 1291.7 ps (fast)

These are at the clock pins on the tree database, not on a routed top.

West column. At a placement density of 0.55 the 25 um west column could not
hold the 3,218 um2 of ingress, depth-to-weight, broadcast, ring node and
commit logic, and the placer put the broadcast's skid buffer in the east
column, 320 um from its output registers (WNS -381.9 ps at placement). At
0.70 the skid buffer stands in the column channel, beside the east
partitions' broadcast registers, and the worst path runs from its read
pointer to partition 0's registers in the west column (-120.6 ps at
placement, 57 endpoints).

Global routing. Every run that reached global routing overflowed. With logic
in every channel, the overflow sat at the crossing of the centre row channel
and the column channel (x 160 to 200 um, y 120 to 160 um): 3,069 cells of
overflow after 15 extra iterations, with the broadcast to partitions 2 and 3
and the pixel outputs of partitions 0 and 1 both turning there. Soft
blockages now keep logic out of the row and south channels, but the column
channel fills with the broadcast (runs/top-4_cts.png), and the crossing
still overflowed: 2,215 cells after 25 extra iterations at commit 995a60e,
when the router began to drop non-default rules one net at a time and the
run was stopped. The partition's pins make it harder:
its 34 east-edge pins stand within 3.2 um and its 80 west-edge pins within
7.6 um at mid-height, so each bus enters the channel at one point.

Figures
-------

=====================================  ==========================
Figure                                 clock tree database
=====================================  ==========================
cells (no taps or macros)              33,350
cell area                              4,784.8 um2
hold buffers                           1,908, 2.91% of cell area
SLVT share                             0%
floorplan check at placement           176,098 checks, 0 failed
setup WNS at placement, SS             -120.6 ps
shift stagger, SS and FF               within 1.25 ns +/- 150 ps
=====================================  ==========================

Not done
--------

The top has no detailed route, no GDS, no bump sources and no sign-off run,
so its IR drop in both workloads, flat timing and the scan flush on its
final netlist are not measured. The scan flush through all 46 chains has
run on an earlier placed netlist of the top, from each of the counter's four
start states, and passed. The next steps are a broadcast register stage
near the east partitions (an RTL change, with a deeper skid buffer for the
longer round trip), and partition pins spread along their edges so that the
buses enter the channels over their width.
