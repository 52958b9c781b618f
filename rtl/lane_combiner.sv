module lane_combiner
  import rake_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             phase,
  input  logic [3:0]             sum_shift,
  input  logic                   psum_strobe,
  input  logic                   psum_start,
  input  logic [LANES-1:0][22:0] lane_sum_i,
  input  logic [LANES-1:0][22:0] lane_sum_q,
  output logic [22:0]            start_value,
  output logic                   psum_valid,
  output logic                   psum_first,
  output logic [PSUM_BITS-1:0]   psum_i,
  output logic [PSUM_BITS-1:0]   psum_q,
  output logic                   sts_saturated
);

  localparam int COMBINED_BITS = 25;

  // A chip's rounding constant enters lane 0 in phase 0 and its sum is scaled in
  // phase 1 of the next chip, so each chip carries the shift it started with.
  logic [3:0] start_shift;
  logic [3:0] chip_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_shift <= '0;
      chip_shift <= '0;
    end else if (phase == 2'd3) begin
      start_shift <= sum_shift;
      chip_shift <= start_shift;
    end
  end

  // the rounding constant of rnd(y, sum_shift) enters through lane 0
  assign start_value = (start_shift == 4'd0) ? 23'd0 : 23'd1 << (start_shift - 4'd1);

  function automatic logic [PSUM_BITS:0] saturate_psum(input logic [COMBINED_BITS-1:0] value);
    if (value[COMBINED_BITS-1:PSUM_BITS-1] == '0 || value[COMBINED_BITS-1:PSUM_BITS-1] == '1)
      return {1'b0, value[PSUM_BITS-1:0]};
    return {1'b1, value[COMBINED_BITS-1], {(PSUM_BITS - 1){~value[COMBINED_BITS-1]}}};
  endfunction

  // lane sum, complete in phase 0
  logic [COMBINED_BITS-1:0] combined_i;
  logic [COMBINED_BITS-1:0] combined_q;

  logic [COMBINED_BITS-1:0] total_i;
  logic [COMBINED_BITS-1:0] total_q;

  logic [23 * LANES - 1:0] lanes_i;
  logic [23 * LANES - 1:0] lanes_q;

  assign lanes_i = lane_sum_i;
  assign lanes_q = lane_sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      total_i = total_i + COMBINED_BITS'($signed(lanes_i[23 * l +: 23]));
      total_q = total_q + COMBINED_BITS'($signed(lanes_q[23 * l +: 23]));
    end
  end

  always_ff @(posedge clk) begin
    combined_i <= total_i;
    combined_q <= total_q;
  end

  // scale and saturate, partial sum ports load at the end of phase 1
  logic [COMBINED_BITS-1:0] shifted_i;
  logic [COMBINED_BITS-1:0] shifted_q;
  logic [PSUM_BITS:0]       clipped_i;
  logic [PSUM_BITS:0]       clipped_q;

  assign shifted_i = $signed(combined_i) >>> chip_shift;
  assign shifted_q = $signed(combined_q) >>> chip_shift;
  assign clipped_i = saturate_psum(shifted_i);
  assign clipped_q = saturate_psum(shifted_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_first <= 1'b0;
      sts_saturated <= 1'b0;
      psum_i <= '0;
      psum_q <= '0;
    end else begin
      psum_valid <= psum_strobe;
      psum_first <= psum_strobe && psum_start;
      sts_saturated <= psum_strobe && (clipped_i[PSUM_BITS] || clipped_q[PSUM_BITS]);
      if (psum_strobe) begin
        psum_i <= clipped_i[PSUM_BITS-1:0];
        psum_q <= clipped_q[PSUM_BITS-1:0];
      end
    end
  end

endmodule
