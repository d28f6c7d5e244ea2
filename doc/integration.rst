Integration notes
=================

These notes are for the chip team that places ``mfp_top``. The behaviour at
the ports is in the interface specification (:doc:`interface`), and the
floorplan, clocks and budgets in the design plan (:doc:`plan`).

Hand-off views
--------------

The partition's views are written by ``make -f flow/flow.mk plane-views``
under ``build/flow/views/``: LEF, Liberty for the slow, fast and typical
corners (each written in a session with one corner loaded, from an SDC without
a driving cell) and the SDC of each corner, with the partition's mean clock
insertion delay at each corner beside them (``mfp_plane_CORNER.insertion``,
in ps), which the top's clock balancing reads. They come from the partition's
routed database after its timing ECO; its GDS, netlist and SPEF are in
``build/flow/results/asap7/mfp_plane/eco/``. The top's GDS, with the
partition's layout merged, its netlist, SPEF and SDC are in
``build/flow/results/asap7/mfp_top/eco/`` after ``make -f flow/flow.mk
top-eco``. No LEF or Liberty view of the top is written yet.

Placement in the chip
---------------------

* The block is a 1.5:1 rectangle, 460.5 x 307 um, with its long side east-west.
* The 70 x 70 um corner at the north-east is empty: no cells, routing, straps
  or bumps. The display PHY's PLL goes there, on its own supply.
* RGB-D input pins are on the west edge, the output stream on the east edge,
  and the ring, scan, test and BIST pins, the clocks and the resets on the
  south edge.
* The block routes signals up to M7. M8 and M9 are power only: the chip's VDD
  and VSS bumps on a 50 um checkerboard over the block feed the block's M8 and
  M9 straps directly. No bump may sit over the keep-out.

Clocks and resets
-----------------

=========== ========= ==============================================
Pin         Frequency Notes
=========== ========= ==============================================
clk         1.0 GHz   core
ring_clk    100 MHz   asynchronous to clk; may be slower, never faster
test_clk    800 MHz   from the chip's test controller, test modes only
=========== ========= ==============================================

rst_n and ring_rst_n are asynchronous and may be driven by any source. Hold
rst_n low for at least 16 clk cycles and ring_rst_n for at least 8 ring_clk
cycles, with the clocks running. Each is synchronized inside.

The port timing budgets (at SS, 0.63 V, 100 C) are: s_axis 450 ps and m_axis
500 ps of the 1 ns period outside the block, the ring 4.0 ns of its 10 ns
period, and the scan and test pins 2.0 ns of the 5 ns shift period. They
count from the mean clock arrival of the top's own registers, which leaves
out the partitions' registers. Every output leaves a register.

Test
----

The tester sequence is in the interface specification (Test modes and
tester sequence). In short: give test_clk at least two edges with test_mode
low, stop it, set test_mode and scan_en, then run it; change scan_en only
while test_clk is stopped. The shift clocks of the four partitions are
staggered by 1.25 ns to spread the shift current. There are 46 chains, six for
the top and ten for each partition; the chain definition file written by the
layout flow gives their order and lengths.

Memory BIST runs at the functional clock: hold rst_n low, set bist_mode,
release rst_n, raise bist_start and wait for bist_done (at most 4,000 cycles),
then read bist_fail.
