`timescale 1ps/1ps

module scan_flush_tb;

  localparam int PORTS = 10;
  localparam time PERIOD = 5000;
  localparam time FIRST = 5000;
  localparam time DRIVE = 1000;
  localparam time STROBE = 1000;
  localparam int REPORTED = 5;
  localparam int MAX_SHIFTS = 8192;

  logic              clk = 1'b0;
  logic              rst_n;
  logic [75:0]       bc_data;
  logic              bc_valid;
  logic              bc_cfg;
  logic              bc_sof;
  logic              bc_eol;
  logic              bc_ready;
  logic [29:0]       px_data;
  logic              px_valid;
  logic              px_sof;
  logic              cr_return;
  logic [PORTS-1:0]  scan_in;
  logic [PORTS-1:0]  scan_out;
  logic              scan_en;
  logic              test_mode;
  logic              bist_mode;
  logic              bist_start;
  logic              bist_done;
  logic              bist_fail;

  mfp_plane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_data    (bc_data),
    .bc_valid   (bc_valid),
    .bc_cfg     (bc_cfg),
    .bc_sof     (bc_sof),
    .bc_eol     (bc_eol),
    .bc_ready   (bc_ready),
    .px_data    (px_data),
    .px_valid   (px_valid),
    .px_sof     (px_sof),
    .cr_return  (cr_return),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  `include "peeks.svh"

  // chain table
  int chain_count;
  int cell_count;
  int clock_count;
  int chain_in[];
  int chain_out[];
  int chain_length[];
  int chain_inverted[];
  int cell_in[];
  int cell_position[];
  int cell_inverted[];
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
    int phase;
    int pin;
    int fields;

    if (!$value$plusargs("table=%s", path)) $fatal(1, "no +table=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(file, "%d %d %d", chain_count, cell_count, clock_count);
    chain_in = new[chain_count];
    chain_out = new[chain_count];
    chain_length = new[chain_count];
    chain_inverted = new[chain_count];
    cell_in = new[cell_count];
    cell_position = new[cell_count];
    cell_inverted = new[cell_count];
    for (int c = 0; c < chain_count; c++) begin
      fields += $fscanf(file, "%d %d %d %d %d", chain_in[c], chain_out[c], phase,
                        chain_length[c], chain_inverted[c]);
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    for (int s = 0; s < cell_count; s++) begin
      fields += $fscanf(file, "%d %d %d", cell_in[s], cell_position[s], cell_inverted[s]);
    end
    for (int s = 0; s < clock_count; s++) begin
      fields += $fscanf(file, "%d %d", phase, pin);
    end
    $fclose(file);
    if (fields != 3 + 5 * chain_count + 3 * cell_count + 2 * clock_count
        || cell_count != CELLS || clock_count != CLOCK_PEEKS) begin
      $fatal(1, "table %s does not fit the build (%0d cells, %0d clock peeks)", path, CELLS, CLOCK_PEEKS);
    end
  endtask

  // clock period as applied
  time last_rise = 0;
  always @(posedge clk) begin
    if (last_rise != 0 && $time - last_rise != PERIOD) begin
      $display("mismatch: clk period %0t", $time - last_rise);
      clock_errors++;
    end
    last_rise = $time;
  end

  // rising edge of clk for shift number shift_number, the first is 0
  function automatic time edge_time(int shift_number);
    return FIRST + shift_number * PERIOD;
  endfunction

  task automatic wait_until(time when);
    if (when > $time) #(when - $time);
  endtask

  task automatic drive(int shift);
    for (int port = 0; port < PORTS; port++) scan_in[port] = pattern[port][shift];
    rst_n = 1'($urandom);
    bc_data = {12'($urandom), $urandom, $urandom};
    {bc_valid, bc_cfg, bc_sof, bc_eol, cr_return, bist_start} = 6'($urandom);
  endtask

  // scan_out and every listed cell against the pattern
  task automatic strobe(int shift);
    for (int c = 0; c < chain_count; c++) begin
      if (shift >= chain_length[c]) begin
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
      if (shift >= cell_position[s]) begin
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

  task automatic check_clocks(bit level, int shift);
    for (int s = 0; s < CLOCK_PEEKS; s++) begin
      if (clock_peek[s] !== level) begin
        if (clock_errors < REPORTED) begin
          $display("mismatch: clock peek %0d is %b at shift %0d, expected %b", s, clock_peek[s], shift, level);
        end
        clock_errors++;
      end
    end
  endtask

  initial begin
    int seed;

    read_table();
    #1;
    start_ones = $countones(cell_held);
    if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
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

    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    drive(0);

    // shift
    for (int n = 0; n < shifts; n++) begin
      wait_until(edge_time(n) - STROBE);
      strobe(n);
      check_clocks(1'b0, n);
      wait_until(edge_time(n));
      clk = 1'b1;
      wait_until(edge_time(n) + DRIVE);
      check_clocks(1'b1, n);
      drive(n + 1);
      wait_until(edge_time(n) + PERIOD / 2);
      clk = 1'b0;
    end

    errors = clock_errors;
    if (clock_errors != 0) $display("mismatch total: %0d at clock pins", clock_errors);
    for (int port = 0; port < PORTS; port++) begin
      if (port_errors[port] != 0 || cell_errors[port] != 0) begin
        $display("mismatch total: chain at scan_in[%0d]: %0d at scan_out, %0d in cells", port,
                 port_errors[port], cell_errors[port]);
      end
      errors += port_errors[port] + cell_errors[port];
    end
    $display("SCAN-FLUSH %s mfp_plane seed %0d: %0d chains, %0d cells (%0d at 1 at start), %0d shifts at 200 MHz, %0d mismatches",
             errors != 0 ? "FAIL" : "PASS", seed, chain_count, cell_count, start_ones, shifts, errors);
    if (errors != 0) $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
