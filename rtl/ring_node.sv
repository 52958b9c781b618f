module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        bridge_idle,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        core_down
);

  localparam logic [3:0] NODE_PAGE = 4'h1;

  localparam logic [1:0] STATUS_OK = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [1:0] STATUS_BUSY = 2'b11;

  logic        line_in;
  logic        in_frame;
  logic [5:0]  bit_index;
  logic [16:0] header;
  logic [31:0] data_shift;
  logic        addressed;
  logic [1:0]  answer_status;

  logic        read_pending;
  logic        result_ready;
  logic [11:0] read_address;
  logic        result_error;
  logic [31:0] result_data;

  logic [15:0] frame_address;
  logic        read_decision;
  logic        write_decision;
  logic        result_match;
  logic        read_start;
  logic        write_start;
  logic [1:0]  read_status;
  logic [31:0] read_answer;
  logic [1:0]  write_status;
  logic        replace_data;
  logic        replace_status;

  // address bit 0 is still in the line register when a read is decided
  assign frame_address = {header[14:0], line_in};
  assign read_decision = in_frame && bit_index == 6'd17 && frame_address[15:12] == NODE_PAGE && !header[15];
  assign write_decision = in_frame && bit_index == 6'd50 && addressed && header[16];
  assign result_match = result_ready && read_address == frame_address[11:0];

  // read answer
  always_comb begin
    read_start = 1'b0;
    read_answer = '0;
    if (core_down) begin
      read_status = STATUS_ERROR;
    end else if (result_match) begin
      read_status = result_error ? STATUS_ERROR : STATUS_OK;
      read_answer = result_data;
    end else if (read_pending && read_address == frame_address[11:0]) begin
      read_status = STATUS_BUSY;
    end else begin
      read_status = STATUS_BUSY;
      read_start = read_decision && bridge_idle;
    end
  end

  // write answer
  always_comb begin
    write_start = 1'b0;
    if (core_down) begin
      write_status = STATUS_ERROR;
    end else if (bridge_idle) begin
      write_status = STATUS_OK;
      write_start = write_decision;
    end else begin
      write_status = STATUS_BUSY;
    end
  end

  assign access_start = read_start || write_start;
  assign access_write = write_start;
  assign access_address = write_start ? header[11:0] : frame_address[11:0];
  assign access_wdata = data_shift;

  // frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_in <= 1'b0;
      in_frame <= 1'b0;
      bit_index <= '0;
      header <= '0;
      data_shift <= '0;
      addressed <= 1'b0;
      answer_status <= '0;
    end else begin
      line_in <= ring_in;
      if (!in_frame) begin
        if (line_in) begin
          in_frame <= 1'b1;
          bit_index <= 6'd1;
          addressed <= 1'b0;
        end
      end else begin
        bit_index <= bit_index + 6'd1;
        if (bit_index == 6'd51) begin
          in_frame <= 1'b0;
        end
        if (bit_index <= 6'd17) begin
          header <= {header[15:0], line_in};
        end
        if (read_decision) begin
          addressed <= 1'b1;
          answer_status <= read_status;
          data_shift <= read_answer;
        end else if (bit_index == 6'd17) begin
          addressed <= frame_address[15:12] == NODE_PAGE;
        end else if (bit_index >= 6'd18 && bit_index <= 6'd49) begin
          data_shift <= {data_shift[30:0], line_in};
        end
        if (write_decision) begin
          answer_status <= write_status;
        end
      end
    end
  end

  // forwarding, with the data and status of this node's frames replaced
  assign replace_data = addressed && !header[16] && bit_index >= 6'd18 && bit_index <= 6'd49;
  assign replace_status = addressed && bit_index >= 6'd50;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 1'b0;
    end else if (in_frame && replace_data) begin
      ring_out <= data_shift[31];
    end else if (in_frame && write_decision) begin
      ring_out <= write_status[1];
    end else if (in_frame && replace_status && bit_index == 6'd50) begin
      ring_out <= answer_status[1];
    end else if (in_frame && replace_status) begin
      ring_out <= answer_status[0];
    end else begin
      ring_out <= line_in;
    end
  end

  // read in flight and its result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      result_ready <= 1'b0;
      read_address <= '0;
      result_error <= 1'b0;
      result_data <= '0;
    end else begin
      if (read_start) begin
        read_pending <= 1'b1;
        result_ready <= 1'b0;
        read_address <= frame_address[11:0];
      end else if (read_decision && !core_down) begin
        result_ready <= 1'b0;
      end
      if (access_done && read_pending) begin
        read_pending <= 1'b0;
        result_ready <= 1'b1;
        result_error <= access_error;
        result_data <= access_error ? 32'd0 : access_rdata;
      end
    end
  end

endmodule
