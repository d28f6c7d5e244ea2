Clean-checkout sign-off of the clock plan
=========================================

``SIGNOFF_FLAGS=--record make signoff`` ran on a fresh clone of commit
d03b853 (the clock plan of run 022) into an empty build folder, with the
layouts at eight threads on CPUs 0 to 7 and the work beside them on CPUs 8
to 14, from 19:34 to 23:43 (4 h 9 min). It rebuilt both levels from RTL to
GDS with their ECO stages, ran ``signoff run`` on each level in both
variants, the project's own checks and the hand-off views with their check.

Results of that pass (``build/signoff-all/results``)::

    PASS libs (1 s)                     PASS top_layout (9473 s)
    PASS plane_layout (2464 s)          PASS top_chains (20 s)
    PASS plane_views (68 s)             FAIL top_signoff_shift (2170 s)
    PASS plane_chains (12 s)            FAIL top_signoff (2227 s)
    PASS plane_signoff (827 s)          PASS top_floorplan (9 s)
    PASS plane_signoff_shift (777 s)    PASS top_shares (2 s)
    PASS four_state (6 s)               PASS top_stagger (42 s)
    PASS formal (31 s)                  PASS views (245 s)
    PASS bench_cases (848 s)            PASS top_scan_flush (331 s)
    PASS plane_scan_flush (57 s)        PASS views_check (55 s)
    PASS scan_flush_cases (14 s)        PASS views_cases (64 s)
    PASS plane_floorplan (1 s)          PASS flat_timing (627 s)
    PASS plane_shares (1 s)
    23 passed, 2 failed: top_signoff_shift top_signoff

    SIGNOFF PASS mfp_plane: 28 passed
    SIGNOFF PASS mfp_plane-shift: 28 passed
    SIGNOFF FAIL mfp_top (not signed off): 28 passed; failed: crossings
    SIGNOFF FAIL mfp_top-shift (not signed off): 28 passed; failed: crossings

The partition came out byte-identical to release 1.0's (final DEF and
netlist sha256 c4a11ac5... and 28de9117...), as it should: no input of its
flow changed.

The top failed one check, crossings, in both variants: the clock-order
stitch made top chains 4 and 5 start in the ring node and end on
configuration-copy flops on clk, where before chain 4 ended in the ring
node. The constraints count a chain's scan ports from ring_clk when its
first flop is the ring node's, so the timer now saw clk flops driving
scan_out[4] and scan_out[5] counted from ring_clk, two crossings that no
entry named, while the entry for the ring node's flops into scan_out
matched nothing. Outside the scan modes nothing samples scan_out, which the
constraints make a false path there; the crossing is of the same kind as
before, from other flops. Commit 6cd9ebc names the configuration copy's
flops in that entry and commits the chain definition that ``make
top-chains`` wrote from this build.

The two top sign-off runs were then run again on the same build, in the
same clone checked out at 6cd9ebc, with ``--record`` (the layout is not an
input of that change, so the databases are the ones above). Their verdicts
and the release runs are in the section Sign-off again below.

Goals of the job
----------------

Measured on the routed top by the project's scripts and by sign-off,
against release 1.0 (run 020):

======================================  =============  ==============  ==========
Goal                                    release 1.0    this run        goal
======================================  =============  ==============  ==========
hold buffers, share of top cell area    4,437, 6.63%   1,198, 1.89%    <= 2.2%
clk spread at FF, p10 to p90            54.2 ps        12.3 ps         <= 40 ps
hold at FF, sign-off (worst mode)       +1.5 ps        +5.3 ps         >= +5 ps
hold at FF, flat timing (worst)         +1.6 ps        +5.3 ps         >= +5 ps
setup at SS, top sign-off               +32.5 ps       +24.5 ps        >= +24.4
top power, func at SS                   121.5 mW       120.6 mW        <= 121.5
top power, shift at SS                  33.5 mW        33.3 mW
shift stagger at SS                     1204.6-1268.3  1163.9-1286.0   1.1-1.4 ns
shift stagger at FF                     1231.6-1258.2  1207.2-1268.3   1.1-1.4 ns
======================================  =============  ==============  ==========

The stagger at SS was first entered here as 1163.9 to 1282.6 ps; the
check's log gives 1286.0 ps from partition 0 to partition 1, as run 024
read again, and the table now shows that.

The sign-off figures (hold, setup, power) are those of the failing pass,
whose layout the second sign-off runs read again; the clock power and the
IR figures are in Sign-off again. The top's cell area fell from 4,951 to
4,707 um2 in sign-off's count (4,632.6 um2 in ``check_cell_shares.tcl``'s,
which leaves out fillers and taps the same way as before).

Hold and setup at the goals' edge: the hold goal is met by 0.3 ps and the
setup goal by 0.1 ps. Setup at SS fell by 8 ps: the partition pins were set
on global-route parasitics at SS, which read the registers' mean 90 ps
later than routed (650 against 560 ps), while the pins' own nets moved less,
so the partitions' clocks arrive about 30 to 45 ps after the top's register
median at SS (about 20 to 30 ps at FF) and their outputs into the sequencer
launch late. Flat timing at SS still reads the boundary's setup at +155.9
ps; the worst top path is the m_axis_tready input into the sequencer's
output register, as in release 1.0.

Spread
------

``scripts/clock_skew_map.sh`` on the final top with its SPEF (ps)::

    == FF: 3860 registers on clk
      arrival ps: min 306.0  p10 341.3  p50 347.8  p90 353.6  max 388.1  (p10 to p90 12.3)
    == SS: 3860 registers on clk
      arrival ps: min 496.7  p10 551.1  p50 560.5  p90 588.9  max 614.4  (p10 to p90 37.8)

No register is delayed on purpose: no leaf and no port register needed a
delay chain. The register files' clock pins hang one level above their
region's leaves on purpose (at FF 351.6 to 359.1 ps, against the registers'
median of 347.8), and are not counted among the registers. At SS the
configuration copy's registers behind their clock gates still arrive 20 to
35 ps after the rest (run 022). The picture is ``runs/skew-023-FF.png``.

Hold buffers by group and cause
-------------------------------

``scripts/hold_buffer_breakdown.sh`` on the final top, at FF in func,
shift, capture and bist::

    hold buffers at FF in modes func shift capture bist: 1198, 87.3 um2, 1.89% of the cell area

    group                  cause                                                      buffers    share
    m_axis                 port reference, top clk tree at capture                         2    0.00%
    other                  untimed in every mode                                           1    0.00%
    partition_out          none at FF                                                     21    0.03%
    ring_node              port reference, ring tree at capture                          117    0.18%
    ring_node              short path                                                      9    0.01%
    scan                   none at FF                                                      1    0.00%
    scan                   port reference, partition 2 pin and insertion at capture       84    0.13%
    scan                   port reference, partition 3 pin and insertion at capture       69    0.11%
    scan                   port reference, top clk tree at capture                         4    0.01%
    scan                   short path                                                      2    0.00%
    scan                   skew, ring tree branches                                        5    0.01%
    scan                   skew, top clk tree branches                                    27    0.04%
    video                  none at FF                                                      2    0.00%
    video                  port reference, top clk tree at capture                       480    0.76%
    other u_broadcast      skew, top clk tree branches                                     2    0.00%
    other u_depth_weight   none at FF                                                      2    0.00%
    other u_depth_weight   skew, top clk tree branches                                    16    0.03%
    other u_ingress        none at FF                                                      1    0.00%
    other u_sequencer      skew, top clk tree branches                                   350    0.55%
    other u_test_ctrl      skew, top clk tree branches                                     3    0.00%

Against release 1.0 (run 019's table): scan hops 2,193 to 192, the
sequencer's other paths 634 to 350, the depth-to-weight's 322 to 18, the
partition outputs 477 to 21, the ring node 144 to 126, the video inputs 395
to 482. The largest group left is the video inputs, whose budgets count
from one reference register: at FF it reads 323 ps, while the ingress
registers that capture the inputs arrive at 372 to 385 ps, so each input
needs about 50 ps of hold padding. The reference is the register nearest
the mean at every corner at once (the signoff command's ``at_mean_arrival``),
and at SS the gated registers pull the mean up, so the chosen register
stands early at FF. The sequencer's 350 are skew between branches of the
east tree, the largest into the register files' read and write pins, whose
clocks hang one level above the leaves.

Sign-off again
--------------

The two top sign-off runs on this build, in the clone checked out at
6cd9ebc with ``--record``, 23:44 to 00:23::

    SIGNOFF PASS mfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The crossings check passed 13 of 13 items in both. ``runs/signoff.csv``
took the top's new figures (cell area 4,707 um2, setup +24.5 ps, hold +5.3
ps, power 120.6 and 33.3 mW, wire length 307,121 um); the partition's rows
are release 1.0's, which its identical layout gives again.

==============================  =============  ==============
Figure                          release 1.0    this run
==============================  =============  ==============
clock_power_mw, func            4.67           4.08
clock_power_mw, shift           1.63           1.50
IR drop func, VDD / VSS         1.35 / 1.56%   1.35 / 1.56%
IR drop shift, VDD / VSS        0.37 / 0.42%   0.36 / 0.45%
setup at SS, func and bist      +32.5 ps       +24.5 ps
setup at SS, shift and capture  +466.9 ps      +468.1 ps
hold at FF, func and bist       +1.5 ps        +5.3 ps
hold at FF, shift and capture   +8.0 ps        +5.3 ps
hold at SS, every mode          +7.7 ps        +22.6 ps
==============================  =============  ==============

The release bars on this build, by ``scripts/release.sh`` (``make
release``) in the same clone, the partition's pair with
``RELEASE_LEVELS=mfp_plane`` from 21:12 to 21:41 beside the top's layout,
the top's pair at 6cd9ebc from 00:24 to 01:00::

    SIGNOFF PASS mfp_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_plane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mfp_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release pair ran at d03b853, before 6cd9ebc, which changes
only the top's sign-off configuration.
