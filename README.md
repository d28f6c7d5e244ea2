# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

![mfp_plane routed, run 007](runs/plane-6_final.png)

The design is **not signed off**. The partition is routed to GDS and has had
its first full sign-off run (SIGNOFF FAIL, run 007); the top is placed and has
had a clock-tree trial only (run 008). The open items are in `signoff/pending`
and under Status. The top at placement is in `runs/top-3_place.png`.

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs and
`runs/*.rst` the records.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +14.8 ps, hold +2.3 ps, final layout | run 007 |
| core clock, top | 1.0 GHz | placed setup WNS +5.1 ps with ideal clocks; not routed | run 003 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 26,963 at first synthesis | run 001 |
| cells, top | about 18,000 | 29,505 with its 12 macros at first synthesis (64% over the estimate, within the size limit) | run 001 |
| macros placed | 40 | 32 SRAMs and 8 register files | runs 002, 003 |
| partition utilization | 54% | 55.3% in the final layout (**missed**) | run 007 |
| top channels | at most 12 um | 11.87 and 11.90 um | run 003 |
| SLVT cells | at most 32% | 16.8% (partition, final), 0% (top, placed) | runs 007, 003 |
| hold buffers | under 8% of cell area | 2.9% (partition, final); 9.3% in the top's clock-tree trial (**missed**) | runs 007, 008 |
| scan chains | 10 a partition, 6 top, balanced within 2% | partition 10 of 411 and 412 flops; top 6 of 796 and 797 at placement | runs 007, 008 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | top trial: 1045.7 and 1410.5 ps on two pairs at SS (**missed**); FF within | run 008 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.79% VDD, 0.68% VSS (**missed**); top not run | run 007 |
| static IR drop, shift | as functional | not run | |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF FAIL (21 checks pass; coverage, mutants, rtl, ir, clocks, electrical, record fail); top not run | run 007 |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels, the self-checking bench (twelve runs, all passing on the RTL; at the
top, coverage 100% of lines and 99.8% of branches, mutants over their bars),
the four-state reset simulation, both levels placed on their floorplans at
1 GHz, and the partition routed to GDS with no router or deck violation and
positive setup and hold slack at sign-off.

Open, each in `signoff/pending` with its figure:

- the partition's sign-off misses: static IR drop (its grid is too thin), clock
  slew at TT on seven flops behind clock gates, unbuffered scan_out ports,
  31 registers that the rtl check finds different from the RTL (not traced),
  coverage and mutants as seen from the partition, and the record;
- the top's clock tree (shift stagger at SS, hold buffers), routing, GDS,
  bumps as power sources, and its full sign-off run;
- the project's own scan flush simulation and flat timing across the levels,
  and the shift-workload IR configuration at both levels.

Known weaknesses: mutants that survive in the BIST drain and element logic
and in two sequencer details, which no port-level test shows as the
specification stands (run v01 and the bench's record); the capture-mode part
of test=shift has not been run on a netlist; RTL freeze has not been declared.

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
| `make function` | bench and mutants through `signoff` |
| `make four-state` | four-state reset simulation in Icarus, and its failing case |
| `make ci` | the landing checks (this is the test command) |
| `make -f flow/flow.mk plane-place` | partition from synthesis to placement |
| `make -f flow/flow.mk plane-final` | partition to its final routed database and GDS |
| `make -f flow/flow.mk plane-signoff` | full sign-off run of the partition |
| `make -f flow/flow.mk top-place` | top from synthesis to placement |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes. `make signoff`, which is to rebuild every level
to GDS and run the sign-off command and the project's own scripts, does not
exist yet.
