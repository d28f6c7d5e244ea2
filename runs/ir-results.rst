Static IR drop of run 018
=========================

Every figure on this page comes from the IR check of the sign-off command in
run 018, the single ``make signoff`` on a clean checkout of commit 4225ac0.
Both levels were analysed in both workloads at SS and 0.63 V, one static
analysis a rail, with ideal supplies. The top is fed at its bump sites (405
VDD and 390 VSS feed points on M9) and the partition over its 24 VDD and 24
VSS pin straps on M6.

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
mfp_top    func      121.9    VDD   8.91       1.414   1.02     ingress clock delay buffer (5.97, 160.11)
mfp_top    func      121.9    VSS   9.80       1.556   1.17     ``u_plane0`` (117.64, 77.73)
mfp_top    shift     33.6     VDD   2.61       0.414   0.35     ingress clock delay buffer (5.97, 156.87)
mfp_top    shift     33.6     VSS   2.67       0.423   0.40     clock tree dummy load (10.99, 146.34)
mfp_plane  func      25.2     VDD   1.51       0.239   0.08     clock tree dummy load (36.37, 32.67)
mfp_plane  func      25.2     VSS   1.06       0.169   0.08     SRAM bank 2 clock buffer (109.49, 43.74)
mfp_plane  shift     6.5      VDD   0.39       0.062   0.03     clock tree dummy load (36.37, 32.67)
mfp_plane  shift     6.5      VSS   0.38       0.061   0.03     strip-write entry clock buffer (40.55, 74.52)
=========  ========  =======  ====  =========  ======  =======  ==============================================

Of the top's 121.9 mW in func, 108.7 mW is drawn by the macros (the four
partitions and the eight register files), and of its 33.6 mW in shift,
27.7 mW. The drops of the two levels add. In func they come to 1.65% on VDD
(0.239% + 1.414%) and 1.72% on VSS (0.169% + 1.556%), against the 2.4% that
the requirement of 3% at 1.25 times the workload power leaves at the measured
power.

Where the drop lies
-------------------

In the top the drop is highest in the west column, where ingress,
depth-to-weight, broadcast, commit logic and the ring node (about 22,000
cells at synthesis) stand in a strip 40 um wide. Of the 978 points above 80%
of the worst VDD drop in func, 976 lie in that column between y = 155 and
174 um, level with the s_axis pins, and the worst is a clock delay buffer of
an ingress port register. The other two are the entries of ``u_plane2`` and
``u_plane1``. The top's voltage file holds each partition as one point, and
the top's map shows nothing inside a partition's outline. On VSS the worst
point is the entry of ``u_plane0`` (9.80 mV) and the next is ``u_plane3``
(9.62 mV), followed by the clock tree in the west column (9.18 mV). The
register-file column in the east and the middle of each channel come after
the west column. In shift the pattern is the same at about a quarter of the
drop.

In the partition the drop is small everywhere, and the worst points are
single clock-tree cells. In func they lie in the pin channels of the south
SRAM pairs (between banks 0 and 1 on VDD, between banks 2 and 3 on VSS), and
only 9 points lie above 80% of the worst VDD drop. In shift the worst VSS
point is among the clock gates of the strip-write queue in the logic band.

.. figure:: ir-mfp_top.png

   Static drop of mfp_top in func, VDD and VSS on one scale (0 to 9.80 mV),
   worst point of each rail marked. Grey areas hold no cell of the top. Run
   018, commit 4225ac0.

.. figure:: ir-mfp_plane.png

   Static drop of mfp_plane in func, VDD and VSS on one scale (0 to
   1.51 mV), worst point of each rail marked. Run 018, commit 4225ac0.

The pictures are drawn from the voltage files of the sign-off run by
``scripts/ir_drop_map.py`` (1.5 um a pixel for the top, 0.75 um for the
partition)::

    python3 scripts/ir_drop_map.py build/pd/signoff/mfp_top/ir runs/ir-mfp_top.png
    python3 scripts/ir_drop_map.py build/pd/signoff/mfp_plane/ir runs/ir-mfp_plane.png --um-per-pixel 0.75

Reports
-------

mfp_top, func::

    drop/VDD  pass  1.4141 % (at most 2), 8.91 mV at u_ingress_entry[1][86]__DFFE_PP__port_delay_3 (5.967, 160.11)
    drop/VSS  pass  1.5563 % (at most 2), 9.8 mV at u_plane0 (117.636, 77.733)

    Net              : VSS
    Total power      : 1.22e-01 W
    Average IR drop  : 1.17e-03 V
    Worstcase IR drop: 9.80e-03 V
    Percentage drop  : 1.56 %

mfp_top, shift::

    drop/VDD  pass  0.41397 % (at most 2), 2.61 mV at u_ingress_entry[1][81]__DFFE_PP__port_delay_3 (5.967, 156.87)
    drop/VSS  pass  0.42302 % (at most 2), 2.67 mV at clkload144 (10.989, 146.34)

    Net              : VSS
    Total power      : 3.36e-02 W
    Average IR drop  : 3.99e-04 V
    Worstcase IR drop: 2.66e-03 V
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
