Design plan
===========

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller. It takes an RGB-D stream of two pixels a beat, gives every pixel a
linear blend weight for the two focal planes nearest its depth, warps each of
the four plane images by its own affine pose correction and magnification,
filters bilinearly, and sends the four images out on one time-multiplexed
AXI4-Stream. The behaviour at the ports is defined in the interface
specification (:doc:`interface`). This page describes how the design is built:
its units, clocks, floorplan, power grid and budgets.

The design is implemented in ASAP7 at 1.0 GHz and signed off at SS, 0.63 V,
100 C, with hold also at FF. It is one top level, ``mfp_top``, that holds four
placed copies of one hardened partition, ``mfp_plane``, one for each focal
plane (``u_plane0`` to ``u_plane3``, plane index equal to instance index).

Throughput and clock
--------------------

A display of 2160 x 2160 pixels an eye, two eyes, at 100 Hz gives
5,000,000 cycles of 1 ns a frame of one eye. Each partition emits one pixel a
cycle, so one output band row of 96 pixels takes 96 cycles, and the 23 bands
of a 2160-column frame take 23 x 2160 x 96 = 4,769,280 cycles. The remaining
230,720 cycles, about 10,000 a band, are left for filling the strip buffer at
the start of each band. The clock is therefore 1.0 GHz, with about 5% (7% of
the pixel rate) kept for band fill.

The source delivers 64 beats a source band row and the output needs one band
row every 96 cycles, so the input runs at two thirds of its peak rate in
steady state. All four partitions take every broadcast beat, so the slowest
one sets the pace.

Units
-----

Top (``mfp_top``):

==================  ===========================================================
Unit                Function
==================  ===========================================================
mfp_ingress         s_axis skid buffer, frame and row counting, stray-beat drop
mfp_depth_weight    depth to two plane weights, two pixels a cycle, pipelined
mfp_broadcast       four 76-bit buses to the partitions, configuration beats
mfp_ring_node       ring decode and forward, shadow set, reciprocal divider
mfp_config_sync     commit handshake and shadow-to-active copy
mfp_sequencer       per-plane buffers in two register files, credits, bursts
mfp_test_ctrl       shift clocks, clock muxes, reset synchronizers, BIST status
mfp_rf_bist         March C- of the eight register files
==================  ===========================================================

Partition (``mfp_plane``):

==================  ===========================================================
Unit                Function
==================  ===========================================================
mfp_plane_scale     colour times weight, six 10 x 8 multiplies
mfp_strip_write     write queue and bank mapping, bc_ready
mfp_strip_buffer    eight 256 x 64 SRAMs
mfp_warp_coord      coefficient sets, raster counters, accumulate loop, credits
mfp_tap_read        bank addresses, SRAM read, 120-bit bank-to-tap mux
mfp_bilinear        horizontal then vertical interpolation
mfp_sram_bist       March C- of the eight SRAMs
==================  ===========================================================

Memories, clock gates, clock muxes and synchronizers sit behind wrappers
(``mfp_sram_256x64``, ``mfp_rf_64x64``, ``mfp_clock_gate``, ``mfp_clock_mux``,
``mfp_sync``), so that the kit's cells appear in one place each.

Sizes
-----

The planned size is about 27,800 cells for the partition and about 29,500 for
the top. These are the standard-cell counts of the synthesis of run 018
(commit 4225ac0), which both layouts start from. The synthesis of run 020,
the build of release 1.0 (commit a1d4bc8), gave the same count for every
unit below. Synthesis keeps the
hierarchy, and ``scripts/unit_cells.py`` counts each unit in its netlist. The
SRAMs, the register files and the partitions are macros and are not counted.
Each unit includes the clock gates, clock muxes and synchronizers below it.

==================  ======  ==========
Partition unit      Cells   Flip-flops
==================  ======  ==========
mfp_bilinear        12,469  780
mfp_warp_coord      4,455   1,067
mfp_strip_write     3,447   1,370
mfp_plane_scale     3,425   345
mfp_tap_read        2,662   294
mfp_strip_buffer    620     141
mfp_sram_bist       486     33
outside the units   194     84
total               27,758  4,114
==================  ======  ==========

==================  ======  ==========
Top unit            Cells   Flip-flops
==================  ======  ==========
mfp_depth_weight    7,075   457
mfp_sequencer       6,633   1,262
mfp_ring_node       5,596   938
mfp_broadcast       5,471   981
mfp_config_sync     2,462   785
mfp_ingress         1,427   318
mfp_rf_bist         770     27
mfp_test_ctrl       94      35
outside the units   7       0
total               29,535  4,803
==================  ======  ==========

The first estimates, 27,000 cells for the partition and 18,000 for the top,
were set as totals and were not broken down by unit, so what each unit was
given is not on record. The partition came out 758 cells (2.8%) over its
estimate. The top came out 11,535 cells (64%) over. Set against the unit
list, the excess lies in the units whose size comes from storage or
arithmetic that the list does not state:

* mfp_depth_weight multiplies the depth offset of each of two pixels a cycle
  by a 24-bit reciprocal, in two carry-save trees of 17 partial products
  (7,075 cells on 457 flip-flops).
* The configuration is held twice, as the shadow set in mfp_ring_node
  (924 bits, the warp words as written) and as the active set in
  mfp_config_sync (780 bits). The ring node also holds the reciprocal
  divider (950 cells).
* mfp_broadcast keeps an eight-entry queue of 82-bit beats ahead of its four
  buses, 656 of its 981 flip-flops.
* mfp_sequencer has, besides its register files, a store for each plane
  that packs pixels into register-file words and returns credits (649 cells
  each) and a four-entry buffer of 124-bit output beats, 1,262 flip-flops in
  all.

The sign-off size check counts cells without buffers and ties (26,165 in the
partition and 27,367 at the top) against ceilings of 54,000 and 36,000.

Strip buffer and pose range
---------------------------

The strip buffer of a partition holds STRIP_ROWS source rows of one source
band, 128 columns each, two 30-bit pixels to a 64-bit word: 64 words a row.
Eight 256-word SRAMs hold 2,048 words, which is 32 rows. The two-by-two tap
footprint of one output pixel covers at most two rows and two word columns;
with banks chosen by row parity and word column modulo 4, these are always
four different banks, so one read a cycle serves one output pixel a cycle.

Of the STRIP_ROWS rows, W = STRIP_ROWS - 2 form the window of the output row
(rows v - (W/2 - 1) to v + W/2), and two spare rows let the next source rows be
written while the current output row is read. With 32 rows the window spans
rows v - 14 to v + 15, so the vertical pose range is plus or minus 14 rows;
with 24 rows it would be 10. Horizontally a source band reaches 16 columns to
the left and 16 to the right of its 96 output columns, so the range is 16
columns left and 15 right (the right tap of a bilinear pair needs one more
column). STRIP_ROWS is even and between 24 and 32, so that W/2 is whole and row
parity keeps its meaning; an odd or out-of-range value stops elaboration.
STRIP_ROWS is 32. The depth changes only counter widths and compare
constants: generic synthesis of the partition gave 29,452 cells at 32 rows and
29,493 at 24, and the mapped partition has 26,963 cells at 32 rows against an
estimate of 27,000 (run records 001 and v01), so the widest pose range costs
nothing.

Band fill. The first output row of a band waits for source rows 0 to W/2,
that is 16 rows or 1,024 beats with STRIP_ROWS = 32. Because source rows are
counted across band boundaries (see the interface specification, Strip
buffer), the first 17 rows of band b+1 can be written while the last row of
band b is read, so inside a frame a band boundary costs little more than the
pipeline latency. The worst band fill is at a frame start or after the source
has stalled, about STRIP_ROWS x 64 = 2,048 beats, well within the 10,000
cycles that the clock allows.

Latency
-------

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
1      coordinate register (one-cycle accumulate loop)
2      clamp, window test and bank address
3      SRAM address at the macro
4      SRAM read, registered at the macro
5      bank-to-tap mux
6-7    horizontal interpolation
8-9    vertical interpolation
10     output register at px_data
=====  ===========================================================

The top's per-plane credits are sized for this: the sequencer's buffer of 256
pixels a plane covers two band rows plus the credit round trip of about 16
cycles.

Clocks and modes
----------------

============  =========  ======================================================
Clock         Frequency  Source and use
============  =========  ======================================================
clk           1.0 GHz    core clock, all video logic, BIST
ring_clk      100 MHz    configuration ring, asynchronous to clk
test_clk      800 MHz    test controller, test modes only
shift_clk0-3  200 MHz    from test_clk by a two-bit Johnson counter, 1.25 ns
                         apart; shift_clk p clocks partition p, shift_clk0 also
                         the top's and the ring's flip-flops
============  =========  ======================================================

======== =========================== ==========================================
Mode     Clocks                      Static inputs
======== =========================== ==========================================
func     clk, ring_clk               test_mode 0, scan_en 0, bist_mode 0
shift    test_clk, shift_clk0-3      test_mode 1, scan_en 1, bist_mode 0
capture  test_clk, shift_clk0-3      test_mode 1, scan_en 0, bist_mode 0
bist     clk, ring_clk               test_mode 0, scan_en 0, bist_mode 1
======== =========================== ==========================================

The shift clocks are staggered by a quarter of their period to spread the
shift current of the four partitions on the tester supply. Partition p's clock
port carries clk in func and bist and shift_clk p in shift and capture, through
one ``mfp_clock_mux`` each. The top's own flip-flops and the ring node's have a
clock mux each as well, both on shift_clk0, because one mux cannot serve two
source clocks.

The Johnson counter and the four partition clock muxes are placed together
in the centre channel, at the point that lies the same Manhattan distance from
all four partition clock pins, so that the four shift clocks travel equal
wires. Each partition clock pin hangs alone on its mux, apart from the tree of
the top's registers, and is driven through BUFx12f repeaters placed every
40 um along the channel and under the partition's south edge, so that the
pin sees a clock slew like that of the top's own tree. After the tree is
built, buffers beside each mux delay
the pin until the clock reaches the partition's registers (pin arrival plus
the partition's own insertion delay, read from its slow view) at the mean
arrival of the top's registers. This one step balances the boundary paths in
func and bist, and keeps the four shift clocks 1.25 ns apart at both corners,
since the same buffers and wires carry clk and the shift clocks.

The ring node's flip-flops and the top's other registers exchange data and
scan hops in the scan modes, where both take shift_clk0 through their own
mux and tree. The ring mux stands at the ring node in the west column, about
200 um from the Johnson counter. The wire from the counter's phase 0 to the
mux gets BUFx12f repeaters every 40 um right after the tree is built, and no
later repair buffers it again, so that the ring tree is balanced with that
wire's delay in it. The ring tree is much smaller than the tree of the top's
registers, so buffers after the ring mux then delay it to the mean arrival of
the other registers on shift_clk0. ring_clk is asynchronous to clk, so the
functional modes are not affected.

The tree of the top's registers follows a clock plan
(``flow/mfp_top/clock_plan.tcl``). Two thirds of the registers stand in the
west column and most of the rest in the east, beside the register files,
about 380 um apart, with the core clock mux between them in the centre
channel. Before the tree builder runs, the mux drives a root buffer where the
centre channels cross; from it a trunk of BUFx24 repeaters, one every 45 um,
runs along the horizontal channel to a tap at the median place of each
column's registers, and a third trunk runs down the vertical channel to a
tap among the few registers in the channels. The plan finds the channels
from the partitions' outlines and the regions from the registers' places.
The tree builder then builds one local tree under each tap; the tree it
also builds on the root net comes off again, so that each trunk starts at
the root. The register files' clock pins hang one level above the leaves of
their own region's tree.

The taps are then balanced against each other on global-route parasitics at
FF, where hold is judged: a tap whose registers arrive at least one BUFx4
(about 19 ps) before the latest region's gets delay buffers in front of it.
The leaves are balanced after that in the same way, and the partition pins,
the ring tree and the port registers are set on global-route parasitics
too. A tree net whose loads see more than 150 ps of slew at the slow corner,
at placement estimates, still gets a clone of its driver, placed among half
of its loads. Hold is repaired only after global routing, on its
parasitics. At global route the plan spread clk over the top's registers by
12.4 ps at FF from the 10th to the 90th percentile (run 022), where the
single tree before it spread 54.2 ps routed (run 021).

The top's six scan chains are stitched by placement before the tree exists
and then stitched again in clock order once the tree is final: each chain
keeps its flip-flops, and so its length, and takes them leaf by leaf, from
the leaf with the latest shift-clock arrival to the earliest. Each hop then
stays on one leaf or runs towards an earlier clock. A probe clock on the
shift inputs of the core and ring clock muxes gives the order, as shift mode
clocks both.

The flow's constraints time the functional clocks only, with the test
controls free. Hold between the ring tree and the tree of the top's other
registers in the scan modes, where both carry shift_clk0, is therefore
repaired after routing: the buffer ECO reads shift mode on the routed
database, one corner at a time, and puts hold buffers at each endpoint
under its margin, while the pin's functional setup slack allows. Its
result is extracted, and a threshold-voltage touch-up then moves cells on
setup paths under 20 ps from RVT to LVT, with the same footprint, so that
nothing is routed again (run 017).

Port budgets count from the mean clock arrival of the top's own registers,
in sign-off and in flat timing alike, and the port registers must stay
within 50 ps of it. A port register that the
tree reaches more than 20 ps early gets a short chain of buffers at its
clock pin.

Inside each partition the clock port drives one root buffer, which drives
the whole tree. The slew that the top's tree brings to the port then reaches
every branch alike, and hold inside the partition does not depend on the
top's clock slew.

scan_en and test_mode feed flip-flops on four clocks 1.25 ns apart, so no
single port delay can serve them. They change only while test_clk is stopped,
and timing holds them by case analysis in every mode.

In capture, paths between the top (shift_clk0) and partition 1, and from
partition 3 back to the top one period later, see a 1.25 ns window less
150 ps of uncertainty and 150 ps of stagger tolerance. The partition
boundary is registered at both ends, and boundary paths keep at least 50 ps of
functional slack for this.

Crossings
---------

===========================  ===========================  =====================
Crossing                     From, to                     Scheme
===========================  ===========================  =====================
commit request               ring_clk to clk              two-flop synchronizer
commit acknowledge           clk to ring_clk              two-flop synchronizer
shadow set                   ring_clk to clk              qualified by request
ring reset seen by the core  ring_rst_n to clk            two-flop synchronizer
rst_n                        pin to clk                   reset synchronizer
ring_rst_n                   pin to ring_clk              reset synchronizer
bist_start                   pin to clk                   two-flop synchronizer
===========================  ===========================  =====================

Scan chains are stitched by placement, so a few scan hops join a clk
register to a ring_clk register. In func and bist scan_en is held low and
no register takes its scan input, but the timer still times the hop between
the two clocks. The constraints find these hops from the netlist and give
each direction that has one the same bound as the other crossings. A top
chain can also start in the ring node. Outside the scan modes its scan input
and its scan output then count from ring_clk's mean arrival, the clock of
the register that takes the input, so that the input's path stays within
one clock, and in func and bist both are false paths like every scan port,
since scan_en is held low and nothing samples scan_out. Chain 5 of run
016 starts and ends in the ring node; chain 4 ends there, and its output,
counting from clk, is a listed crossing. Run 015 counted it from clk under
the crossing bound, which also counted clk's insertion delay (587 ps at SS)
and left 413 ps for the wire from the pin to the ring node.

The shadow set is frozen from the commit write until one ring_clk cycle after
the request falls, which is longer than the core takes to see the request
fall (three clk cycles), so the copy, made in one clk cycle while the
synchronized request is high, always reads a stable set.

Resets
------

Each reset input is asynchronous, synchronized in its own domain by two
flip-flops and applied synchronously. No flip-flop has an asynchronous reset,
because the kit's scan flip-flops have none. The minimum lengths (16 clk
cycles for rst_n, 8 ring_clk cycles for ring_rst_n) cover the synchronizer,
the reset distribution register and the longest handshake that each reset
must clear. The behaviour of each reset alone is given in the interface
specification.

The synchronized core reset is registered once more for each unit that it
reaches (ingress, depth-to-weight, broadcast, commit logic, test control, and
the sequencer with its register-file BIST) and for each partition. The ten
registers are equal, and each is marked to be kept, so that synthesis does
not merge them into one flop whose reset tree spans the die (design review
S8).

Scan and BIST
-------------

The design has full scan. Scan flip-flops replace the plain ones in the
layout, before placement, and are stitched by placement after global
placement: ten chains in each partition and six at the top, each within one
level and one shift clock, balanced within 2%. The two flip-flops of the
Johnson counter stay out of the chains, because their state makes the shift
clocks. Clock gates take scan_en as their test enable. SRAM and register-file
enables are held off while test_mode is high.

The memory BIST is written as RTL: ``mfp_sram_bist`` in each partition tests
its eight SRAMs, and ``mfp_rf_bist`` at the top tests the eight register
files, all at 1 GHz and in parallel.

Floorplan
---------

The top is 460.5 x 307 um, a 1.5:1 rectangle with its long side east-west.
The four partitions, 150.984 x 133.92 um each, stand in a 2 x 2 grid, all in
orientation R0, with 12 um channels between the columns and between the rows.
A west column of 40 um holds ingress, depth-to-weight, broadcast, commit
logic and the ring node, about 3,400 um2 of cells. An east column of about
100 um holds the sequencer and its eight register files below a 70 x 70 um
keep-out at the north-east corner, which belongs to the display PHY's PLL
and takes no cells, routing, straps or bumps. The clock multiplexers and the
shift-clock counter sit in the column channel. The width adds up as
40 + 151 + 12 + 151 + 102 = 456 um, and the height as
10.8 + 134 + 12 + 134 = 291 um, plus the margins of the core and a 12 um
strip above the north partitions that the aspect ratio leaves. The 10.8 um
channel along the south edge serves the south-edge pins (clock, reset, scan,
test and BIST) of partitions 0 and 2; with the partitions centred in height,
global routing found no track to them. The west column was first planned at
25 um. At a placement density of 0.70 with the placer's routability
inflation it could not hold its logic, global placement diverged, and the
broadcast ended in the east column, 300 um from the west partitions (run
011). The partition was sized from the first layout: with the clock tree and
hold repair it came to 55.3% of a 143.7 x 127.4 um core, so the core grew by
3% to 146.7 x 129.6 um.

RGB-D input is on the west edge and the output stream on the east edge. Ring,
scan, test and BIST ports and the clocks and resets are on the south edge.

The partition's broadcast pins are on its west edge, and its pixel, credit and
bc_ready pins on its east edge. Each group is spread at a fixed pitch from
18 um above the partition's south edge upwards: the 80 broadcast pins every
0.576 um (18 to 64 um) and the 34 east pins every 1.152 um (18 to 56 um).
The west partitions take the broadcast straight from the west column. The
south-east partition takes it through the south channel and the north-east
partition through the centre row channel, and the south-west and north-west
partitions' pixel outputs run east through the same two channels. Each
channel thus carries about 110 bus signals with their repeaters, on M2, M4
and M6, and each bus turns into the column channel over 40 um of its length
rather than at one point. Soft placement blockages keep logic out of all
channels, so that only repeaters and the clock multiplexers stand there.
North-south top signals cross the partitions on M7.

Inside a partition the eight SRAMs stand in facing pairs (MY beside R0, pins
facing a shared pin channel of about 10 um), four along the north edge and
four along the south edge, flush with the core edge. Logic fills the middle
band, with the tap mux next to the pin channels. The partition's utilization
(cells, taps and macros over the core) is 54%.

Routing layers: partitions use M1 to M6 and the top M2 to M7; M8 and M9 carry
power only.

Power grid
----------

Partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6.

Top: M1 and M2 rails and M5 and M6 straps in the top's own regions and
channels, a macro grid for the register files, M7 straps (0.544 um, a VDD
and VSS pair every 5.4 um) that join the partitions' M6 and the top's M6, and
M8 and M9 straps across the full width of every bump site, fed from VDD and
VSS bumps on a 50 um checkerboard. The deck allows M8 and M9 no wider than
2 um, so each bump column and row holds three VSS and three VDD straps of
1.8 um, 1.2 um apart, that alternate across the 16 um pad. All six come from
one pdngen command, because pdngen drops a strap that comes within about
2 um of a strap from another command. No bump or strap lies over the
keep-out.

Static IR drop. The requirement is 3% at 1.25 times the workload power, which
is 2.4% at the measured power. It is shared as 0.4% for the partition and 2.0%
for the top, because the drops of the two levels add. The partition's share is
small because its grid is short and dense; the top's grid carries the current
of all four partitions from bumps whose same-rail pitch on a 50 um
checkerboard is 70.7 um.

SRAM power for this analysis is 1.8 mW for each 256 x 64 SRAM and 1.0 mW for
each 64 x 64 register file in func, and 0.2 mW for every macro in shift. The
macros' Liberty views already carry about 2.7 mW of clock-pin energy each at
1 GHz, so the power and IR runs read a copy of those views, made at build time,
without internal and leakage power, and the specified figures are added on
top. The partition's power is that of ``u_plane1``, a middle plane, which
carries weight on twice as many pixels as an outer plane under an even depth
spread.

Budgets
-------

=====================================  ========================================
Item                                   Budget
=====================================  ========================================
cells                                  partition about 27,800, top about
                                       29,500 (see Sizes)
partition utilization                  54%
top channels                           at most 12 um between partitions
SLVT cells                             at most 32% at each level
hold buffers                           under 8% of cell area at each level
uncertainty, setup / hold              clk 30 / 10 ps, shift and test clocks
                                       150 / 10 ps, ring_clk 300 / 10 ps
s_axis, m_axis port delay              450 ps, 500 ps (func and bist)
ring port delay                        4.0 ns in every mode
other ports in shift and capture       2.0 ns
partition boundary                     registered at both ends, 55% of the
                                       period for the outside
shift stagger                          1.25 ns +/- 150 ps between partitions
                                       p and p+1 at their flip-flops, SS and FF
static IR drop                         partition 0.4%, top 2.0% of VDD at the
                                       measured power, SS
SRAM hold                              SRAM clock pins clocked early rather than
                                       padding about 600 inputs with buffers
=====================================  ========================================

RTL freeze
----------

The RTL is frozen at commit 3d595fc. Scan, clock trees, routing and sign-off
runs had been through at both levels, and the last RTL changes that those
runs called for had landed: one kept BIST start register for each partition
(c686f25, from the boundary setup margin of run 011) and the partition's
assertions arming only after eight reset cycles (3d595fc, from the top's
gate-level runs from a random start in run 013). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message, and coverage of the RTL runs in CI.

Run 018 was the first single ``make signoff`` from a clean checkout: both
levels from the frozen RTL to GDS and through the sign-off command in both
variants and all four modes, with the own checks (commit 4225ac0).
