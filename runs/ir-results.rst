Static IR drop of release 1.0 (run 020)
=======================================

Every figure on this page comes from the IR check of the sign-off command in
run 020, the ``make signoff`` on a clean checkout of commit a1d4bc8 whose
build is release 1.0. Both levels were analysed in both workloads at SS and
0.63 V, one static analysis a rail, with ideal supplies. The top is fed at
its bump sites (405 VDD and 390 VSS feed points on M9) and the partition
over its 24 VDD and 24 VSS pin straps on M6. The partition's layout is that
of run 014, and its figures equal those of runs 018 and 019.

The functional workload is the bench run ``test=workload`` in mode func, with
activity counted over the sustained stream (38.0 us). The shift workload is
``+test=shift_workload +seed=11 +period_ns=5`` in mode shift, counted over
12.8 us after every chain has been filled. The partition's power is that of
``u_plane1``. In the top's analysis each of the four partitions is one
instance that draws the power of the partition's own run in the same
workload, and the register files draw the specified 1.0 mW (func) or 0.2 mW
(shift) each.

Results
-------

Drops are given against 0.63 V. The limits are 0.4% for the partition and
2.0% for the top.

=========  ========  =======  ====  =========  ======  =======  ==============================================
Level      Workload  Power    Rail  Worst      Worst   Average  Worst point (x, y in um)
                     mW             mV         %       mV
=========  ========  =======  ====  =========  ======  =======  ==============================================
mfp_top    func      121.5    VDD   8.51       1.350   1.00     ``u_plane2`` (280.50, 78.12)
mfp_top    func      121.5    VSS   9.80       1.556   1.15     ``u_plane0`` (117.64, 77.73)
mfp_top    shift     33.5     VDD   2.34       0.372   0.34     core-register clock buffer (39.20, 163.35)
mfp_top    shift     33.5     VSS   2.63       0.417   0.39     ring-node clock root buffer (20.90, 115.02)
mfp_plane  func      25.2     VDD   1.51       0.239   0.08     clock tree dummy load (36.37, 32.67)
mfp_plane  func      25.2     VSS   1.06       0.169   0.08     SRAM bank 2 clock buffer (109.49, 43.74)
mfp_plane  shift     6.5      VDD   0.39       0.062   0.03     clock tree dummy load (36.37, 32.67)
mfp_plane  shift     6.5      VSS   0.38       0.061   0.03     strip-write entry clock buffer (40.55, 74.52)
=========  ========  =======  ====  =========  ======  =======  ==============================================

Of the top's 121.5 mW in func, 108.6 mW is drawn by the macros (the four
partitions and the eight register files), and of its 33.5 mW in shift,
27.7 mW. The drops of the two levels add. In func they come to 1.59% on VDD
(0.239% + 1.350%) and 1.73% on VSS (0.169% + 1.556%), against the 2.4% that
the requirement of 3% at 1.25 times the workload power leaves at the measured
power.

Where the drop lies
-------------------

The top's voltage file holds each partition as one point, at its entry, and
the top's map shows nothing inside a partition's outline. In func the worst
points on both rails are partitions' entries: ``u_plane2`` (8.51 mV) and
``u_plane1`` (8.44 mV) on VDD, ``u_plane0`` (9.80 mV) and ``u_plane3``
(9.62 mV) on VSS. Of the top's own cells, the worst on VDD lie in the west
column, where ingress, depth-to-weight, broadcast, commit logic and the ring
node (about 22,000 cells at synthesis) stand in a strip 40 um wide: a clock
buffer of the core registers and depth-to-weight lane 0 at y = 163 um
(7.69 mV). Of the 37 points above 80% of the worst VDD drop, 25 lie in that
column between y = 161 and 168 um; the others are ``u_plane2``, ``u_plane1``
and the store logic of register file 0 in the east column (7.24 mV at
y = 22 um). On VSS the four partitions' entries come first, then the clocks
of register file 0 (7.95 mV) and the west column (8.01 mV at y = 163 um).

In shift the partitions draw less than the top's own logic, and the drop
lies in the west column: 1,923 of the 1,925 points above 80% of the worst
VDD drop, between y = 96 and 190 um, and 5,784 of the 5,788 on VSS, between
y = 98 and 163 um, where the ring node's clock root buffer is the worst.

In the partition the drop is small everywhere, and the worst points are
single clock-tree cells. In func they lie in the pin channels of the south
SRAM pairs (between banks 0 and 1 on VDD, between banks 2 and 3 on VSS), and
only 9 points lie above 80% of the worst VDD drop. In shift the worst VSS
point is among the clock gates of the strip-write queue in the logic band.

.. figure:: ir-mfp_top.png

   Static drop of mfp_top in func, VDD and VSS on one scale (0 to 9.80 mV),
   worst point of each rail marked. Grey areas hold no cell of the top. Run
   020, commit a1d4bc8.

.. figure:: ir-mfp_plane.png

   Static drop of mfp_plane in func, VDD and VSS on one scale (0 to
   1.51 mV), worst point of each rail marked. Run 020, commit a1d4bc8 (the
   layout of run 014).

The pictures are drawn from the voltage files of the sign-off run by
``scripts/ir_drop_map.py`` (1.5 um a pixel for the top, 0.75 um for the
partition)::

    python3 scripts/ir_drop_map.py build/pd/signoff/mfp_top/ir runs/ir-mfp_top.png
    python3 scripts/ir_drop_map.py build/pd/signoff/mfp_plane/ir runs/ir-mfp_plane.png --um-per-pixel 0.75

Reports
-------

mfp_top, func::

    drop/VDD  pass  1.3502 % (at most 2), 8.51 mV at u_plane2 (280.5, 78.117)
    drop/VSS  pass  1.5562 % (at most 2), 9.8 mV at u_plane0 (117.636, 77.733)

    Net              : VSS
    Total power      : 1.21e-01 W
    Average IR drop  : 1.15e-03 V
    Worstcase IR drop: 9.80e-03 V
    Percentage drop  : 1.56 %

mfp_top, shift::

    drop/VDD  pass  0.37159 % (at most 2), 2.34 mV at clkbuf_4_1_0_core_clk_regs (39.204, 163.35)
    drop/VSS  pass  0.41698 % (at most 2), 2.63 mV at clkbuf_0_u_ring_node/plane[3].warp_clk (20.898, 115.02)

    Net              : VSS
    Total power      : 3.35e-02 W
    Average IR drop  : 3.94e-04 V
    Worstcase IR drop: 2.63e-03 V
    Percentage drop  : 0.42 %

mfp_plane, func::

    drop/VDD  pass  0.23905 % (at most 0.4), 1.51 mV at clkload0 (36.369, 32.67)
    drop/VSS  pass  0.16873 % (at most 0.4), 1.06 mV at u_strip_buffer_g_bank[2]_u_sram_u_macro_clk_buffer (109.485, 43.74)

    Net              : VDD
    Total power      : 2.52e-02 W
    Average IR drop  : 7.85e-05 V
    Worstcase IR drop: 1.51e-03 V
    Percentage drop  : 0.24 %

mfp_plane, shift::

    drop/VDD  pass  0.061587 % (at most 0.4), 0.388 mV at clkload0 (36.369, 32.67)
    drop/VSS  pass  0.060952 % (at most 0.4), 0.384 mV at clkbuf_0_u_strip_write/entry_clk[8] (40.554, 74.52)

    Net              : VDD
    Total power      : 6.52e-03 W
    Average IR drop  : 3.46e-05 V
    Worstcase IR drop: 3.88e-04 V
    Percentage drop  : 0.06 %

Estimates and gaps
------------------

The macro power is not measured. The SRAMs and register files draw the
figures of the specification (1.8 mW an SRAM and 1.0 mW a register file in
func, 0.2 mW each in shift), because their Liberty views carry about 2.7 mW of
clock-pin energy each and are read without internal and leakage power. The
activity comes from a simulation without cell delays, which leaves glitch
power out. All four partitions draw the power of ``u_plane1``, a middle
plane, which carries weight on twice as many pixels as an outer plane under
an even depth spread. No dynamic drop was analysed. The bumps are ideal
sources, and the package and the bump connections are not part of these
figures.
