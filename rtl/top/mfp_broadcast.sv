module mfp_broadcast #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             weighted_valid,
  input  logic             weighted_sof,
  input  logic             weighted_eol,
  input  logic [3:0]       weighted_segment,
  input  logic [15:0]      weighted_high,
  input  logic [59:0]      weighted_colour,

  input  logic [7:0]       bands,
  input  logic [11:0]      height,
  input  logic [639:0]     warp,

  output logic             beat_return,

  input  logic [3:0]       bc_ready,
  output logic [3:0][75:0] bc_data,
  output logic [3:0]       bc_valid,
  output logic [3:0]       bc_cfg,
  output logic [3:0]       bc_sof,
  output logic [3:0]       bc_eol
);

  localparam int PointerBits = $clog2(DEPTH);

  logic [81:0]            entry [DEPTH];
  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic [PointerBits:0]   fill;
  logic [81:0]            head;
  logic                   head_valid;
  logic                   head_sof;
  logic                   head_eol;
  logic [1:0]             head_segment0;
  logic [1:0]             head_segment1;
  logic [7:0]             head_high0;
  logic [7:0]             head_high1;
  logic [29:0]            head_colour0;
  logic [29:0]            head_colour1;

  logic [3:0]             bc_ready_q;
  logic                   all_ready_q;
  logic [1:0]             cfg_index;
  logic                   send_cfg;
  logic                   send;
  logic                   pop;

  // skid buffer, never full because the ingress holds one credit per entry
  always_ff @(posedge clk) begin
    if (weighted_valid) begin
      entry[write_pointer] <= {weighted_sof, weighted_eol, weighted_segment, weighted_high, weighted_colour};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + PointerBits'(weighted_valid);
      read_pointer <= read_pointer + PointerBits'(pop);
      fill <= fill + (PointerBits+1)'(weighted_valid) - (PointerBits+1)'(pop);
    end
  end

  assign head = entry[read_pointer];
  assign head_valid = fill != '0;
  assign head_sof = head[81];
  assign head_eol = head[80];
  assign head_segment1 = head[79:78];
  assign head_segment0 = head[77:76];
  assign head_high1 = head[75:68];
  assign head_high0 = head[67:60];
  assign head_colour1 = head[59:30];
  assign head_colour0 = head[29:0];

  // ready from all four partitions, registered at this end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_ready_q <= 4'd0;
      all_ready_q <= 1'b0;
    end else begin
      bc_ready_q <= bc_ready;
      all_ready_q <= &bc_ready_q;
    end
  end

  // three configuration beats go ahead of the first pixel beat of a frame
  assign send_cfg = head_sof & (cfg_index != 2'd3);
  assign send = all_ready_q & head_valid;
  assign pop = send & ~send_cfg;
  assign beat_return = pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_index <= 2'd0;
    end else if (send) begin
      if (send_cfg) begin
        cfg_index <= cfg_index + 2'd1;
      end else begin
        cfg_index <= 2'd0;
      end
    end
  end

  // one bus for each partition
  for (genvar p = 0; p < 4; p++) begin : plane
    logic [159:0] plane_warp;
    logic [7:0]   weight0;
    logic [7:0]   weight1;
    logic [75:0]  cfg_data;

    assign plane_warp = warp[160*p +: 160];

    always_comb begin
      case (cfg_index)
        2'd0: cfg_data = {12'd0, plane_warp[63:0]};
        2'd1: cfg_data = {4'd0, plane_warp[135:64]};
        default: cfg_data = {32'd0, bands, height, plane_warp[159:136]};
      endcase
    end

    // lower plane of the segment gets 255 - high, the upper one high
    always_comb begin
      if (head_segment0 == 2'(p)) begin
        weight0 = ~head_high0;
      end else if (head_segment0 + 2'd1 == 2'(p)) begin
        weight0 = head_high0;
      end else begin
        weight0 = 8'd0;
      end
    end

    always_comb begin
      if (head_segment1 == 2'(p)) begin
        weight1 = ~head_high1;
      end else if (head_segment1 + 2'd1 == 2'(p)) begin
        weight1 = head_high1;
      end else begin
        weight1 = 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bc_valid[p] <= 1'b0;
      end else begin
        bc_valid[p] <= send;
      end
    end

    always_ff @(posedge clk) begin
      bc_cfg[p] <= send & send_cfg;
      bc_sof[p] <= send & head_sof & ~send_cfg;
      bc_eol[p] <= send & head_eol & ~send_cfg;
      bc_data[p] <= send_cfg ? cfg_data : {weight1, head_colour1, weight0, head_colour0};
    end
  end

  // assertions start at the first reset, because the state before it is random
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_on <= 1'b1;
    end
  end

  skid_never_overflows : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) !(weighted_valid && !pop && fill == (PointerBits+1)'(DEPTH)));

endmodule
