module symbol_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic        sym_valid,
  output logic [15:0] sym_data,
  input  logic        sym_ready,
  output logic        written,
  output logic        overflow
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][15:0] storage;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic                   full;
  logic                   pop;

  // a symbol that meets a full FIFO is dropped, even if one leaves in the same cycle
  assign full = count == 4'(DEPTH);
  assign written = write & ~full;
  assign overflow = write & full;
  assign pop = sym_valid & sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storage <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (written) begin
        storage[write_pointer] <= write_data;
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(written) - 4'(pop);
    end
  end

  assign sym_valid = count != 4'd0;
  assign sym_data = storage[read_pointer];

endmodule
