# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

The design is **not signed off**. The partition gives SIGNOFF PASS in both
variants, rebuilt from an empty build folder in run 014. The top, rebuilt in
run 014, routes with no violation, meets the IR limit on both rails in both
workloads and passes the gate-level, levels, structure, crossing,
equivalence, LVS, DRC, grid, bench, coverage and mutant checks, but gives
SIGNOFF FAIL: hold in the scan modes (-170 ps at SS, from the configuration
copy's acknowledge flop into the ring node's synchronizer), setup at the
s_axis inputs (-30.9 ps at SS), hold on 19 scan hops at FF (-4.9 ps), port
skew at FF (54.3 ps against 50), slew in the west column and the hold-buffer
share (8.11%). Each stands in `signoff/pending` with its figure. RTL freeze
is declared at commit 3d595fc (see the plan, section RTL freeze).

![mfp_top routed with its four partitions, run 014](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +24.4 ps (SS), hold +7.2 ps (FF) | run 014 |
| core clock, top | 1.0 GHz | sign-off setup -30.9 ps (SS, s_axis inputs); hold -4.9 ps (FF, func) and -170.2 ps (SS, shift) (**open**) | run 014 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,758 at synthesis | run 014 |
| cells, top | about 18,000 | 29,547 at synthesis, 5,518 hold buffers in the final layout (within the size limit) | run 014 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 014 |
| partition utilization | 54% | 53.6% in the final layout | run 014 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 374,930 checks) | run 014 |
| SLVT cells | at most 32% | 15.39% (partition), 0% (top) | run 014 |
| hold buffers | under 8% of cell area | 5.18% (partition), 8.11% (top, **open**), final layouts | run 014 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 014 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1171.3 to 1308.5 ps (SS), 1221.3 to 1273.4 ps (FF), routed top | run 014 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.239% at 25.2 mW; top 1.42% (VDD) and 1.56% (VSS) at 122.1 mW | run 014 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW; top 0.41% (VDD) and 0.42% (VSS) at 33.7 mW | run 014 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL | run 014 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels (frozen at 3d595fc), the self-checking bench (twelve runs, passing on
the RTL and on both levels' netlists), coverage and mutants, the four-state
reset simulation, the partition to SIGNOFF PASS in both variants, both
layouts to GDS with a timing ECO stage, the shift-workload variants of both
sign-off configurations, the top's grid (drop within 2.0% on both rails and
in both workloads), the scan flush through all 46 chains, the shift stagger,
channel, utilization and SLVT targets on the final layouts, and flat timing
inside the partitions and across the boundaries in func and bist and at SS
in the scan modes (R18's 50 ps of capture margin met).

Run 014 rebuilt both levels from an empty build folder and ran
`signoff run` in full on the top's two variants and the partition's; the
record is `runs/014-tree-and-hold-repair.rst`. Open, each in
`signoff/pending` with its figure:

- top hold in the scan modes (-170.2 ps at SS, 17 endpoints): the ring
  mux's phase-0 input is reached through two repeaters about 190 ps after
  the core mux's, and the ring tree was balanced at placement estimates
  without them;
- top setup at the s_axis inputs (-30.9 ps at SS, 33 endpoints);
- top hold at FF in func and bist on 19 scan hops (-4.9 ps);
- port skew at FF (54.3 ps against 50; SS and TT pass);
- slew in the west column (26 pins at SS, worst 443 ps on a broadcast net)
  and at the inputs of the clock leaf buffers there;
- hold buffers at 8.11% of the top's cell area;
- flat timing: the top's own paths as above, and boundary hold at FF in the
  scan modes (-10.3 ps, scan_in[43] into u_plane3).

The scan-hop bound between clk and ring_clk in func and bist is now written
to the SI pins as endpoints, and a scan input that feeds a ring_clk register
gets the same bound. On the run 014 layout, `signoff run --only
exceptions,constrained` with these constraints passes; the full sign-off
run was made with the earlier form, in which two exceptions matched no path
and the crossing check called one path into the ring node unbounded.

Known weaknesses: partition mutants that survive because the behaviour they
change is not visible at the ports as the specification stands (an SRAM
enable in test mode, a partial frame's sof, the BIST status reset, the tap
read's reset), and top survivor 100 (an SRAM BIST address bit while the SRAM
is idle, shown unobservable by reading the RTL, not by a proof); raising
test_mode gives the flops of partitions 2 and 3 one clock edge, since the
cleared counter holds their shift clocks high (harmless for shift, to be
known for ATPG set-up); the scan flush is a zero-delay connectivity and
phase check, not a timing check; the flow repairs hold against the
functional clocks only, so hold between the ring node and the configuration
logic in the scan modes is set by the ring tree's balancing alone. With
shift_clk0 timed in the flow, the flow's timer put 165 ps between the early
and late arrivals at the shift-clock counter's output and credited no
reconvergence pessimism there, which sign-off's timer does (30 ps); the
cause was not found (run 014).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification: plan, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `plane/` partition, `top/` top |
| `macros/` | behavioural models of the two macros with their LEF pin names |
| `model/` | reference model of the pixel function |
| `tb/` | self-checking top-level bench and its runner |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configuration and the team's floorplan, grid, scan and repair hooks |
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
| `make -f flow/flow.mk top-eco` | top to its final routed database, ECO and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
