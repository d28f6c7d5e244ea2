Partition sign-off and the top's clock, grid and scan constraints
=================================================================

Run 011 left the partition with two pending items and the top with a list
of misses. This run rebuilt the partition from synthesis with two flow
changes, then the top with the new partition views and the changes below.
Partition figures are from commit f5f38a5; top figures from the commit that
adds this record.

Partition
---------

Slew repair now aims 15% under the limit (``SLEW_MARGIN``). The flow
repairs at the slow corner, where the worst strip-write pin read 314 ps,
while the fast corner's larger pin capacitances took it to 328 ps against
320. The clock port now drives one root buffer beside it. Before, the tree's
first two branches left the port itself, so the slew that the top's tree
brings to the port reached them differently, and flat timing read hold inside
the partition 13 ps worse than the partition alone::

    [INFO FLW-0925] post_cts: clk_root_buffer drives the 2 loads of the clock port

Both variants of the partition's sign-off pass::

    SIGNOFF PASS mfp_plane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mfp_plane-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================  ===============  ===============
item                      run 011          run 012
========================  ===============  ===============
setup slack (SS)          +0.8 ps          +16.0 ps
hold slack (FF)           +11.3 ps         +8.9 ps
FF slew misses            9 pins           0
routing markers           1 (M3)           0
drop, func / shift        0.217% / 0.073%  0.254% / 0.062%
utilization               54.0%            53.8%
hold buffers              6.91%            5.88%
SLVT                      15.59%           15.09%
view insertion (SS / FF)  227.0 / 149.0 ps 256.6 / 165.0 ps
========================  ===============  ===============

The insertion delay grew by the root buffer. The partition's own checks on
this layout: utilization 53.8% with the floorplan check passing (8,758
checks), chain file written again from the layout.

Top
---

Changes, each from a run 011 miss:

* Partition clock pins. The signoff hold path from ``u_plane1/px_sof`` to
  the sequencer showed the pin driven by one BUFx4 through about 160 um of
  wire, with 318 ps of slew at FF. BUFx12f repeaters now stand every 40 um
  along the channel from each mux to its pin, ahead of the delay buffers
  that balance the pins::

      [INFO FLW-0963] post_cts: 6 repeaters from the mux to u_plane0/clk over 162.9 um
      [INFO FLW-0961] post_cts: top registers at 581.79 ps, partition insertion 256.6 ps, pin target 325.19 ps
      [INFO FLW-0962] post_cts: u_plane0/clk at 296.2 ps, 2 buffers

* Grid. The script asks for three VDD and VSS pairs of 1.8 um straps (the
  deck allows no more than 2 um) across each bump column and row of M8 and
  M9, in place of one 1.6 um pair, and M7 pairs every 5.4 um in place of
  10.8. pdngen kept all three VDD straps of each group but only the first
  VSS strap, without a warning; the layout holds 27 VDD and 9 VSS straps on
  M9. Two floorplan trials after the run, one strap a command at 1.2 um and
  at 2 um spacing, kept no VSS strap at all. The cause is not found. The bump
  feed points were generated again from the layout, on every strap of the
  bump's net under the pad.
* Scan inputs of partitions 1 to 3. Their shift clocks clock no register of
  the top, so their input delays counted from the ideal edge, and hold at
  the partition's first scan flop missed by its whole insertion delay
  (-321 ps, scan_in[34]). They now count from the partition's clock pin in
  every mode, the flow's included, which leaves the insertion delay in the
  hold check as on the chip.
* Scan hops between clk and ring_clk flops in func and bist keep a bound
  (set_max_delay -ignore_clock_latency with a hold false path), as the
  crossing check asks.
* BIST start. The shared bist_run flop left the boundary path to partition
  1 at 46.2 ps of functional setup slack, under the 50 ps of design review
  R18. Each partition now takes its own kept start register.
* Slew repair aims 20% under the limit (525 ps at SS on broadcast nets in
  run 011).

A trial that also kept the flow's hold checks between ring_clk and the
configuration copy, to repair the 426 shift-mode hold misses there, was
stopped at global route. In the flow the ring_clk tree is a short tree from
its own port, about 300 ps ahead of the clk registers, so the flow saw hold
misses of up to 326 ps that the scan modes (where both trees hang on
shift_clk0) do not have, and its repair gave up (RSZ-0064). Those hold
checks stay false in the flow; the shift-mode misses there need a repair
against the shift-mode constraints.

Results of the top
------------------

The top routed with no violation and gives SIGNOFF FAIL (see the table
below and the pending list). Drop on VDD, with three straps a group, is
under the 2.0% limit; VSS, still one strap a group, reads 3.55% against
4.33% in run 011::

    fail drop/VSS: 3.553 % (at most 2), 22.4 mV at u_plane3 (280.5, 223.557)

The shift workload now runs on the final netlist, so the shift variant
computes its power and drop. The crossing check passes (13 items), with the
scan hops bounded.

Own checks on the routed top: shift stagger 1212.1 to 1303.3 ps at SS and
1234.2 to 1278.0 ps at FF (within 1.25 ns +/- 150 ps); floorplan check
373,566 checks, none failed; SLVT 0%; hold buffers 5,667 cells, 8.35% of the
cell area, over the 8% limit. The clock-tree step's hold repair found 1,965
endpoints at -175.7 ps (u_test_ctrl/bist_fail SI) and stopped with RSZ-0064;
the cause of the larger count against run 011 (763) is not yet read.

Flat timing did not run: sta crashed (segmentation fault) on reading the
top's constraints, where the scan ports of partitions 1 to 3 now name the
partition's clock pin as their reference pin. Read flat, that pin is a
hierarchical pin. The constraints need the leaf pin behind it in that case.

The crossing check still called the clk to ring_clk scan hops unbounded in
func and bist, and the exceptions check failed the four exceptions written
for them (a set_max_delay and a hold false path each way through the SI
pins), which matched no path: with scan_en held low the timer times no path
through an SI pin. They were taken out after the run, and the crossing
items stand in the pending list with a 'tool:' reason. Port skew now reads
105.8 ps at SS at u_config_sync/copy_due against a mean of 555.4 ps.

After the run the scan ports' reference pin names the partition's root
buffer when the partition is read flat, so that flat timing can read the
constraints; flat timing was started again on the run 012 files.

Flat timing with those constraints, func, shift and capture at SS and FF
(bist had not finished when this was written):

=============================  ==========  ==========
scope                          run 011     run 012
=============================  ==========  ==========
hold inside partitions, FF     -1.5 ps     +8.9 ps
boundary setup, func SS        +46.2 ps    +153.8 ps
boundary hold, func FF         -23.8 ps    -1.7 ps
boundary hold, shift FF        (passed)    -0.3 ps
top setup, func SS             (passed)    -55.6 ps
top hold, shift SS             -32.7 ps    -100.1 ps
=============================  ==========  ==========

The root buffer made hold inside each partition read as it does alone. The
top's scan flush passed on the run 012 netlists from all four counter
states (46 chains, 1,614 shifts, no mismatch).
