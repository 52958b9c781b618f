module code_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  pilot_seed,
  input  logic [10:0] data_seed,
  input  logic        block_accept,
  input  logic        chip_valid,
  input  logic        chip_first,
  output logic        pilot_chip,
  output logic        data_chip
);

  logic [8:0]  pilot_state;
  logic [1:0]  pilot_phase;
  logic [10:0] data_state;

  // pilot code of the live block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_state <= '0;
      pilot_phase <= '0;
    end else if (block_accept) begin
      pilot_state <= pilot_seed;
      pilot_phase <= '0;
    end else begin
      pilot_phase <= pilot_phase + 2'd1;
      if (pilot_phase == 2'd3) begin
        pilot_state <= {pilot_state[0] ^ pilot_state[4], pilot_state[8:1]};
      end
    end
  end

  assign pilot_chip = pilot_state[0];

  // data code of the delayed block, aligned with the adder output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_state <= '0;
    end else if (chip_valid && chip_first) begin
      data_state <= data_seed;
    end else if (chip_valid) begin
      data_state <= {data_state[0] ^ data_state[2], data_state[10:1]};
    end
  end

  assign data_chip = data_state[0];

endmodule
