Integration notes
=================

``mfp_top`` is a hard block of 460.5 x 307 um in ASAP7, with its long side
east-west. It holds four placed copies of the partition ``mfp_plane`` in a
2 x 2 grid, eight register files in an east column and the top's own logic in
a west column and the channels. It runs at 1.0 GHz and is signed off at SS
(0.63 V, 100 C) for setup and at SS and FF for hold. The behaviour at the
ports is defined in the interface specification, and the floorplan, clocks
and budgets are derived in the design plan. Measured figures on this page
come from run 025, the build of commit 459af8b with both levels laid out
again after the warp's tap-reuse mend, unless another run is named. That
build changes the partition's warp logic and both layouts from release 1.1
(run 024) and nothing at the ports of either level.

Outline and keep-out
--------------------

The die is 460.5 x 307 um and the core 2.16 to 458.298 um by 2.16 to
304.83 um. The partitions, 150.984 x 133.92 um each and all in orientation
R0, have their lower left corners at (42.144, 12.96) for ``u_plane0``,
(42.144, 158.784) for ``u_plane1``, (205.008, 12.96) for ``u_plane2`` and
(205.008, 158.784) for ``u_plane3``.

The 70 x 70 um corner at the north-east (x 390.5 to 460.5 um, y 237 to
307 um) is kept out for the display PHY's PLL, which is placed there on its
own supply. The block holds a hard placement blockage and routing
obstructions on M1 to M9 over it and has no cells, routing, straps or bumps
there.

Signals are routed on M2 to M7 at the top and on M2 to M6 inside the
partitions. M8 and M9 carry power only.

Pins
----

The signal pins of the top are on the west, east and south edges. Pins on the
west and east edges are on M4 (0.084 x 0.024 um), those on the south edge on
M5 (0.024 x 0.084 um). Neighbours within a group are 0.096 um apart, apart
from one gap of 9.3 um in the clock group. The north edge has no pin. The
exact positions are in the LEF abstract. The region column gives the part of
the edge that the pin script allows, within which a later layout may move
the pins.

=====  =====  ==========================================================  =====  ==================  ==================
Edge   Layer  Ports                                                       Pins   Placed, um          Region, um
=====  =====  ==========================================================  =====  ==================  ==================
west   M4     s_axis_tdata[91:0], s_axis_tvalid, s_axis_tuser,            95     y 152.65 to 161.68  whole edge
              s_axis_tready
west   M4     s_axis_tdata[95:92], s_axis_tlast (not used by the design)  5      y 305.77 to 306.16  whole edge
east   M4     m_axis_tdata[127:0], m_axis_tdest[1:0], m_axis_tvalid,      134    y 141.52 to 154.28  y 0 to 232
              m_axis_tlast, m_axis_tuser, m_axis_tready
south  M5     rst_n, ring_clk, ring_rst_n, ring_in_data[15:0],            37     x 38.50 to 41.96    x 2 to 42
              ring_in_valid, ring_out_data[15:0], ring_out_valid
south  M5     clk, test_clk, test_mode, scan_en, bist_mode, bist_start,   8      x 194.11 to 204.02  x 194.1 to 204.1
              bist_done, bist_fail
south  M5     scan_in[45:0], scan_out[45:0]                               92     x 380.56 to 389.29  x 380.5 to 458.5
=====  =====  ==========================================================  =====  ==================  ==================

The clock, test and BIST pins face the south end of the centre channel, where
the shift-clock counter and the partition clock muxes stand. The supply pins
are the block's M9 straps, 27 of each rail (see Supplies and bumps).

The partition's pins are on M4 on its west and east edges and on M5 on its
south edge, where the partition's pin script fixes them:

=====  =====  ==================================================  =====  ====================================
Edge   Layer  Ports                                               Pins   Position, um
=====  =====  ==================================================  =====  ====================================
west   M4     bc_valid, bc_cfg, bc_sof, bc_eol, bc_data[75:0]      80     y 18.01 to 63.52, 0.576 apart
east   M4     bc_ready, cr_return, px_valid, px_sof, px_data       34     y 18.01 to 56.03, 1.152 apart
south  M5     clk, rst_n, scan_in, scan_out, scan_en, test_mode,   28     x 65.58 to 76.24
              bist_mode, bist_start, bist_done, bist_fail
=====  =====  ==================================================  =====  ====================================

Its VDD and VSS pins are its 24 M6 straps of each rail, 0.288 um wide and
146.664 um long, which the top's M7 straps land on.

Supplies and bumps
------------------

The block has one supply, VDD, and one ground, VSS, at 0.63 V in the slow
corner. The chip's VDD and VSS bumps sit on a 50 um checkerboard over the
block and feed its M9 straps directly. Bump sites are centred at x =
26.66 + 50i um (i = 0 to 8) and y = 26.66 + 50j um (j = 0 to 5). A site
carries VDD where i + j is even and VSS where it is odd. The site at
(426.66, 276.66) lies in the keep-out and takes no bump, which leaves 27 VDD
and 26 VSS bumps. Each 16 um pad covers a group of six straps on M8 and on
M9, three of each rail, that alternate across it. The sign-off IR analysis
feeds every bump at five points on each of its own rail's three M9 straps,
and the bump list that it reads is ``signoff/mfp_top.bumps.toml``.

=======  ===========  =========================  ============  ========================================
Layer    Direction    Width, um                  Pitch, um     Extent
=======  ===========  =========================  ============  ========================================
M1, M2   east-west    0.018                      0.54          rails of the top's own rows
M5       north-south  0.12, pair 0.072 apart     5.4           top's own regions and channels
M6       east-west    0.288, pair 0.096 apart    5.4           top's own regions and channels
M7       north-south  0.544, pair 0.544 apart    5.4           whole block, onto the partitions' M6
M8       east-west    1.8, six a group,          50 (groups)   six rows across the full width, the
                      1.2 apart                                north row stopping at x 387.9
M9       north-south  1.8, six a group,          50 (groups)   nine columns over the full height,
                      1.2 apart                                the east column stopping at y 236.0
=======  ===========  =========================  ============  ========================================

The register files' M4 supply pins connect to the M5 straps above them.

Inside each partition the grid has M1 and M2 rails, M5 straps every 2.16 um
and M6 straps every 5.4 um. The SRAMs' M4 supply pins connect to the M5
straps that run over them.

The static drop at the workload power is within its share at both levels.
The page Static IR drop of release 1.0 (run 020) gives the worst points,
reports and drop maps, with the same grid and, in func, a top drop within
0.01% of run 025's.

=========  ========  ========  =========  =========  =======
Level      Workload  Power     VDD drop   VSS drop   Limit
=========  ========  ========  =========  =========  =======
mfp_top    func      120.9 mW  1.354%     1.560%     2.0%
mfp_top    shift     33.5 mW   0.352%     0.464%     2.0%
mfp_plane  func      25.2 mW   0.186%     0.174%     0.4%
mfp_plane  shift     6.6 mW    0.067%     0.073%     0.4%
=========  ========  ========  =========  =========  =======

The drops of the two levels add, to 1.54% on VDD and 1.73% on VSS in func.
The requirement of 3% at 1.25 times the workload power leaves 2.4% at the
measured power. The package and the chip's supply network above the bumps
are not part of these figures.

Clocks
------

========  =========  ================  ==============================================
Pin       Frequency  Uncertainty,      Notes
                     setup / hold
========  =========  ================  ==============================================
clk       1.0 GHz    30 / 10 ps        core clock, functional and BIST modes
ring_clk  100 MHz    300 / 10 ps       asynchronous to clk, may be slower but never
                                       faster
test_clk  800 MHz    150 / 10 ps       from the chip's test controller, test modes
                                       only
========  =========  ================  ==============================================

The uncertainties are those of the block's constraints and must cover the
chip's jitter. In the test modes a two-bit Johnson counter on test_clk makes
four shift clocks of 200 MHz, shift_clk0 to shift_clk3, 1.25 ns apart. The
partitions' clock pins are delayed so that the clock reaches their registers
at the mean arrival of the top's own registers. The sign-off clock check
read these mean arrivals at the top's registers:

==========  =========  =========  =========
Clock       SS         TT         FF
==========  =========  =========  =========
clk         542 ps     414 ps     343 ps
ring_clk    361 ps     263 ps     208 ps
shift_clk0  652 ps     490 ps     399 ps
==========  =========  =========  =========

The port registers stay within 50 ps of the clk mean (18.8 ps at most, at FF).

Port budgets
------------

Every budget is an input or output delay outside the block, given against
one reference for each clock. The reference is the clock pin of the one
register of the top whose arrival lies nearest the mean clock arrival of the
top's own registers. Each register's arrival is taken midway between its
early and late clock latency, and the mean is taken for each corner over
every register that the clock reaches. The register chosen is the one, among
those that the clock reaches uninverted, whose largest distance from the mean
over the loaded corners is smallest. Clock
gates are not counted, and neither are macros, so in sign-off, where each
partition is read as a macro from its own views, the partitions' registers
are left out. The delay is set with that register's clock pin as its
reference pin. The budgets therefore assume that the chip clocks its own
registers at these ports at the same time as that register, that is at the
mean arrival given under Clocks. Before the clock tree is built the ports
count from the ideal clock edge.

========================================  =============  ==========  ==========  ==========================
Ports                                     Modes          Input, max  Output,     Reference
                                                                     max
========================================  =============  ==========  ==========  ==========================
s_axis_tdata, s_axis_tvalid,              func, bist     450 ps                  clk, top's mean
s_axis_tlast, s_axis_tuser
m_axis_tready                             func, bist     500 ps                  clk, top's mean
s_axis_tready                             func, bist                 450 ps      clk, top's mean
m_axis_tdata, m_axis_tdest,               func, bist                 500 ps      clk, top's mean
m_axis_tvalid, m_axis_tlast,
m_axis_tuser, bist_done, bist_fail
ring_in_*, ring_out_*                     every mode     4.0 ns      4.0 ns      ring_clk, top's mean
                                                                                 (shift_clk0 in scan modes)
video and BIST status ports               shift,         2.0 ns      2.0 ns      shift_clk0, top's mean
                                          capture
scan_in, scan_out of chains 0 to 15       shift,         2.0 ns      2.0 ns      shift_clk0, top's mean
                                          capture
scan_in, scan_out of partition p's        shift,         2.0 ns      2.0 ns      shift_clk p at
chains, p = 1 to 3                        capture                                ``u_plane<p>/clk``
========================================  =============  ==========  ==========  ==========================

Every minimum delay is 0. Inputs are timed as driven by a BUFx4_ASAP7_75t_R
and outputs with a 5 fF load. In func and bist the scan ports are false
paths, because scan_en is held low and nothing samples scan_out. rst_n, ring_rst_n and bist_start
are asynchronous and have a maximum delay of 1.0 ns to their synchronizers
and no hold check. scan_en, test_mode and bist_mode are static and are timed
by case analysis. Every output leaves a register.

The shift clocks of partitions 1 to 3 clock no register of the top, so their
scan ports count from the partition's clock pin. The hold check at the first
scan flip-flop of such a chain then includes the partition's insertion delay,
as on the chip, where the tester cannot see the partition's tree.

The same reference holds when the block is timed as one flat netlist: the
constraints leave the partitions' registers out of the mean there too. Run
018's flat timing still counted them, which moved the mean 11 ps later at FF
and read hold -5.5 ps on s_axis_tdata[43]. With the top's own registers the
same database reads +5.9 ps on that path in flat timing, against +5.8 ps in
sign-off. On run 025 the worst hold at FF at the top is +7.5 ps, flat and in
sign-off, into a register file's write data in the sequencer.

Resets
------

Both resets are asynchronous, active low, synchronized inside by two flip-flops
in their own domain and applied synchronously. Either may be applied at any
time, alone or with the other, and the clock of its domain must run for the
stated number of cycles while it is low. In capture mode both count shift_clk0
cycles. clk must also run while ring_rst_n is low and for four cycles after it
rises, because the core sees the ring reset through its own synchronizer on
clk.

==========  ==================  ==============================================================
Reset       Minimum low         Clears
==========  ==================  ==============================================================
rst_n       16 clk cycles       ingress, depth-to-weight, broadcast, the core side of the
                                commit handshake, the active configuration (to the ring's
                                reset values), the four partitions, the sequencer and the
                                BIST status
ring_rst_n  8 ring_clk cycles,  the ring node: shadow set, STATUS, R0 to R2 and the ring
            with clk running    pipeline
            throughout and for
            4 clk cycles after
            the rise
==========  ==================  ==============================================================

During rst_n, pixels in flight are lost. s_axis_tready and m_axis_tvalid are
low from the third clk edge after rst_n falls, and s_axis_tready rises no
earlier than the fourth edge after rst_n rises. The ring registers are not
touched, and a commit in progress completes. After ring_rst_n, words sampled
at the first three ring_clk edges are dropped, ring_out_valid is low from the
third edge after the fall until four edges after the rise, and the core
cancels any commit that it has not yet copied. The video path is not
touched.

Test mode entry
---------------

The shift-clock counter is cleared by test_clk edges while test_mode is low,
and test_mode and scan_en change only while test_clk is stopped, because they
feed flip-flops on four clocks 1.25 ns apart. The tester must keep this
sequence:

1. With test_mode low, give test_clk at least two rising edges. This clears
   the counter. Then stop test_clk low.
2. With test_clk stopped, raise test_mode and set scan_en.
3. Run test_clk. shift_clk0 rises on its first edge, and shift_clk1,
   shift_clk2 and shift_clk3 on the second, third and fourth. Each shift
   clock then rises every four test_clk cycles.
4. Change scan_en, from shift to capture and back, only while test_clk is
   stopped.

When test_mode rises, the cleared counter holds shift_clk2 and shift_clk3
high. The clock muxes of partitions 2 and 3 then switch from clk to a high
input, so with clk low their clock pins rise once and their flip-flops take
one edge before the first shift. This edge changes no bit that a scan test
compares, but ATPG set-up must count it. The top, the ring node and
partitions 0 and 1 take no edge.

Scan shift and capture
----------------------

The block has 46 scan chains. Chains 0 to 5 are the top's, with 798 or 799
flip-flops, and chains 6 + 10p to 15 + 10p belong to partition p, with 411
or 412 flip-flops. Each chain shifts on one clock: the top's chains and
those of partition 0 on shift_clk0, and partition p's on shift_clk p. Every
scan cell drives the next from an inverting output, and a chain of odd length
gives its output inverted. The chain definition files
(``flow/mfp_top/scan_chains.txt`` and ``flow/mfp_plane/scan_chains.txt``)
give every chain's ports, length, output inversion and cells in order.

The shift clocks are staggered by 1.25 ns so that the four partitions do not
switch together. The requirement is 1.25 ns +/- 150 ps between the
flip-flops of partitions p and p + 1, at SS and FF. On the routed top the
stagger measured 1158.3 to 1294.6 ps at SS and 1206.0 to 1270.5 ps at FF.
The shift power was 33.5 mW over the shift workload at 200 MHz.

In capture (test_mode high, scan_en low) the functional logic runs on the
shift clocks. The top and the ring node run on shift_clk0, so the ports that
follow clk or ring_clk in the functional modes follow shift_clk0 instead.
The SRAM and register-file enables are held off while test_mode is high. The
macros keep their contents, and m_axis_tdata and m_axis_tuser, which pass
through the register files, are undefined in capture. The paths from the top
to partition 1 and from partition 3 back to the top have a 1.25 ns window,
less 150 ps of uncertainty and 150 ps of stagger tolerance. Boundary paths
keep at least 50 ps of functional setup slack for this, and flat timing
measured +150.6 ps at SS in func.

Memory BIST
-----------

The memory BIST tests all 40 macros (eight SRAMs in each partition and the
eight register files) with a March C- sequence at clk, all in parallel.

1. Hold rst_n low and set bist_mode high. bist_mode changes only while rst_n
   is low.
2. Release rst_n and raise bist_start, which is synchronized inside.
3. Wait for bist_done. Counting the first rising edge of clk at which
   bist_start is high as edge 1, bist_done rises at edge 2,572 (2.572 us),
   provided rst_n was already high at an earlier edge. Every run takes that
   time.
4. Read bist_fail, which is valid while bist_done is high.

Both outputs stay until bist_start is lowered, which ends a run in progress.
Counting the first rising edge of clk at which bist_start is low as edge 1,
bist_done and bist_fail are low from edge 4, and a run that reaches its edge
2,572 before edge 4 raises bist_done until edge 4. The next rise starts a new
run. While bist_mode is high the block accepts no s_axis beat and sends no
m_axis beat.

Views
-----

``make views`` builds the hand-off views under ``build/handoff`` from the
final ECO databases of both levels. They are the GDS, the LEF abstracts,
Liberty at SS, TT and FF in func and at SS and FF in shift, the netlists with
and without physical-only cells, SPEF for each corner, the SDC of each mode
as written by the timer, the scan chain definitions, and the supply and bump
list. ``make views-check`` reads them back. Each timing model is written in
a session of its own with one corner loaded, from the mode's constraints
without the input ports' driving cell.

The timer's model writer relates arcs only to clocks that are defined on
ports. In shift mode the top's scan clocks are generated clocks at the clock
muxes, derived from test_clk, so the top's shift-mode models (SS and FF) get
their port arcs from ``flow/handoff/generated_clock_arcs.tcl`` in the same
session:

* Every arc is related to test_clk and counts from the rising edge of
  test_clk at which the port's shift clock (shift_clk0 to shift_clk3) rises.
  Each shift clock rises at every fourth test_clk edge, the four one
  test_clk period apart (see Scan shift and capture). A timer that reads
  the model with test_clk alone times each port against the next test_clk
  edge; the shift clocks' four-period cycle is a multicycle of 4 on those
  paths.
* Inputs carry setup and hold constraints, outputs a clock-to-output delay
  and transition over the output load. Clock uncertainty and derates are
  left out, as in the timer's own models.
* Outputs are measured at the port, through the port's extracted wire. The
  timer's own models count a shorter time at small loads. On the
  partition's shift model at SS, where both can be written
  (``scripts/compare_model_arcs.sh`` on run 020's build), the setup and
  hold constraints of all 93 inputs agree to 0.001 ps. At loads of 23 fF
  and more the clock-to-output delays lie -21 to +11 ps from the timer's;
  at smaller loads they lie -0.5 to +46 ps from it, and the transitions
  up to 163 ps slower where a long port wire sets the slew.
* 13 ports with a budget have no arc, as no path reaches them: m_axis_tdata
  bits 30, 31, 62, 63, 94, 95, 126 and 127 are tied low, and s_axis_tdata
  bits 92 to 95 and s_axis_tlast are not read. The timer's own func-mode
  models leave them without an arc as well.

Estimates
---------

The following rest on estimates rather than measurement:

* The SRAM and register-file models have a typical view only (0.7 V, 25 C).
  Timing at SS and FF uses that view with a derate of 0.90 / 1.10 on the
  macros' cell delays, against 0.95 / 1.05 on the standard cells.
* The macro power is that of the specification, 1.8 mW for each SRAM and
  1.0 mW for each register file in func and 0.2 mW for every macro in shift,
  and the macros' Liberty power is left out. In func this is about 66 mW of
  the top's 120.9 mW, and the power and IR drop above depend on it.
* Activity comes from simulation without cell delays, which leaves glitch
  power out.
* All four partitions draw the power of ``u_plane1``, a middle plane, which
  carries weight on twice as many pixels as an outer plane under an even
  depth spread.
