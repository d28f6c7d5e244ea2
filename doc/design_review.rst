Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case; the
plan was changed for each, and each names the bench run, script or sign-off
check that covers it. Bench runs are named by their plusargs (``test=NAME``).
Findings S1 and S2 came from a second reading of the plan, and S3 from the
partition's design, where the R13 fix turned out not to cover the frame
edges. S4 to S6 came from the top's layout runs (run 010) and from the scan
flush bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With reads always winning and a four-word write queue behind a
       registered bc_ready, the strip writer keeps up with only half a word a
       cycle; a cycle model gave 109 to 117 cycles a band row instead of 96.
     - serious
     - Any queued word may be written to any bank that no read uses; the
       queue holds the bc_ready round trip plus four words.
     - test=workload and test=magnify (band_row_cycles at most 96 at
       identity, 0.7 and 1.3)
   * - R2
     - The window was not clipped to the frame: output row 2145 of a
       2160-row frame waits for row 2160, and row 0 at a pose of -5 rows reads
       slots never written.
     - serious
     - Taps clamped to the frame, row-ready waits for min(v + W/2, H - 1),
       slot mapping across bands specified.
     - test=pose (poses of +14 and -14 rows, single frames that end)
   * - R3
     - With frames shorter than the strip buffer, the next frame's
       configuration beats overwrite the pending set before the warp swaps
       it in.
     - serious
     - A configuration beat is held, with bc_ready low, while the pending set
       waits for its swap.
     - test=small_frames (8-row frames, new configuration on every frame)
   * - R4
     - A ring write between commit and frame start changes the set that the
       core will copy, so depths of one configuration meet reciprocals of
       another.
     - serious
     - Shadow set frozen from commit to acknowledge; such writes are ignored
       and set a sticky refused bit.
     - test=commit
   * - R5
     - scan_en feeds flip-flops on four phases 1.25 ns apart; no port delay
       serves all four, and case analysis would hide the race.
     - serious
     - scan_en and test_mode change only while test_clk is stopped; timing
       holds them by case analysis with that reason.
     - test=shift_workload; signoff sdc and exceptions checks; scan flush simulation
   * - R6
     - The shift-clock Johnson counter had no reset, so its power-up state
       decides the shift-clock order and a scan swap would make the clocks
       follow scan data.
     - serious
     - Cleared synchronously while test_mode is low; its flip-flops stay out
       of the chains.
     - four-state reset simulation; scan flush simulation; chain definition
   * - R7
     - Partition power taken from an outer plane, which carries weight on
       one pixel in three instead of two in three.
     - serious
     - Partition power from u_plane1.
     - signoff power at the partition
   * - R8
     - The macros' Liberty already carries about 2.7 mW of clock-pin power
       each, so the specified SRAM power would be counted twice.
     - serious
     - Power and IR runs read a copy of the macro views without internal and
       leakage power.
     - signoff power (macro_power_mw)
   * - R9
     - An IR split of 0.6% and 1.8% leaves the top too little with same-rail
       bumps 70.7 um apart.
     - serious
     - Split 0.4% partition, 2.0% top; full-width M8 and M9 straps through
       every bump.
     - signoff ir at both levels, both workloads
   * - R10
     - The top grid had no rails for the top's own cells and register files.
     - minor
     - M1 and M2 rails, M5 and M6 straps and a macro grid at the top.
     - signoff grid; the unconnected-supply check of the flow
   * - R11
     - A short ring reset ends the core's copy block before the ring's own
       reset has cleared the shadow set, with a commit pending.
     - minor
     - A ring reset seen by the core cancels a pending commit; a new request
       is taken only after the request line was seen low.
     - test=ring_reset (ring reset in each cycle of the handshake)
   * - R12
     - An odd STRIP_ROWS leaves W/2 fractional and maps two rows to one
       address.
     - minor
     - STRIP_ROWS is even, 24 to 32, checked at elaboration.
     - elaboration check, seen to fail on 25 (tests/cases)
   * - R13
     - A pose far beyond the range holds x at the clamp, so one bank class is
       read every cycle and that plane's writes starve the shared broadcast.
     - minor
     - A tap beyond the window reads no SRAM and gives black.
     - test=pose (offset of 120 columns, band_row_cycles unchanged)
   * - R14
     - The ring's 4.0 ns budget was replaced by 2.0 ns in the scan modes.
     - minor
     - Ring ports keep 4.0 ns in every mode.
     - signoff sdc in every mode
   * - R15
     - A cell limit of twice the estimate would allow three times the
       estimate under the size check's ratio.
     - minor
     - Limits of 36,000 and 24,000 cells.
     - signoff size at both levels
   * - R16
     - One clock mux cannot switch both the top's and the ring's flip-flops
       to shift_clk0.
     - minor
     - Two muxes.
     - four-state reset simulation; scan flush through the top's chains
   * - R17
     - About 600 SRAM inputs a partition need about 50 ps of hold each, which
       would use most of the hold-buffer allowance.
     - risk
     - SRAM clock pins clocked early.
     - hold-buffer share script at each level
   * - R18
     - In capture, top to partition 1 and partition 3 to top leave 20 ps less
       than the functional window.
     - minor
     - Boundary paths keep at least 50 ps of functional slack.
     - flat timing in capture mode, SS and FF
   * - S1
     - The tester raises test_mode while test_clk is stopped, as required, so
       no test_clk edge ever applied the counter's synchronous clear; a counter
       that woke at 11 raises shift_clk2 first and good parts fail.
     - serious
     - The tester sequence requires at least two test_clk edges with
       test_mode low, then a stopped clock, before test_mode rises (interface
       specification, Test modes).
     - test=shift_workload follows the sequence; scan flush simulation from every
       counter start state
   * - S2
     - A core reset during a pending commit makes the core forget the
       request while the ring waits for an acknowledge; with "seen low first"
       both wait forever and every ring write is refused.
     - serious
     - After a core reset alone a request still high is taken as pending and
       dropped if it falls before the copy; the shadow set is unfrozen one
       ring_clk cycle after the request falls.
     - test=core_reset (core reset while a commit is pending)
   * - S3
     - Taps clamped to the frame edge lie inside the window, so R13's black
       taps do not apply; at magnification 1.3 or an offset of 120 columns the
       last band read one bank class every pixel and took 102 and 116 cycles
       a band row.
     - serious
     - A tap on the same source pixel as one of the previous pixel's taps in
       the same row reuses that value and reads no SRAM (interface
       specification, Strip buffer).
     - test=magnify and test=pose (band_row_cycles at most 96); test=pose
       also sends frames whose taps outside the window lie 128 columns or 64
       rows from a previous pixel's taps, or are clamped to the frame edge,
       and must be black
   * - S4
     - With the partitions centred in height, partitions 0 and 2 kept about
       1 um between their south edge, where their clock, reset, scan, test
       and BIST pins are, and the core edge; global routing found no track.
     - serious
     - A 10.8 um channel below the south row; the die grows to
       445.5 x 297 um (plan, Floorplan).
     - make -f flow/flow.mk top-check-floorplan; global route of the top
   * - S5
     - The plan placed test control at the south centre; the four shift
       clocks then reach the partitions over wires 85 to 225 um long, and a
       clock-tree trial measured 1045.7 and 1410.5 ps between successive
       partitions at SS.
     - serious
     - The counter, the phase inverters and the partition clock muxes stand
       midway between the four partition clock pins, and buffers beside
       each mux balance the pins against the top's registers (plan, Clocks
       and modes).
     - make -f flow/flow.mk top-stagger at SS and FF
   * - S6
     - Raising test_mode with the counter cleared gives the flops of
       partitions 2 and 3 one clock edge, since shift_clk2 and shift_clk3
       are high while the counter is clear.
     - minor
     - None: the edge comes before any shift and changes no compared bit.
       ATPG set-up must count it.
     - scan flush simulation (tests/scan_flush_top_tb.sv) skips gated
       clock pins until their clock first falls
   * - S7
     - The 25 um west column cannot hold ingress, depth-to-weight,
       broadcast, commit logic and ring node (about 3,400 um2) at a
       placement density of 0.70 once the placer inflates cells for
       routability; global placement diverged and put the broadcast in the
       east column, 300 um from the west partitions. With the column
       channel open, the same logic filled it and global routing overflowed
       where it meets the row channel (2,215 cells).
     - serious
     - The west column is 40 um wide and the die 460.5 x 307 um; soft
       blockages keep logic out of every channel; the partition's bus pins
       are spread along the lower part of their edges (plan, Floorplan).
     - global route of the top (no overflow); make -f flow/flow.mk
       top-check-floorplan
   * - S8
     - The registered copies of the core reset are equal, and synthesis
       merged them into one flop beside partition 0's reset pin. Its tree
       reached the west column and the commit logic's clock gates late, and
       834 endpoints missed setup by up to 240 ps after the clock tree.
     - serious
     - One kept register for each unit that the reset reaches (ingress,
       depth-to-weight, broadcast, commit logic, test control, sequencer
       with its BIST) and for each partition. A first step with one copy for
       the whole west column still missed by 182 ps at global route.
     - setup at the top's global route (+2.5 ps after repair, run 011) and
       sign-off timing

