`timescale 1ns / 1ps

module mfp_tb;

  import mfp_model_pkg::*;
  import mfp_bench_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam real TEST_PERIOD_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int DIVIDER_CYCLES = 100;
  localparam int BIST_CYCLES = 4000;
  localparam int BIST_DONE_EDGE = 2572;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam real MAX_BAND_ROW_CYCLES = 96.0;
  localparam int MAX_BAND_FILL_CYCLES = 10000;

  typedef enum int {
    BUSY_IDLE,
    BUSY_CERTAIN,
    BUSY_UNKNOWN
  } busy_state_t;

  typedef enum int {
    PACKET_PASS,
    PACKET_READ,
    PACKET_WRITE
  } packet_kind_t;

  typedef enum int {
    SINK_ALWAYS,
    SINK_RANDOM,
    SINK_BURSTS,
    SINK_STOPPED
  } sink_mode_t;

  typedef struct {
    logic [15:0] data;
    int          request;
    longint      earliest;
  } host_word_t;

  typedef struct {
    logic [15:0] data;
    logic [15:0] mask;
    bit          optional;
    int          request;
    bit          response;
    bit          status;
    busy_state_t busy_state;
    bit          refused;
    bit          request_due;
    bit          request_held;
    int          serial;
    realtime     sample_time;
  } ring_expect_t;

  typedef struct {
    bit          done;
    bit          lost;
    logic [15:0] data;
  } response_t;

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  bit failed = 1'b0;
  bit trace = 1'b0;
  realtime watchdog_ns = 3.0e6;
  bit clk_running = 1'b1;
  bit ring_clk_running = 1'b1;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         m_axis_tready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL at %0.3f ns (clk cycle %0d, ring cycle %0d): %s", $realtime, clk_cycle,
               ring_cycle, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void bench_error(string message);
    fail({"bench error: ", message});
  endfunction

  // core side state

  longint clk_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_seen_high = 1'b0;
  bit core_power_up = 1'b1;
  realtime core_fall_time = 0.0;
  bit video_checks = 1'b1;
  bit bist_status_checks = 1'b1;
  bit capture_drive = 1'b0;

  source_frame source_queue[$];
  source_frame source_current;
  source_frame presented_frame;
  int presented_index;
  bit presented_junk;
  int source_index;
  int source_junk_left;
  int source_gap_percent = 0;
  bit source_noise = 1'b0;
  int source_frames_started = 0;
  int frame_numbers = 0;
  longint source_stall_cycles = 0;
  bit drive_source_valid = 1'b0;
  source_beat_t drive_source_beat;

  sink_mode_t sink_mode = SINK_ALWAYS;
  int sink_ready_percent = 100;
  int sink_burst_left = 0;
  bit drive_sink_ready = 1'b1;

  expected_frame expected_queue[$];
  int frames_checked = 0;
  int frames_open = 0;
  longint beats_checked = 0;
  config_t last_frame_result[$];
  bit previous_out_pending = 1'b0;
  output_beat_t previous_out_beat;

  bit measure = 1'b0;
  longint last_band_end_cycle = -1;
  real worst_band_row_cycles = 0.0;
  int band_row_measurements = 0;
  longint worst_band_fill_cycles = 0;
  int band_fill_measurements = 0;
  int frame_fill_measurements = 0;

  // configuration as the bench knows it: the set of configurations that the
  // core may hold, and the commit in progress
  config_t active_set[$];
  bit commit_open = 1'b0;
  int commit_serial = 0;
  config_t commit_config;
  longint commit_ring_cycle = 0;
  bit commit_frame_started = 1'b0;
  bit commit_request_seen = 1'b0;
  realtime commit_request_time = 0.0;
  bit commit_copied = 1'b0;
  bit commit_copy_possible = 1'b0;
  bit commit_ambiguous = 1'b0;
  bit cancel_window = 1'b0;
  config_t cancel_config;
  realtime cancel_until = 0.0;

  // ring side state

  longint ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_seen_high = 1'b0;
  bit ring_power_up = 1'b1;
  bit ring_checks = 1'b1;

  host_word_t host_queue[$];
  int host_gap_percent = 0;
  bit presented_ring_valid = 1'b0;
  host_word_t presented_ring_word;
  ring_expect_t ring_expected[longint];
  response_t responses[int];
  int next_request = 1;

  register_file_t ring_registers;
  logic [2:0][23:0] ring_recip;
  bit ring_refused = 1'b0;
  bit packet_data_phase = 1'b0;
  packet_kind_t packet_kind = PACKET_PASS;
  int packet_request = 0;
  logic [7:0] packet_address = '0;

  // configuration tracking

  function automatic void add_active(config_t cfg);
    foreach (active_set[i]) begin
      if (active_set[i] == cfg) return;
    end
    active_set.push_back(cfg);
  endfunction

  function automatic void set_active(config_t cfg);
    active_set.delete();
    active_set.push_back(cfg);
  endfunction

  function automatic busy_state_t busy_state();
    if (!commit_open) return BUSY_IDLE;
    if (!commit_frame_started) return BUSY_CERTAIN;
    return BUSY_UNKNOWN;
  endfunction

  function automatic void note_frame_start();
    if (commit_open) begin
      if (!commit_copied) begin
        if (commit_request_seen && !commit_ambiguous && commit_request_time < $realtime && rst_n) begin
          set_active(commit_config);
          commit_copied = 1'b1;
        end else begin
          add_active(commit_config);
          commit_copy_possible = 1'b1;
        end
      end
      commit_frame_started = 1'b1;
      if (!rst_n) commit_ambiguous = 1'b1;
    end
    if (cancel_window && $realtime < cancel_until) add_active(cancel_config);
  endfunction

  function automatic void start_commit();
    commit_open = 1'b1;
    commit_serial++;
    commit_config = config_from_registers(ring_registers);
    commit_ring_cycle = ring_cycle;
    commit_frame_started = 1'b0;
    commit_request_seen = 1'b0;
    commit_copied = 1'b0;
    commit_copy_possible = 1'b0;
    commit_ambiguous = 1'b0;
    ring_recip = commit_config.recip;
  endfunction

  function automatic void finish_commit();
    if (commit_ambiguous) add_active(commit_config);
    else set_active(commit_config);
    commit_open = 1'b0;
  endfunction

  function automatic void core_reset_fall();
    core_fall_time = $realtime;
    source_abort();
    set_active(reset_config());
    commit_copy_possible = 1'b0;
    if (commit_open && commit_frame_started) begin
      commit_ambiguous = 1'b1;
      commit_copied = 1'b0;
      commit_request_seen = 1'b0;
    end
  endfunction

  function automatic void ring_reset_fall();
    if (commit_open) begin
      if (!commit_copied) begin
        if (commit_copy_possible) add_active(commit_config);
        cancel_window = 1'b1;
        cancel_config = commit_config;
        cancel_until = $realtime + 5.0 * period_ns;
      end
      commit_open = 1'b0;
    end
  endfunction

  // source

  function automatic void source_abort();
    source_queue.delete();
    source_current = null;
    drive_source_valid = 1'b0;
  endfunction

  function automatic void frame_started(source_frame frame);
    config_t candidates[$];
    expected_frame expected;
    note_frame_start();
    candidates = active_set;
    foreach (candidates[i]) begin
      if (int'(candidates[i].bands) != frame.bands || int'(candidates[i].height) != frame.height) begin
        bench_error($sformatf("frame %0d sent as %0d bands by %0d rows, but the core may hold %0d by %0d",
                              frame.number, frame.bands, frame.height, candidates[i].bands,
                              candidates[i].height));
      end
    end
    expected = new(frame.image, candidates, frame.number);
    expected.start_cycle = clk_cycle;
    expected.start_measured = measure;
    expected_queue.push_back(expected);
    if (candidates.size() > 1) frames_open++;
    if (trace) begin
      $display("frame %0d starts at clk cycle %0d, %0d bands by %0d rows, %0d candidate configurations",
               frame.number, clk_cycle, frame.bands, frame.height, candidates.size());
    end
    source_frames_started++;
  endfunction

  function automatic void source_transferred();
    if (presented_junk) begin
      if (presented_frame == source_current) source_junk_left--;
      return;
    end
    if (presented_frame != source_current) begin
      if (presented_index == 0) note_frame_start();
      return;
    end
    if (presented_index == 0) frame_started(source_current);
    source_index++;
    if (source_index == source_beats(source_current.bands, source_current.height)) source_current = null;
  endfunction

  function automatic void plan_source(bit transferred);
    if (drive_source_valid && !transferred) return;
    if (source_current == null && source_queue.size() > 0) begin
      source_current = source_queue.pop_front();
      source_index = 0;
      source_junk_left = source_current.junk_before;
    end
    if (source_current == null) begin
      drive_source_valid = 1'b0;
      return;
    end
    if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
      drive_source_valid = 1'b0;
      source_stall_cycles++;
      return;
    end
    drive_source_valid = 1'b1;
    presented_frame = source_current;
    if (source_junk_left > 0) begin
      presented_junk = 1'b1;
      drive_source_beat.data = {$urandom, $urandom, $urandom};
      drive_source_beat.last = 1'($urandom);
      drive_source_beat.user = 1'b0;
    end else begin
      presented_junk = 1'b0;
      presented_index = source_index;
      drive_source_beat = source_beat(source_current.image, source_current.height, source_index);
      // tdata[95:92] and tlast carry nothing that the design may use
      if (source_noise) begin
        drive_source_beat.data[95:92] = 4'($urandom);
        drive_source_beat.last = 1'($urandom);
      end
    end
  endfunction

  function automatic void plan_sink();
    case (sink_mode)
      SINK_RANDOM: drive_sink_ready = $urandom_range(99) < sink_ready_percent;
      SINK_BURSTS: begin
        if (sink_burst_left == 0) begin
          drive_sink_ready = !drive_sink_ready;
          sink_burst_left = drive_sink_ready ? $urandom_range(200, 1) : $urandom_range(300, 1);
        end else begin
          sink_burst_left--;
        end
      end
      SINK_STOPPED: drive_sink_ready = 1'b0;
      default: drive_sink_ready = 1'b1;
    endcase
  endfunction

  // output checking

  function automatic string pixel_text(logic [29:0] pixel);
    return $sformatf("(%0d,%0d,%0d)", pixel[29:20], pixel[19:10], pixel[9:0]);
  endfunction

  function automatic void report_mismatch(expected_frame frame, output_beat_t expected,
                                          output_beat_t got);
    int band;
    int row;
    int plane;
    int beat;
    string text;
    beat_position(frame.candidates[0], frame.index, band, row, plane, beat);
    text = $sformatf("m_axis beat %0d of frame %0d (band %0d, row %0d, plane %0d, beat %0d, %0d candidate configurations):",
                     frame.index, frame.number, band, row, plane, beat, frame.candidates.size());
    if (expected.dest != got.dest) text = {text, $sformatf(" tdest %0d expected %0d;", got.dest, expected.dest)};
    if (expected.last != got.last) text = {text, $sformatf(" tlast %0b expected %0b;", got.last, expected.last)};
    if (expected.user != got.user) text = {text, $sformatf(" tuser %0b expected %0b;", got.user, expected.user)};
    for (int k = 0; k < 4; k++) begin
      if (expected.data[32 * k +: 32] != got.data[32 * k +: 32]) begin
        text = {text, $sformatf(" column %0d: got %s upper %b, expected %s;",
                                BAND_COLUMNS * band + 4 * beat + k, pixel_text(got.data[32 * k +: 30]),
                                got.data[32 * k + 30 +: 2], pixel_text(expected.data[32 * k +: 30]))};
      end
    end
    fail(text);
  endfunction

  function automatic void finish_frame(expected_frame frame);
    longint first;
    longint last;
    real mean;
    if (measure && frame.height >= 34) begin
      for (int b = 0; b < frame.bands; b++) begin
        first = frame.row_cycle[b * frame.height + 32];
        last = frame.row_cycle[b * frame.height + frame.height - 1];
        mean = real'(last - first) / real'(frame.height - 33);
        $display("frame %0d band %0d: %0.2f cycles a band row from row 32 to row %0d", frame.number, b,
                 mean, frame.height - 1);
        if (mean > worst_band_row_cycles) worst_band_row_cycles = mean;
        band_row_measurements++;
      end
    end
    if (frame.choices > 1) begin
      if (frame.candidates.size() == 1 && frame.candidates[0] == reset_config()) begin
        $display("frame %0d could use either of %0d configurations and matched the reset one", frame.number,
                 frame.choices);
      end else begin
        $display("frame %0d could use either of %0d configurations and matched %0d other than the reset one",
                 frame.number, frame.choices, frame.candidates.size());
      end
    end
    last_frame_result = frame.candidates;
    expected_queue.pop_front();
    frames_checked++;
  endfunction

  function automatic void check_output_beat();
    expected_frame frame;
    output_beat_t got;
    output_beat_t expected;
    output_beat_t first_expected;
    config_t survivors[$];
    int band;
    int row;
    int plane;
    int beat;
    longint fill;
    got.data = m_axis_tdata;
    got.dest = m_axis_tdest;
    got.last = m_axis_tlast;
    got.user = m_axis_tuser;
    if (expected_queue.size() == 0) begin
      fail($sformatf("m_axis beat with no frame in progress (tdest %0d, tlast %0b, tuser %0b)",
                     got.dest, got.last, got.user));
      return;
    end
    frame = expected_queue[0];
    foreach (frame.candidates[i]) begin
      expected = output_beat(frame.candidates[i], frame.image, frame.index);
      if (i == 0) first_expected = expected;
      if (expected == got) survivors.push_back(frame.candidates[i]);
    end
    if (survivors.size() == 0) begin
      report_mismatch(frame, first_expected, got);
      return;
    end
    frame.candidates = survivors;
    beat_position(survivors[0], frame.index, band, row, plane, beat);
    if (plane == 0 && beat == 0) frame.row_cycle[band * frame.height + row] = clk_cycle;
    if (row == 0 && plane == 0 && beat == 0) begin
      fill = -1;
      if (band == 0 && frame.start_measured) fill = clk_cycle - frame.start_cycle;
      if (band > 0 && measure && last_band_end_cycle >= 0) fill = clk_cycle - last_band_end_cycle;
      if (fill >= 0) begin
        if (band == 0) $display("frame %0d band 0: first output beat %0d cycles after the frame's first input beat",
                                frame.number, fill);
        else $display("frame %0d band %0d: first output beat %0d cycles after the band before", frame.number, band,
                      fill);
        band_fill_measurements++;
        if (band == 0) frame_fill_measurements++;
        if (fill > worst_band_fill_cycles) worst_band_fill_cycles = fill;
      end
    end
    if (row == frame.height - 1 && plane == PLANES - 1 && beat == BEATS_PER_BURST - 1) begin
      last_band_end_cycle = clk_cycle;
    end
    frame.index++;
    beats_checked++;
    if (frame.index == frame.total()) finish_frame(frame);
  endfunction

  function automatic void flush_video();
    expected_queue.delete();
    previous_out_pending = 1'b0;
    last_band_end_cycle = -1;
  endfunction

  // core clock edge: sample first, then plan the inputs for the next cycle

  function automatic void core_edge();
    bit ignore;
    bit quiet;
    bit input_transfer;
    bit output_transfer;
    output_beat_t beat;
    clk_cycle++;
    if (!rst_n) begin
      if (core_seen_high) core_low_edges = 0;
      core_seen_high = 1'b0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_seen_high = 1'b1;
      core_power_up = 1'b0;
      core_high_edges++;
    end
    ignore = !video_checks || (core_power_up && core_low_edges <= 3);
    quiet = (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 4);
    input_transfer = s_axis_tvalid && s_axis_tready;
    output_transfer = m_axis_tvalid && m_axis_tready;
    beat.data = m_axis_tdata;
    beat.dest = m_axis_tdest;
    beat.last = m_axis_tlast;
    beat.user = m_axis_tuser;

    if (!ignore) begin
      if (quiet && s_axis_tready) begin
        fail($sformatf("s_axis_tready high in core reset (%0d edges after rst_n fell, %0d after it rose)",
                       core_low_edges, core_high_edges));
      end
      if (quiet && m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high in core reset (%0d edges after rst_n fell, %0d after it rose)",
                       core_low_edges, core_high_edges));
      end
      if (bist_mode && rst_n && s_axis_tready) fail("s_axis_tready high while bist_mode is high");
      if (bist_mode && rst_n && m_axis_tvalid) fail("m_axis_tvalid high while bist_mode is high");
      if (previous_out_pending && rst_n && !quiet) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
        else if (beat != previous_out_beat) fail("m_axis beat changed before it was taken");
      end
      if (m_axis_tvalid && rst_n && !quiet && expected_queue.size() == 0) begin
        fail("m_axis_tvalid high with no frame in progress");
      end
      if (output_transfer) check_output_beat();
      if (bist_status_checks && rst_n && core_high_edges > 4 && (bist_done || bist_fail)) begin
        fail($sformatf("bist_done %0b bist_fail %0b outside a BIST run", bist_done, bist_fail));
      end
      if (input_transfer) source_transferred();
    end
    if (!rst_n && core_low_edges == 3) flush_video();
    previous_out_pending = !ignore && rst_n && !quiet && m_axis_tvalid && !m_axis_tready;
    previous_out_beat = beat;
    plan_source(input_transfer);
    plan_sink();
  endfunction

  always @(posedge clk) core_edge();

  always @(negedge clk) if (!capture_drive) begin
    s_axis_tvalid = drive_source_valid;
    if (drive_source_valid) begin
      s_axis_tdata = drive_source_beat.data;
      s_axis_tlast = drive_source_beat.last;
      s_axis_tuser = drive_source_beat.user;
    end else begin
      s_axis_tdata = {$urandom, $urandom, $urandom};
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = 1'($urandom);
    end
    m_axis_tready = drive_sink_ready;
    // With scan_en low no scan flop takes scan_in, which the constraints
    // rely on to leave the scan inputs untimed in func and bist: on a
    // netlist with its chains, random scan inputs must change no output.
    // The power workloads keep them still, as a tester would.
    if (!test_mode && !scan_en && test_name != "workload" && test_name != "shift_workload")
      scan_in = {14'($urandom), $urandom};
  end

  // ring node model

  function automatic void lose(int request);
    if (request > 0 && responses.exists(request) && !responses[request].done) responses[request].lost = 1'b1;
  endfunction

  function automatic void ring_model_reset();
    ring_registers = reset_registers();
    ring_recip = reset_config().recip;
    ring_refused = 1'b0;
    packet_data_phase = 1'b0;
    commit_open = 1'b0;
  endfunction

  function automatic logic [15:0] model_read(logic [7:0] address, inout ring_expect_t due);
    if (address == REG_STATUS) begin
      due.status = 1'b1;
      due.mask = '0;
      due.busy_state = busy_state();
      due.refused = ring_refused;
      due.request_due = busy_state() == BUSY_CERTAIN
                        && ring_cycle - commit_ring_cycle > DIVIDER_CYCLES + 4;
      due.request_held = busy_state() == BUSY_CERTAIN && commit_request_seen;
      due.serial = commit_serial;
      due.sample_time = $realtime;
      return '0;
    end
    // a read of the write-only CONTROL is not specified
    if (address == REG_CONTROL) due.mask = '0;
    if (address >= REG_RECIP && address < REG_RECIP + 6 && commit_open) due.mask = '0;
    return read_value(ring_registers, ring_recip, address);
  endfunction

  function automatic void model_write(logic [7:0] address, logic [15:0] data);
    if (commit_open) begin
      if (address == REG_STATUS) begin
        if (data[STATUS_REFUSED]) ring_refused = 1'b0;
        return;
      end
      if (address == REG_CONTROL && !data[0]) return;
      if (commit_frame_started) begin
        bench_error($sformatf("ring write to 0x%02h while the commit may be completing", address));
        return;
      end
      ring_refused = 1'b1;
      return;
    end
    if (address == REG_STATUS) begin
      if (data[STATUS_REFUSED]) ring_refused = 1'b0;
    end else if (address == REG_CONTROL) begin
      if (data[0]) start_commit();
    end else if (register_mask(address) != 0) begin
      ring_registers[address] = data & register_mask(address);
    end
  endfunction

  function automatic void process_ring_word(host_word_t word, bit optional);
    ring_expect_t due;
    due.data = '0;
    due.mask = 16'hFFFF;
    due.optional = optional;
    due.request = word.request;
    due.response = 1'b0;
    due.status = 1'b0;
    due.busy_state = BUSY_IDLE;
    due.refused = 1'b0;
    due.request_due = 1'b0;
    due.request_held = 1'b0;
    due.serial = 0;
    due.sample_time = $realtime;
    if (!packet_data_phase) begin
      due.data = ring_forward_header(word.data);
      if (!ring_served(word.data)) packet_kind = PACKET_PASS;
      else if (word.data[15:14] == OP_READ) packet_kind = PACKET_READ;
      else packet_kind = PACKET_WRITE;
      packet_address = word.data[7:0];
      packet_request = word.request;
      packet_data_phase = 1'b1;
    end else begin
      // a data word taken with another request's header answers neither
      due.response = word.request == packet_request;
      if (!due.response) begin
        lose(word.request);
        lose(packet_request);
      end
      case (packet_kind)
        PACKET_READ: due.data = model_read(packet_address, due);
        PACKET_WRITE: begin
          due.data = word.data;
          model_write(packet_address, word.data);
        end
        default: due.data = word.data;
      endcase
      packet_data_phase = 1'b0;
    end
    ring_expected[ring_cycle + 2] = due;
  endfunction

  function automatic void check_status(ring_expect_t due, logic [15:0] value);
    if (value[15:3] != 0) fail($sformatf("STATUS 0x%04h has unused bits set", value));
    if (value[STATUS_REQUEST] && !value[STATUS_BUSY]) fail($sformatf("STATUS 0x%04h: request without busy", value));
    if (value[STATUS_REFUSED] != due.refused) begin
      fail($sformatf("STATUS 0x%04h: refused expected %0b", value, due.refused));
    end
    case (due.busy_state)
      BUSY_IDLE: begin
        if (value[STATUS_BUSY] || value[STATUS_REQUEST]) fail($sformatf("STATUS 0x%04h with no commit in progress", value));
      end
      BUSY_CERTAIN: begin
        if (!value[STATUS_BUSY]) fail($sformatf("STATUS 0x%04h: busy cleared before any frame start", value));
        if (due.request_due && !value[STATUS_REQUEST]) begin
          fail($sformatf("STATUS 0x%04h: no commit request %0d ring_clk cycles after the commit", value,
                         DIVIDER_CYCLES + 4));
        end
        if (due.request_held && !value[STATUS_REQUEST]) fail($sformatf("STATUS 0x%04h: request fell before any frame start", value));
      end
      default: ;
    endcase
    if (commit_open && due.serial == commit_serial) begin
      if (value[STATUS_REQUEST]) begin
        commit_request_seen = 1'b1;
        commit_request_time = $realtime;
        // a request still high well after a core reset was not acknowledged
        // before it, so the core holds it as pending
        if (commit_ambiguous && due.sample_time > core_fall_time + 5.0 * RING_PERIOD_NS && rst_n) begin
          commit_ambiguous = 1'b0;
        end
      end
      if (!value[STATUS_BUSY]) finish_commit();
    end
  endfunction

  function automatic void compare_ring_output(bit has_due, ring_expect_t due);
    if (!has_due) begin
      if (ring_out_valid) fail($sformatf("ring_out word 0x%04h with none due", ring_out_data));
      return;
    end
    if (!ring_out_valid) begin
      if (due.optional) lose(due.request);
      else fail($sformatf("ring_out word missing, expected 0x%04h", due.data));
      return;
    end
    if (((ring_out_data ^ due.data) & due.mask) != 0) begin
      fail($sformatf("ring_out word 0x%04h, expected 0x%04h (bits 0x%04h checked)", ring_out_data,
                     due.data, due.mask));
    end
    if (due.status) check_status(due, ring_out_data);
    if (due.response && due.request > 0 && responses.exists(due.request)) begin
      responses[due.request].done = 1'b1;
      responses[due.request].data = ring_out_data;
    end
  endfunction

  function automatic void ring_edge();
    bit ignore;
    bit has_due;
    ring_expect_t due;
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_seen_high) ring_low_edges = 0;
      ring_seen_high = 1'b0;
      ring_low_edges++;
      ring_high_edges = 0;
      // the node may still pass on the words taken just before its reset
      if (ring_low_edges == 1) begin
        for (longint c = ring_cycle + 1; c <= ring_cycle + 2; c++) begin
          if (ring_expected.exists(c)) ring_expected[c].optional = 1'b1;
        end
      end
    end else begin
      ring_seen_high = 1'b1;
      ring_power_up = 1'b0;
      ring_high_edges++;
    end
    ignore = !ring_checks || (ring_power_up && ring_low_edges <= 3);
    has_due = ring_expected.exists(ring_cycle);
    if (has_due) begin
      due = ring_expected[ring_cycle];
      ring_expected.delete(ring_cycle);
    end
    if (trace) begin
      $display("ring %0d rst %0b in %0b %04h (req %0d) out %0b %04h due %0b %04h opt %0b phase %0b busy %0b",
               ring_cycle, ring_rst_n, presented_ring_valid, presented_ring_word.data,
               presented_ring_word.request, ring_out_valid, ring_out_data, has_due, due.data,
               due.optional, packet_data_phase, commit_open);
    end
    if (!ignore) compare_ring_output(has_due, due);
    else if (has_due) lose(due.request);

    if (presented_ring_valid) begin
      if (!ring_rst_n) begin
        if (ring_low_edges == 1) process_ring_word(presented_ring_word, 1'b1);
        else lose(presented_ring_word.request);
      end else if (ring_high_edges <= 3) begin
        lose(presented_ring_word.request);
      end else begin
        process_ring_word(presented_ring_word, 1'b0);
      end
    end
    if (!ring_rst_n) ring_model_reset();
  endfunction

  always @(posedge ring_clk) ring_edge();

  always @(negedge ring_clk) if (!capture_drive) begin
    if (host_queue.size() > 0 && ring_cycle + 1 >= host_queue[0].earliest
        && !(host_queue[0].earliest == 0 && host_gap_percent > 0 && $urandom_range(99) < host_gap_percent)) begin
      presented_ring_word = host_queue.pop_front();
      presented_ring_valid = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = presented_ring_word.data;
    end else begin
      presented_ring_valid = 1'b0;
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  end

  // ring host

  task automatic ring_send(logic [15:0] header, logic [15:0] data, output int request,
                           input longint earliest = 0);
    response_t empty;
    empty.done = 1'b0;
    empty.lost = 1'b0;
    empty.data = '0;
    request = next_request++;
    responses[request] = empty;
    host_queue.push_back('{data: header, request: request, earliest: earliest});
    host_queue.push_back('{data: data, request: request, earliest: (earliest == 0) ? 0 : earliest + 1});
  endtask

  task automatic ring_push_raw(logic [15:0] data, longint earliest);
    host_queue.push_back('{data: data, request: 0, earliest: earliest});
  endtask

  task automatic ring_wait(int request, output logic [15:0] data, output bit lost);
    int cycles = 0;
    while (!responses[request].done && !responses[request].lost && !failed) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > 5000) fail($sformatf("no ring response to request %0d", request));
      // after dropped words the data word can be taken as a header, and then
      // no response ever comes
      if (host_queue.size() == 0 && ring_expected.size() == 0 && !presented_ring_valid) lose(request);
    end
    data = responses[request].data;
    lost = responses[request].lost;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    int request;
    logic [15:0] value;
    bit lost;
    ring_send(ring_header(OP_WRITE, 0, address), data, request);
    ring_wait(request, value, lost);
    if (lost) fail($sformatf("ring write to 0x%02h lost", address));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] data);
    int request;
    bit lost;
    ring_send(ring_header(OP_READ, 0, address), 16'($urandom), request);
    ring_wait(request, data, lost);
    if (lost) fail($sformatf("ring read of 0x%02h lost", address));
  endtask

  // reads whose response a ring reset may take; the data word is zero, a
  // reserved header if the node takes it as one
  task automatic ring_read_lossy(logic [7:0] address);
    int request;
    logic [15:0] data;
    bit lost;
    ring_send(ring_header(OP_READ, 0, address), 16'h0000, request);
    ring_wait(request, data, lost);
  endtask

  // pipelined reads; the monitor checks every value
  task automatic ring_read_all(logic [7:0] addresses[$]);
    int request;
    logic [15:0] data;
    bit lost;
    foreach (addresses[i]) ring_send(ring_header(OP_READ, 0, addresses[i]), 16'($urandom), request);
    ring_wait(request, data, lost);
    if (lost) fail("ring read lost");
  endtask

  task automatic ring_idle();
    int cycles = 0;
    while ((host_queue.size() > 0 || ring_expected.size() > 0 || presented_ring_valid) && !failed) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > 5000) fail("ring traffic did not drain");
    end
  endtask

  task automatic ring_clear_host();
    foreach (host_queue[i]) lose(host_queue[i].request);
    host_queue.delete();
  endtask

  // the node's packet phase after dropped words is known from the model; a
  // filler word brings it back to a header
  task automatic ring_resync();
    ring_idle();
    if (packet_data_phase) begin
      ring_push_raw(16'h0000, 0);
      ring_idle();
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_request();
    logic [15:0] status;
    longint start = ring_cycle;
    do begin
      read_status(status);
      if (ring_cycle - start > 4 * DIVIDER_CYCLES) begin
        fail($sformatf("commit request never rose (STATUS 0x%04h %0d ring_clk cycles after the commit)", status,
                       ring_cycle - commit_ring_cycle));
      end
    end while (!status[STATUS_REQUEST] && !failed);
  endtask

  task automatic wait_commit_done();
    logic [15:0] status;
    longint start = ring_cycle;
    while (commit_open && !failed) begin
      if (!commit_frame_started && source_queue.size() == 0 && source_current == null) begin
        bench_error("waiting for a commit with no frame to take it");
      end
      read_status(status);
      if (ring_cycle - start > 20000) fail("STATUS busy never cleared: the ring is locked");
    end
  endtask

  task automatic write_registers(register_file_t target, bit changes_only, bit allow_lost = 1'b0);
    int request;
    int last = 0;
    logic [15:0] value;
    bit lost;
    for (int a = 0; a < 256; a++) begin
      if (register_mask(8'(a)) != 0 && (!changes_only || target[a] != ring_registers[a])) begin
        ring_send(ring_header(OP_WRITE, 0, 8'(a)), target[a], request);
        last = request;
      end
    end
    if (last != 0) begin
      ring_wait(last, value, lost);
      if (lost && !allow_lost) fail("configuration write lost");
    end
  endtask

  task automatic write_config(config_t cfg);
    write_registers(registers_from_config(cfg), 1'b1);
  endtask

  task automatic commit();
    ring_write(REG_CONTROL, 16'h0001);
  endtask

  task automatic configure(config_t cfg);
    wait_commit_done();
    write_config(cfg);
    commit();
    wait_request();
  endtask

  task automatic check_ring_reset_values();
    logic [7:0] addresses[$];
    logic [15:0] value;
    for (int a = 0; a < 256; a++) begin
      if (register_mask(8'(a)) != 0) addresses.push_back(8'(a));
    end
    for (int a = 0; a < 6; a++) addresses.push_back(REG_RECIP + 8'(a));
    addresses.push_back(REG_ID);
    ring_read_all(addresses);
    read_status(value);
  endtask

  // resets

  task automatic core_reset_pulse(source_frame early = null, source_frame late = null, bit align = 1'b1);
    if (align) begin
      @(posedge clk);
      #(period_ns * (0.1 + 0.3 * real'($urandom_range(100)) / 100.0));
    end
    rst_n = 1'b0;
    core_reset_fall();
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      @(posedge clk);
      if (edge_count == 5 && early != null) source_queue.push_back(early);
      if (edge_count == CORE_RESET_CYCLES - 1 && late != null) source_queue.push_back(late);
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // with settle set, the task returns after the three edges at which the node
  // still drops words, so that the next word is handled
  task automatic ring_reset_pulse(bit clear_host = 1'b1, bit align = 1'b1, bit settle = 1'b1);
    if (align) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * (0.05 + 0.9 * real'($urandom_range(100)) / 100.0));
    end
    ring_rst_n = 1'b0;
    ring_reset_fall();
    if (clear_host) ring_clear_host();
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.05 + 0.9 * real'($urandom_range(100)) / 100.0));
    ring_rst_n = 1'b1;
    if (settle) repeat (3) @(posedge ring_clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // frames

  function automatic hashed_image new_image(config_t cfg, depth_mode_t mode);
    hashed_image image;
    image = new($urandom, int'(cfg.bands), int'(cfg.height), mode, cfg.depth);
    return image;
  endfunction

  function automatic source_frame new_frame(config_t cfg, depth_mode_t mode = DEPTH_ANY, int junk = 0);
    source_frame frame;
    hashed_image image;
    image = new_image(cfg, mode);
    frame = new(image, int'(cfg.bands), int'(cfg.height), junk, frame_numbers);
    frame_numbers++;
    return frame;
  endfunction

  task automatic send_frame(config_t cfg, depth_mode_t mode = DEPTH_ANY, int junk = 0);
    source_queue.push_back(new_frame(cfg, mode, junk));
  endtask

  task automatic wait_video_idle(longint limit = 400000);
    longint start = clk_cycle;
    while ((source_queue.size() > 0 || source_current != null || expected_queue.size() > 0) && !failed) begin
      @(posedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("video did not finish within %0d cycles: %0d frames queued, %0d expected, beat %0d of the first",
                       limit, source_queue.size(), expected_queue.size(),
                       expected_queue.size() > 0 ? expected_queue[0].index : 0));
      end
    end
  endtask

  task automatic wait_frames_started(int count);
    longint start = clk_cycle;
    while (source_frames_started < count && !failed) begin
      @(posedge clk);
      if (clk_cycle - start > 400000) fail("frame never started");
    end
  endtask

  task automatic wait_beats(longint count);
    longint start = clk_cycle;
    while (beats_checked < count && !failed) begin
      @(posedge clk);
      if (clk_cycle - start > 400000) fail("output stopped");
    end
  endtask

  // after a frame that could have used either of two configurations, the
  // core holds the one that it used
  task automatic settle_active();
    if (commit_open) bench_error("settling the active configuration with a commit open");
    active_set = last_frame_result;
    cancel_window = 1'b0;
  endtask

  // configurations

  function automatic int signed_random(int range);
    return int'($urandom_range(2 * range)) - range;
  endfunction

  function automatic config_t normalize(config_t cfg);
    return config_from_registers(registers_from_config(cfg));
  endfunction

  function automatic config_t set_depths(config_t cfg, int d0, int d1, int d2, int d3);
    cfg.depth[0] = 16'(d0);
    cfg.depth[1] = 16'(d1);
    cfg.depth[2] = 16'(d2);
    cfg.depth[3] = 16'(d3);
    return normalize(cfg);
  endfunction

  function automatic warp_t make_warp(real x0, real y0, real a, real b, real c, real d);
    warp_t warp;
    warp.x0 = 32'($rtoi(x0 * 65536.0));
    warp.y0 = 32'($rtoi(y0 * 65536.0));
    warp.a = 24'($rtoi(a * 65536.0));
    warp.b = 24'($rtoi(b * 65536.0));
    warp.c = 24'($rtoi(c * 65536.0));
    warp.d = 24'($rtoi(d * 65536.0));
    return warp;
  endfunction

  function automatic warp_t moderate_warp();
    warp_t warp;
    warp.x0 = 32'(signed_random(8 << 16));
    warp.y0 = 32'(signed_random(8 << 16));
    warp.a = 24'(32'h10000 + signed_random(1300));
    warp.b = 24'(signed_random(1300));
    warp.c = 24'(signed_random(1300));
    warp.d = 24'(32'h10000 + signed_random(1300));
    return warp;
  endfunction

  function automatic config_t random_config(int bands, int height);
    config_t cfg;
    int depth;
    cfg = reset_config();
    cfg.bands = 8'(bands);
    cfg.height = 12'(height);
    depth = $urandom_range(6000);
    for (int i = 0; i < 4; i++) begin
      cfg.depth[i] = 16'(depth);
      depth += $urandom_range(19000, 5000);
    end
    for (int p = 0; p < PLANES; p++) cfg.warp[p] = moderate_warp();
    return normalize(cfg);
  endfunction

  function automatic warp_t wild_warp();
    warp_t warp;
    int scale;
    case ($urandom_range(8))
      0: warp = moderate_warp();
      6: warp = make_warp(real'($urandom_range(300)), 0.0, -1.0, 0.0, 0.0, 1.0);
      7: warp = make_warp(0.0, 0.0, 0.0, 1.0, 1.0, 0.0);
      8: warp = make_warp(0.0, real'($urandom_range(40)), 1.0, 0.0, 0.0, -1.0);
      1: begin
        scale = $urandom_range(32'h14CCD, 32'h0B333);
        warp = moderate_warp();
        warp.a = 24'(scale);
        warp.d = 24'(scale + signed_random(2000));
      end
      2: begin
        warp = moderate_warp();
        warp.x0 = 32'(signed_random(130 << 16));
      end
      3: begin
        warp = moderate_warp();
        warp.y0 = 32'(signed_random(17 << 16));
      end
      4: begin
        warp = moderate_warp();
        warp.b = 24'(signed_random(16000));
        warp.c = 24'(signed_random(6000));
      end
      default: warp = make_warp(0.0, 0.0, 1.0, 0.0, 0.0, 1.0);
    endcase
    return warp;
  endfunction

  function automatic config_t wild_config(int bands, int height);
    config_t cfg;
    cfg = random_config(bands, height);
    for (int p = 0; p < PLANES; p++) cfg.warp[p] = wild_warp();
    // close or equal depths give the largest reciprocals, and depths far above
    // D2 then give the widest products
    case ($urandom_range(5))
      0: begin
        for (int i = 0; i < 4; i++) cfg.depth[i] = 16'($urandom);
      end
      1: cfg.depth[2] = cfg.depth[1];
      2: begin
        cfg.depth[0] = 16'd1000;
        cfg.depth[1] = 16'd2000;
        cfg.depth[2] = 16'd3000;
        cfg.depth[3] = 16'(3000 + $urandom_range(3));
      end
      3: begin
        for (int i = 0; i < 4; i++) cfg.depth[i] = 16'(10 * i);
      end
      default: ;
    endcase
    return normalize(cfg);
  endfunction

  function automatic void check_split(hashed_image image, config_t cfg);
    int planes;
    logic [45:0] pixel;
    for (int row = 0; row < int'(cfg.height); row++) begin
      for (int column = 0; column < BAND_COLUMNS * int'(cfg.bands); column++) begin
        pixel = image.pixel(column, row);
        planes = 0;
        for (int p = 0; p < PLANES; p++) begin
          if (plane_weight(cfg, p, pixel[45:30]) != 0) planes++;
        end
        if (planes != 2) bench_error($sformatf("pixel (%0d, %0d) weights %0d planes", column, row, planes));
      end
    end
  endfunction

  // throughput

  task automatic measure_start();
    measure = 1'b1;
    last_band_end_cycle = -1;
    worst_band_row_cycles = 0.0;
    band_row_measurements = 0;
    worst_band_fill_cycles = 0;
    band_fill_measurements = 0;
    frame_fill_measurements = 0;
    source_stall_cycles = 0;
  endtask

  task automatic report_band_rows();
    if (band_row_measurements == 0) begin
      fail("no band row was measured");
      return;
    end
    if (source_stall_cycles != 0) bench_error("the source stalled during a measurement");
    $display("FIGURE band_row_cycles %0.2f", worst_band_row_cycles);
    if (worst_band_row_cycles > MAX_BAND_ROW_CYCLES) begin
      fail($sformatf("%0.2f cycles a band row, more than %0.0f", worst_band_row_cycles, MAX_BAND_ROW_CYCLES));
    end
  endtask

  task automatic report_band_fill();
    if (frame_fill_measurements == 0 || band_fill_measurements == frame_fill_measurements) begin
      fail($sformatf("band fill measured at %0d frame starts and %0d later bands, and both are needed",
                     frame_fill_measurements, band_fill_measurements - frame_fill_measurements));
      return;
    end
    $display("FIGURE band_fill_cycles %0d", worst_band_fill_cycles);
    if (worst_band_fill_cycles > MAX_BAND_FILL_CYCLES) begin
      fail($sformatf("band fill of %0d cycles, more than %0d", worst_band_fill_cycles, MAX_BAND_FILL_CYCLES));
    end
  endtask

  // register map and ring forwarding

  task automatic check_register_map();
    logic [15:0] value;
    int request;
    logic [7:0] unused [9] = '{8'h03, 8'h06, 8'h07, 8'h12, 8'h1F, 8'h2C, 8'h5F, 8'h60, 8'hFF};
    ring_read(REG_ID, value);
    foreach (unused[i]) ring_read(unused[i], value);
    for (int a = 0; a < 6; a++) ring_read(REG_RECIP + 8'(a), value);

    ring_write(REG_ID, 16'h1234);
    ring_write(REG_RECIP, 16'h5555);
    ring_write(REG_RECIP + 5, 16'h00AA);
    ring_write(8'h03, 16'hFFFF);
    ring_write(8'h70, 16'hFFFF);
    ring_write(REG_BANDS, 16'hFF02);
    ring_write(REG_HEIGHT, 16'hF009);
    ring_write(warp_address(2, 5), 16'hFF01);
    ring_write(REG_CONTROL, 16'h0000);
    ring_read(REG_ID, value);
    ring_read(REG_RECIP, value);
    ring_read(REG_RECIP + 5, value);
    ring_read(8'h03, value);
    ring_read(8'h70, value);
    ring_read(REG_BANDS, value);
    ring_read(REG_HEIGHT, value);
    ring_read(warp_address(2, 5), value);
    read_status(value);

    // packets for other nodes, served packets and reserved operations pass
    ring_send(ring_header(OP_READ, 3, REG_ID), 16'hBEEF, request);
    ring_send(ring_header(OP_WRITE, 1, REG_HEIGHT), 16'h0003, request);
    ring_send(ring_header(OP_WRITE, 31, REG_HEIGHT), 16'h0004, request);
    ring_send(ring_header(OP_WRITE, 0, REG_HEIGHT) | 16'h2000, 16'h0005, request);
    ring_send(ring_header(OP_READ, 0, REG_ID) | 16'h2000, 16'h0006, request);
    ring_send(ring_header(2'b00, 0, REG_HEIGHT), 16'h0007, request);
    ring_send(ring_header(2'b11, 0, REG_HEIGHT), 16'h0008, request);
    ring_send(ring_header(2'b11, 2, REG_BANDS), 16'h0009, request);
    ring_idle();
    ring_read(REG_HEIGHT, value);
    ring_read(REG_BANDS, value);
  endtask

  // runs

  task automatic test_workload();
    config_t cfg;
    hashed_image first;
    hashed_image second;
    power_up();
    cfg = reset_config();
    cfg.bands = 3;
    cfg.height = 64;
    for (int p = 0; p < PLANES; p++) cfg.warp[p] = moderate_warp();
    cfg = set_depths(cfg, 4000, 20000, 36000, 52000);
    configure(cfg);
    first = new_image(cfg, DEPTH_SPLIT);
    second = new_image(cfg, DEPTH_SPLIT);
    check_split(first, cfg);
    check_split(second, cfg);
    measure_start();
    $display("FIGURE stream_start_ns %0.0f", $realtime);
    begin
      source_frame frame;
      frame = new(first, 3, 64, 0, frame_numbers++);
      source_queue.push_back(frame);
      frame = new(second, 3, 64, 0, frame_numbers++);
      source_queue.push_back(frame);
    end
    wait_video_idle();
    $display("FIGURE stream_end_ns %0.0f", $realtime);
    report_band_rows();
    report_band_fill();
  endtask

  task automatic test_magnify();
    config_t cfg;
    power_up();
    cfg = reset_config();
    cfg.bands = 1;
    cfg.height = 64;
    cfg.warp[0] = make_warp(14.0, 14.0, 0.7, 0.0, 0.0, 0.7);
    cfg.warp[1] = make_warp(-14.0, -14.0, 1.3, 0.0, 0.0, 1.3);
    cfg.warp[2] = make_warp(10.5, 13.25, 0.7, 0.0, 0.0, 0.7);
    cfg.warp[3] = make_warp(-13.75, -13.5, 1.3, 0.0, 0.0, 1.3);
    cfg = set_depths(cfg, 4000, 20000, 36000, 52000);
    configure(cfg);
    measure_start();
    send_frame(cfg, DEPTH_SPLIT);
    send_frame(cfg, DEPTH_SPLIT);
    wait_video_idle();
    report_band_rows();
  endtask

  task automatic test_backpressure();
    config_t cfg;
    power_up();
    cfg = random_config(2, 20);
    configure(cfg);
    source_noise = 1'b1;
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    send_frame(cfg, DEPTH_ANY, 3);
    send_frame(cfg, DEPTH_EDGES, 0);
    wait_video_idle();
    source_gap_percent = 10;
    sink_mode = SINK_BURSTS;
    send_frame(cfg, DEPTH_SPLIT, 7);
    send_frame(cfg, DEPTH_ANY, 5 * BEATS_PER_SOURCE_ROW + 13);
    wait_video_idle();
    source_gap_percent = 60;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 95;
    send_frame(cfg, DEPTH_ANY, 0);
    wait_video_idle();

    // a long stop fills every buffer back to the source
    source_gap_percent = 0;
    sink_mode = SINK_ALWAYS;
    send_frame(cfg, DEPTH_ANY, 0);
    send_frame(cfg, DEPTH_SPLIT, 0);
    wait_beats(beats_checked + 700);
    sink_mode = SINK_STOPPED;
    repeat (6000) @(posedge clk);
    sink_mode = SINK_BURSTS;
    wait_video_idle();
  endtask

  task automatic test_commit();
    register_file_t registers;
    register_file_t saved;
    register_file_t pattern;
    logic [7:0] addresses[$];
    config_t first;
    config_t second;
    config_t third;
    logic [15:0] value;
    int started;
    power_up();
    first = random_config(1, 8);
    configure(first);
    check_register_map();

    // every writable bit read back as one, then the previous values
    saved = ring_registers;
    pattern = ring_registers;
    for (int a = 0; a < 256; a++) begin
      if (register_mask(8'(a)) != 0) begin
        pattern[a] = 16'hFFFF;
        addresses.push_back(8'(a));
      end
    end
    write_registers(pattern, 1'b1);
    ring_read_all(addresses);
    write_registers(saved, 1'b1);
    ring_read_all(addresses);
    host_gap_percent = 30;

    // commit in the middle of a frame, then writes while busy (refused)
    send_frame(first);
    started = source_frames_started;
    wait_frames_started(started + 1);
    wait_commit_done();
    second = random_config(1, 8);
    write_config(second);
    commit();
    ring_write(REG_DEPTH + 1, ~second.depth[1]);
    ring_write(warp_address(2, 4), ~second.warp[2].a[15:0]);
    ring_write(REG_HEIGHT, 16'd3);
    ring_write(REG_BANDS, 16'd2);
    read_status(value);
    ring_read(REG_DEPTH + 1, value);
    ring_read(warp_address(2, 4), value);
    ring_read(REG_HEIGHT, value);
    ring_read(REG_BANDS, value);
    ring_write(REG_STATUS, 16'h0002);
    read_status(value);
    commit();
    read_status(value);
    wait_request();
    ring_write(REG_DEPTH + 2, 16'h0101);
    wait_video_idle();

    send_frame(second);
    wait_commit_done();
    for (int a = 0; a < 6; a++) ring_read(REG_RECIP + 8'(a), value);
    read_status(value);
    ring_write(REG_STATUS, 16'h0002);
    read_status(value);
    wait_video_idle();

    // frames that start while the commit is under way
    third = random_config(1, 8);
    write_config(third);
    started = source_frames_started;
    for (int i = 0; i < 5; i++) send_frame(third, DEPTH_ANY);
    wait_frames_started(started + 1);
    commit();
    wait_request();
    wait_video_idle();
    wait_commit_done();
    ring_write(REG_CONTROL, 16'h0000);
    read_status(value);
    send_frame(third);
    wait_video_idle();

    // zero in BANDS and HEIGHT is taken as one
    registers = registers_from_config(random_config(1, 1));
    registers[REG_BANDS] = 16'hFF00;
    registers[REG_HEIGHT] = 16'hF000;
    write_registers(registers, 1'b1);
    commit();
    wait_request();
    send_frame(commit_config);
    wait_video_idle();
    wait_commit_done();
    send_frame(commit_config);
    wait_video_idle();

    // a commit while a frame of 255 bands streams, then a taller frame right
    // behind it whose rows arrive slowly, so that its first output row has
    // to wait for rows that the previous frame's geometry did not need
    first = random_config(255, 1);
    configure(first);
    second = random_config(1, 20);
    second.warp[0] = make_warp(0.5, 6.5, 1.0, 0.0, 0.0, 1.0);
    second.warp[1] = make_warp(-2.25, 10.25, 1.0, 0.0, 0.0, 1.0);
    second.warp[2] = make_warp(1.0, 3.75, 1.0, 0.0, 0.0, 1.0);
    second.warp[3] = make_warp(0.0, 14.0, 1.0, 0.0, 0.0, 1.0);
    second = normalize(second);
    started = source_frames_started;
    send_frame(first);
    wait_frames_started(started + 1);
    wait_commit_done();
    write_config(second);
    commit();
    wait_request();
    send_frame(second);
    wait_frames_started(started + 2);
    source_gap_percent = 85;
    wait_video_idle();
    source_gap_percent = 0;
    wait_commit_done();
  endtask

  task automatic test_small_frames();
    config_t cfg;
    config_t next;
    int started;
    power_up();
    cfg = random_config(3, 8);
    configure(cfg);
    for (int f = 0; f < 7; f++) begin
      send_frame(cfg, (f % 2 == 0) ? DEPTH_ANY : DEPTH_EDGES);
      started = source_frames_started;
      wait_frames_started(started + 1);
      wait_commit_done();
      next = cfg;
      next.bands = 8'($urandom_range(3, 2));
      next.warp[f % PLANES] = moderate_warp();
      next.warp[(f + 1) % PLANES] = wild_warp();
      next.depth[$urandom_range(3)] = 16'($urandom);
      next = normalize(next);
      write_config(next);
      commit();
      wait_request();
      cfg = next;
    end
    send_frame(cfg);
    wait_video_idle();
  endtask

  task automatic test_pose();
    config_t cfg;
    power_up();

    cfg = reset_config();
    cfg.bands = 2;
    cfg.height = 48;
    cfg.warp[0] = make_warp(0.25, 14.5, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[1] = make_warp(0.0, -14.0, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[2] = make_warp(120.0, 0.0, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[3] = make_warp(-119.5, 0.5, 1.0, 0.0, 0.0, 1.0);
    cfg = set_depths(cfg, 4000, 20000, 36000, 52000);
    configure(cfg);
    measure_start();
    send_frame(cfg, DEPTH_SPLIT);
    wait_video_idle();

    cfg.warp[0] = make_warp(0.0, -14.5, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[1] = make_warp(0.0, 15.5, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[2] = make_warp(15.75, 0.0, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[3] = make_warp(-16.5, 0.25, 1.0, 0.0, 0.0, 1.0);
    cfg = normalize(cfg);
    configure(cfg);
    send_frame(cfg, DEPTH_SPLIT);
    wait_video_idle();
    report_band_rows();

    cfg.bands = 3;
    cfg.height = 40;
    cfg.warp[0] = make_warp(-3.0, -2.0, 1.0, 0.1, -0.05, 1.0);
    cfg.warp[1] = make_warp(300.0, 0.0, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[2] = make_warp(-8.0, -14.0, 1.0, 0.0, 0.0, 1.0);
    cfg.warp[3] = make_warp(6.0, 14.0, 1.0, 0.0, 0.0, 1.0);
    cfg = normalize(cfg);
    configure(cfg);
    send_frame(cfg, DEPTH_EDGES);
    wait_video_idle();

    // Taps outside the window are black, also where a tap of the previous
    // pixel in the row lies at the same local column or row offset (Warp and
    // filter; Strip buffer). Each frame gives one plane weight 255 at depth 0.
    // Plane 2, band 0: the second pixel's taps lie in columns 127 and 128,
    // 128 columns from the first pixel's taps and outside the window.
    cfg = reset_config();
    cfg.bands = 2;
    cfg.height = 2;
    cfg.warp[2] = make_warp(0.25, 0.0, 127.0, 0.0, 0.0, 1.0);
    cfg = set_depths(cfg, 0, 0, 0, 16'hFFFF);
    configure(cfg);
    send_frame(cfg, DEPTH_ZERO);
    wait_video_idle();

    // Plane 1, row 0: the second pixel's taps lie in rows 67 and 68, 64 rows
    // below the first pixel's taps and outside the window.
    cfg = reset_config();
    cfg.bands = 1;
    cfg.height = 70;
    cfg.warp[1] = make_warp(0.25, 3.5, 1.0, 0.0, 64.0, 1.0);
    cfg = set_depths(cfg, 0, 0, 16'hFFFF, 16'hFFFF);
    configure(cfg);
    send_frame(cfg, DEPTH_ZERO);
    wait_video_idle();

    // Plane 2, band 1: the first pixel reads columns 96 and 97, the next one's
    // taps are clamped to column 0, outside band 1's window, at the local
    // column of column 96.
    cfg = reset_config();
    cfg.bands = 2;
    cfg.height = 2;
    cfg.warp[2] = make_warp(9408.25, 0.0, -97.0, 0.0, 0.0, 1.0);
    cfg = set_depths(cfg, 0, 0, 0, 16'hFFFF);
    configure(cfg);
    send_frame(cfg, DEPTH_ZERO);
    wait_video_idle();
  endtask

  task automatic test_core_reset();
    config_t first;
    config_t pending;
    int started;
    int offsets [8] = '{0, 2, 3, 5, 8, 14, 25, 45};
    logic [15:0] value;
    power_up();
    first = random_config(2, 24);
    configure(first);

    // mid-traffic, with ring reads going on
    send_frame(first);
    send_frame(first);
    wait_frames_started(source_frames_started + 1);
    wait_commit_done();
    wait_beats(beats_checked + 1500);
    fork
      begin
        for (int i = 0; i < 12; i++) ring_read(8'(i), value);
      end
      core_reset_pulse(new_frame(reset_config()), null);
    join
    wait_video_idle();

    // access in the first cycle after the reset, with and without leading beats
    core_reset_pulse(null, new_frame(reset_config()));
    wait_video_idle();
    core_reset_pulse(null, new_frame(reset_config(), DEPTH_EDGES, 3 * BEATS_PER_SOURCE_ROW + 6));
    wait_video_idle();

    // reset while a commit waits for its frame start
    pending = random_config(1, 16);
    configure(pending);
    core_reset_pulse();
    read_status(value);
    send_frame(pending);
    wait_video_idle();
    wait_commit_done();
    ring_write(REG_HEIGHT, 16'd32);
    ring_read(REG_HEIGHT, value);

    // reset while the node still divides
    pending = random_config(1, 16);
    write_config(pending);
    commit();
    core_reset_pulse();
    wait_request();
    send_frame(pending);
    wait_video_idle();
    wait_commit_done();

    // reset at offsets through the copy and acknowledge
    foreach (offsets[i]) begin
      pending = random_config(1, 32);
      configure(pending);
      started = source_frames_started;
      send_frame(pending);
      wait_frames_started(started + 1);
      repeat (offsets[i]) @(posedge clk);
      core_reset_pulse(null, new_frame(reset_config(), DEPTH_ANY));
      wait_video_idle();
      wait_commit_done();
      settle_active();
      ring_read(REG_ID, value);
    end
  endtask

  task automatic ring_reset_with_stream(int first_edge);
    logic [15:0] stream [9];
    logic [15:0] value;
    stream = '{ring_header(OP_WRITE, 0, REG_HEIGHT), 16'h0011, ring_header(OP_WRITE, 0, REG_BANDS),
               ring_header(OP_READ, 0, REG_HEIGHT), 16'h0000, ring_header(OP_READ, 0, REG_BANDS), 16'h0000,
               ring_header(OP_READ, 0, REG_ID), 16'h0000};
    ring_reset_pulse(1'b1, 1'b1, 1'b0);
    // ring_cycle is now the last edge with ring_rst_n low
    foreach (stream[i]) ring_push_raw(stream[i], ring_cycle + first_edge + i);
    ring_resync();
    ring_read(REG_HEIGHT, value);
    ring_read(REG_BANDS, value);
    ring_read(REG_ID, value);
  endtask

  task automatic test_ring_reset();
    config_t first;
    config_t next;
    logic [15:0] value;
    int started;
    int divider_offsets [3] = '{1, 3, 40};
    int handshake_offsets [11] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8};
    power_up();
    first = random_config(2, 16);
    configure(first);

    // mid-traffic: video goes on with its own configuration
    for (int i = 0; i < 3; i++) send_frame(first, DEPTH_ANY);
    wait_frames_started(source_frames_started + 1);
    wait_commit_done();
    wait_beats(beats_checked + 500);
    fork
      begin
        next = random_config(2, 16);
        write_registers(registers_from_config(next), 1'b0, 1'b1);
      end
      begin
        repeat (30) @(posedge ring_clk);
        ring_reset_pulse();
      end
    join
    ring_resync();
    check_ring_reset_values();
    wait_video_idle();

    // words at the first edges after the reset ends
    for (int edge_index = 1; edge_index <= 4; edge_index++) ring_reset_with_stream(edge_index);

    // reset in each cycle of the commit handshake
    first = random_config(1, 8);
    configure(first);
    send_frame(first);
    wait_video_idle();
    wait_commit_done();
    foreach (divider_offsets[i]) begin
      next = random_config(1, 8);
      write_config(next);
      commit();
      repeat (divider_offsets[i]) @(posedge ring_clk);
      ring_reset_pulse();
      repeat (6) @(posedge ring_clk);
      send_frame(active_set[0]);
      wait_video_idle();
      read_status(value);
    end
    foreach (handshake_offsets[i]) begin
      next = random_config(1, 8);
      write_config(next);
      commit();
      wait_request();
      fork
        begin
          repeat (4) @(posedge ring_clk);
          send_frame(next);
        end
        begin
          repeat (4 + handshake_offsets[i]) @(posedge ring_clk);
          ring_reset_pulse();
        end
      join
      wait_video_idle();
      settle_active();
      ring_resync();
      read_status(value);
      ring_read(REG_HEIGHT, value);
      send_frame(active_set[0]);
      wait_video_idle();
    end
    next = random_config(1, 8);
    configure(next);
    send_frame(next);
    wait_video_idle();
  endtask

  // offset_ns is the ring reset's fall after the core reset's; the range used
  // keeps the two low times overlapping
  task automatic both_resets(int offset_ns);
    @(posedge clk);
    #(period_ns * 0.37);
    fork
      begin
        if (offset_ns < 0) #(-offset_ns);
        core_reset_pulse(null, new_frame(reset_config()), 1'b0);
      end
      begin
        if (offset_ns > 0) #(offset_ns);
        ring_reset_pulse(1'b1, 1'b0);
      end
    join
  endtask

  bit chatter_running = 1'b0;

  task automatic ring_chatter(int reads);
    chatter_running = 1'b1;
    for (int r = 0; r < reads && !failed; r++) ring_read_lossy(8'($urandom_range(15)));
    chatter_running = 1'b0;
  endtask

  task automatic test_resets();
    config_t cfg;
    config_t next;
    logic [15:0] value;
    power_up();
    cfg = random_config(2, 16);
    configure(cfg);
    for (int i = 0; i < 4; i++) begin
      source_gap_percent = $urandom_range(40);
      sink_mode = SINK_RANDOM;
      sink_ready_percent = $urandom_range(100, 50);
      send_frame(cfg, DEPTH_ANY, $urandom_range(3));
      send_frame(cfg, DEPTH_ANY);
      wait_frames_started(source_frames_started + 1);
      wait_commit_done();
      next = random_config(2, 16);
      write_config(next);
      if (i % 2 == 1) begin
        commit();
        if (i == 3) wait_request();
      end
      fork
        ring_chatter(40);
      join_none
      repeat ($urandom_range(3000, 200)) @(posedge clk);
      sink_mode = SINK_ALWAYS;
      source_gap_percent = 0;
      both_resets(int'($urandom_range(75)) - 65);
      wait (!chatter_running);
      ring_resync();
      check_ring_reset_values();
      wait_video_idle();
      configure(next);
      send_frame(next);
      wait_video_idle();
      cfg = next;
    end
  endtask

  real sram_fault_ns = -1.0;
  real sram_fault_end_ns = -1.0;
  real regfile_fault_ns = -1.0;
  real regfile_fault_end_ns = -1.0;

  function automatic bit faults_between(realtime from_ns, realtime to_ns);
    bit sram;
    bit regfile;
    sram = sram_fault_ns >= 0.0 && to_ns > sram_fault_ns && (sram_fault_end_ns < 0.0 || from_ns < sram_fault_end_ns);
    regfile = regfile_fault_ns >= 0.0 && to_ns > regfile_fault_ns
              && (regfile_fault_end_ns < 0.0 || from_ns < regfile_fault_end_ns);
    return sram || regfile;
  endfunction

  // one BIST run, started at fault_ns or later when faults are expected
  task automatic bist_run(bit faulty, string what, real fault_ns);
    int edges;
    realtime start_ns;
    if (faulty) begin
      if (fault_ns < 0.0) begin
        bench_error("test=bist needs +sram_fault_ns, +sram_fault_end_ns, +regfile_fault_ns and +regfile_fault_end_ns");
        return;
      end
      if ($realtime > fault_ns) begin
        bench_error($sformatf("fault time %0.0f ns is already past at %0.0f ns", fault_ns, $realtime));
        return;
      end
      while ($realtime < fault_ns) @(posedge clk);
    end
    #(0.41);
    bist_start = 1'b1;
    start_ns = $realtime;

    // edges counted from the first that samples bist_start high, status
    // read mid-cycle, away from the edge that changes it
    edges = 0;
    while (!bist_done && !failed) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      if (edges > BIST_CYCLES) fail($sformatf("bist_done not high %0d cycles after bist_start", BIST_CYCLES));
      if (bist_fail && !bist_done) fail("bist_fail high before bist_done");
    end
    $display("BIST run on a %s done at clk edge %0d of the run (%0.0f ns), bist_fail %0b", what, edges, $realtime,
             bist_fail);
    if (edges < MARCH_CYCLES) begin
      fail($sformatf("bist_done %0d cycles after bist_start, fewer than the %0d operations of March C- on a 256-word SRAM",
                     edges, MARCH_CYCLES));
    end
    if (edges != BIST_DONE_EDGE) begin
      fail($sformatf("bist_done rose at clk edge %0d of the run, expected edge %0d", edges, BIST_DONE_EDGE));
    end
    if (!faulty && faults_between(start_ns, $realtime)) begin
      bench_error($sformatf("a fault window falls in the BIST run on a %s", what));
    end
    if (bist_fail != faulty) fail($sformatf("bist_fail %0b at bist_done on a %s", bist_fail, what));
    repeat (100) begin
      @(posedge clk);
      if (!bist_done) fail("bist_done fell while bist_start was high");
      if (bist_fail != faulty) fail($sformatf("bist_fail changed to %0b while bist_done was high", bist_fail));
    end
    #(0.29);
    bist_start = 1'b0;
    repeat (10) @(posedge clk);
    if (bist_done || bist_fail) fail("bist_done or bist_fail still high after bist_start fell");
    repeat (20) @(posedge clk);
  endtask

  // a run that bist_start ends after the given number of clk edges
  task automatic bist_abandon(int edges);
    #(0.41);
    bist_start = 1'b1;
    repeat (edges) begin
      @(negedge clk);
      if (bist_done || bist_fail) fail($sformatf("bist_done %0b bist_fail %0b partway through a run", bist_done, bist_fail));
    end
    @(posedge clk);
    #(0.29);
    bist_start = 1'b0;
    repeat (10) @(posedge clk);
    if (bist_done || bist_fail) fail("bist_done or bist_fail high after an abandoned run");
    repeat (20) @(posedge clk);
  endtask

  task automatic test_bist();
    config_t cfg;
    power_up();
    cfg = random_config(1, 8);
    configure(cfg);

    // bist_start is ignored in the functional mode
    #(0.37);
    bist_start = 1'b1;
    send_frame(cfg);
    wait_video_idle();
    repeat (BIST_CYCLES + 500) @(posedge clk);
    bist_start = 1'b0;
    repeat (10) @(posedge clk);

    bist_status_checks = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_fall();
    #(period_ns * 2.0);
    bist_mode = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    send_frame(reset_config());
    repeat (20) @(posedge clk);

    // clean run, then one with every SRAM faulty and one with every
    // register file faulty (read faults of the macro models)
    bist_run(1'b0, "fault-free design", -1.0);
    bist_run(1'b1, "design with faulty SRAMs", sram_fault_ns);
    if (sram_fault_end_ns < 0.0 || $realtime >= sram_fault_end_ns) begin
      bench_error("+sram_fault_end_ns must end the SRAM faults before the register-file run");
    end
    if (regfile_fault_ns < sram_fault_end_ns) bench_error("+regfile_fault_ns must follow +sram_fault_end_ns");
    bist_run(1'b1, "design with faulty register files", regfile_fault_ns);
    if (regfile_fault_end_ns < 0.0 || $realtime >= regfile_fault_end_ns) begin
      bench_error("+regfile_fault_end_ns must end the register-file faults before video");
    end
    while ($realtime < sram_fault_end_ns || $realtime < regfile_fault_end_ns) @(posedge clk);

    // a run abandoned in March element 3, which counts down, then a full one
    bist_abandon(1500);
    bist_run(1'b0, "fault-free design after an abandoned run", -1.0);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_fall();
    #(period_ns * 2.0);
    bist_mode = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    bist_status_checks = 1'b1;
    cfg = random_config(2, 12);
    configure(cfg);
    send_frame(cfg);
    wait_video_idle();
  endtask

  // test_clk rising edges since test_mode rose; shift_clk0 rises on edges
  // 1, 5, 9 and so on
  longint test_edges = 0;

  // tester sequence
  realtime test_clk_change_ns = -1.0e9;
  realtime static_change_ns = -1.0e9;
  int clear_edges = 0;
  logic test_clk_before = 1'b0;
  logic [1:0] static_before = 2'b00;

  always @(test_clk) begin
    if (test_clk !== test_clk_before) begin
      if ($realtime - static_change_ns < TEST_PERIOD_NS) begin
        fail("test_clk started within one test_clk period of a test_mode or scan_en change");
      end
      test_clk_change_ns = $realtime;
      if (test_clk && !test_mode) clear_edges++;
      test_clk_before = test_clk;
    end
  end

  always @(test_mode or scan_en) begin
    if ({test_mode, scan_en} !== static_before) begin
      if (test_clk || $realtime - test_clk_change_ns < TEST_PERIOD_NS) begin
        fail($sformatf("test_mode %0b scan_en %0b changed while test_clk was running", test_mode, scan_en));
      end
      static_change_ns = $realtime;
      if (test_mode && !static_before[1] && clear_edges < 2) begin
        fail($sformatf("test_mode rose after %0d test_clk edges with test_mode low, fewer than two", clear_edges));
      end
      if (!test_mode) clear_edges = 0;
      static_before = {test_mode, scan_en};
    end
  end

  // scan chains: chain c runs from scan_in[c] to scan_out[c] and shifts on
  // the shift clock of its level
  localparam int CHAINS = 46;
  localparam int TOP_CHAINS = 6;
  localparam int PLANE_CHAINS = 10;

  localparam int SHIFT_RECORD = 4096;

  logic [CHAINS-1:0] scan_out_before;
  bit scan_out_sampled = 1'b0;
  bit chain_in[CHAINS][SHIFT_RECORD];
  bit chain_out[CHAINS][SHIFT_RECORD];
  int chain_in_count[CHAINS];
  int chain_out_count[CHAINS];

  function automatic int chain_phase(int chain);
    return (chain < TOP_CHAINS) ? 0 : (chain - TOP_CHAINS) / PLANE_CHAINS;
  endfunction

  function automatic void scan_session_start();
    scan_out_sampled = 1'b0;
    test_edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_in_count[c] = 0;
      chain_out_count[c] = 0;
    end
  endfunction

  // scan_out is sampled ahead of every rising edge of test_clk, and a bit
  // may only have changed at the edge that clocks its level
  function automatic void scan_out_sample();
    logic [CHAINS-1:0] changed;
    int phase;
    if (!test_mode) return;
    if (scan_out_sampled && test_edges > 0) begin
      phase = int'((test_edges - 1) % 4);
      changed = scan_out ^ scan_out_before;
      for (int c = 0; c < CHAINS; c++) begin
        if (changed[c] && chain_phase(c) != phase) begin
          fail($sformatf("scan_out[%0d] changed at test_clk edge %0d, which clocks shift_clk%0d and not shift_clk%0d",
                         c, test_edges, phase, chain_phase(c)));
        end
        if (scan_en && chain_phase(c) == phase && chain_out_count[c] < SHIFT_RECORD) begin
          chain_out[c][chain_out_count[c]] = scan_out[c];
          chain_out_count[c]++;
        end
      end
    end
    scan_out_before = scan_out;
    scan_out_sampled = 1'b1;
  endfunction

  function automatic void scan_in_sample();
    int phase;
    if (!test_mode || !scan_en) return;
    phase = int'((test_edges - 1) % 4);
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_phase(c) == phase && chain_in_count[c] < SHIFT_RECORD) begin
        chain_in[c][chain_in_count[c]] = scan_in[c];
        chain_in_count[c]++;
      end
    end
  endfunction

  task automatic test_clock_cycle(bit random_scan);
    #(TEST_PERIOD_NS / 2.0);
    scan_out_sample();
    test_clk = 1'b1;
    if (test_mode) test_edges++;
    scan_in_sample();
    #(TEST_PERIOD_NS / 2.0);
    test_clk = 1'b0;
    if (random_scan) scan_in = {14'($urandom), $urandom};
  endtask

  task automatic run_test_clock(int cycles, bit random_scan);
    repeat (cycles) test_clock_cycle(random_scan);
  endtask

  // flip-flops between scan_in and scan_out, found from the shift record:
  // 0 where scan_out never moved (no chain yet, as in RTL), -1 where
  // scan_out is not scan_in delayed
  function automatic int chain_length(int chain, int longest);
    int shifts;
    int ones;
    bit same;
    shifts = chain_out_count[chain];
    if (shifts == 0) return -1;
    ones = 0;
    for (int n = 0; n < shifts; n++) ones += int'(chain_out[chain][n]);
    if (ones == 0 || ones == shifts) return 0;
    for (int length = 1; length <= longest; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        same = 1'b1;
        for (int n = length - 1; n < shifts && same; n++) begin
          same = chain_out[chain][n] == (chain_in[chain][n - length + 1] ^ 1'(polarity));
        end
        if (same) return length;
      end
    end
    return -1;
  endfunction

  // level 0 is the top and level p+1 partition p, and each level has all
  // its chains at scan_out or none
  function automatic void check_chains(int shifts);
    int length [CHAINS];
    int first;
    int count;
    int shortest;
    int longest;
    string name;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_length(c, shifts / 2);
      if (length[c] < 0) begin
        fail($sformatf("scan_out[%0d] is not scan_in[%0d] delayed by at most %0d shifts", c, c, shifts / 2));
        return;
      end
    end
    for (int level = 0; level < 5; level++) begin
      first = (level == 0) ? 0 : TOP_CHAINS + PLANE_CHAINS * (level - 1);
      count = (level == 0) ? TOP_CHAINS : PLANE_CHAINS;
      name = (level == 0) ? "top" : $sformatf("partition %0d", level - 1);
      shortest = length[first];
      longest = length[first];
      for (int c = first; c < first + count; c++) begin
        if ((length[c] == 0) != (length[first] == 0)) begin
          fail($sformatf("%s: scan_out[%0d] %s, scan_out[%0d] %s", name, c,
                         (length[c] == 0) ? "never moved" : "shifted", first,
                         (length[first] == 0) ? "never moved" : "shifted"));
          return;
        end
        if (length[c] < shortest) shortest = length[c];
        if (length[c] > longest) longest = length[c];
      end
      if (longest == 0) $display("scan chains of the %s: none at scan_out", name);
      else $display("scan chains of the %s: %0d to %0d flip-flops", name, shortest, longest);
    end
  endfunction

  // capture mode: the top and the ring node run on shift_clk0, so the ports
  // are sampled at its rising edges and driven half a test_clk period later

  longint capture_edge = 0;
  longint capture_core_release = -1;
  longint capture_ring_release = -1;
  logic [15:0] capture_ring_in[$];
  logic [15:0] capture_ring_due[longint];
  int capture_ring_responses = 0;
  source_frame capture_frame;
  int capture_in_index = 0;
  int capture_out_index = 0;

  task automatic capture_sample();
    output_beat_t expected;
    capture_edge++;

    // ring: every word one shift_clk0 cycle after the edge that took it
    if (capture_edge > 8) begin
      if (capture_ring_due.exists(capture_edge)) begin
        if (!ring_out_valid || ring_out_data !== capture_ring_due[capture_edge]) begin
          fail($sformatf("capture mode: ring_out %0b 0x%04h at shift_clk0 edge %0d, expected 0x%04h",
                         ring_out_valid, ring_out_data, capture_edge, capture_ring_due[capture_edge]));
        end
        capture_ring_responses++;
        capture_ring_due.delete(capture_edge);
      end else if (ring_out_valid) begin
        fail($sformatf("capture mode: ring_out word 0x%04h with none due at shift_clk0 edge %0d", ring_out_data,
                       capture_edge));
      end
    end
    if (ring_in_valid) begin
      if (capture_ring_release < 0 || capture_edge <= capture_ring_release + 3) bench_error("ring word sent in reset");
      capture_ring_due[capture_edge + 2] = capture_ring_node(ring_in_data);
    end

    // stream: no beat taken in reset, bursts in the specified order; tdata
    // and tuser pass through the register files, which are held off
    if (capture_edge > 8 && s_axis_tready && (capture_core_release < 0 || capture_edge <= capture_core_release + 4)) begin
      fail($sformatf("capture mode: s_axis_tready high in core reset (shift_clk0 edge %0d)", capture_edge));
    end
    if (capture_edge > 8 && m_axis_tvalid && capture_core_release < 0) fail("capture mode: m_axis_tvalid high in core reset");
    if (s_axis_tvalid && s_axis_tready) capture_in_index++;

    // the first edges of a reset still show the state that the shift left
    if (capture_edge > 8 && m_axis_tvalid && m_axis_tready) begin
      if (capture_frame == null || capture_out_index >= output_beats(reset_config())) begin
        fail("capture mode: m_axis beat with no frame in progress");
      end else begin
        expected = output_beat(reset_config(), capture_frame.image, capture_out_index);
        if (m_axis_tdest != expected.dest || m_axis_tlast != expected.last) begin
          fail($sformatf("capture mode: m_axis beat %0d has tdest %0d tlast %0b, expected %0d %0b",
                         capture_out_index, m_axis_tdest, m_axis_tlast, expected.dest, expected.last));
        end
      end
      capture_out_index++;
    end
  endtask

  // the node's answer to one word, for packets that start on a header
  bit capture_data_phase = 1'b0;
  bit capture_read = 1'b0;
  logic [7:0] capture_address;

  function automatic logic [15:0] capture_ring_node(logic [15:0] word);
    logic [15:0] result;
    if (capture_data_phase) begin
      capture_data_phase = 1'b0;
      return capture_read ? read_value(reset_registers(), reset_config().recip, capture_address) : word;
    end
    capture_data_phase = 1'b1;
    capture_read = ring_served(word) && word[15:14] == OP_READ;
    capture_address = word[7:0];
    result = ring_forward_header(word);
    return result;
  endfunction

  task automatic capture_drive_inputs();
    logic [15:0] word;
    if (capture_frame != null && capture_in_index < source_beats(1, int'(reset_config().height))
        && capture_core_release >= 0) begin
      source_beat_t beat;
      beat = source_beat(capture_frame.image, int'(reset_config().height), capture_in_index);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat.data;
      s_axis_tlast = beat.last;
      s_axis_tuser = beat.user;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom, $urandom, $urandom};
      s_axis_tuser = 1'($urandom);
    end
    m_axis_tready = 1'b1;
    if (capture_ring_in.size() > 0 && capture_ring_release >= 0 && capture_edge >= capture_ring_release + 3) begin
      ring_in_valid = 1'b1;
      ring_in_data = capture_ring_in.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  endtask

  task automatic capture_cycle();
    if (test_edges % 4 != 0) bench_error("capture cycle not aligned to shift_clk0");
    #(TEST_PERIOD_NS / 2.0);
    capture_sample();
    scan_out_sample();
    test_clk = 1'b1;
    test_edges++;
    #(TEST_PERIOD_NS / 2.0);
    test_clk = 1'b0;
    scan_in = {14'($urandom), $urandom};
    capture_drive_inputs();
    run_test_clock(3, 1'b1);
  endtask

  // both resets low in the functional mode, so that a partition whose shift
  // clock never runs keeps bc_ready low, then released in capture mode
  task automatic test_capture();
    longint start;
    capture_drive = 1'b1;
    capture_frame = new_frame(reset_config(), DEPTH_ANY);
    repeat (CORE_RESET_CYCLES + 4) capture_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    capture_core_release = capture_edge;
    capture_ring_release = capture_edge;

    // reads of ID and HEIGHT, a read for a node further on, a served write
    capture_ring_in = '{ring_header(OP_READ, 0, REG_ID), 16'h1234, ring_header(OP_READ, 0, REG_HEIGHT),
                        16'h5678, ring_header(OP_READ, 2, REG_ID), 16'h9ABC,
                        ring_header(OP_WRITE, 0, REG_HEIGHT) | 16'(1 << HEADER_DONE), 16'h0007};
    start = capture_edge;
    while ((capture_in_index < source_beats(1, int'(reset_config().height))
            || capture_out_index < output_beats(reset_config()) || capture_ring_in.size() > 0
            || capture_ring_due.size() > 0) && !failed) begin
      capture_cycle();
      if (capture_edge - start > 8000) begin
        fail($sformatf("capture mode: %0d of %0d source beats taken and %0d of %0d output beats after %0d shift_clk0 cycles",
                       capture_in_index, source_beats(1, int'(reset_config().height)), capture_out_index,
                       output_beats(reset_config()), capture_edge - start));
      end
    end
    if (capture_ring_responses != 8) fail($sformatf("capture mode: %0d ring words came back", capture_ring_responses));
    $display("capture mode: %0d source beats, %0d output beats and %0d ring words in %0d shift_clk0 cycles",
             capture_in_index, capture_out_index, capture_ring_responses, capture_edge - start);
    repeat (4) capture_cycle();
    s_axis_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    capture_drive = 1'b0;
  endtask

  // shift clock cycles of random fill: the first pass fills every chain
  // (about 800 flip-flops at the top), and power is taken over the rest
  localparam int FILL_SHIFTS = 1024;
  localparam int WINDOW_SHIFTS = 2560;

  task automatic test_shift_workload();
    config_t cfg;
    power_up();
    cfg = random_config(1, 8);
    configure(cfg);
    send_frame(cfg);
    wait_video_idle();
    ring_idle();

    video_checks = 1'b0;
    ring_checks = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_fall();
    ring_reset_fall();
    repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);

    // the test modes run on test_clk alone
    clk_running = 1'b0;
    ring_clk_running = 1'b0;
    #(RING_PERIOD_NS);

    // tester sequence: the counter is cleared with test_mode low, and
    // scan_en and test_mode change only while test_clk is stopped
    run_test_clock(4, 1'b0);
    #(5.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_session_start();
    #(5.0);
    run_test_clock(4 * FILL_SHIFTS, 1'b1);
    $display("FIGURE shift_start_ns %0.0f", $realtime);
    run_test_clock(4 * WINDOW_SHIFTS, 1'b1);
    $display("FIGURE shift_end_ns %0.0f", $realtime);
    check_chains(FILL_SHIFTS + WINDOW_SHIFTS);
    #(5.0);
    scan_en = 1'b0;
    #(5.0);
    test_capture();
    #(5.0);
    scan_en = 1'b1;
    #(5.0);
    run_test_clock(400, 1'b1);
    #(5.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(5.0);
    clk_running = 1'b1;
    ring_clk_running = 1'b1;

    // back to the functional mode through both resets, which capture mode
    // left high
    core_seen_high = 1'b1;
    ring_seen_high = 1'b1;
    core_power_up = 1'b1;
    ring_power_up = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_fall();
    ring_reset_fall();
    ring_expected.delete();
    video_checks = 1'b1;
    ring_checks = 1'b1;
    repeat (12) @(posedge ring_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    check_ring_reset_values();
    cfg = random_config(2, 12);
    configure(cfg);
    send_frame(cfg);
    wait_video_idle();
  endtask

  task automatic test_random();
    config_t cfg;
    register_file_t registers;
    logic [15:0] value;
    int frames;
    int sent;
    power_up();
    sent = source_frames_started;
    host_gap_percent = 20;
    source_noise = 1'b1;
    check_register_map();
    for (int i = 0; i < 9; i++) begin
      case (i)
        3: cfg = wild_config(1, $urandom_range(160, 100));
        6: cfg = wild_config($urandom_range(20, 8), $urandom_range(2, 1));
        default: cfg = wild_config($urandom_range(3, 1), $urandom_range(40, 1));
      endcase
      registers = registers_from_config(cfg);
      if ($urandom_range(5) == 0) begin
        if (cfg.bands == 1) registers[REG_BANDS] = 16'hFF00;
        if (cfg.height == 1) registers[REG_HEIGHT] = 16'hF000;
      end
      wait_commit_done();
      write_registers(registers, 1'b1);
      commit();
      wait_request();
      cfg = commit_config;
      source_gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(50);
      sink_mode = sink_mode_t'($urandom_range(2));
      sink_ready_percent = $urandom_range(100, 30);
      frames = $urandom_range(2, 1);
      for (int f = 0; f < frames; f++) begin
        send_frame(cfg, depth_mode_t'($urandom_range(2)),
                   ($urandom_range(2) == 0) ? $urandom_range(24 * BEATS_PER_SOURCE_ROW) : $urandom_range(4));
      end
      sent += frames;
      for (int r = 0; r < 6; r++) ring_read(8'($urandom_range(8'h60)), value);
      // the next commit may land while these frames are still out, but only
      // after each has started, so that every frame has one configuration
      if ($urandom_range(1) == 0) wait_video_idle();
      wait_frames_started(sent);
      wait_commit_done();
    end
  endtask

  // run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sram_fault_ns=%f", sram_fault_ns));
    void'($value$plusargs("sram_fault_end_ns=%f", sram_fault_end_ns));
    void'($value$plusargs("regfile_fault_ns=%f", regfile_fault_ns));
    void'($value$plusargs("regfile_fault_end_ns=%f", regfile_fault_end_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    ring_registers = reset_registers();
    ring_recip = reset_config().recip;
    set_active(reset_config());
    fork
      forever #(period_ns / 2.0) clk = ~clk & clk_running;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk & ring_clk_running;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "magnify": test_magnify();
      "backpressure": test_backpressure();
      "commit": test_commit();
      "small_frames": test_small_frames();
      "pose": test_pose();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "bist": test_bist();
      "shift_workload": test_shift_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_video_idle();
    ring_idle();
    if (frames_checked == 0 || beats_checked == 0) fail("no output was checked");
    $display("%0d frames (%0d with either of two configurations), %0d output beats checked, %0d clk cycles",
             frames_checked, frames_open, beats_checked, clk_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
