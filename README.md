# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

**The current build** is that of run 025 (record
`runs/025-tap-reuse-mend.rst`). In releases 1.0 and 1.1 the warp's tap
reuse gave a tap outside the window the value of a tap 128 columns or 64
rows away, or of a real tap 96 columns from a tap clamped to the frame edge
(interface specification, Strip buffer), so a warp with such taps sent
wrong pixels. Commit 5077b47 mends the RTL and both levels were laid out
again from it. `make signoff` on a fresh clone of 5077b47 into an empty
build folder stopped at the top's final report, on balance-buffer names
that the SPEF reader rejects. Commit 459af8b cleans those names in the
final stage, and `make signoff` run again at 459af8b in the same clone and
build folder redid the stages whose inputs had changed and passed all 25
steps, with **SIGNOFF PASS** at both levels in both variants (partition 28
passed, top 29 passed).
The release bars (`make release`) pass at both levels in both variants
(partition 29 passed, top 30 passed). This build has no release number. Releases 1.0
and 1.1 below stay buildable from their commits and carry the tap-reuse
fault.

**Release 1.1** is the build of run 024, a `make signoff` on a fresh clone
of commit f2ee7c7 into an empty build folder that passed all 25
of its steps in one pass, with **SIGNOFF PASS** at both levels in both
variants (partition 28 passed, top 29 passed) and the release bars
(`make release`) at SIGNOFF PASS in all four runs (29 and 30 passed). It
changes the top's clock distribution and the order of its scan chains (the
clock plan, runs 021 to 023) and no RTL, bench or mission target. The
partition keeps release 1.0's layout byte for byte, and the top came out
byte-identical to run 023's, its ECO stage included. The record is
`runs/024-clean-checkout-release-1.1.rst`. Release 1.1 is the commit that
lands that record (tagged v1.1 where tags are kept), whose RTL, bench,
constraints, flow and scripts are those of f2ee7c7; only records and
documents differ. To rebuild it, check out f2ee7c7 or the release
commit in a fresh clone, then run `make signoff` and `make release` as
below.

**Release 1.0** is the build of run 020 (record
`runs/020-clean-checkout-release.rst`): RTL, constraints and flow
of a1d4bc8, views of 7d78e45, recorded at commit aaa0294 (tagged v1.0
where tags are kept). It stays buildable from that commit:
`git checkout aaa0294` in a fresh clone, then `make signoff` and
`make release` as below. RTL freeze is declared at commit 3d595fc (see the
plan, section RTL freeze); the tap-reuse mend of 5077b47 is the one RTL
change after it.

![mfp_top placement with its four partitions, register files, channels and keep-out, run 025](runs/top-6_final.png)

![clk arrival at each top register at FF against the median, blue 60 ps early to red 60 ps late, run 025](runs/skew-025-FF.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded (renewed in run 025 for both levels). Figures of runs 023
and 024 are those of release 1.1.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +19.0 ps (SS), hold +8.3 ps (FF) | run 025 |
| core clock, top | 1.0 GHz | sign-off setup slack +40.6 ps (SS), hold +7.5 ps (FF, every mode) | run 025 |
| flat timing, top with partitions | the budgets in one flat netlist, R18's 50 ps at the boundaries | 54 of 54 pass in every mode at SS and FF; hold at FF +7.5 ps; boundary setup +150.6 ps at SS | run 025 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload, run 025 |
| band fill, every band start | at most 10,000 cycles | 1,762 (the first band of the second frame) | bench, test=workload, run 025 |
| cells, partition | about 27,800 (plan, Sizes) | 27,749 at synthesis | run 025 |
| cells, top | about 29,500 (plan, Sizes) | 29,535 at synthesis, 1,504 hold buffers in the final layout (within the size limit) | run 025 |
| outline | partition 20,220 um2, top 141,380 um2 | 20,219.8 and 141,373.5 um2 | run 025 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 025 |
| partition utilization | 54% | 53.9% in the final layout (floorplan check, 8,770 checks, none failed) | run 025 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 372,158 checks, none failed) | run 025 |
| SLVT cells | at most 32% | 14.61% (partition), 0% (top) | run 025 |
| hold buffers | under 8% of cell area | 6.29% (partition, 3,886 buffers), 2.35% (top, 1,504 buffers; 1.89% in release 1.1, 6.63% in 1.0) | run 025 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 025 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1158.3 to 1294.6 ps (SS), 1206.0 to 1270.5 ps (FF), routed top | run 025 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.186% at 25.2 mW; top 1.35% (VDD) and 1.56% (VSS) at 120.9 mW | run 025 |
| static IR drop, shift | as functional | partition 0.073% at 6.6 mW; top 0.35% (VDD) and 0.46% (VSS) at 33.5 mW | run 025 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS in both variants at both levels (partition 28 passed, top 29 passed), all 25 steps of `make signoff` passed; release bars (`--release`): SIGNOFF PASS in all four runs (29 and 30 passed) | run 025 |
| repeatable layout | the same inputs give the same layout | `make repeat-top`: tree and routed DEF and netlist identical in a second build of the clock-plan top, its failing case seen; run 024 rebuilt both levels byte-identical to run 023's, the top's ECO stage included | runs 023 and 024 (release 1.1; not run on run 025's top) |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels (frozen at 3d595fc, with the tap-reuse mend of 5077b47), the self-checking bench (twelve runs, passing on
the RTL and on both levels' netlists), coverage and mutants, unit proofs for
the behaviour that the bench cannot see at the ports (`make formal`), the
four-state reset simulation, both layouts to GDS with threshold-voltage and
buffer ECO stages, both levels to SIGNOFF PASS in both variants, the top's
grid, the scan flush through all 46 chains, the shift stagger, channel,
utilization, SLVT, outline and hold-buffer targets on the final layouts,
flat timing in every mode at SS and FF with one port reference, layouts
that repeat exactly (ECO stage included, shown on release 1.1), the hand-off views (`make views`)
and the integration notes (`doc/integration.rst`), one clean-checkout
`make signoff` (runs 020 and 024), release 1.0, the top's clock plan (runs
021 to 023), release 1.1 (run 024) and the tap-reuse mend with both levels
laid out again and signed off (run 025).

Run 019 (record `runs/019-reference-repeatability-hold.rst`) made three
changes to the top. The constraints now count the port budgets from the
top's own registers also when the block is timed flat, as the interface
specification states, which closed run 018's flat-timing miss. The
port-delay step of the tree walks its registers by name, and a second build
from the same placement gave identical databases. A new step delays the
tree's early leaves towards the register mean, which took the hold buffers
from 4,704 to 4,437; the rest are mostly skew between the top's tree
branches (clock-driver clones and the tree builder's wire repeaters), which
that step does not reach.

Run 020 (record `runs/020-clean-checkout-release.rst`) is the closing
pass: `make signoff` on a fresh clone of a1d4bc8 passed 24 of its 25 steps.
The one failure was the views' check (2 of 51), on the top's two shift-mode
Liberty models, which held only clock-tree arcs: the timer's model writer
relates arcs only to clocks defined on ports, and the shift clocks are
generated at the clock muxes. Commit 6441deb gives those models their port
arcs from `flow/handoff/generated_clock_arcs.tcl`, related to test_clk
(integration notes, section Views); the views built again on run 020's
databases with those scripts pass all 51 checks. Both levels came out
byte-identical to run 019's, the top's ECO stage included.

Runs 021 to 023 (records `runs/021-top-clock-skew-cause.rst`,
`runs/022-top-clock-plan-trials.rst` and
`runs/023-clean-checkout-clock-plan.rst`) rebuilt the top's clock
distribution at its cause. Run 021 mapped the clk arrival at every top
register of release 1.0 by tree stage (`scripts/clock_skew_map.sh`): one
H-tree over the whole core, whose branch points fell on the partitions,
with long wires repeated after balancing and clones after that, spread the
registers by 54.2 ps at FF (10th to 90th percentile), and the placement
estimates that the flow balanced on misranked its long-wire branches by up
to 47 ps. The clock plan (`flow/mfp_top/clock_plan.tcl`, the plan's section
Clocks and modes) runs repeated trunks through the channels to a tap in each
register column, has the tree builder build a local tree under each tap,
balances taps and leaves on global-route parasitics, repairs hold only after
global routing and stitches the top's chains again in clock order. Routed,
the spread is 12.3 ps at FF, and the top's hold buffers fell from 4,437
(6.63%) to 1,198 (1.89%), with hold at FF +5.3 ps in every mode in sign-off
and in flat timing, setup +24.5 ps at SS, power 120.6 mW and clock power
4.08 mW in func (release 1.0: 121.5 and 4.67 mW), 1.50 mW in shift (1.63).

Run 024 (record `runs/024-clean-checkout-release-1.1.rst`) is release
1.1's closing pass: `make signoff` on a fresh clone of f2ee7c7 passed all 25
steps in one pass, both levels came out byte-identical to run 023's, and
`make release` on its build gave SIGNOFF PASS in all four runs.
`make repeat-top` on the clock-plan top built it a second time from the
same placement with identical tree and routed databases.

Run 025 (record `runs/025-tap-reuse-mend.rst`) lays out both levels again
after the tap-reuse mend. The pose run now sends three frames whose taps
outside the window lie 128 columns or 64 rows from a previous pixel's taps,
or are clamped to the frame edge, and each fails on the earlier RTL. The
partition closes at +19.0 ps setup at SS and +8.3 ps hold at FF, the top at
+40.6 and +7.5 ps, with 1,504 hold buffers (2.35%) and the clk spread at
19.5 ps at FF. The layout needs no hand-made ECO or metal-change patch:
every ECO is a scripted stage of the flow and ran again on the new layout,
so no script is left that only an earlier layout needs.

Open:

- on run 025's build `make repeat-top` and the hold-buffer breakdown by
  group were not run; the items below that name
  release 1.1 were measured on its top and not again.
- the partition's setup slack at SS fell from +24.4 ps (release 1.1) to
  +19.0 ps with the new layout; the cause was not looked into.
- the tree's balance buffers are named after their drivers, and a driver
  with an escaped / in its name leaves a backslash in the names of the
  databases before the final stage, which cleans them for the SPEF reader
  (`flow/final_rc.tcl`).
- release 1.1 met the setup and hold goals of the clock-plan job by small
  margins (+24.5 ps against +24.4, +5.3 ps against +5; run 025: +40.6 and
  +7.5 ps). The partition pins were set on global-route parasitics that
  read the top's registers 90 ps later at SS than routed, so on release
  1.1's top the partitions' clocks arrive 30 to 45 ps after the top's
  register median at SS and 20 to 30 ps at FF.
- on release 1.1's top, at SS, the configuration copy's registers behind
  their RVT ICGx1 clock gates arrive 20 to 35 ps after the rest; on run
  025's the registers under u_config_sync's common gate arrive 21 ps before
  the SS median instead (skew map).
- on release 1.1's top the largest hold-buffer group left is the video
  inputs (482 buffers), whose budgets count from a reference register that
  stands 25 ps before the register median at FF, since it is chosen
  nearest the mean at SS and FF at once.
- in the flow's own mode, which times scan ports at the clock edge at 1 GHz,
  on release 1.1's top scan_out[5] misses setup after the new chain order;
  sign-off does not time that path so.

Runs 016 and 017 closed the scan input's setup into the ring node, setup
at the video ports, hold at FF in shift and capture and slew at SS (records
`runs/016-scan-port-reference-and-eco-margins.rst` and
`runs/017-threshold-voltage-touch-up.rst`). Why the buffer ECO's estimate
was 33 ps above the routed setup on the m_axis_tready paths in run 016 is
only partly known: a session with both corners loaded read them 10.5 ps
above sign-off's one-corner figure, and the ECO's new nets carry no
parasitics in its session (the likely cause of the rest, not confirmed);
the touch-up after routing covers both.

Known weaknesses: sign-off's mutant figures do not move with the unit
proofs, because its bench may not reach inside the design; the partition
keeps five survivors there (an SRAM enable stuck on, the SRAM enables'
reset value, a partial frame's sof, the BIST status reset, the tap read's
reset) and the top one (survivor 100, a BIST element bit while idle). Each
is answered outside the bench: three by proofs that fail on the mutant, two
by equivalence proofs of the unit with and without it (`make formal`), and
the partial frame's sof by the specification, which leaves it free. Parts
of the two equivalence proofs rest on reading the RTL (the two copies share
one read-data input, and the strip buffer's registering of the BIST pins is
outside the proof). Raising test_mode gives the flops of partitions 2 and 3
one clock edge, since the cleared counter holds their shift clocks high
(harmless for shift, to be known for ATPG set-up); the scan flush is a
zero-delay connectivity and phase check, not a timing check; the flow
repairs hold against the functional clocks only, and hold between the ring
node and the rest of the top in the scan modes is left to the buffer ECO,
which reads shift mode one corner at a time with copies of the kit's
sequential Liberty whose clock gates carry no arc condition
(`make -f flow/flow.mk seq-libs`). With shift_clk0 timed in the flow, the
flow's timer put 165 ps between the early and late arrivals at the
shift-clock counter's output and credited no reconvergence pessimism there,
which sign-off's timer does (30 ps); the cause was not found (run 014). In
func and bist the scan inputs are false paths because scan_en is held low;
the evidence is the bench, which drives every scan input with random values
in those modes (outside the two power workloads) and passes on the final
netlists in the gate-level check, and its bad input `scan_input_leak`, not a
formal proof. The top's clock plan balances its taps and leaves on
global-route parasitics, which read its latency about 50 ps later at FF and
90 ps later at SS than routed; the spread they judge agreed with the routed
one at FF (12.4 against 12.3 ps). The buffer ECO
stage has been built twice, in runs 019 and 020 (identical), not by
`make repeat-top`, which stops at routing. The hand-off views' check does
not read the GDS, the SPEF, the chain file or the bump list beyond their
presence, and checks only that each Liberty model holds setup, hold and
clock-to-output arcs, not their values; the top's shift-mode arcs written by
the project's own script agree with the timer's writer only where both can
be compared (the partition), and are measured at the port through its wire
(integration notes, section Views).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification: plan, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `plane/` partition, `top/` top |
| `macros/` | behavioural models of the two macros with their LEF pin names |
| `model/` | reference model of the pixel function |
| `tb/` | self-checking top-level bench and its runner |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configuration and the project's floorplan, grid, scan, repair and ECO hooks |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks and tools |
| `tests/cases/` | inputs that the project's own checks must fail on |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed EDA tools of its machine: Yosys with its
built-in `read_slang`, Verilator, OpenROAD with OpenROAD-flow-scripts
(platform asap7), KLayout, and the machine's sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of all RTL |
| `make bench` | builds the bench with Verilator and runs all twelve runs |
| `make bench-cases` | the bench's bad-input patches, each of which it must report |
| `make function` | bench and mutants through `signoff` |
| `make four-state` | four-state reset simulation in Icarus, and its failing case |
| `make scan-flush` | scan flush through every chain of both final netlists, and its cases |
| `make formal` | unit proofs of behaviour that the bench cannot see at the ports, and their failing cases |
| `make views` | hand-off views of both final layouts under `build/handoff` (`make views-check` reads them back, `make views-cases` shows the check failing on bad views) |
| `make repeat-top` | a second build of the top from the same placement, compared with the first by DEF and netlist checksums, and the comparison's failing case |
| `make ci` | the landing checks (this is the test command) |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` in both variants, the project's own checks and the hand-off views with their check, with the partition's sign-off beside the top's layout (about 4 h 15 min on 15 CPUs; the layouts run on `MAIN_CPUS` at `NUM_CORES` threads, the work beside them on `SIDE_CPUS`); the log of each step is in `build/signoff-all/`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `signoff run --release` on both levels and both variants from this build's layouts, after `make signoff` (folders under `build/pd/release`) |
| `scripts/clock_skew_map.sh [ODB [SPEF\|placement\|global_route]]` | the clk arrival at every top register by tree stage at FF and SS, its summary and a picture of the skew by place (default: the final top with its SPEF, into `build/skew_map`) |
| `scripts/compare_model_arcs.sh` | after `make views`: the partition's shift-mode port arcs computed as the top's shift-mode models get them, against the timer's own model writer (a report, no verdict) |
| `make -f flow/flow.mk plane-eco` | partition to its final routed database, ECO and GDS |
| `make -f flow/flow.mk plane-signoff` | full sign-off run of the partition (`plane-signoff-shift` for the shift variant) |
| `make -f flow/flow.mk top-eco` | top to its final routed database, threshold-voltage and buffer ECOs (with the shift-mode hold analysis), the threshold-voltage touch-up on the extracted result, and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
