# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

![mfp_top at placement, run 003](runs/top-3_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans at 1 GHz; scan stitching, clock trees, routing,
GDS and the full sign-off run are the open work (see Status).

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs and
`runs/*.rst` the records.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | placed setup WNS +89.4 ps (partition), +5.1 ps (top), ideal clocks | runs 002, 003 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 26,963 at first synthesis | run 001 |
| cells, top | about 18,000 | 29,505 with its 12 macros at first synthesis | run 001 |
| macros placed | 40 | 32 SRAMs and 8 register files | runs 002, 003 |
| partition utilization | 54% | 53.5% at placement | run 002 |
| top channels | at most 12 um | 11.87 and 11.90 um | run 003 |
| SLVT cells | at most 32% | 17.7% (partition), 0% (top) at placement | runs 002, 003 |
| hold buffers | under 8% of cell area | not measured on a final layout | |
| scan chains | 10 a partition, 6 top, balanced within 2% | not stitched yet | |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | not measured (no clock tree at the top) | |
| static IR drop | 0.4% partition, 2.0% top | not run | |
| sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and early checks | |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of both
levels, the self-checking bench (twelve runs, all passing on the RTL, with
mutants passing their bars), and both levels placed with positive setup slack
at the slow corner.

Open: scan stitching, the partition's clock tree with its SRAM clock pins
clocked early, routing and GDS of both levels, the top's clock tree and shift
stagger, power and IR, the full `signoff run` at both levels, the project's
own scan flush, four-state and flat-timing scripts. Every open item is listed
in `signoff/pending` once the full run has produced its figure.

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
| `make ci` | the landing checks (this is the test command) |
| `make -f flow/flow.mk plane-place` | partition from synthesis to placement |
| `make -f flow/flow.mk top-place` | top from synthesis to placement |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone.
