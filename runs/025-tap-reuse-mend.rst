Tap reuse inside the window, and both levels laid out again
===========================================================

Cause and mend
--------------

The warp's tap reuse (interface specification, Strip buffer) took a tap's
value from one of the previous pixel's taps when its local column within
the band window (seven bits) and its row offset (six bits) matched. Neither
tap's window test entered the compare, so taps 128 columns or 64 rows
apart compared equal, and a tap clamped to the frame edge outside the
window got the local column and row offset of a real tap 96 or more columns
away. The tap read then gave the reused tap the held value: a black tap
took a colour, and a real tap could take black. Inside the window a local
column and a row offset name one source pixel, so commit 5077b47 reuses a
tap only where the tap and the tap that it matches are both inside the
window. The previous pixel's window flags are held with its other fields,
and the read banks that the write arbiter sees already leave out exactly
the reused taps.

The pose run gained three frames at depth 0 with one plane at weight 255.
Each was run alone on the previous RTL, with the earlier ones taken out of
a copy of the bench, and each fails there:

==========================================  ==============================================
frame                                       previous RTL (pose run)
==========================================  ==============================================
plane 2, A = 127: columns 127, 128 after    beat 48 of frame 3, column 1: got (0,233,76),
columns 0, 1                                expected (0,0,0)
plane 1, C = 64: rows 67, 68 after rows     beat 24 of frame 3, column 1: got
3, 4                                        (234,652,465), expected (0,0,0)
plane 2, band 1 of 2, A = -97: taps         beat 240 of frame 3, columns 97 to 99: got
clamped to column 0 after columns 96, 97    (394,119,283), expected (0,0,0)
==========================================  ==============================================

With the mend the pose run passes, and all twelve runs pass with band row
96.00 and band fill 1,762 cycles, as before. Through the sign-off command
(``make function``) bench, mutants and lock pass; the one survivor is the
known survivor 100 of the top.

Layout and sign-off
-------------------

``SIGNOFF_FLAGS=--record make signoff`` ran on a fresh clone of 5077b47
into an empty build folder, with the layouts at eight threads on CPUs 0 to
7 and the work beside them on CPUs 8 to 14, from 14:38 to 16:49. The
partition's layout, views, chains, sign-off in both variants and its own
checks passed. The top was synthesized, placed and routed against the new
partition views, and its final report stopped while reading its own
parasitics::

    [ERROR STA-1670] .../mfp_top/base/6_final.spef line 32728, syntax error

The line names ``clkbuf_4_0_0_u_config_sync\_common_clk_leaf_delay_0_net``.
The top's tree names each balance buffer after its driver with ``/`` and
``.`` mapped to ``_``. The drivers under the clock gates of u_config_sync
have an escaped ``/`` in their names, so the mapped names kept a backslash
before an ``_``, which the SPEF reader does not take. Runs 023 and 024 had
no balance buffer under those drivers. With the new partition views, 12
balance buffers and their nets got such names. Commit 459af8b has the final
stage rename those instances and nets before it writes the database,
netlist and parasitics (``flow/final_rc.tcl``). The rename sits in the
final stage rather than in the tree's naming, so that the tree built in the
first pass stands; the databases before the final stage keep the old names.
The other ten failed steps had only waited on the top's layout.

``make signoff`` then ran again at 459af8b in the same clone and build
folder, from 17:05 to 19:22 (2 h 17 min). The stages whose inputs had changed ran again:
the partition's final and ECO stages, whose database came out identical
(sha256 of the ODB 1cd7405d... before and after), and the top's final and
ECO stages. Everything upstream was found current by its content stamp.
The top's buffer ECO routed at its third try, after DRT-1231 on the pins
u_sequencer/plane_store[3].u_store/left[20] SE and u_ring_node/address[6]
SI, whose nets it took up and routed again. Its touch-up moved one cell to
LVT (setup -15.8 ps before and +1.1 ps after, both corners in one
session).

Results
-------

``build/signoff-all/results`` of the second pass, every step passed::

    PASS libs (1 s)                     PASS top_layout (5391 s)
    PASS plane_layout (263 s)           PASS top_chains (19 s)
    PASS plane_views (68 s)             PASS top_signoff (1864 s)
    PASS plane_chains (12 s)            PASS top_signoff_shift (1889 s)
    PASS plane_signoff (807 s)          PASS top_floorplan (6 s)
    PASS plane_signoff_shift (783 s)    PASS top_shares (2 s)
    PASS four_state (6 s)               PASS top_stagger (34 s)
    PASS formal (34 s)                  PASS views (213 s)
    PASS bench_cases (788 s)            PASS top_scan_flush (269 s)
    PASS plane_scan_flush (3 s)         PASS views_check (48 s)
    PASS scan_flush_cases (13 s)        PASS views_cases (58 s)
    PASS plane_floorplan (1 s)          PASS flat_timing (532 s)
    PASS plane_shares (1 s)
    25 passed, 0 failed

    SIGNOFF PASS mfp_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_plane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each sign-off run covers the four modes (func, shift, capture, bist) at
SS, TT and FF, and its gate-level group runs the bench, the BIST run
included, on the final netlist. The bench's new pose frames thus also pass
on both levels' netlists. The scan flush passed through all 46 chains of
the final top netlist from the four counter start states (21,269 cells,
1,614 shifts each), and through the partition's 10 chains (4,120 cells).
The scan-chain files of both levels were written again from the final
databases and are committed with this record.

The partition's release bars (``RELEASE_LEVELS=mfp_plane
scripts/release.sh`` on CPUs 8 to 14, 16:34 to 17:05, on the first pass's
partition, whose database the second pass reproduced)::

    SIGNOFF PASS mfp_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_plane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release bars, with ``RELEASE_LEVELS=mfp_top`` on CPUs 0 to 6
and 7 to 13 after the pass, at ea9f11f (19:26 to 19:58)::

    SIGNOFF PASS mfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mfp_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv``,
which ``--record`` had written again with the new figures of both levels,
and passed (20 of 20 items at the partition, 21 of 21 at the top).

=====================  ===========  ===========
database (sha256)      DEF          netlist
=====================  ===========  ===========
partition, eco         ba4f5b11...  60d0a3b2...
top, routed (base)     867c0a05...  8f66428d...
top, eco               9c7004dd...  405d10ed...
=====================  ===========  ===========

Before and after
----------------

Release 1.1 is run 024. Slack in ps from sign-off's timing at the corner
where it binds; hold buffers and SLVT from ``make -f flow/flow.mk
plane-shares top-shares``; spread from ``scripts/clock_skew_map.sh`` on the
final top.

======================================  =============  ==============
Figure                                  release 1.1    run 025
======================================  =============  ==============
partition cells at synthesis            27,758         27,749
partition setup at SS                   +24.4          +19.0
partition hold at FF                    +7.2           +8.3
partition power, func / shift at SS     25.2 / 6.5 mW  25.2 / 6.6 mW
partition IR func, VDD                  0.239%         0.186%
partition IR shift, VSS                 0.062%         0.073%
partition hold buffers                  5.18%          6.29% (3,886)
partition SLVT                          15.39%         14.61%
partition utilization                   53.6%          53.9%
top setup at SS, func and bist          +24.5          +40.6
top setup at SS, shift and capture      +468.1         +407.1
top hold at FF, every mode              +5.3           +7.5 (bist +7.9)
top hold at SS                          +22.6          +28.5
flat timing, worst hold at FF           +5.3           +7.5
flat timing, boundary setup at SS       +155.9         +150.6
top hold buffers                        1,198, 1.89%   1,504, 2.35%
clk spread, p10 to p90, FF / SS         12.3 / 37.8    19.5 / 11.8
top power, func / shift at SS           120.6 / 33.3   120.9 / 33.5
clock_power_mw, func / shift            4.08 / 1.50    4.06 / 1.51
shift stagger at SS (ps)                1163.9-1286.0  1158.3-1294.6
shift stagger at FF (ps)                1207.2-1268.3  1206.0-1270.5
IR drop func, VDD / VSS                 1.35 / 1.56%   1.35 / 1.56%
IR drop shift, VDD / VSS                0.36 / 0.45%   0.35 / 0.46%
top floorplan checks, failed            372,057, 0     372,158, 0
======================================  =============  ==============

Flat timing (``make -f flow/flow.mk flat-timing``) passed 54 of 54 in every
mode at SS and FF: hold at FF +7.5 ps, setup at SS +19.0 ps inside the
partitions, boundary setup +150.6 ps at SS in func. The views' check
passed 51 of 51.

What was not run or stays open
------------------------------

- ``make repeat-top`` was not run on this build. Repeatability of the
  layout was last shown on release 1.1's top (runs 023 and 024).
- The hold-buffer breakdown by group was not run again.
- The partition's setup slack at SS fell from +24.4 to +19.0 ps with the
  new layout. Its cause was not looked into.
- The top's ECO needed two route retries (DRT-1231); the names before the
  final stage still carry the backslash, and the tree's naming itself was
  not changed.
