# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

The design is **not signed off**. The partition gives SIGNOFF PASS in both
variants (layout of run 012). The top, rebuilt in run 013, routes with no
violation, meets the IR limit on both rails in both workloads and passes the
structure, crossing, equivalence, LVS, DRC, grid, bench, coverage and
mutant checks, but gives SIGNOFF FAIL: hold in every mode (-369 ps at SS in
shift and capture, between the configuration copy's commit flops and the
ring node's synchronizer; -36 ps at FF in func), setup at the s_axis inputs
(-68 ps), port skew, slew at clock leaf buffers and the hold-buffer share
(14.0%). Each stands in `signoff/pending` with its figure. RTL freeze is
declared at commit 3d595fc (see the plan, section RTL freeze).

![mfp_top routed with its four partitions, run 013](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +16.0 ps (SS), hold +8.9 ps (FF) | run 012 layout, signed off again in run 013 |
| core clock, top | 1.0 GHz | sign-off setup -68.0 ps (SS, s_axis inputs); hold -36.4 ps (FF, func) and -369.4 ps (SS, shift) (**open**) | run 013 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,769 at synthesis | run 012 |
| cells, top | about 18,000 | 29,535 at synthesis, 40,868 in the final layout with 10,170 hold buffers (within the size limit) | run 013 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 013 |
| partition utilization | 54% | 53.8% in the final layout | run 012 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 377,854 checks) | run 013 |
| SLVT cells | at most 32% | 15.09% (partition), 0% (top) | runs 012, 013 |
| hold buffers | under 8% of cell area | 5.88% (partition), 14.01% (top, **open**), final layouts | runs 012, 013 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 013 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1212.2 to 1302.1 ps (SS), 1234.8 to 1277.4 ps (FF), routed top | run 013 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.254% at 25.2 mW; top 1.41% (VDD) and 1.56% (VSS) at 122.8 mW | runs 012, 013 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW; top 0.42% (VDD) and 0.50% (VSS) at 34.1 mW | runs 012, 013 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL | run 013 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels (frozen at 3d595fc), the self-checking bench (twelve runs, passing on
the RTL and on both levels' netlists), coverage and mutants, the four-state
reset simulation, the partition to SIGNOFF PASS in both variants, both
layouts to GDS with a timing ECO stage, the shift-workload variants of both
sign-off configurations, the top's grid (drop within 2.0% on both rails and
in both workloads), the scan flush through all 46 chains, the shift stagger,
channel, utilization and SLVT targets on the final layouts, and flat timing
inside the partitions and across every boundary (R18's 50 ps of capture
margin met).

Run 013 rebuilt the top and ran `signoff run` in full on both variants; the
record is `runs/013-grid-and-ring-tree.rst`. Open, each in `signoff/pending`
with its figure:

- top hold in the scan modes: the ring tree is now delayed to the
  configuration copy's gated registers, which leaves it about 300 ps behind
  the ungated commit flops, so the acknowledge path into the ring node's
  synchronizer misses by 369 ps at SS (20 endpoints);
- top hold at FF in func and bist (-36.4 ps, s_axis inputs into the ingress
  registers) and at SS on two clk to ring_clk scan hops (-50 ps);
- top setup at the s_axis inputs (-68 ps), where the 20 ps hold margin put
  hold buffers on the input paths;
- port skew (110 ps at SS against 50): the delay chains put on the early port
  registers overshoot;
- slew at the inputs of clock leaf buffers (up to 460 ps at FF) and on one
  broadcast net;
- hold buffers at 14.01% of the top's cell area, about 4,000 of them on scan
  inputs;
- the clk to ring_clk scan hops in func and bist, which the crossing check
  calls unbounded; listed as a fault of the command after run 012, but run
  013 times a hold path through an SI pin between these clocks, so the bound
  is to be written again;
- the top's gate-level runs from a random start and the levels check, which
  need a full top sign-off run on commit 3d595fc (its gate-level check alone
  passes 24 of 24 on the run 013 layout);
- flat timing of the top's own paths, which miss as in sign-off.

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
logic in the scan modes is set by the ring tree's balancing alone.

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
