module branch_input (
  input  logic        clk,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        ctl_pilot,
  input  logic [1:0]  phase,
  output logic        pilot,
  output logic [31:0] word,
  output logic [31:0] newest
);

  logic [15:0] sample;
  logic [15:0] even_sample;

  // input registers, a sample without smp_valid counts as zero
  always_ff @(posedge clk) begin
    sample <= smp_valid ? {smp_i, smp_q} : 16'd0;
    pilot <= ctl_pilot;
  end

  // x(2m) waits for x(2m+1)
  always_ff @(posedge clk) begin
    if (phase == 2'd0)
      even_sample <= sample;
  end

  assign word = {even_sample, sample};

  // newest stage of the live line, loaded with the ping-pong write
  always_ff @(posedge clk) begin
    if (phase == 2'd2)
      newest <= word;
  end

endmodule
