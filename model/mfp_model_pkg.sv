package mfp_model_pkg;

  localparam int STRIP_ROWS = 32;
  localparam int WINDOW_ROWS = STRIP_ROWS - 2;
  localparam int ROWS_ABOVE = WINDOW_ROWS / 2 - 1;
  localparam int ROWS_BELOW = WINDOW_ROWS / 2;

  localparam int PLANES = 4;
  localparam int BAND_COLUMNS = 96;
  localparam int BAND_MARGIN = 16;
  localparam int SOURCE_BAND_COLUMNS = 128;
  localparam int BEATS_PER_SOURCE_ROW = SOURCE_BAND_COLUMNS / 2;
  localparam int BEATS_PER_BURST = BAND_COLUMNS / 4;
  localparam int BEATS_PER_BAND_ROW = PLANES * BEATS_PER_BURST;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BANDS = 8'h04;
  localparam logic [7:0] REG_HEIGHT = 8'h05;
  localparam logic [7:0] REG_DEPTH = 8'h08;
  localparam logic [7:0] REG_RECIP = 8'h0C;
  localparam logic [7:0] REG_WARP = 8'h20;
  localparam int WARP_WORDS = 12;
  localparam logic [15:0] ID_VALUE = 16'h4D46;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_REQUEST = 2;

  // ring header
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam int HEADER_DONE = 13;

  typedef logic [255:0][15:0] register_file_t;

  typedef struct packed {
    logic [31:0] x0;
    logic [31:0] y0;
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic [23:0] d;
  } warp_t;

  typedef struct packed {
    logic [7:0]       bands;
    logic [11:0]      height;
    logic [3:0][15:0] depth;
    logic [2:0][23:0] recip;
    warp_t [3:0]      warp;
  } config_t;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   dest;
    logic         last;
    logic         user;
  } output_beat_t;

  typedef struct packed {
    logic [95:0] data;
    logic        last;
    logic        user;
  } source_beat_t;

  virtual class source_image;
    pure virtual function logic [45:0] pixel(int column, int row);
  endclass

  // configuration registers

  function automatic logic [15:0] register_mask(logic [7:0] address);
    int word;
    if (address == REG_BANDS) return 16'h00FF;
    if (address == REG_HEIGHT) return 16'h0FFF;
    if (address >= REG_DEPTH && address < REG_DEPTH + 4) return 16'hFFFF;
    if (address >= REG_WARP && address < REG_WARP + 16 * PLANES) begin
      word = int'(address[3:0]);
      if (word >= WARP_WORDS) return 16'h0000;
      if (word >= 5 && word % 2 == 1) return 16'h00FF;
      return 16'hFFFF;
    end
    return 16'h0000;
  endfunction

  function automatic logic [7:0] warp_address(int plane, int word);
    return REG_WARP + 8'(16 * plane + word);
  endfunction

  function automatic register_file_t reset_registers();
    register_file_t registers = '0;
    registers[REG_BANDS] = 16'd1;
    registers[REG_HEIGHT] = 16'd32;
    for (int i = 0; i < 4; i++) registers[REG_DEPTH + i] = 16'(i * 16384);
    for (int p = 0; p < PLANES; p++) begin
      registers[warp_address(p, 5)] = 16'h0001;
      registers[warp_address(p, 11)] = 16'h0001;
    end
    return registers;
  endfunction

  function automatic logic [23:0] reciprocal(logic [15:0] lower, logic [15:0] upper);
    longint spacing;
    longint value;
    spacing = (upper > lower) ? longint'(upper) - longint'(lower) : 1;
    value = (255 * 65536 + spacing / 2) / spacing;
    if (value > 24'hFFFFFF) value = 24'hFFFFFF;
    return value[23:0];
  endfunction

  function automatic config_t config_from_registers(register_file_t registers);
    config_t cfg;
    logic [15:0] word [WARP_WORDS];
    cfg.bands = (registers[REG_BANDS][7:0] == 0) ? 8'd1 : registers[REG_BANDS][7:0];
    cfg.height = (registers[REG_HEIGHT][11:0] == 0) ? 12'd1 : registers[REG_HEIGHT][11:0];
    for (int i = 0; i < 4; i++) cfg.depth[i] = registers[REG_DEPTH + i];
    for (int i = 0; i < 3; i++) cfg.recip[i] = reciprocal(cfg.depth[i], cfg.depth[i + 1]);
    for (int p = 0; p < PLANES; p++) begin
      for (int k = 0; k < WARP_WORDS; k++) word[k] = registers[warp_address(p, k)];
      cfg.warp[p].x0 = {word[1], word[0]};
      cfg.warp[p].y0 = {word[3], word[2]};
      cfg.warp[p].a = {word[5][7:0], word[4]};
      cfg.warp[p].b = {word[7][7:0], word[6]};
      cfg.warp[p].c = {word[9][7:0], word[8]};
      cfg.warp[p].d = {word[11][7:0], word[10]};
    end
    return cfg;
  endfunction

  // the register words that give cfg; recip is not stored, it follows the depths
  function automatic register_file_t registers_from_config(config_t cfg);
    register_file_t registers = '0;
    registers[REG_BANDS] = 16'(cfg.bands);
    registers[REG_HEIGHT] = 16'(cfg.height);
    for (int i = 0; i < 4; i++) registers[REG_DEPTH + i] = cfg.depth[i];
    for (int p = 0; p < PLANES; p++) begin
      registers[warp_address(p, 0)] = cfg.warp[p].x0[15:0];
      registers[warp_address(p, 1)] = cfg.warp[p].x0[31:16];
      registers[warp_address(p, 2)] = cfg.warp[p].y0[15:0];
      registers[warp_address(p, 3)] = cfg.warp[p].y0[31:16];
      registers[warp_address(p, 4)] = cfg.warp[p].a[15:0];
      registers[warp_address(p, 5)] = 16'(cfg.warp[p].a[23:16]);
      registers[warp_address(p, 6)] = cfg.warp[p].b[15:0];
      registers[warp_address(p, 7)] = 16'(cfg.warp[p].b[23:16]);
      registers[warp_address(p, 8)] = cfg.warp[p].c[15:0];
      registers[warp_address(p, 9)] = 16'(cfg.warp[p].c[23:16]);
      registers[warp_address(p, 10)] = cfg.warp[p].d[15:0];
      registers[warp_address(p, 11)] = 16'(cfg.warp[p].d[23:16]);
    end
    return registers;
  endfunction

  function automatic config_t reset_config();
    return config_from_registers(reset_registers());
  endfunction

  // value that a read returns; unknown is set where the node's timing decides
  function automatic logic [15:0] read_value(register_file_t registers, logic [2:0][23:0] recip,
                                             logic [7:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address >= REG_RECIP && address < REG_RECIP + 6) begin
      if (address[0] == 1'b0) return recip[(address - REG_RECIP) / 2][15:0];
      return 16'(recip[(address - REG_RECIP) / 2][23:16]);
    end
    return registers[address] & register_mask(address);
  endfunction

  // depth to weights

  function automatic logic [7:0] plane_weight(config_t cfg, int plane, logic [15:0] depth);
    int segment;
    longint offset;
    longint high;
    if (depth < cfg.depth[1]) segment = 0;
    else if (depth < cfg.depth[2]) segment = 1;
    else segment = 2;
    offset = (depth < cfg.depth[segment]) ? 0 : longint'(depth) - longint'(cfg.depth[segment]);
    high = (offset * longint'(cfg.recip[segment]) + 32768) >>> 16;
    if (high > 255) high = 255;
    if (plane == segment) return 8'(255 - high);
    if (plane == segment + 1) return 8'(high);
    return 8'd0;
  endfunction

  function automatic logic [9:0] scale_colour(logic [9:0] colour, logic [7:0] weight);
    return 10'((int'(colour) * int'(weight) * 257 + 32768) >> 16);
  endfunction

  function automatic logic [29:0] scaled_pixel(config_t cfg, int plane, logic [45:0] source);
    logic [7:0] weight;
    weight = plane_weight(cfg, plane, source[45:30]);
    return {scale_colour(source[29:20], weight), scale_colour(source[19:10], weight),
            scale_colour(source[9:0], weight)};
  endfunction

  // warp, clamp, window and filter

  function automatic void warp_position(warp_t warp, int column, int row,
                                        output logic [31:0] x, output logic [31:0] y);
    longint wide_x;
    longint wide_y;
    wide_x = longint'(signed'(warp.x0)) + longint'(signed'(warp.a)) * column
           + longint'(signed'(warp.b)) * row;
    wide_y = longint'(signed'(warp.y0)) + longint'(signed'(warp.c)) * column
           + longint'(signed'(warp.d)) * row;
    x = wide_x[31:0];
    y = wide_y[31:0];
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [29:0] tap_value(config_t cfg, int plane, source_image image,
                                            int u, int v, int column, int row);
    int band;
    int clamped_column;
    int clamped_row;
    band = u / BAND_COLUMNS;
    clamped_column = clamp(column, 0, BAND_COLUMNS * int'(cfg.bands) - 1);
    clamped_row = clamp(row, 0, int'(cfg.height) - 1);
    if (clamped_column < BAND_COLUMNS * band - BAND_MARGIN) return '0;
    if (clamped_column > BAND_COLUMNS * band + BAND_COLUMNS + BAND_MARGIN - 1) return '0;
    if (clamped_row < v - ROWS_ABOVE || clamped_row > v + ROWS_BELOW) return '0;
    return scaled_pixel(cfg, plane, image.pixel(clamped_column, clamped_row));
  endfunction

  function automatic logic [29:0] output_pixel(config_t cfg, int plane, source_image image,
                                               int u, int v);
    logic [31:0] x;
    logic [31:0] y;
    int xi;
    int yi;
    int fx;
    int fy;
    logic [29:0] p00;
    logic [29:0] p10;
    logic [29:0] p01;
    logic [29:0] p11;
    logic [29:0] result;
    int h0;
    int h1;
    warp_position(cfg.warp[plane], u, v, x, y);
    xi = int'(signed'(x[31:16]));
    yi = int'(signed'(y[31:16]));
    fx = int'(x[15:8]);
    fy = int'(y[15:8]);
    p00 = tap_value(cfg, plane, image, u, v, xi, yi);
    p10 = tap_value(cfg, plane, image, u, v, xi + 1, yi);
    p01 = tap_value(cfg, plane, image, u, v, xi, yi + 1);
    p11 = tap_value(cfg, plane, image, u, v, xi + 1, yi + 1);
    for (int channel = 0; channel < 3; channel++) begin
      h0 = int'(p00[10 * channel +: 10]) * (256 - fx) + int'(p10[10 * channel +: 10]) * fx;
      h1 = int'(p01[10 * channel +: 10]) * (256 - fx) + int'(p11[10 * channel +: 10]) * fx;
      result[10 * channel +: 10] = 10'((h0 * (256 - fy) + h1 * fy + 32768) >> 16);
    end
    return result;
  endfunction

  // stream order

  function automatic int source_beats(int bands, int height);
    return bands * height * BEATS_PER_SOURCE_ROW;
  endfunction

  function automatic source_beat_t source_beat(source_image image, int height, int index);
    source_beat_t beat;
    int band;
    int row;
    int column;
    band = index / (height * BEATS_PER_SOURCE_ROW);
    row = (index / BEATS_PER_SOURCE_ROW) % height;
    column = BAND_COLUMNS * band - BAND_MARGIN + 2 * (index % BEATS_PER_SOURCE_ROW);
    beat.data = {4'b0, image.pixel(column + 1, row), image.pixel(column, row)};
    beat.last = (index % BEATS_PER_SOURCE_ROW) == BEATS_PER_SOURCE_ROW - 1;
    beat.user = index == 0;
    return beat;
  endfunction

  function automatic int output_beats(config_t cfg);
    return int'(cfg.bands) * int'(cfg.height) * BEATS_PER_BAND_ROW;
  endfunction

  function automatic void beat_position(config_t cfg, int index, output int band, output int row,
                                        output int plane, output int beat);
    int rest;
    band = index / (int'(cfg.height) * BEATS_PER_BAND_ROW);
    rest = index % (int'(cfg.height) * BEATS_PER_BAND_ROW);
    row = rest / BEATS_PER_BAND_ROW;
    plane = (rest % BEATS_PER_BAND_ROW) / BEATS_PER_BURST;
    beat = rest % BEATS_PER_BURST;
  endfunction

  function automatic output_beat_t output_beat(config_t cfg, source_image image, int index);
    output_beat_t result;
    int band;
    int row;
    int plane;
    int beat;
    beat_position(cfg, index, band, row, plane, beat);
    result.data = '0;
    for (int k = 0; k < 4; k++) begin
      result.data[32 * k +: 30] = output_pixel(cfg, plane, image,
                                               BAND_COLUMNS * band + 4 * beat + k, row);
    end
    result.dest = 2'(plane);
    result.last = beat == BEATS_PER_BURST - 1;
    result.user = band == 0 && row == 0 && beat == 0;
    return result;
  endfunction

  // ring node, one word at a time

  function automatic logic [15:0] ring_header(logic [1:0] op, int hop, logic [7:0] address);
    return {op, 1'b0, 5'(hop), address};
  endfunction

  function automatic bit ring_served(logic [15:0] header);
    return header[HEADER_DONE] == 1'b0 && header[12:8] == 5'd0
        && (header[15:14] == OP_WRITE || header[15:14] == OP_READ);
  endfunction

  function automatic logic [15:0] ring_forward_header(logic [15:0] header);
    if (ring_served(header)) return header | 16'(1 << HEADER_DONE);
    if (header[HEADER_DONE] == 1'b0 && (header[15:14] == OP_WRITE || header[15:14] == OP_READ))
      return {header[15:13], header[12:8] - 5'd1, header[7:0]};
    return header;
  endfunction

endpackage
