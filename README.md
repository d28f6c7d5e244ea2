# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

**Release 1.0** is the build of run 020: one `make signoff` on a fresh
clone of commit a1d4bc8 into an empty build folder, then the sign-off
command's release bars on that build (`make release`). Both levels give
**SIGNOFF PASS** from the machine's `signoff` command, in both variants
(functional and shift workloads) and all four modes, with the outline goals
met, also under `--release` with the record check. Every own check passes on
that build. The hand-off views' check passes (51 of 51) on the views built
on run 020's databases with the view scripts of commit 7d78e45; the views
built inside that `make signoff`, at a1d4bc8, failed 2 of 51 (see Status).
The RTL, constraints and flow of release 1.0 are those of a1d4bc8. The
commits after it change only the view scripts, `signoff/pending`, the
`make release` target, the documents and the records. RTL freeze is
declared at commit 3d595fc (see the plan, section RTL freeze). The record is
`runs/020-clean-checkout-release.rst`, and the commit that completes it
carries the tag v1.0.

![mfp_top placement with its four partitions, register files, channels and keep-out, run 019 (run 020's layout is identical)](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded (renewed in run 019, rewritten unchanged in run 020).

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +24.4 ps (SS), hold +7.2 ps (FF) | run 020 (layout of run 014) |
| core clock, top | 1.0 GHz | sign-off setup slack +32.5 ps (SS), hold +1.5 ps (FF, func and bist), +8.0 ps (FF, shift and capture) | run 020 |
| flat timing, top with partitions | the budgets in one flat netlist, R18's 50 ps at the boundaries | 54 of 54 pass in every mode at SS and FF; hold at FF +1.6 ps (s_axis_tdata[11]); boundary setup +154.3 ps at SS | run 020 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload, run 020 |
| band fill, every band start | at most 10,000 cycles | 1,762 (the first band of the second frame) | bench, test=workload, run 020 |
| cells, partition | about 27,800 (plan, Sizes) | 27,758 at synthesis | run 020 |
| cells, top | about 29,500 (plan, Sizes) | 29,535 at synthesis, 4,437 hold buffers in the final layout (within the size limit) | run 020 |
| outline | partition 20,220 um2, top 141,380 um2 | 20,219.8 and 141,373.5 um2 | run 020 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 020 |
| partition utilization | 54% | 53.6% in the final layout | run 014 layout, signed off in 020 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 374,445 checks) | run 020 |
| SLVT cells | at most 32% | 15.39% (partition), 0% (top) | run 020 |
| hold buffers | under 8% of cell area | 5.18% (partition), 6.63% (top, 4,437 buffers) | run 020 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 020 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1204.6 to 1268.3 ps (SS), 1231.6 to 1258.2 ps (FF), routed top | run 020 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.239% at 25.2 mW; top 1.35% (VDD) and 1.56% (VSS) at 121.5 mW | run 020 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW; top 0.37% (VDD) and 0.42% (VSS) at 33.5 mW | run 020 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 passed), top SIGNOFF PASS (29 passed), both variants, goals included; release bars (`--release`): SIGNOFF PASS in all four runs (29 and 30 passed, record check included) | run 020 |
| repeatable layout | the same inputs give the same layout | the clean-checkout build gave both levels byte-identical to run 019's working build, the top's ECO stage included (tree database, routed and final DEF and netlist) | runs 019 and 020 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels (frozen at 3d595fc), the self-checking bench (twelve runs, passing on
the RTL and on both levels' netlists), coverage and mutants, unit proofs for
the behaviour that the bench cannot see at the ports (`make formal`), the
four-state reset simulation, both layouts to GDS with threshold-voltage and
buffer ECO stages, both levels to SIGNOFF PASS in both variants, the top's
grid, the scan flush through all 46 chains, the shift stagger, channel,
utilization, SLVT, outline and hold-buffer targets on the final layouts,
flat timing in every mode at SS and FF with one port reference, layouts
that repeat exactly (ECO stage included), the hand-off views (`make views`)
and the integration notes (`doc/integration.rst`), one clean-checkout
`make signoff` (run 020) and release 1.0.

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

Open:

- hold at FF in func on the video inputs is thin: +1.5 ps in sign-off
  (s_axis_tdata[11]) and +1.6 ps flat, with 14 endpoints under 5 ps.
- the top's hold buffers (6.63%) are mostly tree-branch skew; moving the
  clock-driver clones' inputs, or judging the tree at global route, was not
  tried.
- the passing hand-off views of release 1.0 come from a second build of the
  views on run 020's databases, not from the one `make signoff` run; a full
  `make signoff` of the final commit was not run again.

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
formal proof. The top's tree is judged at placement estimates, with clock
wires at M5's resistance, where its early branches read only 70 to 105 ps
ahead at SS; routed, its leaves spread about 150 ps at FF. The buffer ECO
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
| `scripts/compare_model_arcs.sh` | after `make views`: the partition's shift-mode port arcs computed as the top's shift-mode models get them, against the timer's own model writer (a report, no verdict) |
| `make -f flow/flow.mk plane-eco` | partition to its final routed database, ECO and GDS |
| `make -f flow/flow.mk plane-signoff` | full sign-off run of the partition (`plane-signoff-shift` for the shift variant) |
| `make -f flow/flow.mk top-eco` | top to its final routed database, threshold-voltage and buffer ECOs (with the shift-mode hold analysis), the threshold-voltage touch-up on the extracted result, and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
