module dll_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             enable,
  input  logic [4:0]       err_shift,
  input  logic [3:0]       ki_shift,
  input  logic [15:0]      threshold,
  input  logic             dll_valid,
  input  logic [3:0][15:0] early_i,
  input  logic [3:0][15:0] early_q,
  input  logic [3:0][15:0] late_i,
  input  logic [3:0][15:0] late_q,
  output logic             phs_valid,
  output logic [3:0][1:0]  phs_step,
  output logic             busy
);

  localparam int ERROR_BITS = 34;
  localparam int INTEGRATOR_BITS = 24;
  localparam int FILTER_BITS = 25;

  logic                               trigger;
  logic                               sequence_active;
  logic [3:0]                         sequence_count;
  logic [4:0]                         loop_err_shift;
  logic [3:0]                         loop_ki_shift;
  logic [15:0]                        loop_threshold;

  logic [3:0][15:0]                   estimate_word;
  logic                               word_valid;
  logic [3:0]                         word_tag;

  logic signed [15:0]                 square_input;
  logic                               input_valid;
  logic [3:0]                         input_tag;

  logic signed [15:0]                 product_high;
  logic signed [16:0]                 product_cross;
  logic [15:0]                        product_low;
  logic                               product_valid;
  logic [3:0]                         product_tag;

  logic [31:0]                        square;
  logic                               square_valid;
  logic [3:0]                         square_tag;

  logic signed [ERROR_BITS-1:0]       error;
  logic                               error_done;
  logic [1:0]                         error_branch;

  logic signed [ERROR_BITS-1:0]       error_shifted;
  logic signed [15:0]                 scaled;
  logic                               scaled_valid;
  logic [1:0]                         scaled_branch;

  logic [3:0][INTEGRATOR_BITS-1:0]    integrator;
  logic signed [INTEGRATOR_BITS:0]    integrator_sum;
  logic signed [15:0]                 update_scaled;
  logic                               update_valid;
  logic [1:0]                         update_branch;

  logic signed [INTEGRATOR_BITS-1:0]  integrator_updated;
  logic signed [INTEGRATOR_BITS-1:0]  integral_term;
  logic signed [15:0]                 term_scaled;
  logic                               term_valid;
  logic [1:0]                         term_branch;

  logic signed [FILTER_BITS-1:0]      filter;
  logic                               filter_valid;
  logic [1:0]                         filter_branch;

  logic signed [FILTER_BITS-1:0]      limit;
  logic [1:0]                         step_code;
  logic [2:0][1:0]                    step_pending;

  // sequence of the 16 squares, branch by branch (early i, early q, late i, late q)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      sequence_active <= 1'b0;
      sequence_count <= '0;
    end else begin
      trigger <= dll_valid;
      if (sequence_active) begin
        sequence_count <= sequence_count + 4'd1;
        if (sequence_count == 4'd15) begin
          sequence_active <= 1'b0;
        end
      end else if (trigger && enable) begin
        sequence_active <= 1'b1;
        sequence_count <= '0;
      end
    end
  end

  // The loop settings are taken when a block's sequence starts and held through it,
  // because its four branches use them over some twenty cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_err_shift <= '0;
      loop_ki_shift <= '0;
      loop_threshold <= '0;
    end else if (trigger && enable && !sequence_active) begin
      loop_err_shift <= err_shift;
      loop_ki_shift <= ki_shift;
      loop_threshold <= threshold;
    end
  end

  // boundary registers, one word of each branch per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_word <= '0;
      word_valid <= 1'b0;
      word_tag <= '0;
    end else begin
      word_valid <= sequence_active;
      word_tag <= sequence_count;
      if (sequence_active) begin
        for (int b = 0; b < 4; b++) begin
          case (sequence_count[1:0])
            2'd0: estimate_word[b] <= early_i[b];
            2'd1: estimate_word[b] <= early_q[b];
            2'd2: estimate_word[b] <= late_i[b];
            default: estimate_word[b] <= late_q[b];
          endcase
        end
      end
    end
  end

  // shared squarer, split into 8-bit halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_input <= '0;
      input_valid <= 1'b0;
      input_tag <= '0;
      product_high <= '0;
      product_cross <= '0;
      product_low <= '0;
      product_valid <= 1'b0;
      product_tag <= '0;
      square <= '0;
      square_valid <= 1'b0;
      square_tag <= '0;
    end else begin
      square_input <= estimate_word[word_tag[3:2]];
      input_valid <= word_valid;
      input_tag <= word_tag;
      product_high <= $signed(square_input[15:8]) * $signed(square_input[15:8]);
      product_cross <= $signed(square_input[15:8]) * $signed({1'b0, square_input[7:0]});
      product_low <= square_input[7:0] * square_input[7:0];
      product_valid <= input_valid;
      product_tag <= input_tag;
      square <= {product_high, 16'd0} + {{6{product_cross[16]}}, product_cross, 9'd0} + {16'd0, product_low};
      square_valid <= product_valid;
      square_tag <= product_tag;
    end
  end

  // discriminator, early terms added and late terms subtracted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_done <= 1'b0;
      error_branch <= '0;
    end else begin
      error_done <= square_valid && square_tag[1:0] == 2'd3;
      error_branch <= square_tag[3:2];
      if (square_valid) begin
        case (square_tag[1:0])
          2'd0: error <= ERROR_BITS'(square);
          2'd1: error <= error + ERROR_BITS'(square);
          default: error <= error - ERROR_BITS'(square);
        endcase
      end
    end
  end

  // scaled error
  assign error_shifted = error >>> loop_err_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
      scaled_valid <= 1'b0;
      scaled_branch <= '0;
    end else begin
      scaled_valid <= error_done;
      scaled_branch <= error_branch;
      if (error_shifted > 32767) begin
        scaled <= 16'sh7FFF;
      end else if (error_shifted < -32768) begin
        scaled <= 16'sh8000;
      end else begin
        scaled <= error_shifted[15:0];
      end
    end
  end

  // integrators
  assign integrator_sum = (INTEGRATOR_BITS + 1)'($signed(integrator[scaled_branch])) + (INTEGRATOR_BITS + 1)'(scaled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      update_scaled <= '0;
      update_valid <= 1'b0;
      update_branch <= '0;
    end else begin
      update_scaled <= scaled;
      update_valid <= scaled_valid;
      update_branch <= scaled_branch;
      if (restart || !enable) begin
        integrator <= '0;
      end else if (scaled_valid) begin
        if (integrator_sum > (2 ** (INTEGRATOR_BITS - 1)) - 1) begin
          integrator[scaled_branch] <= {1'b0, {(INTEGRATOR_BITS - 1){1'b1}}};
        end else if (integrator_sum < -(2 ** (INTEGRATOR_BITS - 1))) begin
          integrator[scaled_branch] <= {1'b1, {(INTEGRATOR_BITS - 1){1'b0}}};
        end else begin
          integrator[scaled_branch] <= integrator_sum[INTEGRATOR_BITS-1:0];
        end
      end
    end
  end

  // filter output from the updated integrator
  assign integrator_updated = $signed(integrator[update_branch]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_term <= '0;
      term_scaled <= '0;
      term_valid <= 1'b0;
      term_branch <= '0;
      filter <= '0;
      filter_valid <= 1'b0;
      filter_branch <= '0;
    end else begin
      integral_term <= integrator_updated >>> loop_ki_shift;
      term_scaled <= update_scaled;
      term_valid <= update_valid;
      term_branch <= update_branch;
      filter <= FILTER_BITS'(term_scaled) + FILTER_BITS'(integral_term);
      filter_valid <= term_valid;
      filter_branch <= term_branch;
    end
  end

  // phase steps, all four presented together
  assign limit = FILTER_BITS'(loop_threshold);

  always_comb begin
    if (filter > limit) begin
      step_code = 2'b01;
    end else if (filter < -limit) begin
      step_code = 2'b10;
    end else begin
      step_code = 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= '0;
      phs_valid <= 1'b0;
      phs_step <= '0;
    end else begin
      phs_valid <= enable && filter_valid && filter_branch == 2'd3;
      if (filter_valid && filter_branch != 2'd3) begin
        step_pending[filter_branch] <= step_code;
      end
      if (enable && filter_valid && filter_branch == 2'd3) begin
        phs_step <= {step_code, step_pending};
      end else begin
        phs_step <= '0;
      end
    end
  end

  assign busy = trigger | sequence_active | word_valid | input_valid | product_valid | square_valid | error_done
              | scaled_valid | update_valid | term_valid | filter_valid | phs_valid;

endmodule
