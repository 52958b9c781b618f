module latency_probe
  import rake_pkg::*;
(
  input logic       clk,
  input logic [1:0] read,
  input logic [7:0] address [2],
  input logic       first_chip
);

  // edge counts of the newest word's read launch and of chip 0 at the despreader input
  longint edge_count = 0;
  longint read_edge = -1;
  int worst = -1;
  int blocks = 0;

  always @(posedge clk) begin
    edge_count++;
    for (int buffer = 0; buffer < 2; buffer++)
      if (read[buffer] && address[buffer] == 8'(WORDS - 1))
        read_edge = edge_count;
    if (first_chip && read_edge >= 0) begin
      blocks++;
      if (edge_count - read_edge > worst)
        worst = int'(edge_count - read_edge);
    end
  end

  final
    $display("PROBE read_to_despreader_edges %0d over %0d blocks", worst, blocks);

endmodule

bind rake_top latency_probe probe (
  .clk        (clk_core),
  .read       ({u_branch0.u_pingpong.u_buf1.enable & ~u_branch0.u_pingpong.u_buf1.write,
                u_branch0.u_pingpong.u_buf0.enable & ~u_branch0.u_pingpong.u_buf0.write}),
  .address    ('{u_branch0.u_pingpong.u_buf0.addr, u_branch0.u_pingpong.u_buf1.addr}),
  .first_chip (u_despreader.coded_valid & u_despreader.coded_first)
);
