module flop_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire d_1;
  wire d_2;
  wire reset_n;

  sg13g2_buf_4 clock_buffer_1 (.A(clk), .X(clk_1));
  sg13g2_buf_4 clock_buffer_2 (.A(clk_1), .X(clk_2));
  sg13g2_buf_4 clock_buffer_3 (.A(clk_2), .X(clk_3));
  sg13g2_buf_1 data_buffer_1 (.A(d), .X(d_1));
  sg13g2_buf_1 data_buffer_2 (.A(d_1), .X(d_2));
  sg13g2_tiehi reset_tie (.L_HI(reset_n));
  sg13g2_dfrbpq_1 flop (.CLK(clk_3), .D(d_2), .RESET_B(reset_n), .Q(q));
endmodule
