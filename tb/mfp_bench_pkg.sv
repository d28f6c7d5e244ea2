package mfp_bench_pkg;

  import mfp_model_pkg::*;

  typedef enum int {
    DEPTH_ANY,
    DEPTH_SPLIT,
    DEPTH_EDGES,
    DEPTH_ZERO
  } depth_mode_t;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] hash4(logic [31:0] seed, int column, int row, int salt);
    return mix(seed ^ mix(32'(column) * 32'h9E3779B1 ^ mix(32'(row) * 32'h7FEB352D + 32'(salt))));
  endfunction

  // the source image is a function of position, so every band that carries a
  // column sends the same pixel and nothing has to be stored
  class hashed_image extends source_image;
    logic [31:0] seed;
    int bands;
    int height;
    depth_mode_t depth_mode;
    logic [3:0][15:0] depth;

    function new(logic [31:0] seed, int bands, int height, depth_mode_t depth_mode,
                 logic [3:0][15:0] depth);
      this.seed = seed;
      this.bands = bands;
      this.height = height;
      this.depth_mode = depth_mode;
      this.depth = depth;
    endfunction

    function logic [9:0] colour(int column, int row, int salt);
      logic [31:0] h;
      h = hash4(seed, column, row, salt);
      if (h[31:28] == 4'd0) return 10'h3FF;
      if (h[31:28] == 4'd1) return 10'h000;
      return h[9:0];
    endfunction

    function logic [15:0] pixel_depth(int column, int row);
      logic [31:0] h;
      logic [31:0] pick;
      int segment;
      int spacing;
      int margin;
      h = hash4(seed, column, row, 3);
      pick = hash4(seed, column, row, 4);
      case (depth_mode)
        DEPTH_SPLIT: begin
          segment = int'(h % 3);
          spacing = int'(depth[segment + 1]) - int'(depth[segment]);
          margin = spacing / 255 + 2;
          return 16'(int'(depth[segment]) + margin + int'(pick % 32'(spacing - 2 * margin)));
        end
        DEPTH_EDGES: begin
          case (h[3:0])
            4'd0: return 16'h0000;
            4'd1: return 16'hFFFF;
            4'd2, 4'd3, 4'd4, 4'd5: return depth[h[5:4]];
            4'd6, 4'd7: return depth[h[5:4]] - 16'd1;
            4'd8, 4'd9: return depth[h[5:4]] + 16'd1;
            default: return pick[15:0];
          endcase
        end
        DEPTH_ZERO: return 16'h0000;
        default: return h[31:16];
      endcase
    endfunction

    virtual function logic [45:0] pixel(int column, int row);
      logic [31:0] h;
      logic [31:0] g;
      if (column < 0 || column >= BAND_COLUMNS * bands || row < 0 || row >= height) begin
        h = hash4(seed ^ 32'h5A5A5A5A, column, row, 7);
        g = hash4(seed, column, row, 8);
        return {h[15:0], g[29:0]};
      end
      return {pixel_depth(column, row), colour(column, row, 0), colour(column, row, 1),
              colour(column, row, 2)};
    endfunction
  endclass

  class source_frame;
    source_image image;
    int bands;
    int height;
    int junk_before;
    int number;

    function new(source_image image, int bands, int height, int junk_before, int number);
      this.image = image;
      this.bands = bands;
      this.height = height;
      this.junk_before = junk_before;
      this.number = number;
    endfunction
  endclass

  class expected_frame;
    source_image image;
    config_t candidates[$];
    int number;
    int choices;
    int bands;
    int height;
    int index;
    longint row_cycle[$];
    longint start_cycle;
    bit start_measured;

    function new(source_image image, config_t candidates[$], int number);
      this.image = image;
      this.candidates = candidates;
      this.number = number;
      this.choices = candidates.size();
      this.bands = int'(candidates[0].bands);
      this.height = int'(candidates[0].height);
      this.index = 0;
      this.start_cycle = -1;
      this.start_measured = 1'b0;
      for (int i = 0; i < bands * height; i++) row_cycle.push_back(-1);
    endfunction

    function int total();
      return output_beats(candidates[0]);
    endfunction
  endclass

endpackage
