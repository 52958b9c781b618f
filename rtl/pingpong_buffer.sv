module pingpong_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic [7:0]  chip,
  input  logic        write_bank,
  input  logic [31:0] word,
  output logic [31:0] newest
);

  logic        access;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  // both macros run in the phase 2 cycle, one writing word m and the other reading it back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access <= 1'b0;
    else
      access <= phase == 2'd1;
  end

  sram_256x32 u_buf0 (
    .clk    (clk),
    .enable (access),
    .write  (access & ~write_bank),
    .addr   (chip),
    .wdata  (word),
    .rdata  (read_data0)
  );

  sram_256x32 u_buf1 (
    .clk    (clk),
    .enable (access),
    .write  (access & write_bank),
    .addr   (chip),
    .wdata  (word),
    .rdata  (read_data1)
  );

  // read data capture, the newest stage of the delayed line
  always_ff @(posedge clk) begin
    if (phase == 2'd3)
      newest <= write_bank ? read_data0 : read_data1;
  end

endmodule
