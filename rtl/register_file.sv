module register_file
  import rake_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_error,
  output logic [3:0]       est_req,
  output logic [7:0]       est_addr,
  input  logic [3:0]       est_ack,
  input  logic [3:0][31:0] est_data,
  input  logic             carrier,
  input  logic             gates_open,
  input  logic             restart,
  input  logic             symbol_written,
  input  logic             symbol_overflow,
  input  logic [3:0]       sts_saturated,
  output logic [1:0]       sf_code,
  output logic [2:0]       weight_shift,
  output logic [3:0]       sum_shift,
  output logic [3:0]       sym_shift,
  output logic [4:0]       ref_tap,
  output logic [8:0]       pilot_seed,
  output logic [10:0]      data_seed,
  output logic             dll_enable,
  output logic [4:0]       err_shift,
  output logic [3:0]       ki_shift,
  output logic [15:0]      dll_threshold,
  output logic             readback_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5241_0001 + (32'(TAPS) << 8);

  typedef enum logic [1:0] {
    READBACK_IDLE,
    READBACK_REQUEST,
    READBACK_RELEASE
  } readback_state_t;

  logic                  estimate_access;
  logic                  readback_start;
  logic                  register_write;
  logic                  status_write;
  logic                  count_write;
  logic [31:0]           register_rdata;
  logic                  register_unmapped;
  logic                  overflow_flag;
  logic [3:0]            saturation_flags;
  logic [3:0]            saturation_captured;
  logic [31:0]           symbol_count;
  logic [3:0]            ack_captured;
  readback_state_t       readback_state;
  logic [1:0]            readback_branch;
  logic [31:0]           readback_word;

  // address decode
  assign estimate_access = access_address[11:10] == 2'b10;
  assign readback_start = access_start && !access_write && estimate_access && gates_open;
  assign register_write = access_start && access_write;
  assign status_write = register_write && access_address == 12'h008;
  assign count_write = register_write && access_address == 12'h009;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_code <= 2'd0;
      weight_shift <= 3'd4;
      sum_shift <= 4'd3;
      sym_shift <= 4'd11;
      ref_tap <= 5'(TAPS / 2);
      pilot_seed <= 9'h1FF;
      data_seed <= 11'h7FF;
      dll_enable <= 1'b0;
      err_shift <= 5'd16;
      ki_shift <= 4'd4;
      dll_threshold <= 16'h0100;
    end else if (register_write) begin
      case (access_address)
        12'h001: begin
          sf_code <= access_wdata[1:0];
        end
        12'h002: begin
          weight_shift <= access_wdata[2:0];
          sum_shift <= access_wdata[7:4];
          sym_shift <= access_wdata[11:8];
        end
        12'h003: begin
          ref_tap <= access_wdata[4:0];
        end
        12'h004: begin
          pilot_seed <= access_wdata[8:0];
        end
        12'h005: begin
          data_seed <= access_wdata[10:0];
        end
        12'h006: begin
          dll_enable <= access_wdata[0];
          err_shift <= access_wdata[8:4];
          ki_shift <= access_wdata[15:12];
        end
        12'h007: begin
          dll_threshold <= access_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // status flags and symbol counter
  // a flag event wins over a clearing write, but a counter write wins over the count of that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_captured <= '0;
      overflow_flag <= 1'b0;
      saturation_flags <= '0;
      symbol_count <= '0;
    end else begin
      saturation_captured <= sts_saturated;
      if (status_write) begin
        overflow_flag <= symbol_overflow | (overflow_flag & ~access_wdata[0]);
        saturation_flags <= saturation_captured | (saturation_flags & ~access_wdata[4:1]);
      end else begin
        overflow_flag <= symbol_overflow | overflow_flag;
        saturation_flags <= saturation_captured | saturation_flags;
      end
      if (count_write) begin
        symbol_count <= access_wdata;
      end else if (symbol_written) begin
        symbol_count <= symbol_count + 32'd1;
      end
    end
  end

  // register read
  always_comb begin
    register_rdata = '0;
    register_unmapped = 1'b0;
    case (access_address)
      12'h000: register_rdata = ID_VALUE;
      12'h001: register_rdata = {30'd0, sf_code};
      12'h002: register_rdata = {20'd0, sym_shift, sum_shift, 1'b0, weight_shift};
      12'h003: register_rdata = {27'd0, ref_tap};
      12'h004: register_rdata = {23'd0, pilot_seed};
      12'h005: register_rdata = {21'd0, data_seed};
      12'h006: register_rdata = {16'd0, ki_shift, 3'd0, err_shift, 3'd0, dll_enable};
      12'h007: register_rdata = {16'd0, dll_threshold};
      12'h008: register_rdata = {21'd0, restart, gates_open, carrier, 3'd0, saturation_flags, overflow_flag};
      12'h009: register_rdata = symbol_count;
      default: register_unmapped = 1'b1;
    endcase
  end

  // estimate readback, four-phase with the branch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_captured <= '0;
      readback_state <= READBACK_IDLE;
      readback_branch <= '0;
      readback_word <= '0;
      est_req <= '0;
      est_addr <= '0;
    end else begin
      ack_captured <= est_ack;
      case (readback_state)
        READBACK_IDLE: begin
          if (readback_start) begin
            readback_state <= READBACK_REQUEST;
            readback_branch <= access_address[9:8];
            est_req[access_address[9:8]] <= 1'b1;
            est_addr <= access_address[7:0];
          end
        end
        READBACK_REQUEST: begin
          if (ack_captured[readback_branch]) begin
            readback_state <= READBACK_RELEASE;
            readback_word <= est_data[readback_branch];
            est_req <= '0;
          end
        end
        default: begin
          if (!ack_captured[readback_branch]) begin
            readback_state <= READBACK_IDLE;
          end
        end
      endcase
    end
  end

  assign readback_busy = readback_start || readback_state != READBACK_IDLE;

  // answer at once, except for a readback that goes to a running branch
  always_comb begin
    if (readback_state == READBACK_RELEASE) begin
      access_done = !ack_captured[readback_branch];
      access_rdata = readback_word;
      access_error = 1'b0;
    end else if (access_write) begin
      access_done = access_start;
      access_rdata = '0;
      access_error = 1'b0;
    end else if (estimate_access) begin
      access_done = access_start && !gates_open;
      access_rdata = '0;
      access_error = 1'b1;
    end else begin
      access_done = access_start;
      access_rdata = register_rdata;
      access_error = register_unmapped;
    end
  end

endmodule
