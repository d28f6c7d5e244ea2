`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real TEST_PERIOD_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int HEIGHT = 32;
  localparam int BEATS_PER_ROW = 64;
  localparam int BEATS_PER_BURST = 24;
  localparam logic [15:0] ID_VALUE = 16'h4D46;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [95:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [45:0]  scan_in = '0;
  logic [45:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  mfp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  int errors = 0;
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  longint core_cycle = 0;

  task automatic error(string message);
    if (errors < 10) $display("FOUR-STATE FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // the reset configuration is the identity warp with plane depths 0,
  // 16384, 32768 and 49152, so a pixel of depth 0 goes to plane 0 alone and
  // comes out of plane 0 unchanged
  function automatic logic [29:0] colour(int column, int row);
    logic [9:0] r;
    logic [9:0] g;
    logic [9:0] b;
    r = 10'(column + 3 * row);
    g = 10'(row * 37 + 5);
    b = 10'(column ^ 10'h2A5);
    return {r, g, b};
  endfunction

  function automatic logic [95:0] source_data(int index);
    int row;
    int column;
    row = index / BEATS_PER_ROW;
    column = 2 * (index % BEATS_PER_ROW) - 16;
    return {4'b0, 16'd0, colour(column + 1, row), 16'd0, colour(column, row)};
  endfunction

  function automatic logic [127:0] expected_data(int plane, int beat);
    logic [127:0] data;
    data = '0;
    if (plane == 0) begin
      for (int k = 0; k < 4; k++) data[32 * k +: 30] = colour(4 * beat + k, 0);
    end
    return data;
  endfunction

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;
  initial begin
    #(3.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // control outputs after reset
  always @(posedge clk) begin
    core_cycle++;
    if (core_checks) begin
      // Icarus 13 gave $isunknown true for these known values, so an xor
      // reduction finds the unknown bits instead
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdest, bist_done, bist_fail}) === 1'bx) begin
        error($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b tlast %b tuser %b tdest %b bist_done %b bist_fail %b",
                        s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdest, bist_done, bist_fail));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checks && (^ring_out_valid) === 1'bx) error("ring_out_valid unknown");
  end

  // source: one frame of one band, beats sent as s_axis_tready allows
  int source_index = 0;
  bit source_on = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) source_index++;
  end

  always @(negedge clk) begin
    if (source_on && source_index < HEIGHT * BEATS_PER_ROW) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = source_data(source_index);
      s_axis_tlast = (source_index % BEATS_PER_ROW) == BEATS_PER_ROW - 1;
      s_axis_tuser = source_index == 0;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // output: the first band row, four bursts of plane 0 to 3
  int output_index = 0;

  always @(posedge clk) begin
    int plane;
    int beat;
    if (core_checks && m_axis_tvalid === 1'b1 && output_index < 4 * BEATS_PER_BURST) begin
      plane = output_index / BEATS_PER_BURST;
      beat = output_index % BEATS_PER_BURST;
      if (m_axis_tdest !== 2'(plane) || m_axis_tlast !== (beat == BEATS_PER_BURST - 1)
          || m_axis_tuser !== (beat == 0) || m_axis_tdata !== expected_data(plane, beat)) begin
        error($sformatf("m_axis beat %0d (plane %0d beat %0d): tdest %b tlast %b tuser %b tdata %h, expected tdata %h",
                        output_index, plane, beat, m_axis_tdest, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                        expected_data(plane, beat)));
      end
      output_index++;
    end
  end

  task automatic ring_word(logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    logic [15:0] response [$];
    longint start;

    // the Johnson counter is cleared by test_clk edges with test_mode low,
    // and both resets are held for exactly their minimum low times
    #(0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD_NS * 0.3);
        rst_n = 1'b1;
        core_checks = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.4);
        ring_rst_n = 1'b1;
        ring_checks = 1'b1;
      end
    join
    @(posedge clk);
    if ((^ring_out_data) === 1'bx && ring_out_valid === 1'b1) error("ring_out_data unknown while valid");

    // ring read of ID from the fourth ring_clk edge after the reset
    repeat (4) @(posedge ring_clk);
    fork
      begin
        ring_word({2'b10, 1'b0, 5'd0, 8'h00});
        ring_word(16'h0000);
      end
      begin
        start = core_cycle;
        while (response.size() < 2 && core_cycle - start < 200) begin
          @(posedge ring_clk);
          if (ring_out_valid === 1'b1) response.push_back(ring_out_data);
        end
      end
    join
    if (response.size() != 2 || response[0] !== 16'hA000 || response[1] !== ID_VALUE) begin
      error($sformatf("ring read of ID returned %0d words, first 0x%04h, second 0x%04h", response.size(),
                      response.size() > 0 ? response[0] : 16'hxxxx, response.size() > 1 ? response[1] : 16'hxxxx));
    end

    // one identity frame, checked over its first band row
    source_on = 1'b1;
    start = core_cycle;
    while (output_index < 4 * BEATS_PER_BURST && core_cycle - start < 6000) @(posedge clk);
    if (output_index < 4 * BEATS_PER_BURST) begin
      error($sformatf("%0d of %0d output beats after %0d cycles, %0d source beats taken", output_index,
                      4 * BEATS_PER_BURST, core_cycle - start, source_index));
    end
    repeat (20) @(posedge clk);

    if (errors == 0) begin
      $display("four-state run: control outputs known after reset, %0d source beats, first band row matched",
               source_index);
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
