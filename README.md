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
from synthesis in run 016, routes with no violation, meets the IR limit on
both rails in both workloads and passes 27 of the sign-off checks, among
them gate-level, levels, clocks, crossing, exception, equivalence, LVS,
DRC, grid, bench, coverage and mutants. Two misses are left, each in
`signoff/pending` with its figure: setup at SS in func and bist (-2.0 ps on
16 endpoints, m_axis_tready into the sequencer's output registers) and hold
at FF in shift and capture (-0.19 ps, one ring input). Its full run gave
SIGNOFF FAIL only because run 015's pending slew rows had nothing left under
them; with the rewritten list, slack gives OPEN and electrical PASS (run 016
record). RTL freeze is declared at commit 3d595fc (see the plan, section RTL
freeze).

![mfp_top routed with its four partitions, run 016](runs/top-6_final.png)

## Targets and results

Figures are from the runs named; `runs/runs.csv` is the table of runs,
`runs/*.rst` the records and `runs/signoff.csv` the figures that the sign-off
command recorded.

| Target | Required | Measured | From |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup slack +24.4 ps (SS), hold +7.2 ps (FF) | run 014 |
| core clock, top | 1.0 GHz | sign-off setup -2.0 ps (SS, func and bist, m_axis_tready, 16 endpoints); hold passes in func and bist, -0.19 ps (FF, shift and capture, one endpoint) (**open**) | run 016 |
| band row, four planes | at most 96 cycles | 96.00 | bench, test=workload |
| band fill | at most 10,000 cycles | 1 | bench, test=workload |
| cells, partition | about 27,000 | 27,758 at synthesis | run 014 |
| cells, top | about 18,000 | 29,535 at synthesis, 4,650 hold buffers in the final layout (within the size limit) | run 016 |
| macros placed | 40 | 32 SRAMs and 8 register files | run 014 |
| partition utilization | 54% | 53.6% in the final layout | run 014 |
| top channels | at most 12 um | within 12 um (floorplan check on the final top, 374,468 checks) | run 016 |
| SLVT cells | at most 32% | 15.39% (partition), 0% (top) | run 014 |
| hold buffers | under 8% of cell area | 5.18% (partition, run 014), 6.90% (top, run 016), final layouts | runs 014, 016 |
| scan chains | 10 a partition, 6 top, balanced within 2% | 10 and 6, flushed through all 46 chains on the final netlists from the four counter states | run 016 |
| shift stagger | 1.25 ns +/- 150 ps at SS and FF | 1167.8 to 1310.0 ps (SS), 1219.7 to 1270.0 ps (FF), routed top | run 016 |
| static IR drop, functional | 0.4% partition, 2.0% top | partition 0.239% at 25.2 mW (run 014); top 1.41% (VDD) and 1.56% (VSS) at 121.9 mW (run 016) | runs 014, 016 |
| static IR drop, shift | as functional | partition 0.062% at 6.5 mW (run 014); top 0.41% (VDD) and 0.42% (VSS) at 33.6 mW (run 016) | runs 014, 016 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (run 014); top SIGNOFF FAIL, 27 checks passed, slack open with the rewritten list (run 016) | runs 014, 016 |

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
10 ps over in the flow, and the buffer ECO aims 25 ps over, counts its
shift-mode hold buffers at 25 ps (SS) and 11 ps (FF) and repairs slew with
no buffer weaker than BUFx4. It ran `signoff run` in full on the top's two
variants; the record is `runs/016-scan-port-reference-and-eco-margins.rst`.
The partition's run 014 layout, views and sign-off stand. Open, each in
`signoff/pending` with its figure:

- top setup at SS in func and bist (-2.0 ps, 16 endpoints, 11.8 ps in all):
  m_axis_tready into the sequencer's output registers. The buffer ECO had
  the path at 31 ps or more before routing its new nets. Routed, a session
  with both corners loaded (as the ECO's) reads it at +8.5 ps, one with the
  slow corner alone (as sign-off) at -2.0 ps, in the flow's constraints and
  in func alike; the ECO's new nets carry no parasitics in its session (it
  reads the routed SPEF and estimates none), the likely cause of the rest,
  not confirmed. A threshold-voltage touch-up after routing (42be9b4) gave
  +9.5 ps on a copy of this layout;
- top hold at FF in shift and capture (-0.19 ps, ring_in_data[11] into the
  ring node): its four ECO hold buffers gave about 8.5 ps each against the
  11 ps counted;
- flat timing: the top's own paths miss (setup -0.6 ps at SS in func and
  bist, hold -11.1 ps at FF in shift and capture, the two paths above; hold
  -2.7 ps at FF in func and bist on s_axis_tvalid, which sign-off passes at
  +6.3 ps); inside the partitions and across every boundary it passes.

Closed in run 016: the scan input's setup into the ring node (-75.8 ps in
run 015), setup at the s_axis inputs, hold at FF in shift and capture on
the acknowledge synchronizer, slew at SS (no pin over 320 ps, worst
305.7 ps), with everything closed in run 015 still passing (hold in func
and bist and at SS and TT in the scan modes, port skew, clock slew,
hold-buffer share 6.90%).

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
| `make -f flow/flow.mk top-eco` | top to its final routed database, threshold-voltage and buffer ECOs (with the shift-mode hold analysis) and GDS |
| `make -f flow/flow.mk flat-timing` | flat timing of the top with the four partitions |

`build/` holds every result. It is best made a link to a cache folder; the
flow rebuilds from the committed files alone, and a stage runs again when the
content of its inputs changes.
