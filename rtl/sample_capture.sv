module sample_capture
  import rake_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         smp_valid,
  input  logic                         smp_first,
  input  logic                         smp_carrier,
  input  logic [3:0][SAMPLE_BITS-1:0]  smp_i,
  input  logic [3:0][SAMPLE_BITS-1:0]  smp_q,
  input  logic                         run,
  output logic                         block_accept,
  output logic [3:0]                   branch_valid,
  output logic [3:0]                   branch_first,
  output logic [3:0][SAMPLE_BITS-1:0]  branch_i,
  output logic [3:0][SAMPLE_BITS-1:0]  branch_q
);

  logic                        valid_captured;
  logic                        first_captured;
  logic                        carrier_captured;
  logic [3:0][SAMPLE_BITS-1:0] i_captured;
  logic [3:0][SAMPLE_BITS-1:0] q_captured;
  logic                        sample_live;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_captured <= 1'b0;
      first_captured <= 1'b0;
      carrier_captured <= 1'b0;
      i_captured <= '0;
      q_captured <= '0;
    end else begin
      valid_captured <= smp_valid;
      first_captured <= smp_first;
      carrier_captured <= smp_carrier;
      i_captured <= smp_i;
      q_captured <= smp_q;
    end
  end

  assign sample_live = valid_captured & carrier_captured;
  assign block_accept = sample_live & first_captured & run;

  // distribution, one register set beside each partition
  for (genvar b = 0; b < 4; b++) begin : gen_branch
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_valid[b] <= 1'b0;
        branch_first[b] <= 1'b0;
        branch_i[b] <= '0;
        branch_q[b] <= '0;
      end else begin
        branch_valid[b] <= valid_captured;
        branch_first[b] <= block_accept;
        branch_i[b] <= sample_live ? i_captured[b] : '0;
        branch_q[b] <= sample_live ? q_captured[b] : '0;
      end
    end
  end

endmodule
