# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

Both levels give **SIGNOFF PASS** from the machine's `signoff` command, in
both variants (functional and shift workloads): the partition in run 014,
rebuilt from an empty build folder, and the top in run 017, rebuilt from
synthesis in run 016 with its ECO stage redone in run 017 (layout at commit
42be9b4). One own check stays open, in `signoff/pending`: flat timing
across the hierarchy reads hold -2.7 ps at FF in func and bist on
s_axis_tvalid, which sign-off passes at +6.3 ps. RTL freeze is declared at
commit 3d595fc (see the plan, section RTL freeze).

![mfp_top routed with its four partitions, run 017](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +24.4 ps (SS), hold +7.2 ps (FF) | run 014 |
| core clock, top | 1.0 GHz | sign-off setup slack +9.5 ps (SS), hold +6.3 ps (FF, func), +7.8 ps (SS, shift) | run 017 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,758 at synthesis | run 014 |
| cells, top | about 18,000 | 29,535 at synthesis, 4,696 hold buffers in the final layout (within the size limit) | run 017 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 014 |
| partition utilization | 54% | 53.6% in the final layout | run 014 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 374,473 checks) | run 017 |
| SLVT cells | at most 32% | 15.39% (partition), 0% (top) | run 014 |
| hold buffers | under 8% of cell area | 5.18% (partition, run 014), 6.96% (top, run 017), final layouts | runs 014, 017 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 017 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1167.8 to 1310.0 ps (SS), 1219.7 to 1270.0 ps (FF), routed top | run 017 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.239% at 25.2 mW (run 014); top 1.41% (VDD) and 1.56% (VSS) at 121.9 mW (run 017) | runs 014, 017 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW (run 014); top 0.41% (VDD) and 0.42% (VSS) at 33.6 mW (run 017) | runs 014, 017 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (run 014); top SIGNOFF PASS (run 017) | runs 014, 017 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels (frozen at 3d595fc), the self-checking bench (twelve runs, passing on
the RTL and on both levels' netlists), coverage and mutants, the four-state
reset simulation, the partition to SIGNOFF PASS in both variants, both
layouts to GDS with threshold-voltage and buffer ECO stages, the
shift-workload variants of both sign-off configurations, the top's grid
(drop within 2.0% on both rails and in both workloads), the scan flush
through all 46 chains, the shift stagger, channel, utilization, SLVT and
hold-buffer targets on the final layouts, and flat timing inside the
partitions and across every boundary in every mode (R18's 50 ps of capture
margin met).

Run 016 rebuilt the top from synthesis: a scan input whose chain starts in
the ring node now counts from ring_clk outside the scan modes (run 015's
crossing bound also counted clk's insertion delay), setup repair aims
10 ps over in the flow, and the buffer ECO aims 25 ps over and repairs slew
with no buffer weaker than BUFx4 (record
`runs/016-scan-port-reference-and-eco-margins.rst`; it left setup -2.0 ps
and hold -0.19 ps). Run 017 redid the top's ECO stage with a
threshold-voltage touch-up on the buffer ECO's extracted result (3 cells
from RVT to LVT) and shift-mode hold chains counted at 8 ps a buffer at FF,
and ran `signoff run` in full on both variants: SIGNOFF PASS, 29 checks
passed (record `runs/017-threshold-voltage-touch-up.rst`). The partition's
run 014 layout, views and sign-off stand. Open, in `signoff/pending`:

- flat timing (own check): hold -2.7 ps at FF in func and bist on
  s_axis_tvalid into the ingress fill register, which sign-off passes at
  +6.3 ps; read flat, the port budgets count from a mean that takes in the
  partitions' registers. Inside the partitions, across every boundary and
  on the top's other paths it passes.

Closed in runs 016 and 017: the scan input's setup into the ring node
(-75.8 ps in run 015), setup at the video ports (+9.5 ps), hold at FF in
shift and capture, slew at SS (worst 305.7 ps), with everything closed in
run 015 still passing. Why the buffer ECO's estimate was 33 ps above the
routed setup on the m_axis_tready paths is only partly known: a session
with both corners loaded read them 10.5 ps above sign-off's one-corner
figure, and the ECO's new nets carry no parasitics in its session (the
likely cause of the rest, not confirmed); the touch-up after routing covers
both.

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
bad input `scan_input_leak`, not a formal proof. The top's constraints
count both scan ports of a chain that starts in the ring node from
ring_clk, but their comment names only the input (a comment change would
rebuild the top; the plan describes both).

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
| `make signoff` | both levels to GDS with their ECOs, `signoff run` in both variants, and the project's own checks |
| `make -f flow/flow.mk plane-eco` | partition to its final routed database, ECO and GDS |
| `make -f flow/flow.mk plane-signoff` | full sign-off run of the partition (`plane-signoff-shift` for the shift variant) |
| `make -f flow/flow.mk top-eco` | top to its final routed database, threshold-voltage and buffer ECOs (with the shift-mode hold analysis), the threshold-voltage touch-up on the extracted result, and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
