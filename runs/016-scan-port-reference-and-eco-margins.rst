Scan port reference, setup margins and the ECO's buffer steps
==============================================================

Run 015 left the top with setup at SS in func and bist (-75.8 ps on the
scan_in[5] crossing bound, -9.2 ps at s_axis_tvalid, -7.6 ps at
m_axis_tready), hold at FF in shift and capture (-8.3 ps, 3 endpoints) and
one slew pin at SS (322.3 ps). The first needed a new constraint form, and
the constraints are an input of every stage, so this run rebuilt the top
from synthesis, at commit 2cb5e7f, with the bench change of 1aa0f9b and the
ECO settings of c9b2808. The partition was not touched; its sign-off of run
014 stands.

Changes
-------

* ``constraints/mfp_top.sdc``: a top chain whose first register is in the
  ring node (chain 5) has its scan ports counted from ring_clk's mean
  outside the scan modes, in place of clk's mean under a crossing bound
  that also counted clk's 587 ps of insertion delay. In func and bist the
  scan inputs are false paths to both functional clocks (scan_en held low);
  before, only to clk. Read on run 015's layout with ``signoff run --only
  timing`` (build/trial_r015.toml, a copy of the configuration pointing at
  that layout): sdc, constrained, exceptions and clocks pass, and the worst
  setup became the s_axis_tvalid path (-9.2 ps) in place of -75.8 ps. A
  first form, with the port on ring_clk but timed, failed the sdc check (no
  port budget for scan_in[5] in func and bist).
* ``tb/mfp_tb.sv``: in func and bist, outside the two power workloads, the
  bench drives all 46 scan inputs with random values every clk cycle, so
  that on a netlist with its chains a scan input that reached a register
  would change an output. New bad input ``scan_input_leak`` (a scan input
  XORed into the ingress data while scan_en is low) fails test=magnify with
  an m_axis beat mismatch.
* ``flow/mfp_top/config.mk``: SETUP_SLACK_MARGIN = 10 (setup repair, and
  hold repair's setup guard, at placement, tree and global route).
* ``flow/eco_route.tcl``: shift-mode hold chains counted at 25 ps (SS) and
  11 ps (FF) a buffer, from the 12 ps a buffer seen at FF in run 015; slew
  repair takes no BUFx2 or BUFx3; setup repair and hold repair's setup
  guard at MFP_ECO_SETUP_MARGIN_PS.
* ``flow/flow.mk``: the buffer ECO's settings enter its stage digest, so a
  change of one reruns the stage.
* ``signoff/mfp_top.toml``: with chain 5's scan output on ring_clk, only
  chain 4's output is a crossing; the crossing entry lost its recip* start.

Base flow
---------

Synthesis 29,535 cells (unchanged). At the tree stage 12 clock drivers
were cloned in three rounds and 67 of 326 port registers delayed, as in
run 015; setup repair found 2 endpoints (+28.7 ps after), hold repair 1,940
endpoints and 2,156 buffers (2,282 in run 015). At global route, no
overflow, 41 setup endpoints repaired to +10.9 ps, and 339 hold endpoints
with 9 buffers (hold repair stopped at -4.3 ps, held back by the setup
margin). Detailed routing ended with 0 violations (306,180 um). The threshold-voltage ECO swapped
nothing (flow view: setup -16.5 ps, hold -19.6 ps).

``signoff run --only timing`` on the routed database before the buffer ECO
(build/trial_base.toml)::

    setup func SS   -35.3 ps, s_axis_tvalid into the ingress buffer (7 endpoints)
    hold func FF    -19.6 ps, scan hops in the sequencer (28 endpoints)
    hold shift SS   -186.0 ps, acknowledge into the ring node (20 endpoints)
    hold shift FF   -127.2 ps (51 endpoints)
    slew SS         15 pins (worst 435 ps, broadcast)
    clocks, sdc, constrained, exceptions, corners: pass

An analysis session on that database (project constraints, routed
parasitics, SS) read the s_axis_tvalid path at -35.3 ps in both func and
the flow's own mode, so the flow's constraints and sign-off agree on it
once the tree is routed; the gap to the flow's earlier figures is routing.

Buffer ECO, first pass (10 ps setup margin)
-------------------------------------------

179 hold buffers at 71 shift-mode endpoints, slew repair (47 found, 24
cells resized, 10 buffers), setup repair (7 endpoints), hold repair (22
endpoints, 27 buffers); flow view +10.6 ps setup and +8.0 ps hold before
the new nets were routed; 244 cells added or resized, 374 nets routed
again, detailed routing clean on the first pass. Sign-off, both variants::

    SIGNOFF FAIL mfp_top (not signed off): 26 passed; failed: crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL mfp_top-shift (not signed off): 26 passed; failed: crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup -2.0 ps at SS in func and bist (17 endpoints, 13.5 ps in all,
m_axis_tready into the sequencer's output registers, through a hold buffer
of the ECO and a BUFx2 with 23 loads); hold passes in every mode (worst
+0.04 ps at FF in shift and capture, ring_in_data[11]). Electrical: slew
passes at every corner (worst 305.7 ps at SS); the failures were only the
pending rows of run 015 with nothing left under them, as in slack (hold at
FF). Crossings: the entry for scan outputs still named the recip* flops at
the end of chain 5, whose output no longer crosses (fixed in c9b2808;
``--only crossings`` on a copy of this layout then passed). Drop 1.41% /
1.56% (func) and 0.41% / 0.42% (shift); power 121.9 mW and 33.6 mW.

Routing the new nets took 12.6 ps from the setup that the ECO estimated
before them (9 ps in run 015), so the ECO was run again with a 25 ps
margin (c9b2808).

Buffer ECO, second pass (25 ps setup margin)
--------------------------------------------

Same shift-mode hold chains (179 buffers at 71 endpoints); slew repair as
before (47 found, 24 resized, 10 buffers); setup repair found 14 endpoints
under 25 ps and swapped 26 cells' threshold voltage; hold repair 22
endpoints, 27 buffers; flow view +31.1 ps setup and +8.0 ps hold before the
new nets were routed; 266 cells added or resized, 404 nets routed again,
detailed routing clean on the first pass (20 minutes). This is the layout
of run 016. Sign-off, both variants (pending list of run 015)::

    SIGNOFF FAIL mfp_top (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL mfp_top-shift (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Electrical failed only on the pending slew rows of run 015, with nothing
left under them. The pending list was rewritten from this run (four rows
for sign-off, one for flat timing); ``signoff run --only slack,electrical``
with it, in folders of their own, gave for both variants::

    PASS  electrical   25 of 25 items passed
    OPEN  slack        68 of 72 items passed

Setup at SS in func and bist is unchanged from the first pass, to the
femtosecond: -2.0 ps on 16 endpoints (11.8 ps in all), m_axis_tready into
the sequencer's output registers. Read in an analysis session on the routed
database, the path is -2.0 ps in the flow's constraints and in func alike,
while the ECO had it at 31 ps or more before routing. On it sit the ECO's
hold buffer on the m_axis_tready net (59 ps routed) and the sequencer's
BUFx2 with 23 loads (101 ps). The ECO's session reads the routed SPEF and
estimates no parasitics, so its new nets carry none; that is the likely
cause of the gap, not confirmed. Hold at FF in shift and capture misses by
0.19 ps at one endpoint, ring_in_data[11] into the ring node: the four
buffers counted at 11 ps each for its -34.0 ps gave 33.8 ps, about 8.5 ps
each.

======================================  ===================  ===================
item                                    run 015              run 016
======================================  ===================  ===================
setup, func SS                          -75.8 ps (26)        -2.0 ps (16)
  of which s_axis inputs                -9.2 ps              passes
hold, func FF                           passes               passes (+6.3 ps)
hold, shift SS                          passes               passes (+7.8 ps)
hold, shift FF                          -8.3 ps (3)          -0.19 ps (1)
port skew, FF                           within 50 ps         within 50 ps (32.1 ps)
slew, SS                                1 pin, 322.3 ps      none (305.7 ps)
slew, TT and FF                         none                 none
crossings                               pass                 pass (after c9b2808)
hold buffers                            6.87% (4,630)        6.90% (4,650)
drop, func (VDD / VSS)                  1.41% / 1.56%        1.41% / 1.56%
drop, shift (VDD / VSS)                 0.41% / 0.42%        0.41% / 0.42%
shift stagger, SS                       1168.3 to 1310.2 ps  1167.8 to 1310.0 ps
shift stagger, FF                       1220.2 to 1269.6 ps  1219.7 to 1270.0 ps
======================================  ===================  ===================

Own checks on the routed top: the chain definition written again from this
layout is unchanged; scan flush through all 46 chains from the four counter
states, no mismatch; floorplan check 374,468 checks, none failed; shift
stagger within 1.25 ns +/- 150 ps at SS and FF; hold buffers 6.90% and SLVT
0% of the cells.

Flat timing (scripts/flat_timing.sh on the sign-off files, every mode at SS
and FF, 48 rows passed and 6 failed) passes inside every partition and
across every boundary: boundary setup +143.4 ps at SS in func (R18's 50 ps
met), boundary hold at FF +6.3 ps in func and bist and +13.8 ps in shift
and capture. The top's own paths miss: setup -0.6 ps at SS in func and
bist (m_axis_tready, -2.0 ps in sign-off), hold -11.1 ps at FF in shift and
capture (ring_in_data[11], -0.19 ps in sign-off) and hold -2.7 ps at FF in
func and bist (s_axis_tvalid into the ingress fill register, +6.3 ps in
sign-off; read flat, the port budgets count from a mean that takes in the
partitions' registers).

Not run: the partition was not rebuilt or signed off again (its run 014
sign-off and views stand); the bad-input cases of the floorplan check and
of flat timing were not run again; a full sign-off run with the rewritten
pending list was not made (the two checks that it changes were run).
.ci/run on a fresh clone of commit 5524119, with an empty HOME: 4 passed,
0 failed, in about 25 minutes (1aa0f9b: 4 passed, 0 failed, about 20
minutes).

After this record, a threshold-voltage touch-up on this layout (commit
42be9b4, a copy outside the build folder: 3 cells from RVT to LVT) gave
setup +9.5 ps at SS in func and bist under ``signoff run --only
slack,electrical``, with hold unchanged (-0.19 ps at FF in shift and
capture) and electrical passing. That copy is not the run 016 layout.
