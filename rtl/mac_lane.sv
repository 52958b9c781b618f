module mac_lane
  import rake_pkg::*;
#(
  parameter int LANE = 0,
  parameter int SCALED_BITS = WEIGHT_ACC_BITS - 9
) (
  input  logic                       clk,
  input  logic [1:0]                 phase,
  input  logic [WORDS-2:0][31:0]     line,
  input  logic [SCALED_BITS-1:0]     weight_i,
  input  logic [SCALED_BITS-1:0]     weight_q,
  input  logic [2:0]                 weight_shift,
  input  logic [22:0]                start_value,
  output logic [22:0]                lane_sum_i,
  output logic [22:0]                lane_sum_q
);

  localparam int OFFSET = WORDS - 1;
  localparam int PRODUCT_BITS = 21;

  // sample of tap j, before or after the line shifts at the end of phase 3
  function automatic logic [15:0] tap_sample(input logic [32 * (WORDS - 1) - 1:0] stages, input int j, input logic shifted);
    int position;
    position = shifted ? OFFSET - j / 2 : OFFSET - 1 - j / 2;
    return stages[32 * position + ((j % 2 == 0) ? 16 : 0) +: 16];
  endfunction

  // radix-4 booth digit as {negate, double, single}
  function automatic logic [2:0] booth_digit(input logic [7:0] x, input int d);
    logic [2:0] bits;
    bits = {x[2 * d + 1], x[2 * d], (d == 0) ? 1'b0 : x[2 * d - 1]};
    return {bits[2], bits == 3'b011 || bits == 3'b100, bits[1] ^ bits[0]};
  endfunction

  // one partial product row with its sign bit inverted, which the constant row corrects
  function automatic logic [PRODUCT_BITS-1:0] booth_row(input logic [WEIGHT_BITS-1:0] v, input logic [2:0] digit, input int d);
    logic [WEIGHT_BITS:0] magnitude;
    if (digit[0])
      magnitude = {v[WEIGHT_BITS-1], v};
    else if (digit[1])
      magnitude = {v, 1'b0};
    else
      magnitude = '0;
    magnitude = magnitude ^ {(WEIGHT_BITS + 1){digit[2]}};
    magnitude[WEIGHT_BITS] = ~magnitude[WEIGHT_BITS];
    return PRODUCT_BITS'(magnitude) << (2 * d);
  endfunction

  function automatic logic [2 * PRODUCT_BITS-1:0] compress(input logic [PRODUCT_BITS-1:0] a, input logic [PRODUCT_BITS-1:0] b, input logic [PRODUCT_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // weight rounding, v = sat12(rnd(A, 10 + weight_shift)) from A >>> 9
  logic [SCALED_BITS-1:0] scaled_i;
  logic [SCALED_BITS-1:0] scaled_q;
  logic [SCALED_BITS-1:0] rounded_i;
  logic [SCALED_BITS-1:0] rounded_q;
  logic [WEIGHT_BITS-1:0] coefficient_i;
  logic [WEIGHT_BITS-1:0] coefficient_q;

  function automatic logic [WEIGHT_BITS-1:0] saturate_weight(input logic [SCALED_BITS-1:0] value);
    if (value[SCALED_BITS-1:WEIGHT_BITS-1] == '0 || value[SCALED_BITS-1:WEIGHT_BITS-1] == '1)
      return value[WEIGHT_BITS-1:0];
    return {value[SCALED_BITS-1], {(WEIGHT_BITS - 1){~value[SCALED_BITS-1]}}};
  endfunction

  assign scaled_i = $signed(weight_i) >>> weight_shift;
  assign scaled_q = $signed(weight_q) >>> weight_shift;

  assign rounded_i = SCALED_BITS'(({scaled_i[SCALED_BITS-1], scaled_i} + (SCALED_BITS + 1)'(1)) >> 1);
  assign rounded_q = SCALED_BITS'(({scaled_q[SCALED_BITS-1], scaled_q} + (SCALED_BITS + 1)'(1)) >> 1);

  // tap select, turns 0 to 2 before the line shifts and turn 3 after
  logic [15:0] selected;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;

  always_comb begin
    case (phase)
      2'd1: selected = tap_sample(line, LANE, 1'b0);
      2'd2: selected = tap_sample(line, LANE + LANES, 1'b0);
      2'd3: selected = tap_sample(line, LANE + 2 * LANES, 1'b0);
      default: selected = tap_sample(line, LANE + 3 * LANES, 1'b1);
    endcase
  end

  always_ff @(posedge clk) begin
    {sample_i, sample_q} <= selected;
    coefficient_i <= saturate_weight(rounded_i);
    coefficient_q <= saturate_weight(rounded_q);
  end

  // complex multiplier, first stage: booth rows of conj(v) x reduced to carry-save form
  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION = PRODUCT_BITS'(-2 * ((1 << 12) + (1 << 14) + (1 << 16) + (1 << 18)));

  logic [3:0][2:0]               digit_i;
  logic [3:0][2:0]               digit_q;
  logic [3:0][2:0]               digit_i_negated;
  logic [9:0][PRODUCT_BITS-1:0]  rows_real;
  logic [9:0][PRODUCT_BITS-1:0]  rows_imaginary;

  for (genvar d = 0; d < 4; d++) begin : g_digit
    assign digit_i[d] = booth_digit(sample_i, d);
    assign digit_q[d] = booth_digit(sample_q, d);
    assign digit_i_negated[d] = {~digit_i[d][2], digit_i[d][1:0]};

    // real part v_I x_I + v_Q x_Q, imaginary part v_I x_Q - v_Q x_I
    assign rows_real[d] = booth_row(coefficient_i, digit_i[d], d);
    assign rows_real[4 + d] = booth_row(coefficient_q, digit_q[d], d);
    assign rows_imaginary[d] = booth_row(coefficient_i, digit_q[d], d);
    assign rows_imaginary[4 + d] = booth_row(coefficient_q, digit_i_negated[d], d);
  end

  // the +1 of each negated row sits in the free low bits
  assign rows_real[8] = SIGN_CORRECTION | PRODUCT_BITS'({digit_i[3][2], 1'b0, digit_i[2][2], 1'b0, digit_i[1][2], 1'b0, digit_i[0][2]});
  assign rows_real[9] = PRODUCT_BITS'({digit_q[3][2], 1'b0, digit_q[2][2], 1'b0, digit_q[1][2], 1'b0, digit_q[0][2]});
  assign rows_imaginary[8] = SIGN_CORRECTION | PRODUCT_BITS'({digit_q[3][2], 1'b0, digit_q[2][2], 1'b0, digit_q[1][2], 1'b0, digit_q[0][2]});
  assign rows_imaginary[9] = PRODUCT_BITS'({digit_i_negated[3][2], 1'b0, digit_i_negated[2][2], 1'b0, digit_i_negated[1][2], 1'b0, digit_i_negated[0][2]});

  logic [1:0][PRODUCT_BITS-1:0] partial_i;
  logic [1:0][PRODUCT_BITS-1:0] partial_q;

  for (genvar m = 0; m < 2; m++) begin : g_tree
    logic [9:0][PRODUCT_BITS-1:0]  rows;
    logic [15:0][PRODUCT_BITS-1:0] level;

    assign rows = (m == 0) ? rows_real : rows_imaginary;

    // ten rows to two in five levels
    assign {level[1], level[0]} = compress(rows[0], rows[1], rows[2]);
    assign {level[3], level[2]} = compress(rows[3], rows[4], rows[5]);
    assign {level[5], level[4]} = compress(rows[6], rows[7], rows[8]);
    assign {level[7], level[6]} = compress(level[0], level[1], level[2]);
    assign {level[9], level[8]} = compress(level[3], level[4], level[5]);
    assign {level[11], level[10]} = compress(level[6], level[7], level[8]);
    assign {level[13], level[12]} = compress(level[10], level[11], level[9]);
    assign {level[15], level[14]} = compress(level[12], level[13], rows[9]);

    if (m == 0) begin : g_real
      always_ff @(posedge clk)
        partial_i <= {level[15], level[14]};
    end else begin : g_imaginary
      always_ff @(posedge clk)
        partial_q <= {level[15], level[14]};
    end
  end

  // second stage, carry-propagate add
  logic [PRODUCT_BITS-1:0] product_i;
  logic [PRODUCT_BITS-1:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= partial_i[0] + partial_i[1];
    product_q <= partial_q[0] + partial_q[1];
  end

  // four-term accumulator, turn 0 arrives in phase 0
  logic        first_term;
  logic [22:0] lane_base_i;
  logic [22:0] lane_base_q;

  always_ff @(posedge clk)
    first_term <= phase == 2'd3;

  assign lane_base_i = first_term ? start_value : lane_sum_i;
  assign lane_base_q = first_term ? start_value : lane_sum_q;

  always_ff @(posedge clk) begin
    lane_sum_i <= lane_base_i + 23'($signed(product_i));
    lane_sum_q <= lane_base_q + 23'($signed(product_q));
  end

endmodule
