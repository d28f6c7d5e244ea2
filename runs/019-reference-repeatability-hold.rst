Port reference, a repeatable top and the top's tree skew
========================================================

The top was rebuilt from synthesis in the working build folder with the
layout inputs of commit 9a00877, at eight threads on CPUs 0 to 7 (03:19 to
06:29). The partition's layout did not change, since none of its inputs
did; its sign-off ran again in both variants because the bench changed.
This is a development run, not a clean-checkout pass: ``make signoff`` on a
fresh clone of the closing commit has not been run.

One reference for the port budgets
----------------------------------

The interface specification now names one reference for every port budget:
the mean clock arrival of the top's own registers on the port's clock. Flat
timing used to count the partitions' registers in that mean, because read
flat they are registers of the netlist, which moved the mean 11 ps later at
FF and read hold -5.5 ps on s_axis_tdata[43] where sign-off read +5.8 ps
(run 018). The top's constraints now leave the partitions' registers out
when the partitions are hierarchical, that is read flat; with the partitions
as macros the reference is ``at_mean_arrival`` itself, so the layout and
sign-off see the same constraints as before.

No hold margin was added in the buffer ECO, because with one reference the
design passes both readings. The 21 endpoints that run 017's probe found
under 5 ps, flat at FF in func, before and after (ps)::

    ================  ========================  ========  ========  ========  ========  ========
    Port              Endpoint                  017 old   017 new   018 old   018 new        019
    ================  ========================  ========  ========  ========  ========  ========
    s_axis_tvalid     fill[1]                       -2.7       6.3      -3.7       7.7      20.6
    s_axis_tdata[44]  entry[1][44]                  -2.3       6.7      -3.4       7.9       3.5
    s_axis_tdata[11]  entry[1][11]                  -2.0       7.0      -4.5       6.8       1.6
    s_axis_tdata[31]  entry[1][31]                  -0.1       8.9      -2.2       9.2      11.1
    s_axis_tdata[11]  entry[0][11]                  -0.1       8.9      -3.3       8.1       3.0
    s_axis_tdata[0]   entry[1][0]                    0.5       9.4      -2.7       8.7       8.0
    s_axis_tdata[39]  entry[0][39]                   0.5       9.5      -0.2      11.2      12.2
    s_axis_tdata[30]  entry[1][30]                   0.5       9.5      -1.6       9.8       2.9
    s_axis_tdata[83]  entry[1][83]                   0.9       9.8       1.1      12.4       9.7
    s_axis_tdata[44]  entry[0][44]                   0.9       9.8      -0.6      10.8       5.5
    s_axis_tdata[39]  entry[1][39]                   1.3      10.3       0.3      11.6      12.1
    s_axis_tdata[30]  entry[0][30]                   1.6      10.6      -0.2      11.2       3.7
    s_axis_tdata[31]  entry[0][31]                   1.8      10.8      -0.4      10.9      11.2
    s_axis_tdata[85]  entry[1][85]                   2.1      11.0       0.2      11.6       5.7
    s_axis_tdata[35]  entry[1][35]                   2.9      11.9       2.6      14.0      13.9
    s_axis_tdata[38]  entry[1][38]                   3.0      11.9       2.0      13.3       3.7
    s_axis_tdata[40]  entry[1][40]                   3.1      12.1       2.2      13.6      11.4
    m_axis_tready     m_axis_tvalid                  4.4      13.3      -2.6       8.8      12.5
    s_axis_tdata[38]  entry[0][38]                   4.4      13.4       3.3      14.6       5.1
    s_axis_tdata[35]  entry[0][35]                   4.5      13.5       4.4      15.8      14.6
    s_axis_tdata[83]  entry[0][83]                   4.5      13.5       4.4      15.7      10.8
    ================  ========================  ========  ========  ========  ========  ========

"old" and "new" are the constraints before and after the change, on the
sign-off files of runs 017 and 018; 019 is this run's layout with the new
constraints. Its flat hold at FF in func is +1.6 ps at worst
(s_axis_tdata[11]), where sign-off reads +1.5 ps, and 14 of the video
inputs' endpoints stay under 5 ps. The margin passes both readings but is
thin; the buffer ECO aims 8 ps over in the flow's own constraints.

A top layout that repeats
-------------------------

The port-delay step of the top's tree (``flow/mfp_top/post_cts.tcl``) walked
the port registers sorted by object handle, whose text changes from run to
run; it now walks them by name. Every other step of both levels was read for
an order that follows handles, pointers or hash order: the tree, scan,
placement, ECO and hold scripts loop over the database's own order, over
timing paths as the timer gives them, or over names. One more place sorts
handles, the step that moves the shift-clock counter and muxes in global
placement (``lsort -unique`` on their cone), but it puts every cell on the
same point, so the order changes nothing there.

A second build of the top from this build's placement, in a copy of the
sources and the build at the same thread count (``scripts/repeat_top.sh``),
gave these checksums::

    PASS tree DEF identical, sha256 b8274419e5ee51883a8343b68e5f775f365c29e0775463fb32b83c2039886389
    PASS tree netlist identical, sha256 33efbb46c748270cdfdf8bee50c1814cbf27f2764c7a4cf869dd0b7c59718370
    PASS routed DEF identical, sha256 42efa2dccde7679e9b524a26b637434779830acda598436ae01ae4488e2ef4de
    PASS routed netlist identical, sha256 6823af77f1d76eaf1afd50e96ce11784228383fb04adb6afd100d50221e11521

The tree databases were also byte-identical. The check fails on a routed DEF
with one component moved (``scripts/repeat_top.sh cases``). The buffer ECO
stage was not repeated; its scripts were read for order but not run twice.

Hold buffers at the top
-----------------------

``scripts/hold_buffer_breakdown.sh`` follows every hold buffer to the
endpoints it serves and times each of its paths at FF in the four modes with
the buffers' cell delays taken out. On run 018's database it counts 4,704
buffers (6.97% of the cell area), and on this run's 4,437 (6.63%).

No group is a real short path. The scan hops are the largest group, and
with the top's other register paths they carry about 3,190 buffers for skew
between branches of the top's own clk tree: launches cluster at 240 to 300 ps
at FF (the west column's branches), captures at 375 to 410 ps (branches
behind the clock-driver clones and the tree builder's wire repeaters), around
a register mean of 327 ps.

The fix taken to the cause: after the clones, each leaf buffer of clk whose
registers arrive more than one 25 ps step ahead of the register mean gets a
chain of buffers in front of it, as the port registers already do. Leaves
that also clock a boundary launch register are left alone, because the
boundary's setup uses their early launch (R18), and so are leaves with a
clock gate or a buffer among their loads. At placement estimates, with the
clock wires at M5's resistance as the tree is built, 16 leaves and 50
buffers qualified, and the tree stage's hold repair inserted 1,969 buffers
against 2,156 before.

Buffers by endpoint group and by cause, at FF in func, shift, capture and
bist, before (run 018) and after (this run):

=========================================  ======  ======
Group                                      018     019
=========================================  ======  ======
scan hops                                  2,294   2,193
sequencer, other paths                     631     634
partition outputs into the sequencer       476     477
video inputs                               422     395
depth-to-weight, other paths               393     322
broadcast, other paths                     197     138
ring node                                  142     144
ingress, other paths                       109     96
m_axis, configuration copy, the rest       40      38
total                                      4,704   4,437
share of the cell area                     6.97%   6.63%
=========================================  ======  ======

==============================================  ======  ======
Cause                                           018     019
==============================================  ======  ======
top tree branches, a clone on the capture side  1,627   1,419
top tree branches, no clone                     1,564   1,551
port reference (video, m_axis, ring, scan)      690     680
partition pin and insertion to the top's tree   464     465
ring tree                                       62      63
not needed at FF (+10 ps without them)          291     255
untimed in every mode                           6       4
==============================================  ======  ======

The step took 267 buffers off, most of them from the clone branches and the
west column's units; the scan hops into the late branches are still the
largest group.

What limits it: the flow judges the tree at placement estimates, where the
west column's branches read only 70 to 105 ps early at SS, while the routed
tree spreads further, and the late branches behind the clones are not moved
at all. On the register paths that carry hold buffers, the launch clocks lie
at 266 to 354 ps and the capture clocks at 370 to 432 ps at FF (10th to 90th
percentile) in this run, against 262 to 353 and 372 to 431 ps in run 018,
so the routed spread barely moved. A trial that delayed the early leaves to the 75th percentile in
place of the mean (35 leaves, 85 buffers) left the tree stage's hold repair
unable to work within the setup margin (7 buffers inserted, worst hold
-71 ps left to later stages), so it was not taken.

Bench
-----

The band fill is now measured at every band start, the first band of a frame
included, from the frame's first input beat. The sustained workload gives
1,762 cycles (the second frame's first band, whose first input beat arrives
while the first frame is still going out), against the bound of 10,000; it
gave 1 before, when only band boundaries inside a frame were measured. The
new bad case ``first_band_late`` holds s_axis_tready low for 12,000 cycles
after each frame's first beat, and the bench fails it with "band fill of
13064 cycles, more than 10000".

The partition's five surviving mutants and the top's one now have unit
proofs (``make formal``, 13 jobs, about 30 s, in CI). The SRAM enables off in
test mode and after reset, and the BIST status cleared by reset, are stated
in the interface specification and proved on the strip buffer and the SRAM
BIST, each proof failing on its mutant. The tap read's read_valid reset
(107) and the BIST's pins while idle (top 100) are shown equivalent by
proofs of the unit with and without the mutant. A partial frame's sof (23)
is specified as free. Sign-off's mutant figures do not move, because its
bench may not probe inside the design: partition 90% of all drawn and 90%
of control mutants, top 100% and 95%.

Sign-off
--------

``signoff run`` on this run's final databases, the partition's unchanged
since run 014, all with ``--record`` because the band fill changed::

    SIGNOFF PASS mfp_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_plane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The outline goals pass at both levels (20,219.8 and 141,373.5 um2).

=====================================  ====================  ====================
Top figure                             run 018               019
=====================================  ====================  ====================
setup, SS                              +10.4 ps              +32.5 ps
hold, FF func and bist                 +5.8 ps               +1.5 ps
hold, FF shift and capture             +8.0 ps               +8.0 ps
IR drop func, VDD / VSS                1.41% / 1.56%         1.35% / 1.56%
IR drop shift, VDD / VSS               0.41% / 0.42%         0.37% / 0.42%
power func / shift                     121.9 / 33.6 mW       121.5 / 33.5 mW
hold buffers                           4,704, 6.97%          4,437, 6.63%
shift stagger, SS                      1167.7 to 1310.9 ps   1204.6 to 1268.3 ps
shift stagger, FF                      1219.9 to 1269.7 ps   1231.6 to 1258.2 ps
=====================================  ====================  ====================

The own checks on this build::

    PASS top_chains              chain file rewritten unchanged
    PASS top_shares              hold buffers 4437, 323.5 um2, 6.63%; SLVT 0%
    PASS top_floorplan           374445 checks, 0 failed
    PASS top_stagger             SS 1204.6 to 1268.3 ps, FF 1231.6 to 1258.2 ps
    PASS top_scan_flush          4 passed (46 chains, the four counter states)
    PASS flat_timing             54 passed, 0 failed
    PASS plane_scan_flush        2 passed
    PASS scan_flush_cases        5 passed
    PASS four_state              and its failing case
    PASS bench_cases             13 passed
    PASS formal                  13 passed
    PASS repeat_top              tree and routed DEF and netlists identical; its case fails as it must
    FAIL views_check             49 passed, 2 failed (top shift-mode Liberty at SS and FF)
    PASS views_cases             2 passed

Flat timing in func at SS reads setup +24.4 ps (inside the partitions) and
boundary setup +154.3 ps, R18's 50 ps met; at FF hold +1.6 ps overall and
+5.4 ps across the boundaries.

The views' check fails on the top's two shift-mode Liberty models, which
hold only clock-tree arcs: the timing model is written against clocks
defined on ports, and the shift clocks are generated at the clock muxes.
The scan ports' budgets are given in the views' shift and capture SDC
instead. The row stands in ``signoff/pending``.

Not run or still open
---------------------

- A ``make signoff`` from a clean checkout of the closing commit, which
  would rebuild both levels with these changes in one pass, has not been
  run; this run rebuilt the top in the working build folder and ran the
  sign-off and checks step by step.
- The buffer ECO stage was not built twice for the repeat check.
- The top's hold at FF in func on the video inputs is +1.5 ps, thinner than
  run 018's +5.8 ps, with 14 endpoints under 5 ps flat.
- The top's tree is judged at placement estimates; the late branches behind
  the clock-driver clones keep most of the hold buffers. Moving the clones'
  inputs, or judging the tree at global route, is the next step at this
  cause; neither was tried.

CI
--

``.ci/run`` on a fresh clone of commit d5ebc92, with an empty HOME, passed
5 of 5 (elaboration check, four-state run, unit proofs, flow through
placement, and bench, coverage and mutants through the sign-off command) in
16 min.
