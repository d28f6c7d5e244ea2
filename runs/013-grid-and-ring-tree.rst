Top grid, ring tree and port registers
======================================

Run 012 left the top with the VSS drop over its limit, hold misses between
the ring node and the configuration copy in the scan modes, port skew, setup
at the s_axis inputs and slew at the BIST start nets. This run rebuilt the
top from synthesis (commit ff30e92) against the run 012 partition views and
ran `signoff run` on both variants. The partition was signed off again with
the new bench (commit 6c073be) on its run 012 layout, and once more after
commit 3d595fc.

Changes
-------

* Grid. A floorplan trial showed that pdngen drops a strap of one
  ``add_pdn_stripe`` command that comes within about 2 um of a strap from
  another command, far above the deck's 1.0 um. With one command a pair, the
  second and third VSS straps of each group were dropped (straps of two
  commands 1.2 um apart: 6 VSS on M8; 2.2 um apart: 12). One command with the
  net list ``VSS VDD VSS VDD VSS VDD`` now gives 27 VDD and 27 VSS straps on
  M9. The bump feed points were generated again (27 VDD and 26 VSS bumps).
* Ring tree. A probe clock on the two mux inputs measures shift_clk0 at the
  ring registers and at the configuration copy after the tree is built, and
  buffers after the ring mux make up the difference::

      [INFO FLW-0965] post_cts: shift_clk0 at 941 ring registers 587.5 ps, at 785 copy registers 744.3 ps, 13 buffers

  The flow no longer times the clk and ring_clk scan hops, whose functional
  relation differs from the scan modes'.
* Port registers. Port registers more than 20 ps ahead of the register mean
  get a chain of buffers at the clock pin::

      [INFO FLW-0966] post_cts: u_config_sync/copy_due$_SDFFE_PP0P_ at 468.3 ps, 9 buffers
      [INFO FLW-0967] post_cts: 19 of 326 port registers delayed towards 581.79 ps

* Slew. The timing repair at global route took the buffers off the BIST
  start net (679 ps at global route in run 012). A hook after global route
  repairs slew once more (30 violations, 4 buffers).
* Hold margin 20 ps in place of 8.

Results
-------

The top routed with no violation. Sign-off, both variants::

    SIGNOFF FAIL mfp_top (not signed off): 22 passed; failed: gatesim, ir, slack, levels; open: clocks, electrical, constrained
    SIGNOFF FAIL mfp_top-shift (not signed off): 22 passed; failed: gatesim, ir, slack, levels; open: clocks, electrical, constrained

The ir failure is the pending row for VSS, which no longer fails::

    pass drop/VDD | 1.4086 % (at most 2), 8.87 mV at clkload69 (38.826, 156.87)
    pass drop/VSS | 1.5579 % (at most 2), 9.82 mV at u_plane0 (117.636, 77.733)

====================================  ===================  ===================
item                                  run 012              run 013
====================================  ===================  ===================
drop, func (VDD / VSS)                under 2.0% / 3.55%   1.41% / 1.56%
drop, shift (VDD / VSS)               0.40% / 0.92%        0.42% / 0.50%
setup, func SS                        -29.4 ps (7)         -68.0 ps (86)
hold, func FF                         -21.0 ps (281)       -36.4 ps (48)
hold, func SS                         passed               -50.0 ps (2)
hold, shift SS                        -100.1 ps (781)      -369.4 ps (20)
port skew, SS                         105.8 ps (19 over)   110.1 ps (71 over)
slew, SS                              39 pins, 544 ps      37 pins, 438 ps
hold buffers                          8.35%                14.01%
shift stagger, SS                     1212.1 to 1303.3 ps  1212.2 to 1302.1 ps
shift stagger, FF                     1234.2 to 1278.0 ps  1234.8 to 1277.4 ps
====================================  ===================  ===================

Diagnosis of what got worse:

* The ring tree now matches the mean of the configuration copy registers,
  most of which sit behind clock gates. The ungated commit flops of
  mfp_config_sync are about 300 ps earlier, so the acknowledge path into the
  ring node's synchronizer misses hold by 369 ps in the scan modes (20
  endpoints; the 781 copy misses are gone). The target should be the
  registers that exchange data with the ring node, both ways, not the copy
  alone.
* The port-register chains overshoot. The count used 12.5 ps a buffer, which
  was measured for a buffer driving another beside a mux; at the end of a
  chain a BUFx4 adds about twice that, and copy_due went from 110 ps early to
  110 ps late at SS.
* The 20 ps hold margin put hold buffers on the s_axis input paths, which
  then miss setup by 68 ps, and took the hold buffers to 10,170 cells. About
  4,000 of them sit on scan inputs. The clock-tree step's repair again
  chased endpoints that it could not fix (RSZ-0064, worst
  u_config_sync/copy_due SI at -111 ps after its own delay).
* The remaining slew misses are the inputs of the clock tree's leaf buffers
  (435 to 460 ps), whose upper nets the tree builder sizes with the
  platform's clock RC, and one broadcast net.

The gate-level runs from random start 2 stopped on an assertion in
u_plane2.u_warp_coord. A random start can pulse the partition's reset
pipeline before the real reset, which armed the assertions while the credit
counter was still random. From commit 3d595fc the partition's assertions arm
after eight reset cycles; ``signoff run --only gatesim`` on the run 013 top
layout with that commit passes 24 of 24. The levels check fails because the
partition's report predates that commit.

The crossing check still calls the clk to ring_clk scan hops unbounded in
func and bist. In run 012 this was listed as a fault of the command, since a
bound through the SI pins matched no timed path. In this run the timer times
a hold path through an SI pin between those clocks, so the row no longer
carries that reason.

Own checks on the routed top: floorplan check 377,854 checks, none failed;
scan flush from all four counter states, 46 chains, 1,614 shifts, no
mismatch; shift stagger within 1.25 ns +/- 150 ps at both corners; hold
buffers 14.01% (over the limit); SLVT 0%.

Flat timing (scripts/flat_timing.sh, every mode at SS and FF) passes inside
every partition and across every boundary: boundary setup +146.1 ps at SS
(R18's 50 ps met), boundary hold +6.9 ps at FF in func and +11.7 ps in the
scan modes. The top's own paths miss as in sign-off.

Partition
---------

The partition's layout is that of run 012. Its sign-off passes in both
variants with the new bench (commit 6c073be) and again with the assertion
change (commit 3d595fc)::

    SIGNOFF PASS mfp_plane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mfp_plane-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's levels check was not run again after that; it needs the next full
top sign-off run.
