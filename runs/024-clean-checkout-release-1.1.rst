Clean-checkout sign-off of the closing commit, and release 1.1
==============================================================

``SIGNOFF_FLAGS=--record make signoff`` ran on a fresh clone of commit
f2ee7c7 into an empty build folder, with the layouts at eight threads on
CPUs 0 to 7 and the work beside them on CPUs 8 to 14, from 01:22 to 06:18
(4 h 56 min). Commit f2ee7c7 holds the layout inputs of run 023 (the clock
plan of d03b853) and the crossing entry for the top's scan outputs of
6cd9ebc; the commits after 6cd9ebc change only records, the README and the
plan's text. The pass ran slower than run 023's 4 h 9 min because a second
top layout (the repeat check below) and a CI trial ran beside it.

Results
-------

``build/signoff-all/results``, every step in one pass::

    PASS libs (1 s)                     PASS top_layout (11333 s)
    PASS plane_layout (2609 s)          PASS top_chains (25 s)
    PASS plane_views (77 s)             PASS top_signoff (2806 s)
    PASS plane_chains (14 s)            PASS top_signoff_shift (2814 s)
    PASS plane_signoff (908 s)          PASS top_floorplan (12 s)
    PASS plane_signoff_shift (857 s)    PASS top_shares (4 s)
    PASS four_state (7 s)               PASS top_stagger (60 s)
    PASS formal (39 s)                  PASS views (387 s)
    PASS bench_cases (889 s)            PASS views_check (77 s)
    PASS plane_scan_flush (68 s)        PASS views_cases (104 s)
    PASS scan_flush_cases (17 s)        PASS top_scan_flush (661 s)
    PASS plane_floorplan (2 s)          PASS flat_timing (914 s)
    PASS plane_shares (1 s)
    25 passed, 0 failed

    SIGNOFF PASS mfp_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_plane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels came out byte-identical to run 023's, the top's ECO stage
included (sha256 of the final DEF and netlist):

=====================  ===========  ===========
database               DEF          netlist
=====================  ===========  ===========
partition, eco         c4a11ac5...  28de9117...
top, routed (base)     05292b33...  c9455b51...
top, eco               40fa567e...  7bd6aefd...
=====================  ===========  ===========

``runs/signoff.csv`` was written again by ``--record`` in all four sign-off
runs and came out unchanged. The partition's figures are release 1.0's, the
top's those of run 023.

Release bars
------------

``scripts/release.sh`` (``make release``) on the same build in the same
clone, the partition's pair with ``RELEASE_LEVELS=mfp_plane`` on CPUs 8 to
14 beside the top's layout (04:28 to 05:04), the top's pair on CPUs 6 to 9
and 10 to 14 after the top's sign-off runs (06:03 to 07:34)::

    SIGNOFF PASS mfp_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_plane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mfp_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the figures of each run with ``runs/signoff.csv``
and passed (20 of 20 items at the partition, 21 of 21 at the top).

Repeatable top
--------------

``make repeat-top`` ran on run 023's build (its clone at 6cd9ebc, whose
layout inputs are those of f2ee7c7) on CPUs 8 to 14 at eight threads, from
02:55 to 04:28. It built the top a second time from the same placement
(tree, global and detailed route, final report) and compared the two::

    PASS tree DEF identical, sha256 9e747eea4467dea920d810029760eaa679fe2bb0f8612f1e83a89972b4ee3ae6
    PASS tree netlist identical, sha256 1c1b65d463618c5c917e14e6b484990f4cd6fc5424a1b9a5d391e6e0db52a924
    PASS routed DEF identical, sha256 05292b33fdb9c0eaa90fd25f14ab39107559b9de4e1d9ae5e8d59dfead145610
    PASS routed netlist identical, sha256 c9455b5146742c653bad3e6fa14cda07146e641a7b3caacaebedd5651fab6e0c
    FAIL routed DEF with one component moved differs: 05292b33... and 703d8497...
    PASS case moved_component: the comparison failed

The repeat check stops at routing. The ECO stage was repeated by this run
instead: its top ECO database equals run 023's, from another clone and
build folder.

Before and after
----------------

Release 1.0 is run 020 (hold-buffer groups from run 019, whose databases
run 020 reproduced), release 1.1 is this run. Slack in ps from sign-off's
timing in each mode, at the corner where it binds.

======================================  =============  ==============  ==========
Figure                                  release 1.0    release 1.1     goal
======================================  =============  ==============  ==========
hold buffers, share of top cell area    4,437, 6.63%   1,198, 1.89%    <= 2.2%
clk spread at FF, p10 to p90            54.2 ps        12.3 ps         <= 40 ps
clk spread at SS, p10 to p90            54.5 ps        37.8 ps
setup at SS, func and bist              +32.5          +24.5           >= +24.4
setup at SS, shift and capture          +466.9         +468.1
hold at FF, func and bist               +1.5           +5.3            >= +5
hold at FF, shift and capture           +8.0           +5.3            >= +5
hold at SS, every mode                  +7.7           +22.6
hold at FF, flat timing (worst)         +1.6           +5.3            >= +5
top power, func at SS                   121.5 mW       120.6 mW        <= 121.5
clock_power_mw, func                    4.67           4.08            <= 4.67
top power, shift at SS                  33.5 mW        33.3 mW
clock_power_mw, shift                   1.63           1.50            <= 1.63
shift stagger at SS                     1204.6-1268.3  1163.9-1286.0   1100-1400
shift stagger at FF                     1231.6-1258.2  1207.2-1268.3   1100-1400
IR drop func, VDD / VSS                 1.35 / 1.56%   1.35 / 1.56%    <= 2.0%
IR drop shift, VDD / VSS                0.37 / 0.42%   0.36 / 0.45%    <= 2.0%
top cell area (sign-off)                4,951 um2      4,707 um2
======================================  =============  ==============  ==========

The spread and the hold buffers were measured again on this build after the
pass, by ``scripts/clock_skew_map.sh`` and
``scripts/hold_buffer_breakdown.sh``, and came out as in run 023, whose
record lists each group's causes. Hold buffers by group, at FF in func,
shift, capture and bist:

==================  ===========  ===========
group               release 1.0  release 1.1
==================  ===========  ===========
scan hops           2,193        192
sequencer, other    634          350
partition outputs   477          21
video inputs        395          482
depth-to-weight     322          18
ring node           144          126
broadcast, other    138          2
ingress, other      96           1
m_axis, the rest    38           6
total               4,437        1,198
==================  ===========  ===========

Flat timing (``make -f flow/flow.mk flat-timing``): 54 of 54 pass, hold at
FF +5.3 ps at the top and +7.2 ps inside each partition, setup at SS +24.4
ps inside the partitions. The scan flush passed through all 46 chains from
the four counter start states, the floorplan check on the final top ran
372,057 checks with none failed, and the views' check passed 51 of 51.

What stays open
---------------

- The setup and hold goals are met by 0.1 and 0.3 ps. The partition pins
  were set on global-route parasitics, which read the top's registers 90 ps
  later at SS than routed, so the partitions' clocks arrive 30 to 45 ps
  after the top's register median at SS.
- At SS the configuration copy's registers behind their RVT ICGx1 clock
  gates arrive 20 to 35 ps after the rest.
- The video inputs keep 482 hold buffers: their budgets count from a
  reference register chosen nearest the mean at SS and FF at once, which
  stands about 25 ps early at FF.
- In the flow's own mode (scan ports at the clock edge, 1 GHz), scan_out[5]
  misses setup; sign-off times that path in the scan modes only, where it
  passes.
