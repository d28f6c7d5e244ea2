# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

![mfp_plane routed after its ECO, run 009](runs/plane-6_final.png)

The design is **not signed off**. The partition is routed to GDS and passes
every sign-off check but one (run 009): `signoff run` gives SIGNOFF OPEN for
both its functional and its shift variant (27 and 26 checks passed), with the clock slew of one port
flop (72.2 ps against 60 ps at TT) on the pending list. The top is placed and
has a clock tree, but its global routing overflowed at the east edge of
partition 0 and the channel crossing (run 010), so it has no route, no GDS and
no sign-off run; its clock tree database is in `runs/top-4_cts.png`. The open
items are in `signoff/pending` and under Status.

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +15.6 ps (SS), hold +1.6 ps (FF), final layout | run 009 |
| core clock, top | 1.0 GHz | placed setup WNS -120.6 ps on 57 broadcast paths; not routed (**open**) | run 010 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,773 at synthesis, 30,270 placed | run 009 |
| cells, top | about 18,000 | 29,505 with its 12 macros at first synthesis (64% over the estimate, within the size limit) | run 001 |
| macros placed | 40 | 32 SRAMs and 8 register files | runs 009, 010 |
| partition utilization | 54% | 53.3% in the final layout | run 009 |
| top channels | at most 12 um | within 12 um (floorplan check at placement) | run 010 |
| SLVT cells | at most 32% | 16.56% (partition, final), 0% (top, placed) | runs 009, 010 |
| hold buffers | under 8% of cell area | 4.11% (partition, final); 2.91% (top, clock tree database) | runs 009, 010 |
| scan chains | 10 a partition, 6 top, balanced within 2% | partition 10 of 411 and 412 flops, flushed on the final netlist; top 6 at placement | runs 009, 010 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1132.3 to 1339.7 ps (SS), 1191.4 to 1291.7 ps (FF) at the partition clock pins of the top's clock tree database; not on a routed top | run 010 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.255% at 25.3 mW; top not run (**open**) | run 009 |
| static IR drop, shift | as functional | partition 0.088% at 6.5 mW; top not run (**open**) | run 009 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (clock slew of one pin); top not run | run 009 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels, the self-checking bench (twelve runs, all passing on the RTL and, at
the partition, on its netlists), coverage (partition 100% of lines, 99.4% of
branches) and mutants (partition 27 of 30, top 29 of 30), the four-state reset
simulation, the partition's layout and sign-off but for one clock pin, the
shift-workload variants of both sign-off configurations, a timing ECO stage
on the routed database, the scan flush simulation and the flat timing check
(both run on the partition; the top has no final netlist yet).

Open, each in `signoff/pending` with its figure:

- the partition's clock slew at one port flop, `bist_mode_in`, which sits at
  the south pins at the end of a long leaf wire;
- the top's global routing, which overflowed where partition 0's east-edge
  pins are grouped and where the two channels cross, and everything after it:
  route, GDS, bump sources, its sign-off runs in both variants, the shift
  stagger and hold-buffer share on the final top, flat timing and the top's
  scan flush;
- RTL freeze, which waits for the top's route.

Known weaknesses: partition mutants that survive because the behaviour they
change is not visible at the ports as the specification stands (an SRAM
enable in test mode, a partial frame's sof, the BIST status reset, the tap
read's reset), top survivors in the BIST drain; raising test_mode gives the
flops of partitions 2 and 3 one clock edge, since the cleared counter holds
their shift clocks high (harmless for shift, to be known for ATPG set-up);
the scan flush is a zero-delay connectivity and phase check, not a timing
check; the top's broadcast path from the skid buffer to the west bc_data
registers misses setup at placement; `make lint` stops on nine PROCASSINIT
warnings, one for the assertion enable flag in each module that has
assertions.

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
