Clean-checkout sign-off of the closing commit, and release 1.0
==============================================================

``SIGNOFF_FLAGS=--record make signoff`` ran on a fresh clone of commit
a1d4bc8 into an empty build folder, with the layouts at eight threads on
CPUs 0 to 7 and the work beside them on CPUs 8 to 14. It rebuilt both levels
from RTL to GDS with their ECO stages, ran ``signoff run`` on each level in
both variants, the project's own checks and the hand-off views with their
check. The pass took 3 h 45 min (07:53 to 11:38). Commit a1d4bc8 holds the
layout inputs of run 019 (commit 9a00877) and the changes after it: the
chain definitions name the shift clock as the constraints do, and
``make signoff`` also runs the unit proofs and the views.

The release runs (``signoff run --release``) then judged the same build in
the same clone, by ``scripts/release.sh`` of commit 7d78e45 given the
clone's folder (``make release`` runs that script), and the hand-off views
were built again on the build with the view scripts of commit 7d78e45.

Results
-------

``build/signoff-all/results``::

    PASS libs (1 s)                     PASS top_layout (8064 s)
    PASS plane_layout (2371 s)          PASS top_chains (23 s)
    PASS plane_views (66 s)             PASS top_signoff (2287 s)
    PASS plane_chains (12 s)            PASS top_signoff_shift (2297 s)
    PASS plane_signoff (769 s)          PASS top_floorplan (8 s)
    PASS plane_signoff_shift (818 s)    PASS top_shares (2 s)
    PASS four_state (7 s)               PASS top_stagger (42 s)
    PASS formal (36 s)                  PASS views (233 s)
    PASS bench_cases (878 s)            FAIL views_check (57 s)
    PASS plane_scan_flush (71 s)        PASS top_scan_flush (354 s)
    PASS scan_flush_cases (15 s)        PASS views_cases (69 s)
    PASS plane_floorplan (3 s)          PASS flat_timing (639 s)
    PASS plane_shares (1 s)
    24 passed, 1 failed: views_check

    SIGNOFF PASS mfp_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_plane-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The one failure is the views' check at a1d4bc8, on the top's two shift-mode
Liberty models, which held only clock-tree arcs (2 of 51 checks, as in run
019). Commit 6441deb gives those models their port arcs
(``flow/handoff/generated_clock_arcs.tcl``); built again on this run's
databases with the scripts of commit 7d78e45 (``MFP_HANDOFF`` set to a
folder of its own), the views passed the check, 51 of 51::

    PASS liberty mfp_top_shift_FF arcs: hold_rising 158, max_clock_tree_path 1, min_clock_tree_path 1, rising_edge 191, setup_rising 158
    PASS liberty mfp_top_shift_SS arcs: hold_rising 158, max_clock_tree_path 1, min_clock_tree_path 1, rising_edge 191, setup_rising 158
    51 passed, 0 failed

Each of the two models got arcs on 349 of the 362 ports that have a budget
in shift mode; the other 13 are tied low or not read, and have no arc in the
func-mode models either.

The same procedures, run on the partition's shift model at SS against its
port clock, where the timer's writer gives arcs too
(``scripts/compare_model_arcs.sh``, on this build's views)::

    hold_rising and setup_rising, rise and fall: 93 values each, own less model -0.001 to +0.001 ps
    rising_edge cell_rise / cell_fall at 23 fF and more: -20.422 to +10.619 / -20.748 to +11.002 ps
    rising_edge cell_rise / cell_fall under 23 fF: -0.508 to +46.008 / -0.501 to +40.956 ps
    rising_edge rise / fall_transition: up to +162.476 / +149.678 ps

The output arcs are read at the port, through the port's extracted wire;
they differ most from the writer's at small loads, where a long port wire
sets the slew. Why the writer's values lie lower there was not traced.

``--record`` rewrote ``runs/signoff.csv`` unchanged: every figure equals run
019's.

Repeatability
-------------

Both levels came out identical to the working build of run 019, byte for
byte, now including the top's ECO stage, which had not been built twice
before:

====================================  ================================================================
File                                  sha256 (run 019 and run 020)
====================================  ================================================================
mfp_top/base/4_cts.odb                4b2605f902407dd9c9e4e1437ca47f957ad41ef57fdb67a8cf7a9fa9edfee1ac
mfp_top/base/6_final.def              42efa2dccde7679e9b524a26b637434779830acda598436ae01ae4488e2ef4de
mfp_top/eco/6_final.def               9dc155f203f2b0fd7e0498627ba2d0e5edf8466d67aa7fe8a22858277a7dfc34
mfp_top/eco/6_final.v                 d003151263f7664342b915ca3a02d65caf93f1daf4b08efff16d9cb2ac14ce65
mfp_plane/eco/6_final.def             c4a11ac5b3f6327112196edda08d90ee4ab1982df29feac008e30a4ddffda937
mfp_plane/eco/6_final.v               28de91172f2df6dba3c5d1599d824fe605e6cf4bbe92c6a5b147c7e6e0822804
====================================  ================================================================

The top's final database (``eco/6_final.odb``) is identical too. The GDS
files differ, by the time stamps that they carry. The partition is still
run 014's layout.

Figures
-------

The figures equal run 019's. Against run 018, the last clean-checkout pass
before the closing work:

=====================================  ====================  ====================
Figure                                 run 018 (4225ac0)     run 020 (a1d4bc8)
=====================================  ====================  ====================
top setup, SS                          +10.4 ps              +32.5 ps
top hold, FF func and bist             +5.8 ps               +1.5 ps
top hold, FF shift and capture         +8.0 ps               +8.0 ps
partition setup / hold                 +24.4 / +7.2 ps       +24.4 / +7.2 ps
flat timing                            hold -5.5 ps at FF,   54 of 54; hold +1.6 ps
                                       failed                at FF, boundary setup
                                                             +154.3 ps at SS
top IR drop func, VDD / VSS            1.41% / 1.56%         1.35% / 1.56%
top IR drop shift, VDD / VSS           0.41% / 0.42%         0.37% / 0.42%
top power func / shift                 121.9 / 33.6 mW       121.5 / 33.5 mW
partition IR drop func / shift, VDD    0.239% / 0.062%       0.239% / 0.062%
top hold buffers                       4,704, 6.97%          4,437, 6.63%
shift stagger, SS                      1167.7 to 1310.9 ps   1204.6 to 1268.3 ps
shift stagger, FF                      1219.9 to 1269.7 ps   1231.6 to 1258.2 ps
band fill (bench)                      1 cycle (inside a     1,762 cycles (every
                                       frame only)           band start)
top layout repeats                     no (tree differed)    yes, through the ECO
hand-off views' check                  not written           51 of 51 (scripts of
                                                             7d78e45)
outline goals                          not set               20,219.8 and
                                                             141,373.5 um2, met
sign-off mutant figures                90% / 90%, 100% /     unchanged
                                       95%
=====================================  ====================  ====================

The own checks of this pass::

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
    PASS views_cases             2 passed

Release runs
------------

``signoff run --release`` on this build, each run in its own folder under
``build/pd/release``, the partition's two side by side on 3 and 4 CPUs, then
the top's two on 7 CPUs each::

    SIGNOFF PASS mfp_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_plane-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mfp_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report says ``release: true``. With ``--release`` the record check
runs, and passes in all four: every figure lies within its tolerance of
``runs/signoff.csv`` (21 figures at the top, 20 at the partition). The
partition's runs took 29 min (09:19 to 09:48) on 3 and 4 CPUs, the top's
48 min (11:38 to 12:26) on 7 CPUs each, the second beside the views' second
build on CPU 14.

Release 1.0
-----------

Release 1.0 is this build: the layouts, netlists and GDS of both levels
from commit a1d4bc8 as built here, signed off with and without the release
bars, and the hand-off views built on it with the scripts of commit 7d78e45.
Between a1d4bc8 and the release's record commit only the view scripts
(``flow/handoff/generated_clock_arcs.tcl``, ``flow/handoff/model.tcl``),
``signoff/pending``, the ``make release`` target (``scripts/release.sh``),
the documents and the records changed.

CI
--

``.ci/run`` on a fresh clone of commit 7d78e45, with an empty HOME, passed
5 of 5 (elaboration check, four-state run, unit proofs, flow through
placement, and bench, coverage and mutants through the sign-off command) in
20 min on 7 CPUs.

Not run or still open
---------------------

- The top's hold at FF in func on the video inputs stays thin: +1.5 ps in
  sign-off (s_axis_tdata[11]) and +1.6 ps flat.
- The top's tree is judged at placement estimates; the late branches behind
  the clock-driver clones keep most of the 4,437 hold buffers. Moving the
  clones' inputs, or judging the tree at global route, was not tried.
- ``make signoff`` at a1d4bc8 built the views with the scripts before the
  fix; the passing views come from a second build of the views on the same
  databases, not from one ``make signoff`` run.
