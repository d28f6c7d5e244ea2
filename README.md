# Treviso-MFP

Treviso-MFP is the focal-plane splitter of a multifocal AR display
controller, in ASAP7 at 1.0 GHz. It takes an RGB-D AXI4-Stream of two pixels a
beat, splits each pixel between the two focal planes nearest its depth, warps
each of four plane images by its own affine pose correction and magnification,
filters bilinearly and sends the four images out on one time-multiplexed
AXI4-Stream. It is one top level, `mfp_top`, holding four copies of one
hardened partition, `mfp_plane`, with 40 SRAM macros in all.

The design is **not signed off**. The partition gives SIGNOFF PASS in both
variants, rebuilt from an empty build folder in run 014. The top, rebuilt
from the clock-tree stage in run 015, routes with no violation, meets the IR
limit on both rails in both workloads and passes the gate-level, levels,
structure, crossing, exception, equivalence, LVS, DRC, grid, bench, coverage
and mutant checks, but gives SIGNOFF FAIL: setup at SS in func and bist
(-75.8 ps, a scan input's crossing bound into the ring node that counts the
clock tree's latency; -9.2 ps at the s_axis inputs), hold at FF in shift and
capture (-8.3 ps, 3 endpoints) and slew on one pin at SS (322 ps against
320). Each stands in `signoff/pending` with its figure. RTL freeze is
declared at commit 3d595fc (see the plan, section RTL freeze).

![mfp_top routed with its four partitions, run 015](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +24.4 ps (SS), hold +7.2 ps (FF) | run 014 |
| core clock, top | 1.0 GHz | sign-off setup -75.8 ps (SS, a scan input's crossing bound into the ring node; -9.2 ps at the s_axis inputs); hold passes in func and bist, -8.3 ps (FF, shift and capture) (**open**) | run 015 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,758 at synthesis | run 014 |
| cells, top | about 18,000 | 29,535 at synthesis, 4,630 hold buffers in the final layout (within the size limit) | run 015 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 014 |
| partition utilization | 54% | 53.6% in the final layout | run 014 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 374,480 checks) | run 015 |
| SLVT cells | at most 32% | 15.39% (partition), 0% (top) | run 014 |
| hold buffers | under 8% of cell area | 5.18% (partition, run 014), 6.87% (top, run 015), final layouts | runs 014, 015 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 015 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1168.3 to 1310.2 ps (SS), 1220.2 to 1269.6 ps (FF), routed top | run 015 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.239% at 25.2 mW (run 014); top 1.41% (VDD) and 1.56% (VSS) at 121.9 mW (run 015) | runs 014, 015 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW (run 014); top 0.41% (VDD) and 0.42% (VSS) at 33.6 mW (run 015) | runs 014, 015 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (run 014); top SIGNOFF FAIL, 26 checks passed (run 015) | runs 014, 015 |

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

Run 015 rebuilt the top from the clock-tree stage, with clones of the
drivers of slow tree nets, the ring mux's phase-0 wire repeated before the
ring tree is balanced, and a buffer ECO on the routed database that also
repairs hold in shift mode, which the flow's own constraints leave out. It
ran `signoff run` in full on the top's two variants; the record is
`runs/015-tree-clones-and-scan-hold-eco.rst`. The partition's run 014
layout, views and sign-off stand. Open, each in `signoff/pending` with its
figure:

- top setup at SS in func and bist (-75.8 ps, 26 endpoints): the crossing
  bound on a scan input that feeds a ring_clk register counts from the clk
  register nearest the mean, 587 ps into the tree, and leaves 413 ps for
  469 ps of wire from scan_in[5] to the ring node; the bound needs a new
  form and the top a rebuild. Also s_axis_tvalid (-9.2 ps) and
  m_axis_tready (-7.6 ps);
- top hold at FF in shift and capture (-8.3 ps, 3 endpoints, the
  acknowledge into the ring node's synchronizer): the ECO counts its hold
  buffers at 15 ps at FF, and in a row they gave about 12 ps each;
- slew at SS on one pin (322.3 ps against 320), behind a buffer that the
  ECO's slew repair added;
- flat timing: the top's own paths as above, and hold -4.5 ps at FF in func
  and bist on an s_axis input that sign-off passes.

Closed in run 015: hold in func and bist, hold in the scan modes at SS and
TT, port skew, slew at TT and FF and at the clock leaf buffers, the top's
hold-buffer share (6.87%), and boundary hold in flat timing at FF in the
scan modes.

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
| `make -f flow/flow.mk top-eco` | top to its final routed database, threshold-voltage and buffer ECOs (with the shift-mode hold analysis) and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
