module weight_interpolator
  import rake_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 restart,
  input  logic [1:0]                           phase,
  input  logic                                 weight_on,
  input  logic                                 weight_load,
  input  logic [7:0]                           weight_window,
  input  logic [LANES-1:0]                     final_valid,
  input  logic [LANES-1:0][1:0]                final_turn,
  input  logic [LANES-1:0][RAW_BITS:0]         final_i,
  input  logic [LANES-1:0][RAW_BITS:0]         final_q,
  input  logic [LANES-1:0][RAW_BITS-1:0]       oldest_i,
  input  logic [LANES-1:0][RAW_BITS-1:0]       oldest_q,
  input  logic [LANES-1:0][SUM_BITS-1:0]       held_sum_i,
  input  logic [LANES-1:0][SUM_BITS-1:0]       held_sum_q,
  output logic [LANES-1:0]                     raw_update,
  output logic [LANES-1:0][RAW_BITS-1:0]       raw_update_i,
  output logic [LANES-1:0][RAW_BITS-1:0]       raw_update_q,
  output logic                                 sum_update,
  output logic [LANES-1:0][SUM_BITS-1:0]       sum_update_i,
  output logic [LANES-1:0][SUM_BITS-1:0]       sum_update_q,
  output logic [LANES-1:0][WEIGHT_ACC_BITS-10:0] weight_i,
  output logic [LANES-1:0][WEIGHT_ACC_BITS-10:0] weight_q
);

  localparam int INCREMENT_BITS = RAW_BITS + 1;

  function automatic logic [RAW_BITS-1:0] saturate_raw(input logic [RAW_BITS:0] value);
    if (value[RAW_BITS] != value[RAW_BITS-1])
      return {value[RAW_BITS], {(RAW_BITS - 1){~value[RAW_BITS]}}};
    return value[RAW_BITS-1:0];
  endfunction

  // the step in this cycle is for the tap taken in the next phase
  logic [1:0] step_turn;

  assign step_turn = phase + 2'd1;
  assign sum_update = weight_load && !restart;

  // increments and accumulators rotate by one tap per cycle. The stepped tap sits at
  // position 0, and a finished correlation meets its increment at position 1.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int HIGH_BITS = WEIGHT_ACC_BITS - INCREMENT_BITS;

    logic [3:0][INCREMENT_BITS-1:0]  increment_i;
    logic [3:0][INCREMENT_BITS-1:0]  increment_q;
    logic [2:0][WEIGHT_ACC_BITS-1:0] accumulator_i;
    logic [2:0][WEIGHT_ACC_BITS-1:0] accumulator_q;
    logic [RAW_BITS-1:0]             raw_i;
    logic [RAW_BITS-1:0]             raw_q;
    logic [INCREMENT_BITS-1:0]       difference_i;
    logic [INCREMENT_BITS-1:0]       difference_q;
    logic [INCREMENT_BITS-1:0]       step_increment_i;
    logic [INCREMENT_BITS-1:0]       step_increment_q;
    logic [WEIGHT_ACC_BITS-1:0]      base_i;
    logic [WEIGHT_ACC_BITS-1:0]      base_q;
    logic [INCREMENT_BITS:0]         low_i;
    logic [INCREMENT_BITS:0]         low_q;
    logic [HIGH_BITS-1:0]            pending_high_i;
    logic [HIGH_BITS-1:0]            pending_high_q;
    logic                            pending_sign_i;
    logic                            pending_sign_q;
    logic [INCREMENT_BITS:0]         pending_low_i;
    logic [INCREMENT_BITS:0]         pending_low_q;
    logic [WEIGHT_ACC_BITS-1:0]      next_i;
    logic [WEIGHT_ACC_BITS-1:0]      next_q;
    logic [SUM_BITS-1:0]             sum_i;
    logic [SUM_BITS-1:0]             sum_q;

    // increment of a finished block, r_k - r_k-4
    assign raw_i = saturate_raw(final_i[l]);
    assign raw_q = saturate_raw(final_q[l]);
    assign difference_i = INCREMENT_BITS'($signed(raw_i)) - INCREMENT_BITS'($signed(oldest_i[l]));
    assign difference_q = INCREMENT_BITS'($signed(raw_q)) - INCREMENT_BITS'($signed(oldest_q[l]));

    // the raw estimate replaces r_k-4 in the same cycle
    assign raw_update[l] = final_valid[l] && !restart;
    assign raw_update_i[l] = raw_i;
    assign raw_update_q[l] = raw_q;

    always_ff @(posedge clk) begin
      if (restart) begin
        increment_i <= {increment_i[0], increment_i[3:2], {INCREMENT_BITS{1'b0}}};
        increment_q <= {increment_q[0], increment_q[3:2], {INCREMENT_BITS{1'b0}}};
      end else if (final_valid[l]) begin
        increment_i <= {increment_i[0], increment_i[3:2], difference_i};
        increment_q <= {increment_q[0], increment_q[3:2], difference_q};
      end else begin
        increment_i <= {increment_i[0], increment_i[3:1]};
        increment_q <= {increment_q[0], increment_q[3:1]};
      end
    end

    // weight step, loading 256 S_k-1 + D_k on chip 0
    assign sum_i = held_sum_i[l];
    assign sum_q = held_sum_q[l];

    always_comb begin
      step_increment_i = increment_i[0];
      step_increment_q = increment_q[0];
      if (restart) begin
        base_i = '0;
        base_q = '0;
        step_increment_i = '0;
        step_increment_q = '0;
      end else if (weight_load) begin
        base_i = {sum_i, 8'd0};
        base_q = {sum_q, 8'd0};
      end else begin
        base_i = accumulator_i[0];
        base_q = accumulator_q[0];
      end
    end

    // the 26-bit step takes two cycles, low bits and increment first, and the pending
    // register serves as the fourth entry of the accumulator ring
    assign low_i = {1'b0, base_i[INCREMENT_BITS-1:0]} + {1'b0, step_increment_i};
    assign low_q = {1'b0, base_q[INCREMENT_BITS-1:0]} + {1'b0, step_increment_q};

    always_ff @(posedge clk) begin
      pending_high_i <= base_i[WEIGHT_ACC_BITS-1:INCREMENT_BITS];
      pending_high_q <= base_q[WEIGHT_ACC_BITS-1:INCREMENT_BITS];
      pending_sign_i <= step_increment_i[INCREMENT_BITS-1];
      pending_sign_q <= step_increment_q[INCREMENT_BITS-1];
      pending_low_i <= low_i;
      pending_low_q <= low_q;
    end

    assign next_i[INCREMENT_BITS-1:0] = pending_low_i[INCREMENT_BITS-1:0];
    assign next_q[INCREMENT_BITS-1:0] = pending_low_q[INCREMENT_BITS-1:0];
    assign next_i[WEIGHT_ACC_BITS-1:INCREMENT_BITS] = pending_high_i + {HIGH_BITS{pending_sign_i}} + HIGH_BITS'(pending_low_i[INCREMENT_BITS]);
    assign next_q[WEIGHT_ACC_BITS-1:INCREMENT_BITS] = pending_high_q + {HIGH_BITS{pending_sign_q}} + HIGH_BITS'(pending_low_q[INCREMENT_BITS]);

    always_ff @(posedge clk) begin
      accumulator_i <= {next_i, accumulator_i[2:1]};
      accumulator_q <= {next_q, accumulator_q[2:1]};
    end

    // the lanes round from bit 9 up
    always_ff @(posedge clk) begin
      weight_i[l] <= next_i[WEIGHT_ACC_BITS-1:9];
      weight_q[l] <= next_q[WEIGHT_ACC_BITS-1:9];
    end

    // S_k = S_k-1 + D_k goes back to the estimate store with the load
    assign sum_update_i[l] = sum_i + SUM_BITS'($signed(step_increment_i));
    assign sum_update_q[l] = sum_q + SUM_BITS'($signed(step_increment_q));

    // estimate hazard checks, per tap
    logic [3:0]      fresh;
    logic [3:0]      last_used;
    logic [3:0]      loaded;
    logic [3:0][7:0] last_step;
    logic [1:0]      step_valid;
    logic [1:0][1:0] step_turn_delay;
    logic [1:0][7:0] step_window_delay;
    logic [1:0]      step_on_delay;
    logic            use_valid;
    logic [1:0]      use_turn;
    logic [7:0]      use_window;
    logic            use_on;

    // the lane registers its weight operand two edges after the first step stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_valid <= 2'b00;
      end else begin
        step_valid <= {step_valid[0], !restart};
        step_turn_delay <= {step_turn_delay[0], step_turn};
        step_window_delay <= {step_window_delay[0], weight_window};
        step_on_delay <= {step_on_delay[0], weight_on};
      end
    end

    assign use_valid = step_valid[1] && !restart;
    assign use_turn = step_turn_delay[1];
    assign use_window = step_window_delay[1];
    assign use_on = step_on_delay[1];

    for (genvar t = 0; t < 4; t++) begin : g_check
      logic increment_write;
      logic load;
      logic step;
      logic use_now;

      assign increment_write = !restart && final_valid[l] && final_turn[l] == 2'(t);
      assign step = !restart && step_turn == 2'(t);
      assign load = step && weight_load;
      assign use_now = use_valid && use_turn == 2'(t);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fresh[t] <= 1'b0;
          last_used[t] <= 1'b0;
          loaded[t] <= 1'b0;
          last_step[t] <= 8'd0;
        end else if (restart) begin
          fresh[t] <= 1'b0;
          last_used[t] <= 1'b0;
          loaded[t] <= 1'b0;
        end else begin
          if (increment_write)
            fresh[t] <= 1'b1;
          if (load) begin
            fresh[t] <= 1'b0;
            last_used[t] <= 1'b0;
            loaded[t] <= 1'b1;
          end
          if (step)
            last_step[t] <= weight_window;
          if (use_now && use_window == 8'd255)
            last_used[t] <= 1'b1;
          if (use_now && use_window == 8'd0 && use_on)
            loaded[t] <= 1'b0;
        end
      end

      // the hazard checks start once the reset has taken the flags
      always @(posedge clk) begin
        if (rst_n) begin
          if (increment_write)
            assert (last_step[t] == 8'd255)
              else $error("tap %0d: increment written before the last step of the previous block", l + LANES * t);
          if (load)
            assert (fresh[t] && last_used[t])
              else $error("tap %0d: weight loaded before its final correlation or before the last use of the previous block", l + LANES * t);
          if (step && weight_on && weight_window == 8'd255)
            assert (base_i + WEIGHT_ACC_BITS'($signed(step_increment_i)) == {sum_i, 8'd0}
                    && base_q + WEIGHT_ACC_BITS'($signed(step_increment_q)) == {sum_q, 8'd0})
              else $error("tap %0d: A(255) differs from 256 S", l + LANES * t);
          if (use_now && use_on && use_window == 8'd0)
            assert (loaded[t])
              else $error("tap %0d: first use of a block before its weight load", l + LANES * t);
        end
      end
    end
  end

endmodule
