Threshold-voltage touch-up after the buffer ECO
===============================================

Run 016 left the top with setup at SS in func and bist (-2.0 ps on 16
endpoints, m_axis_tready into the sequencer's output registers) and hold
at FF in shift and capture (-0.19 ps, ring_in_data[11] into the ring node).
This run redid only the top's ECO stage on run 016's routed database
(synthesis to final unchanged), at commit 42be9b4. The partition was not
touched; its sign-off of run 014 stands.

Causes read on run 016
----------------------

* The m_axis_tready paths: the buffer ECO had them at 31 ps or more before
  routing its new nets. Routed, a session with both corners loaded, as the
  ECO's, read them at +8.5 ps, and one with the slow corner alone, as
  sign-off's, at -2.0 ps, in the flow's constraints and in func alike. The
  ECO's new nets carry no parasitics in its session, which is the likely
  cause of the rest (not confirmed).
* ring_in_data[11]: the ECO put four hold buffers at the pin for -34.0 ps
  at FF, counted at 11 ps each; they gave 33.8 ps.

Changes
-------

* ``flow/eco_touchup.tcl``, a new step of the eco stage: the buffer ECO's
  result is extracted, then cells on setup paths under 20 ps (flow
  constraints, both corners, the routed parasitics) move from RVT to LVT,
  the same footprint and pins, so nothing is routed again; a swap that
  takes hold under 5 ps is undone; the result is extracted again. The
  margin covers the 10.5 ps between the two-corner and the one-corner
  reading.
* ``flow/eco_route.tcl``: shift-mode hold chains counted at 8 ps a buffer
  at FF (11 before).

Tried first on a copy of run 016's layout: 3 cells swapped, and
``signoff run --only slack,electrical`` read setup +9.5 ps at SS in func
and bist, hold unchanged.

Eco stage
---------

The threshold-voltage ECO swapped nothing, as in run 016. Buffer ECO: 236
hold buffers at 71 shift-mode endpoints (179 in run 016), slew repair (47
found, 24 resized, 10 buffers), setup repair (14 endpoints under 25 ps, 26
threshold-voltage swaps), hold repair (20 endpoints, 16 buffers); 312 cells
added or resized, 444 nets routed again; detailed routing ended with 0
violations on the first pass (19 minutes). Touch-up: +8.6 ps setup and
+7.8 ps hold before, 3 cells to LVT, +20.0 ps and +7.8 ps after (its
two-corner reading).

Results
-------

The pending list's four top rows of run 016 were taken out before the
sign-off run (a first run with them in place was stopped after its slack
check read no miss under any of them). Sign-off, both variants, on the
layout built at 42be9b4::

    SIGNOFF PASS mfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mfp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ===================  ===================
item                                    run 016              run 017
======================================  ===================  ===================
setup, func and bist SS                 -2.0 ps (16)         +9.5 ps
hold, func FF                           +6.3 ps              +6.3 ps
hold, shift and capture SS              +7.8 ps              +7.8 ps
hold, shift and capture FF              -0.19 ps (1)         +8.2 ps
slew, SS                                none (305.7 ps)      none (305.7 ps)
hold buffers                            6.90% (4,650)        6.96% (4,696)
drop, func (VDD / VSS)                  1.41% / 1.56%        1.41% / 1.56%
drop, shift (VDD / VSS)                 0.41% / 0.42%        0.41% / 0.42%
power, func and shift                   121.9 / 33.6 mW      121.9 / 33.6 mW
shift stagger, SS                       1167.8 to 1310.0 ps  1167.8 to 1310.0 ps
shift stagger, FF                       1219.7 to 1270.0 ps  1219.7 to 1270.0 ps
======================================  ===================  ===================

Own checks on the routed top: the chain definition written again from this
layout is unchanged; scan flush through all 46 chains from the four counter
states, no mismatch; floorplan check 374,473 checks, none failed; shift
stagger within 1.25 ns +/- 150 ps at SS and FF; hold buffers 6.96% and SLVT
0% of the cells.

Flat timing (scripts/flat_timing.sh on the sign-off files, every mode at SS
and FF, 52 rows passed and 2 failed) passes inside every partition and
across every boundary: boundary setup +129.5 ps at SS in func (R18's 50 ps
met), boundary hold at FF +6.2 ps in func and bist and +12.5 ps in shift
and capture; the top's own paths pass at SS in every mode (setup +10.9 ps
in func) and at FF in the scan modes (hold +7.2 ps). One miss stays: hold
-2.7 ps at FF in func and bist, s_axis_tvalid into the ingress fill
register, which sign-off passes at +6.3 ps; read flat, the port budgets
count from a mean that takes in the partitions' registers.

Not run: the partition was not rebuilt or signed off again (its run 014
sign-off and views stand); the bad-input cases of the floorplan check and
of flat timing were not run again. .ci/run on a fresh clone of commit
be566e1 (this record's), with an empty HOME: 4 passed, 0 failed, in about
18 minutes.
