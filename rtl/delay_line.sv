module delay_line #(
  parameter int STAGES = 7
) (
  input  logic                    clk,
  input  logic                    shift,
  input  logic [31:0]             newest,
  output logic [STAGES-1:0][31:0] stage
);

  logic [STAGES-1:1][31:0] older;

  always_ff @(posedge clk) begin
    if (shift) begin
      older[1] <= newest;
      for (int s = 2; s < STAGES; s++)
        older[s] <= older[s-1];
    end
  end

  assign stage = {older, newest};

endmodule
