module pilot_correlator
  import rake_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          restart,
  input  logic [1:0]                    phase,
  input  logic                          pilot,
  input  logic [WORDS-2:0][31:0]        line,
  input  logic                          window_on,
  input  logic                          window_first,
  input  logic                          window_last,
  output logic [LANES-1:0]              final_valid,
  output logic [LANES-1:0][1:0]         final_turn,
  output logic [LANES-1:0][RAW_BITS:0]  final_i,
  output logic [LANES-1:0][RAW_BITS:0]  final_q
);

  localparam int OFFSET = WORDS - 1;

  // sample of tap j, before or after the line shifts at the end of phase 2
  function automatic logic [15:0] tap_sample(input logic [32 * (WORDS - 1) - 1:0] stages, input int j, input logic shifted);
    int position;
    position = shifted ? OFFSET - j / 2 : OFFSET - 1 - j / 2;
    return stages[32 * position + ((j % 2 == 0) ? 16 : 0) +: 16];
  endfunction

  // pilot chip of the window that completes in this chip
  logic [OFFSET-1:0] pilot_delay;
  logic              window_pilot;

  always_ff @(posedge clk) begin
    if (phase == 2'd3)
      pilot_delay <= {pilot_delay[OFFSET-2:0], pilot};
  end

  assign window_pilot = pilot_delay[OFFSET-1];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0]         selected;
    logic [15:0]         operand;
    logic                operand_negate;
    logic                operand_first;
    logic                operand_last;
    logic                operand_on;
    logic [1:0]          operand_turn;

    // taps l, l+LANES, l+2*LANES and l+3*LANES in phases 0 to 3
    always_comb begin
      case (phase)
        2'd0: selected = tap_sample(line, l, 1'b0);
        2'd1: selected = tap_sample(line, l + LANES, 1'b0);
        2'd2: selected = tap_sample(line, l + 2 * LANES, 1'b0);
        default: selected = tap_sample(line, l + 3 * LANES, 1'b1);
      endcase
    end

    always_ff @(posedge clk) begin
      operand <= selected;
      operand_negate <= window_pilot;
      operand_first <= window_first;
      operand_last <= window_last;
      operand_on <= window_on;
      operand_turn <= phase;
    end

    // accumulators rotate by one tap per cycle, so the tap of the operand is always at position 0
    logic [3:0][RAW_BITS:0] correlation_i;
    logic [3:0][RAW_BITS:0] correlation_q;
    logic [RAW_BITS:0]      base_i;
    logic [RAW_BITS:0]      base_q;
    logic [RAW_BITS:0]      term_i;
    logic [RAW_BITS:0]      term_q;
    logic [RAW_BITS:0]      sum_i;
    logic [RAW_BITS:0]      sum_q;

    // the first window of a block starts from zero
    assign base_i = operand_first ? '0 : correlation_i[0];
    assign base_q = operand_first ? '0 : correlation_q[0];
    assign term_i = (RAW_BITS + 1)'($signed(operand[15:8]));
    assign term_q = (RAW_BITS + 1)'($signed(operand[7:0]));
    assign sum_i = base_i + (term_i ^ {(RAW_BITS + 1){operand_negate}}) + (RAW_BITS + 1)'(operand_negate);
    assign sum_q = base_q + (term_q ^ {(RAW_BITS + 1){operand_negate}}) + (RAW_BITS + 1)'(operand_negate);

    always_ff @(posedge clk) begin
      correlation_i <= {restart ? '0 : sum_i, correlation_i[3:1]};
      correlation_q <= {restart ? '0 : sum_q, correlation_q[3:1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        final_valid[l] <= 1'b0;
      else
        final_valid[l] <= operand_last && operand_on && !restart;
    end

    always_ff @(posedge clk) begin
      final_turn[l] <= operand_turn;
      final_i[l] <= sum_i;
      final_q[l] <= sum_q;
    end
  end

endmodule
