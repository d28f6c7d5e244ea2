module mfp_sram_bist (
  input  logic             clk,
  input  logic             reset,
  input  logic             bist_mode,
  input  logic             bist_start,

  output logic             bist_enable,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic             bist_value,
  input  logic [7:0][63:0] read_data,

  output logic             bist_done,
  output logic             bist_fail
);

  // march c- elements 0 to 5: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] step;
  logic       write_phase;
  logic [2:0] drain;
  logic       element_reads;
  logic       element_writes;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       last_operation;

  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'(LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);

  assign bist_enable = state == MARCH;
  assign bist_write = element_writes & (write_phase | ~element_reads);
  assign bist_address = descending ? ~step : step;
  assign bist_value = write_value;
  assign last_operation = (step == 8'hff) & (write_phase | ~element_reads | ~element_writes);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      element <= 3'd0;
      step <= 8'd0;
      write_phase <= 1'b0;
      drain <= 3'd0;
    end else if (!bist_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (bist_mode) begin
            state <= MARCH;
            element <= 3'd0;
            step <= 8'd0;
            write_phase <= 1'b0;
          end
        end

        MARCH: begin
          if (element_reads && element_writes && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            step <= step + 8'd1;
            if (last_operation) begin
              if (element == 3'(LAST_ELEMENT)) begin
                state <= DRAIN;
                drain <= 3'(DRAIN_CYCLES);
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        DRAIN: begin
          drain <= drain - 3'd1;
          if (drain == 3'd1) begin
            state <= DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // read data returns two cycles after the operation
  logic [1:0] check;
  logic [1:0] expect_ones;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (reset || !bist_start) begin
      check <= 2'b00;
      expect_ones <= 2'b00;
      mismatch <= 8'd0;
      bist_fail <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      check <= {check[0], bist_enable & ~bist_write};
      expect_ones <= {expect_ones[0], read_value};
      for (int bank = 0; bank < 8; bank++) begin
        mismatch[bank] <= check[1] & (expect_ones[1] ? ~&read_data[bank] : |read_data[bank]);
      end
      bist_fail <= bist_fail | (|mismatch);
      bist_done <= state == DONE;
    end
  end

endmodule
