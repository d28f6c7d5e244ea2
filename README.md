# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

The design is **not signed off**. The partition gives SIGNOFF PASS in both
variants (run 012, 27 checks passed). The top, rebuilt in run 012 with the
new partition, routes with no violation and passes the structure, crossing,
equivalence, LVS, grid, bench, gate-level and coverage checks, but gives
SIGNOFF FAIL: VSS drop 3.55% against 2.0% (VDD passes), hold in every mode
(-21.0 ps at FF in func, -100 ps at SS in shift), setup at seven s_axis
inputs (-29.4 ps), slew at the new BIST start registers and on broadcast
nets. Each stands in `signoff/pending` with its figure. RTL freeze is not
declared.

![mfp_top routed with its four partitions, run 012](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +16.0 ps (SS), hold +8.9 ps (FF) | run 012 |
| core clock, top | 1.0 GHz | sign-off setup -29.4 ps (SS, seven s_axis inputs); hold -21.0 ps (FF, func) and -100 ps (SS, shift) (**open**) | run 012 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,769 at synthesis | run 012 |
| cells, top | about 18,000 | 29,528 at synthesis, 31,929 in the final layout (64% over the estimate, within the size limit) | run 011 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 011 |
| partition utilization | 54% | 53.8% in the final layout | run 012 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top) | run 011 |
| SLVT cells | at most 32% | 15.09% (partition), 0% (top) | run 012 |
| hold buffers | under 8% of cell area | 5.88% (partition), 8.35% (top, **open**), final layouts | run 012 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 011 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1212.1 to 1303.3 ps (SS), 1234.2 to 1278.0 ps (FF), routed top | run 012 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.254% at 25.2 mW; top VDD within 2.0%, VSS 3.55% (**open**) | run 012 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW; top 0.40% (VDD) and 0.92% (VSS) | run 012 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL | run 012 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels, the self-checking bench (twelve runs, passing on the RTL and on both
levels' netlists), coverage and mutants, the four-state reset simulation,
the partition to SIGNOFF PASS in both variants, both layouts to GDS with a
timing ECO stage, the shift-workload variants of both sign-off
configurations, the bump feed points of the top
(`signoff/mfp_top.bumps.toml`), the scan flush through the partition's ten
chains, the shift stagger, channel, utilization and SLVT targets on the
final layouts.

Run 012 rebuilt both levels and ran `signoff run` in full on each level and
variant; the run record is `runs/012-closure-pass.rst`. The top's run was
gives SIGNOFF FAIL (20 checks passed); the pending list was brought up to
date from its results, including the stale rows that it named (the M5
routing and DRC spot is gone).

Open, each in `signoff/pending` with its figure:

- top: VSS drop 3.55% against 2.0% (pdngen keeps only one of the three VSS
  straps asked for under each bump row and column), hold at FF in func and
  bist (-21.0 ps) and in the scan modes between the ring node and the
  configuration copy (-100 ps at SS), setup at seven s_axis inputs
  (-29.4 ps), slew at the new BIST start registers and on broadcast nets,
  port skew (106 ps at SS against 50, the configuration copy against the
  sequencer's output registers), hold buffers at 8.35% of the cell area;
- the clk to ring_clk scan hops in func and bist, listed with a 'tool:'
  reason: the crossing check calls them unbounded, while the bound written
  for them matched no timed path and failed the exceptions check, so it was
  taken out after run 012;
- flat timing (`make flat-timing`, run 012 files, constraints as now):
  hold inside the partitions +8.9 ps at FF, as alone, and R18's 50 ps
  boundary margin met (+153.8 ps), but boundary hold misses by 1.7 ps at FF
  and 0.3 ps in the scan modes, and the top's own misses show as in
  sign-off;
- the top's scan flush on the run 012 netlists was still building when this
  was written (it passed on run 011's);
- RTL freeze.

Known weaknesses: partition mutants that survive because the behaviour they
change is not visible at the ports as the specification stands (an SRAM
enable in test mode, a partial frame's sof, the BIST status reset, the tap
read's reset), top survivors in the BIST drain; raising test_mode gives the
flops of partitions 2 and 3 one clock edge, since the cleared counter holds
their shift clocks high (harmless for shift, to be known for ATPG set-up);
the scan flush is a zero-delay connectivity and phase check, not a timing
check; the flow repairs hold against the functional clocks only, and in the
flow the ring_clk tree is unrelated to the clk tree, so hold between the
ring node and the configuration copy in the scan modes is not repaired.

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
