`timescale 1ps/1ps

module scan_flush_top_tb;

  localparam int PORTS = 46;
  localparam int PHASES = 4;
  localparam time PERIOD = 1250;
  localparam time DRIVE = 250;
  localparam time STROBE = 250;
  localparam time CLOCK_CHECK = 500;
  localparam time RUN = 10000;
  localparam int REPORTED = 5;
  localparam int MAX_SHIFTS = 8192;

  logic              clk = 1'b0;
  logic              rst_n;
  logic [95:0]       s_axis_tdata;
  logic              s_axis_tvalid;
  logic              s_axis_tlast;
  logic              s_axis_tuser;
  logic              s_axis_tready;
  logic [127:0]      m_axis_tdata;
  logic [1:0]        m_axis_tdest;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              m_axis_tuser;
  logic              m_axis_tready;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n;
  logic [15:0]       ring_in_data;
  logic              ring_in_valid;
  logic [15:0]       ring_out_data;
  logic              ring_out_valid;
  logic              test_clk = 1'b0;
  logic              test_mode;
  logic              scan_en;
  logic [PORTS-1:0]  scan_in;
  logic [PORTS-1:0]  scan_out;
  logic              bist_mode;
  logic              bist_start;
  logic              bist_done;
  logic              bist_fail;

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

  `include "peeks.svh"

  // chain table
  int chain_count;
  int cell_count;
  int clock_count;
  int chain_in[];
  int chain_out[];
  int chain_phase[];
  int chain_length[];
  int chain_inverted[];
  int cell_in[];
  int cell_position[];
  int cell_inverted[];
  int clock_phase[];
  int clock_port[];
  int port_phase[PORTS];
  int longest;
  int shifts;
  bit pattern[PORTS][MAX_SHIFTS];
  int port_errors[PORTS];
  int cell_errors[PORTS];
  int clock_errors;
  int errors;
  int start_ones;

  task automatic read_table();
    string path;
    int file;
    int fields;

    if (!$value$plusargs("table=%s", path)) $fatal(1, "no +table=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(file, "%d %d %d", chain_count, cell_count, clock_count);
    chain_in = new[chain_count];
    chain_out = new[chain_count];
    chain_phase = new[chain_count];
    chain_length = new[chain_count];
    chain_inverted = new[chain_count];
    cell_in = new[cell_count];
    cell_position = new[cell_count];
    cell_inverted = new[cell_count];
    clock_phase = new[clock_count];
    clock_port = new[clock_count];
    for (int c = 0; c < chain_count; c++) begin
      fields += $fscanf(file, "%d %d %d %d %d", chain_in[c], chain_out[c], chain_phase[c],
                        chain_length[c], chain_inverted[c]);
      port_phase[chain_in[c]] = chain_phase[c];
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    for (int s = 0; s < cell_count; s++) begin
      fields += $fscanf(file, "%d %d %d", cell_in[s], cell_position[s], cell_inverted[s]);
    end
    for (int s = 0; s < clock_count; s++) begin
      fields += $fscanf(file, "%d %d", clock_phase[s], clock_port[s]);
    end
    $fclose(file);
    if (fields != 3 + 5 * chain_count + 3 * cell_count + 2 * clock_count
        || cell_count != CELLS || clock_count != CLOCK_PEEKS) begin
      $fatal(1, "table %s does not fit the build (%0d cells, %0d clock peeks)", path, CELLS, CLOCK_PEEKS);
    end
  endtask

  // test_clk period as applied in the shift
  time last_rise = 0;
  always @(posedge test_clk) begin
    if ($time > RUN && $time - last_rise != PERIOD) begin
      $display("mismatch: test_clk period %0t", $time - last_rise);
      clock_errors++;
    end
    last_rise = $time;
  end

  // rising edge of test_clk number edge_number in the shift, the first is 0
  function automatic time edge_time(int edge_number);
    return RUN + edge_number * PERIOD;
  endfunction

  task automatic wait_until(time when);
    if (when > $time) #(when - $time);
  endtask

  // inputs of the chains on shift_clk phase, and the functional inputs with
  // shift_clk0
  task automatic drive(int phase, int shift);
    for (int port = 0; port < PORTS; port++) begin
      if (port_phase[port] == phase) scan_in[port] = pattern[port][shift];
    end
    if (phase == 0) begin
      rst_n = 1'($urandom);
      ring_rst_n = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom};
      ring_in_data = 16'($urandom);
      {s_axis_tvalid, s_axis_tlast, s_axis_tuser, m_axis_tready, ring_in_valid, bist_start} = 6'($urandom);
    end
  endtask

  task automatic strobe(int phase, int shift);
    for (int c = 0; c < chain_count; c++) begin
      if (chain_phase[c] == phase && shift >= chain_length[c]) begin
        bit expected = pattern[chain_in[c]][shift - chain_length[c]] ^ chain_inverted[c][0];
        if (scan_out[chain_out[c]] !== expected) begin
          if (port_errors[chain_out[c]] < REPORTED) begin
            $display("mismatch: scan_out[%0d] shift %0d is %b, expected %b", chain_out[c], shift,
                     scan_out[chain_out[c]], expected);
          end
          port_errors[chain_out[c]]++;
        end
      end
    end
    for (int s = 0; s < cell_count; s++) begin
      if (port_phase[cell_in[s]] == phase && shift >= cell_position[s]) begin
        bit expected = pattern[cell_in[s]][shift - cell_position[s]] ^ cell_inverted[s][0];
        if (cell_held[s] !== expected) begin
          if (cell_errors[cell_in[s]] < REPORTED) begin
            $display("mismatch: chain at scan_in[%0d] cell %0d shift %0d holds %b, expected %b",
                     cell_in[s], cell_position[s], shift, cell_held[s], expected);
          end
          cell_errors[cell_in[s]]++;
        end
      end
    end
  endtask

  // From the cleared counter shift_clk p is high for the two test_clk cycles
  // that follow rising edges p and p + 1 (mod 4). shift_clk2 and shift_clk3
  // are high already when test_mode rises, and a clock gate whose enable was
  // low then keeps its flops' clock low until that shift clock first falls
  // (edge 0 and edge 1), so the flops' clock pins are checked from there on.
  task automatic check_clocks(int edge_number);
    for (int s = 0; s < CLOCK_PEEKS; s++) begin
      bit expected;
      if (clock_port[s] == 0 && edge_number < clock_phase[s] - 2) continue;
      expected = ((edge_number - clock_phase[s]) % PHASES + PHASES) % PHASES < 2;
      if (clock_peek[s] !== expected) begin
        if (clock_errors < REPORTED) begin
          $display("mismatch: clock peek %0d (phase %0d) is %b after test_clk edge %0d, expected %b",
                   s, clock_phase[s], clock_peek[s], edge_number, expected);
        end
        clock_errors++;
      end
    end
  endtask

  initial begin
    int seed;
    logic [1:0] start_state;
    logic [1:0] cleared_state;

    read_table();
    #1;
    start_ones = $countones(cell_held);
    if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
    if (!$value$plusargs("johnson_start=%d", start_state)) start_state = 2'd0;
    shifts = 2 * longest + 16;
    if (shifts >= MAX_SHIFTS) $fatal(1, "%0d shifts, at most %0d", shifts, MAX_SHIFTS - 1);
    for (int port = 0; port < PORTS; port++) begin
      int ones;
      ones = 0;
      for (int n = 0; n <= shifts; n++) begin
        pattern[port][n] = 1'($urandom);
        ones += int'(pattern[port][n]);
      end
      // a flat pattern would let a wrong length or polarity pass
      if (ones < shifts / 4 || ones > 3 * shifts / 4) $fatal(1, "pattern of scan_in[%0d] has %0d ones", port, ones);
    end

    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b0;
    scan_in = PORTS'({$urandom, $urandom});
    drive(0, 0);

    // counter start state
    #1000;
    johnson_deposit(start_state);
    #1;
    if (johnson_state !== start_state) begin
      $display("mismatch: counter holds %b after the deposit of %b", johnson_state, start_state);
      clock_errors++;
    end

    // tester step 1: two test_clk edges with test_mode low, then stop low
    wait_until(2000);
    repeat (2) begin
      test_clk = 1'b1;
      #(PERIOD / 2);
      test_clk = 1'b0;
      #(PERIOD / 2);
    end
    cleared_state = johnson_state;

    // step 2: test_mode and scan_en while test_clk is stopped
    // They are set apart to keep the sim free of a race: the cleared counter
    // holds shift_clk2 and shift_clk3 high, so test_mode gives partitions 2
    // and 3 a rising clock edge.
    wait_until(6000);
    test_mode = 1'b1;
    #500;
    scan_en = 1'b1;
    for (int phase = 0; phase < PHASES; phase++) drive(phase, 0);
    wait_until(8000);
    check_clocks(-1);

    // step 3: run test_clk
    fork
      for (int e = 0; e < PHASES * shifts; e++) begin
        wait_until(edge_time(e));
        test_clk = 1'b1;
        wait_until(edge_time(e) + PERIOD / 2);
        test_clk = 1'b0;
      end
      for (int e = 0; e < PHASES * shifts; e++) begin
        wait_until(edge_time(e) + CLOCK_CHECK);
        check_clocks(e);
      end
      for (int p = 0; p < PHASES; p++) begin
        fork
          automatic int phase = p;
          for (int n = 0; n < shifts; n++) begin
            wait_until(edge_time(PHASES * n + phase) - STROBE);
            strobe(phase, n);
            wait_until(edge_time(PHASES * n + phase) + DRIVE);
            drive(phase, n + 1);
          end
        join_none
      end
    join
    wait fork;
    #(4 * PERIOD);

    errors = clock_errors;
    if (clock_errors != 0) $display("mismatch total: %0d at clock pins", clock_errors);
    for (int port = 0; port < PORTS; port++) begin
      if (port_errors[port] != 0 || cell_errors[port] != 0) begin
        $display("mismatch total: chain at scan_in[%0d]: %0d at scan_out, %0d in cells", port,
                 port_errors[port], cell_errors[port]);
      end
      errors += port_errors[port] + cell_errors[port];
    end
    $display("SCAN-FLUSH %s mfp_top seed %0d: counter flops %b at start, %b after step 1, %0d chains, %0d cells (%0d at 1 at start), %0d shifts at 200 MHz, %0d mismatches",
             errors != 0 ? "FAIL" : "PASS", seed, start_state, cleared_state, chain_count, cell_count, start_ones, shifts, errors);
    if (errors != 0) $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
