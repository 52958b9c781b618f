module despreader
  import rake_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            sf_code,
  input  logic [3:0]            sym_shift,
  input  logic                  sum_valid,
  input  logic                  sum_first,
  input  logic [PSUM_BITS+1:0]  sum_i,
  input  logic [PSUM_BITS+1:0]  sum_q,
  input  logic                  data_chip,
  output logic                  symbol_write,
  output logic [15:0]           symbol_data,
  output logic                  busy
);

  localparam int CHIP_BITS = PSUM_BITS + 3;
  localparam int ACC_BITS = CHIP_BITS + 6;

  logic                        coded_valid;
  logic                        coded_first;
  logic signed [CHIP_BITS-1:0] coded_i;
  logic signed [CHIP_BITS-1:0] coded_q;
  logic                        input_valid;
  logic                        input_start;
  logic                        input_end;
  logic signed [CHIP_BITS-1:0] input_i;
  logic signed [CHIP_BITS-1:0] input_q;
  logic [5:0]                  chip_count;
  logic [5:0]                  chip_position;
  logic [5:0]                  last_chip;
  logic [3:0]                  shift_sampled;
  logic [3:0]                  symbol_shift;
  logic [14:0]                 rounding;
  logic signed [ACC_BITS-1:0]  acc_i;
  logic signed [ACC_BITS-1:0]  acc_q;
  logic                        acc_done;

  function automatic logic [7:0] scale_symbol(input logic signed [ACC_BITS-1:0] value, input logic [3:0] shift);
    logic signed [ACC_BITS-1:0] shifted;
    shifted = value >>> shift;
    if (shifted > 127) begin
      return 8'h7F;
    end else if (shifted < -128) begin
      return 8'h80;
    end else begin
      return shifted[7:0];
    end
  endfunction

  // code multiplication
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_valid <= 1'b0;
      coded_first <= 1'b0;
      coded_i <= '0;
      coded_q <= '0;
    end else begin
      coded_valid <= sum_valid;
      coded_first <= sum_first;
      coded_i <= data_chip ? -CHIP_BITS'($signed(sum_i)) : CHIP_BITS'($signed(sum_i));
      coded_q <= data_chip ? -CHIP_BITS'($signed(sum_q)) : CHIP_BITS'($signed(sum_q));
    end
  end

  // input register and symbol boundaries
  assign last_chip = 6'((8 << sf_code) - 1);
  assign chip_position = coded_first ? 6'd0 : chip_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_end <= 1'b0;
      input_i <= '0;
      input_q <= '0;
      chip_count <= '0;
    end else begin
      input_valid <= coded_valid;
      input_start <= chip_position == 6'd0;
      input_end <= chip_position == last_chip;
      input_i <= coded_i;
      input_q <= coded_q;
      if (coded_valid) begin
        chip_count <= (chip_position == last_chip) ? 6'd0 : chip_position + 6'd1;
      end
    end
  end

  // accumulation from the rounding offset, so that only a shift is left at the output
  // The shift is taken with a symbol's first chip and kept to its end, because a
  // register write in between would otherwise round with one shift and scale with another.
  assign rounding = (shift_sampled == 4'd0) ? '0 : 15'(1) << (shift_sampled - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_sampled <= '0;
      symbol_shift <= '0;
      acc_i <= '0;
      acc_q <= '0;
      acc_done <= 1'b0;
    end else begin
      shift_sampled <= sym_shift;
      acc_done <= input_valid & input_end;
      if (input_valid) begin
        acc_i <= (input_start ? ACC_BITS'(rounding) : acc_i) + ACC_BITS'(input_i);
        acc_q <= (input_start ? ACC_BITS'(rounding) : acc_q) + ACC_BITS'(input_q);
        if (input_start)
          symbol_shift <= shift_sampled;
      end
    end
  end

  // scaling into the symbol FIFO
  assign symbol_write = acc_done;
  assign symbol_data = {scale_symbol(acc_i, symbol_shift), scale_symbol(acc_q, symbol_shift)};

  assign busy = coded_valid | input_valid | acc_done;

endmodule
