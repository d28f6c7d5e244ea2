# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

Both levels give **SIGNOFF PASS** from the machine's `signoff` command, in
both variants (functional and shift workloads) and all four modes, in run
018: one `make signoff` on a fresh clone of commit 4225ac0 with an empty
build folder, which rebuilt both levels from RTL to GDS and ran the sign-off
command and the project's own checks (20 passed, 1 failed). One own check
stays open, in `signoff/pending`: flat timing across the hierarchy reads
hold -5.5 ps at FF in func and bist on s_axis_tdata[43], which sign-off
passes at +5.8 ps. RTL freeze is declared at commit 3d595fc (see the plan,
section RTL freeze).

![mfp_top routed with its four partitions, run 018](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +24.4 ps (SS), hold +7.2 ps (FF) | run 018 |
| core clock, top | 1.0 GHz | sign-off setup slack +10.4 ps (SS), hold +5.8 ps (FF, func), +8.0 ps (FF, shift) | run 018 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,758 at synthesis | run 018 |
| cells, top | about 18,000 | 29,535 at synthesis, 4,704 hold buffers in the final layout (within the size limit) | run 018 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 018 |
| partition utilization | 54% | 53.6% in the final layout | run 018 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 374,494 checks) | run 018 |
| SLVT cells | at most 32% | 15.39% (partition), 0% (top) | run 018 |
| hold buffers | under 8% of cell area | 5.18% (partition), 6.97% (top), final layouts | run 018 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 018 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1167.7 to 1310.9 ps (SS), 1219.9 to 1269.7 ps (FF), routed top | run 018 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.239% at 25.2 mW; top 1.41% (VDD) and 1.56% (VSS) at 121.9 mW | run 018 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW; top 0.41% (VDD) and 0.42% (VSS) at 33.6 mW | run 018 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed), both variants | run 018 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels (frozen at 3d595fc), the self-checking bench (twelve runs, passing on
the RTL and on both levels' netlists), coverage and mutants, the four-state
reset simulation, both levels to SIGNOFF PASS in both variants from one
`make signoff` on a clean checkout, both layouts to GDS with
threshold-voltage and buffer ECO stages, the
shift-workload variants of both sign-off configurations, the top's grid
(drop within 2.0% on both rails and in both workloads), the scan flush
through all 46 chains, the shift stagger, channel, utilization, SLVT and
hold-buffer targets on the final layouts, and flat timing inside the
partitions and across every boundary in every mode (R18's 50 ps of capture
margin met).

Run 018 is one `make signoff` from a clean checkout (commit 4225ac0, a
fresh clone and an empty build folder, 4 h 12 min on 15 CPUs): both levels
from RTL to GDS with their ECO stages, `signoff run` on each level in both
variants, and the own checks (record `runs/018-clean-checkout-signoff.rst`).
The partition's database came out identical to run 014's. The top's
differs in detail from run 017's (layout built in runs 016 and 017), with
setup +10.4 ps and hold +5.8 ps in sign-off. Open, in `signoff/pending`:

- flat timing (own check): hold -5.5 ps at FF in func and bist on
  s_axis_tdata[43] into the ingress entry register, which sign-off passes
  at +5.8 ps. Read flat, the port budgets count from the mean of every
  register on clk, the partitions' included; the design plan (Clocks and
  modes) and sign-off take the top's registers alone. Inside the
  partitions, across every boundary and on the top's other paths it passes.
  The gap between the two references on this path is 11.3 ps; a hold
  margin of that size on the video inputs' endpoints in the buffer ECO is
  the fix intended for the next rebuild (not tried).

Runs 016 and 017 closed the scan input's setup into the ring node, setup
at the video ports, hold at FF in shift and capture and slew at SS (records
`runs/016-scan-port-reference-and-eco-margins.rst` and
`runs/017-threshold-voltage-touch-up.rst`). Why the buffer ECO's estimate
was 33 ps above the routed setup on the m_axis_tready paths in run 016 is
only partly known: a session with both corners loaded read them 10.5 ps
above sign-off's one-corner figure, and the ECO's new nets carry no
parasitics in its session (the likely cause of the rest, not confirmed);
the touch-up after routing covers both.

Known weaknesses: partition mutants that survive because the behaviour they
change is not visible at the ports as the specification stands (an SRAM
enable in test mode, a partial frame's sof, the BIST status reset, the tap
read's reset), and top survivor 100 (an SRAM BIST address bit while the SRAM
is idle, shown unobservable by reading the RTL, not by a proof); raising
test_mode gives the flops of partitions 2 and 3 one clock edge, since the
cleared counter holds their shift clocks high (harmless for shift, to be
known for ATPG set-up); the scan flush is a zero-delay connectivity and
phase check, not a timing check; the flow repairs hold against the
functional clocks only, and hold between the ring node and the rest of the
top in the scan modes is left to the buffer ECO, which reads shift mode one
corner at a time with copies of the kit's sequential Liberty whose clock
gates carry no arc condition (`make -f flow/flow.mk seq-libs`). With
shift_clk0 timed in the flow, the flow's timer put 165 ps between the early
and late arrivals at the shift-clock counter's output and credited no
reconvergence pessimism there, which sign-off's timer does (30 ps); the
cause was not found (run 014). In func and bist the scan inputs are false
paths because scan_en is held low; the evidence is the bench, which drives
every scan input with random values in those modes (outside the two power
workloads) and passes on the final netlists in the gate-level check, and its
bad input `scan_input_leak`, not a formal proof. The top's layout does not repeat exactly: the
clock tree database of run 018 differs from run 016's at the same inputs,
because the step that delays early port registers (`flow/mfp_top/post_cts.tcl`)
walks them in an order sorted by object handle, whose text changes from run
to run. On a copy, with the loop taken in name order, two tree runs from run
018's placement gave identical databases (run 018 record). That change
alters the top's layout from the tree on, so it is not in the flow yet; it
belongs with the next full rebuild and sign-off. The partition's layout
repeated exactly.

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
| `scripts/` | the project's own checks and helpers |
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
| `make ci` | the landing checks (this is the test command) |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` in both variants, and the project's own checks, with the partition's sign-off beside the top's layout (about 4 h 15 min on 15 CPUs; the layouts run on `MAIN_CPUS` at `NUM_CORES` threads, the work beside them on `SIDE_CPUS`); the log of each step is in `build/signoff-all/` |
| `make -f flow/flow.mk plane-eco` | partition to its final routed database, ECO and GDS |
| `make -f flow/flow.mk plane-signoff` | full sign-off run of the partition (`plane-signoff-shift` for the shift variant) |
| `make -f flow/flow.mk top-eco` | top to its final routed database, threshold-voltage and buffer ECOs (with the shift-mode hold analysis), the threshold-voltage touch-up on the extracted result, and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
