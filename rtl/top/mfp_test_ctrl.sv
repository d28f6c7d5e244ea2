module mfp_test_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,

  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       bist_mode,
  input  logic       bist_start,

  output logic       core_clk,
  output logic       ring_clock,
  output logic [3:0] plane_clk,

  output logic       core_reset_sync_n,
  output logic       ingress_reset_n,
  output logic       weight_reset_n,
  output logic       broadcast_reset_n,
  output logic       commit_reset_n,
  output logic       sequencer_reset_n,
  output logic [3:0] plane_reset_n,
  output logic       ring_reset_sync_n,
  output logic       ring_reset_n,
  output logic       ring_reset_seen,

  output logic       bist_run,
  output logic [3:0] plane_bist_start,
  input  logic [3:0] plane_bist_done,
  input  logic [3:0] plane_bist_fail,
  input  logic       rf_bist_done,
  input  logic       rf_bist_fail,
  output logic       bist_done,
  output logic       bist_fail
);

  logic       core_reset_n;
  logic       johnson_q0;
  logic       johnson_q1;
  logic [3:0] shift_clk;
  logic       ring_reset_core_sync_n;
  logic       bist_start_sync;
  logic [3:0] plane_bist_done_q;
  logic [3:0] plane_bist_fail_q;
  logic       all_done;
  logic       any_fail;

  // shift clock counter, kept out of the scan chains
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      johnson_q0 <= 1'b0;
      johnson_q1 <= 1'b0;
    end else begin
      johnson_q0 <= ~johnson_q1;
      johnson_q1 <= johnson_q0;
    end
  end

  assign shift_clk[0] = johnson_q0;
  assign shift_clk[1] = johnson_q1;
  assign shift_clk[2] = ~johnson_q0;
  assign shift_clk[3] = ~johnson_q1;

  // clock selection
  mfp_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (shift_clk[0]),
    .select_test    (test_mode),
    .clk_out        (core_clk)
  );

  mfp_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (shift_clk[0]),
    .select_test    (test_mode),
    .clk_out        (ring_clock)
  );

  mfp_clock_mux u_plane0_clock_mux (
    .functional_clk (clk),
    .test_clk       (shift_clk[0]),
    .select_test    (test_mode),
    .clk_out        (plane_clk[0])
  );

  mfp_clock_mux u_plane1_clock_mux (
    .functional_clk (clk),
    .test_clk       (shift_clk[1]),
    .select_test    (test_mode),
    .clk_out        (plane_clk[1])
  );

  mfp_clock_mux u_plane2_clock_mux (
    .functional_clk (clk),
    .test_clk       (shift_clk[2]),
    .select_test    (test_mode),
    .clk_out        (plane_clk[2])
  );

  mfp_clock_mux u_plane3_clock_mux (
    .functional_clk (clk),
    .test_clk       (shift_clk[3]),
    .select_test    (test_mode),
    .clk_out        (plane_clk[3])
  );

  // core reset
  mfp_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  // One register for each unit and partition that the reset reaches. The
  // registers are equal, and synthesis merged them into one flop whose reset
  // tree spanned the die, so each is kept.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ingress_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    weight_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    broadcast_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    commit_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    sequencer_reset_n <= core_reset_sync_n;
  end

  for (genvar p = 0; p < 4; p++) begin : plane_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      plane_reset_n[p] <= core_reset_sync_n;
    end
  end

  // ring reset
  mfp_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clock) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  // ring reset as seen by the core
  mfp_sync u_ring_reset_core_sync (
    .clk      (core_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_core_sync_n)
  );

  assign ring_reset_seen = ~ring_reset_core_sync_n;

  // memory bist start and status
  mfp_sync u_bist_start_sync (
    .clk      (core_clk),
    .async_in (bist_start),
    .sync_out (bist_start_sync)
  );

  // One start register for each partition, equal to bist_run. The shared
  // flop left the boundary path to partition 1 under its 50 ps of spare
  // setup slack, so each copy is kept and placed towards its partition.
  for (genvar p = 0; p < 4; p++) begin : plane_bist
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        plane_bist_start[p] <= 1'b0;
      end else begin
        plane_bist_start[p] <= bist_mode & bist_start_sync;
      end
    end
  end

  assign all_done = &plane_bist_done_q & rf_bist_done;
  assign any_fail = |plane_bist_fail_q | rf_bist_fail;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_run <= 1'b0;
      plane_bist_done_q <= '0;
      plane_bist_fail_q <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_run <= bist_mode & bist_start_sync;
      plane_bist_done_q <= plane_bist_done;
      plane_bist_fail_q <= plane_bist_fail;
      bist_done <= bist_run & all_done;
      bist_fail <= bist_run & all_done & any_fail;
    end
  end

endmodule
