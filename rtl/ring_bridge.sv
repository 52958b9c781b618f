module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [11:0] ring_address,
  input  logic [31:0] ring_wdata,
  output logic        ring_idle,
  output logic        ring_done,
  output logic        ring_error,
  output logic [31:0] ring_rdata,
  output logic        ring_core_down,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_start,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    RING_RELEASE,
    RING_IDLE,
    RING_WAIT
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_RELEASE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        acknowledge_sync;
  logic        core_up_sync;
  logic        core_down_seen;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic        acknowledge;
  logic        request_sync;
  logic        core_down_seen_sync;
  logic        core_up;
  logic        request_dropped;
  logic        acknowledge_rise;
  logic        result_error;
  logic [31:0] result_data;

  // synchronizers
  cell_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  cell_sync u_core_down_seen_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_down_seen),
    .q     (core_down_seen_sync)
  );

  cell_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  cell_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // ring side
  assign ring_core_down = !core_up_sync;
  assign ring_idle = ring_state == RING_IDLE;
  assign ring_done = ring_state == RING_WAIT && (acknowledge_sync || ring_core_down);
  assign ring_error = ring_core_down || result_error;
  assign ring_rdata = result_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_RELEASE;
      request <= 1'b0;
      core_down_seen <= 1'b0;
    end else begin
      core_down_seen <= ring_core_down;
      case (ring_state)
        RING_RELEASE: begin
          if (!acknowledge_sync && !ring_core_down) begin
            ring_state <= RING_IDLE;
          end
        end
        RING_IDLE: begin
          if (ring_start) begin
            ring_state <= RING_WAIT;
            request <= 1'b1;
          end
        end
        default: begin
          if (ring_done) begin
            ring_state <= RING_RELEASE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // no reset here, so a ring reset cannot change a request that the core may already see
  always_ff @(posedge ring_clk) begin
    if (ring_idle && ring_start) begin
      hold_write <= ring_write;
      hold_address <= ring_address;
      hold_wdata <= ring_wdata;
    end
  end

  // core side
  assign core_start = core_state == CORE_IDLE && request_sync;
  assign core_write = hold_write;
  assign core_address = hold_address;
  assign core_wdata = hold_wdata;

  // a request that fell was dropped by a ring reset, so its access ends without an acknowledge
  assign acknowledge_rise = core_done && ((core_state == CORE_IDLE && core_start)
                                          || (core_state == CORE_BUSY && request_sync && !request_dropped));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      core_state <= CORE_RELEASE;
      acknowledge <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      core_up <= core_up || core_down_seen_sync;
      case (core_state)
        CORE_RELEASE: begin
          if (core_up && !request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          request_dropped <= 1'b0;
          if (acknowledge_rise) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (core_start) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (acknowledge_rise) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (core_done) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // core holding registers, loaded as the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (acknowledge_rise) begin
      result_error <= core_error;
      result_data <= core_rdata;
    end
  end

endmodule
