Full pass from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit 4225ac0 into an empty build
folder, with the layouts at eight threads on 15 CPUs. It rebuilt both levels
from RTL to GDS with their ECO stages, ran ``signoff run`` on each level in
both variants and in all four modes, and ran the project's own checks. The
pass took 4 h 12 min (21:39 to 01:51). Run 017 had built the top's layout in
two parts (synthesis to the routed database in run 016, the ECO stage again
in run 017) and the partition's in run 014.

Commit 4225ac0 changed ``make signoff`` only in its order of work: the
partition's sign-off and checks now run beside the top's layout, and the
top's two sign-off variants side by side. It also changed a comment in the
top's constraints and the way the build-time Liberty copies are written, so
that runs side by side never read one while another rewrites it.

Results
-------

::

    PASS plane_layout (2224 s)          PASS top_layout (10038 s)
    PASS plane_views (62 s)             PASS top_chains (22 s)
    PASS plane_chains (11 s)            PASS top_signoff (2189 s)
    PASS plane_signoff (767 s)          PASS top_signoff_shift (2196 s)
    PASS plane_signoff_shift (771 s)    PASS top_floorplan (7 s)
    PASS four_state (5 s)               PASS top_shares (2 s)
    PASS bench_cases (743 s)            PASS top_stagger (39 s)
    PASS plane_scan_flush (61 s)        PASS top_scan_flush (301 s)
    PASS scan_flush_cases (14 s)        FAIL flat_timing (565 s)
    PASS plane_floorplan (1 s)
    PASS plane_shares (1 s)
    20 passed, 1 failed: flat_timing

    SIGNOFF PASS mfp_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mfp_plane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mfp_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record check, not applicable in run 017, ran and passed: every
figure lies within its tolerance of ``runs/signoff.csv`` (setup 10.4 ps
against 9.5 ps recorded, hold 5.8 ps against 6.3 ps). The figures were not
recorded again.

The partition's final database and netlist are identical, byte for byte,
to run 014's, and so are its sign-off figures. Both chain definition files
written from the new layouts are unchanged.

The top's layout is not identical to run 016's. Placement is, but the clock
tree database differs: the step that delays early port registers
(``flow/mfp_top/post_cts.tcl``) lists the same registers and buffer counts
in another order, because it walks a list sorted by object handle, not by
name. On a copy of this pass's build with that loop taken in name order,
two tree runs from this placement, side by side at eight threads each,
gave identical clock tree databases (both differ from this pass's). The
change is not in the flow, because it alters the top's layout from the
tree on, and that layout has not been routed or signed off. The ECO stage
then put 230 shift-mode hold buffers at 69 endpoints (236 at 71 in run
017) and changed 305 cells; its detailed routing stopped twice on a pin
with no access point (DRT-1231), and the stage's second retry routed with
0 violations. The touch-up moved 1 cell to LVT.

=====================================  ===================  ===================
item                                   run 017              run 018
=====================================  ===================  ===================
setup, func and bist SS                +9.5 ps              +10.4 ps
hold, func and bist FF                 +6.3 ps              +5.8 ps
hold, shift and capture SS             +7.8 ps              +8.4 ps
hold, shift and capture FF             +8.2 ps              +8.0 ps
slew, SS (limit 320 ps)                305.7 ps             305.8 ps
hold buffers                           6.96% (4,696)        6.97% (4,704)
drop, func (VDD / VSS)                 1.41% / 1.56%        1.41% / 1.56%
drop, shift (VDD / VSS)                0.41% / 0.42%        0.41% / 0.42%
power, func and shift                  121.9 / 33.6 mW      121.9 / 33.6 mW
shift stagger, SS                      1167.8 to 1310.0 ps  1167.7 to 1310.9 ps
shift stagger, FF                      1219.7 to 1270.0 ps  1219.9 to 1269.7 ps
floorplan checks (top)                 374,473              374,494
=====================================  ===================  ===================

The partition, as in run 014: setup +24.4 ps (SS), hold +7.2 ps (FF), drop
0.239% at 25.2 mW, utilization 53.6%, hold buffers 5.18% and SLVT 15.39%
of the cell area, 8,758 floorplan checks passed. The scan flush passed
through every chain of both netlists from the four counter states, and its
five bad definitions each failed as expected; the four-state reset run and
the twelve bad inputs of the bench behaved as required.

Flat timing
-----------

Flat timing passed 52 rows and failed 2. Inside every partition and across
every boundary it passes in every mode: boundary setup +129.4 ps at SS in
func (R18's 50 ps met) and boundary hold +4.2 ps at FF in func and bist.
The miss of run 017 stays, on another bit::

    func     FF    all                  228.1      -5.5       0/0  FAIL
    bist     FF    all                  228.1      -5.5       0/0  FAIL

    Startpoint: s_axis_tdata[43] (input port clocked by clk)
    Endpoint: u_ingress/entry[1][43]$_DFFE_PP_

Sign-off times the same path at +5.8 ps. The design plan (Clocks and modes)
counts the port budgets from the mean clock arrival of the top's
registers, and so does sign-off, which reads each partition as a macro. The
flat run counts them from the mean of every register on clk, the
partitions' included. A probe on run 017's files with that reference found
21 endpoints under 5 ps at FF, 20 from s_axis_tdata and s_axis_tvalid
into the ingress registers and one from m_axis_tready, and 5 of them under
0.

Not run
-------

The flat timing and floorplan checks' bad-input cases were not part of the
pass. The layout pictures in ``runs/`` were drawn from this pass's
databases afterwards. .ci/run on a fresh clone of commit 4645b00, with an
empty HOME, gave 4 passed and 0 failed; the later commits change only
documents.
