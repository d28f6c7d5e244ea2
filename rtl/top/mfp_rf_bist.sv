module mfp_rf_bist (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            start,

  output logic            read_enable,
  output logic [5:0]      read_address,
  output logic            write_enable,
  output logic [5:0]      write_address,
  output logic [63:0]     write_data,
  input  logic [7:0][63:0] read_data,

  output logic            done,
  output logic            fail
);

  // march c- elements (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0)
  localparam logic [2:0] LastElement = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [5:0] address;
  logic       write_phase;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       descending;
  logic       last_address;
  logic       address_done;
  logic       write_value;
  logic       read_expect;
  logic       check_valid;
  logic       check_value;
  logic [1:0] drain;
  logic       mismatch;

  always_comb begin
    case (element)
      3'd0: {has_read, read_value, has_write, descending} = 4'b0010;
      3'd1: {has_read, read_value, has_write, descending} = 4'b1010;
      3'd2: {has_read, read_value, has_write, descending} = 4'b1110;
      3'd3: {has_read, read_value, has_write, descending} = 4'b1011;
      3'd4: {has_read, read_value, has_write, descending} = 4'b1111;
      default: {has_read, read_value, has_write, descending} = 4'b1000;
    endcase
  end

  assign write_value = ~read_value & has_read;
  assign last_address = descending ? address == 6'd0 : address == 6'd63;
  assign address_done = write_phase | ~has_read | ~has_write;

  // one operation a cycle, read before write at each address
  always_ff @(posedge clk) begin
    if (!reset_n || !start) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      write_phase <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
    end else if (running) begin
      if (address_done) begin
        write_phase <= 1'b0;
        if (last_address) begin
          if (element == LastElement) begin
            running <= 1'b0;
            drain <= 2'd3;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
          end
        end else begin
          address <= descending ? address - 6'd1 : address + 6'd1;
        end
      end else begin
        write_phase <= 1'b1;
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        done <= 1'b1;
      end
    end else if (!done) begin
      running <= 1'b1;
    end
  end

  // macro ports from registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= running & has_read & ~write_phase;
      write_enable <= running & has_write & (write_phase | ~has_read);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address;
    write_address <= address;
    write_data <= {64{write_value}};
    read_expect <= read_value;
  end

  // compare one cycle after the macro read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_enable;
    end
    check_value <= read_expect;
  end

  assign mismatch = check_valid & (read_data != {8{{64{check_value}}}});

  always_ff @(posedge clk) begin
    if (!reset_n || !start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
