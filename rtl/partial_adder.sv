module partial_adder
  import rake_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       psum_valid,
  input  logic                       psum_first,
  input  logic [3:0][PSUM_BITS-1:0]  psum_i,
  input  logic [3:0][PSUM_BITS-1:0]  psum_q,
  output logic                       chip_valid,
  output logic                       chip_first,
  output logic                       sum_valid,
  output logic                       sum_first,
  output logic [PSUM_BITS+1:0]       sum_i,
  output logic [PSUM_BITS+1:0]       sum_q,
  output logic                       busy
);

  localparam int TOTAL_BITS = PSUM_BITS + 2;

  logic [3:0][PSUM_BITS-1:0] input_i;
  logic [3:0][PSUM_BITS-1:0] input_q;
  logic [TOTAL_BITS-1:0]     total_i;
  logic [TOTAL_BITS-1:0]     total_q;

  // input registers at the partition boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
      input_i <= '0;
      input_q <= '0;
    end else begin
      chip_valid <= psum_valid;
      chip_first <= psum_first;
      input_i <= psum_i;
      input_q <= psum_q;
    end
  end

  // four-branch sum
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int b = 0; b < 4; b++) begin
      total_i = total_i + TOTAL_BITS'($signed(input_i[b]));
      total_q = total_q + TOTAL_BITS'($signed(input_q[b]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_valid <= chip_valid;
      sum_first <= chip_first;
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  assign busy = chip_valid | sum_valid;

endmodule
