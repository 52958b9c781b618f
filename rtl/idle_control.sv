module idle_control (
  input  logic clk,
  input  logic rst_n,
  input  logic smp_carrier,
  input  logic block_accept,
  input  logic datapath_busy,
  input  logic dll_busy,
  input  logic readback_busy,
  output logic carrier,
  output logic run,
  output logic restart,
  output logic gate_enable,
  output logic gate_enable_next
);

  // the start state outlasts the restart by 24 cycles, so that no block start
  // within 280 cycles of the carrier rising or a core reset ending is accepted
  localparam int RESTART_CYCLES = 264;
  localparam int START_CYCLES = 288;
  localparam int DRAIN_CYCLES = 2112;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [8:0]  start_count;
  logic [11:0] drain_count;
  logic        drained;

  assign drained = drain_count == 12'(DRAIN_CYCLES) && !datapath_busy && !dll_busy && !readback_busy;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (carrier) begin
          state_next = STATE_START;
        end
      end
      STATE_START: begin
        if (start_count == 9'(START_CYCLES - 1)) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (!carrier) begin
          state_next = STATE_DRAIN;
        end
      end
      default: begin
        if (drained) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  assign gate_enable_next = state_next != STATE_IDLE;
  assign run = state == STATE_RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= 1'b0;
      state <= STATE_IDLE;
      // The root gate stands open while the core reset is asserted, so that
      // every register behind it sees clock edges in reset; it closes at the
      // first edge after the reset ends, since the state is then idle.
      gate_enable <= 1'b1;
      restart <= 1'b0;
      start_count <= '0;
    end else begin
      carrier <= smp_carrier;
      state <= state_next;
      gate_enable <= gate_enable_next;
      if (state == STATE_START) begin
        start_count <= start_count + 9'd1;
      end else begin
        start_count <= '0;
      end
      if (state == STATE_IDLE && state_next == STATE_START) begin
        restart <= 1'b1;
      end else if (start_count == 9'(RESTART_CYCLES - 1)) begin
        restart <= 1'b0;
      end
    end
  end

  // cycles since the last accepted block start, held at the drain length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 12'(DRAIN_CYCLES);
    end else if (block_accept) begin
      drain_count <= '0;
    end else if (drain_count != 12'(DRAIN_CYCLES)) begin
      drain_count <= drain_count + 12'd1;
    end
  end

endmodule
