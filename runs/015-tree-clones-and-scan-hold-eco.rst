Tree clones, ring trunk and the buffer ECO
==========================================

Run 014 left the top with hold in the scan modes (-170.2 ps at SS), setup
at the s_axis inputs (-30.9 ps), hold at FF on 19 scan hops, port skew at
FF, slew in the west column and hold buffers at 8.11% of the cell area. This
run rebuilt the top from the clock-tree stage on the placed database of run
014 (synthesis, floorplan and placement unchanged) and added a buffer ECO on
the routed database. The partition was not touched; its sign-off of run 014
stands.

Causes read on the routed top of run 014
----------------------------------------

* The ring mux stands at the ring node in the west column, 204 um from the
  Johnson counter. The flow has no shift clock, so the repair at global
  route buffered the phase-0 wire to the mux's B1 pin as a data net, after
  the ring tree had been balanced at placement estimates without it.
* Two tree nets in the west column, clknet_4_4_0 and clknet_4_6_0, fed 13 and
  16 leaf buffers over about 200 um of M4 and M5 (61 fF). Their leaf buffers
  saw up to 386 ps of slew at their inputs, and their own delay rose from
  about 30 to 150 ps, which put their registers up to 120 ps after the mean:
  the slew rows, the port skew at FF (ingress registers 54 ps late) and a
  large part of the hold padding.
* The s_axis paths into the ingress buffer carried seven hold buffers each,
  with 67 ps of hold slack left at FF.

Changes to the top flow
-----------------------

* ``flow/mfp_top/post_cts.tcl``: right after the tree, the ring mux's
  phase-0 wire gets BUFx12f repeaters every 40 um (7 over 204.4 um), its nets
  marked do-not-touch, before the ring tree is balanced (4 balance buffers,
  ring registers 563.3 ps against 656.6 ps at the core registers at
  placement estimates).
* ``flow/mfp_top/post_cts.tcl``: a tree net whose loads see more than 150 ps
  of slew at SS at placement estimates gets a clone of its driver among half
  of its loads; 12 drivers were cloned in three rounds (clkbuf_4_4_0 at
  341 ps and clkbuf_4_6_0 at 268 ps first). A clone adds no stage.
* ``flow/eco_route.tcl``, after the threshold-voltage ECO, in the project's
  constraints read again on the routed database (flow mode, SS and FF,
  extracted parasitics): port-register chains and video-input hold buffers
  where a register is late or an input misses setup (neither applied on this
  layout), hold buffers at the endpoints that ``flow/eco_scan_hold.tcl``
  finds under 8 ps of hold in shift mode (one corner a session), slew
  repair, setup repair that removes no buffer, and hold repair to 8 ps. Only
  the new and resized cells move; their nets are routed again. When detailed
  routing stops on DRT-1231, the wires of the named pins' nets come off and
  it routes again (flow.mk, three times at most).
* ``make -f flow/flow.mk seq-libs``: copies of the kit's sequential Liberty
  without the clock gates' arc condition, read by the scan-mode hold
  analysis. With the condition, OpenSTA leaves the registers behind a clock
  gate whose SE is held at 1 untimed, and the first ECO of this run missed a
  64 ps hold miss into the ring node's depth registers.

Tries
-----

The clone and trunk steps were first tried on a copy of the placed
database, then the top was built from the tree stage at commit 2f01d6c:
12 drivers cloned, 2,282 hold buffers at the tree stage (1,940 endpoints,
worst -111.8 ps on scan hops in the broadcast buffer) and 271 more at
global route. Read at placement estimates on the tree-stage database with
the tree's wire setting (an analysis session, not part of the flow), the
registers of clk spread from 465.5 to 689.7 ps at SS (mean 577.9 ps),
setup +4.2 ps and hold -3.4 ps. Detailed routing ended with no violation;
the threshold-voltage ECO found nothing to swap (setup -5.8 ps, hold
-19.3 ps in the flow's view).

``signoff run --only timing`` on the routed database before any buffer ECO
(build/trial_base.toml, a copy of the configuration pointing at it)::

    setup func SS   -72.8 ps, scan_in[5] into the ring node (19 endpoints)
    hold func FF    -19.3 ps, scan hops in the sequencer (28 endpoints)
    hold shift SS   -187.0 ps, acknowledge into the ring node (20 endpoints)
    port skew       passes at every corner
    slew            15 pins at SS (worst 435 ps, broadcast), 1 at TT and FF
    hold buffers    6.61% of the cell area (own check)

The clock-leaf slew and the port skew were gone with the clones. The
acknowledge path was not: the ring tree is balanced to the mean of the top's
registers, and the acknowledge flop is one of the earliest (527 ps against
799 ps at the synchronizer, at SS). That is hold between two trees in a mode
the flow does not time, hence the shift-mode step of the buffer ECO.

The buffer ECO was tried first on the run 014 layout (a copy outside the
build folder). Its detailed routing stopped at 60% on DRT-1231 at
u_config_sync/active_recip[20] SE, as in run 014; the retry with that
pin's net unrouted ended with 0 violations and 0 antenna violations after
25 minutes. ``--only timing`` on that result showed the FF hold on scan hops
down to -0.8 ps (1 endpoint). With the sequential copies, the scan-mode
analysis on that database read -170.2 ps at the acknowledge and -48.0 ps at
u_ring_node/depth[0][46] SI at SS, the figures of run 014's sign-off for
the same two paths, which that trial ECO had not touched.

On the run 015 layout the ECO ran three times:

1. Without the dont-use list: the repairs took 51 HB delay cells, over
   which the chain trace cannot look (chains 1 and 2 lost, 0 and 4 cut
   short), and two repair buffers over their capacitance limit. Its
   sign-off (func variant) had the FF hold of func and bist clean, shift
   hold at -64.5 ps on u_ring_node/depth[0][46] SI and DRC in error (the
   next ECO had removed the GDS under it). Not used.
2. Stopped by hand to read the constraints again on the routed tree and to
   add setup repair.
3. With the sequential copies for the scan-mode analysis (22 endpoints at SS
   and 68 at FF under 8 ps), the final one: 149 hold buffers at 70
   shift-mode endpoints, slew repair (49 found, 22 cells resized, 10
   buffers), hold repair (32 endpoints, 38 buffers), 223 cells added or
   resized, 357 nets routed again, detailed routing clean on the first
   pass.

Results
-------

Sign-off, both variants, on the layout built at commits 2f01d6c and
8c678f8 (pending list of run 014)::

    SIGNOFF FAIL mfp_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL mfp_top-shift (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc, gatesim, levels, lvs, ir, crossings, exceptions, constrained and sdc
pass. The clocks check failed only on pending rows with nothing left under
them (port skew at FF), as did most rows of slack and electrical. The
pending list was rewritten from this run (eight rows for sign-off, one for
flat timing); ``signoff run --only slack,clocks,electrical`` with it, in
folders of their own, gave for both variants::

    OPEN  electrical   21 of 25 items passed
    OPEN  slack        68 of 72 items passed
    PASS  clocks       26 of 26 items passed

A full run with the rewritten list was not made.

======================================  ===================  ===================
item                                    run 014              run 015
======================================  ===================  ===================
setup, func SS                          -30.9 ps (33)        -75.8 ps (26)
  of which s_axis inputs                -30.9 ps             -9.2 ps
hold, func FF                           -4.9 ps (19)         passes
hold, shift SS                          -170.2 ps (17)       passes
hold, shift FF                          -115.3 ps (38)       -8.3 ps (3)
port skew, FF                           54.3 ps (52 over)    within 50 ps
slew, SS                                26 pins, 443 ps      1 pin, 322.3 ps
slew, TT and FF                         13 and 14 pins       none
hold buffers                            8.11% (5,518)        6.87% (4,630)
drop, func (VDD / VSS)                  1.42% / 1.56%        1.41% / 1.56%
drop, shift (VDD / VSS)                 0.41% / 0.42%        0.41% / 0.42%
shift stagger, SS                       1171.3 to 1308.5 ps  1168.3 to 1310.2 ps
shift stagger, FF                       1221.3 to 1273.4 ps  1220.2 to 1269.6 ps
======================================  ===================  ===================

What is left:

* Setup at SS in func and bist, -75.8 ps: the crossing bound that run 014
  put on a scan input feeding a ring_clk register counts from the clk
  register nearest the mean, 587 ps into the tree at SS, which leaves
  413 ps for the 469 ps of repeated wire from the scan_in[5] pin to the
  ring node. The flow's constraints false-path the hop, so no repair sees
  it. The bound needs a new form, and the top a rebuild, since the
  constraints are an input of every stage. Also s_axis_tvalid into the
  ingress buffer (-9.2 ps) and m_axis_tready into the sequencer's output
  register (-7.6 ps).
* Hold at FF in shift and capture, -8.3 ps on 3 endpoints: the ECO counts
  a hold buffer at 15 ps at FF, but the ten in a row beside the
  acknowledge synchronizer gave 119 ps, about 12 ps each.
* Slew at SS: one pin, wire7445/A at 322.3 ps, behind a BUFx2 that the
  ECO's slew repair put ahead of the scan_in[3] repeater chain.

Own checks on the routed top: scan flush through all 46 chains from the
four counter states, no mismatch (the top's chain definition written again
from this layout; the partition's is unchanged); floorplan check 374,480
checks, none failed; shift stagger within 1.25 ns +/- 150 ps at SS and FF;
hold buffers 6.87% and SLVT 0% of the cells.

Flat timing (scripts/flat_timing.sh on the sign-off files, every mode at SS
and FF) passes inside every partition and across every boundary: boundary
setup +130.7 ps at SS in func (R18's 50 ps met), boundary hold at FF +6.0 ps
in func and +9.6 ps in shift and capture (-10.3 ps in run 014). The top's
own paths miss: setup -71.1 ps at SS in func and bist (scan_in[5], as in
sign-off), hold -12.2 ps at FF in shift and capture (the acknowledge,
-8.3 ps in sign-off) and hold -4.5 ps at FF in func and bist
(s_axis_tdata[43] into the ingress buffer, which sign-off passes; read flat,
the port budgets count from a mean that takes in the partitions' registers).

Not run: the partition was not rebuilt or signed off again in this
run (its run 014 sign-off and views stand); the top's bad-input cases of
the floorplan check and of flat timing were not run again. .ci/run on a
fresh clone of commit ee0c5af, with an empty HOME: 4 passed, 0 failed, in
about 17 minutes.
