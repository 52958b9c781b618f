module branch_control
  import rake_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_first,
  input  logic       ctl_restart,
  input  logic [4:0] ctl_ref_tap,
  input  logic [2:0] ctl_weight_shift,
  input  logic [3:0] ctl_sum_shift,

  output logic [1:0] phase,
  output logic [7:0] chip,
  output logic       restart,
  output logic       write_bank,
  output logic [4:0] reference_tap,
  output logic [2:0] weight_shift,
  output logic [3:0] sum_shift,

  output logic       correlate_on,
  output logic       correlate_first,
  output logic       correlate_last,

  output logic       weight_on,
  output logic       weight_load,
  output logic [7:0] weight_window,

  output logic       psum_strobe,
  output logic       psum_start,

  output logic       schedule_valid,
  output logic       schedule_write,
  output logic       schedule_smoothed,
  output logic [4:0] schedule_tap,
  output logic [2:0] schedule_lane,
  output logic [1:0] schedule_slot,
  output logic       schedule_first,
  output logic       schedule_last,
  output logic       schedule_current
);

  // chips from the first word of a window to its newest word
  localparam int OFFSET = WORDS - 1;
  localparam int SCHEDULE_CHIP = OFFSET + 2;

  logic       block_start;
  logic       live_current;
  logic       live_previous;
  logic       live_before;
  logic [1:0] current_slot;
  logic [1:0] previous_slot;
  logic [1:0] next_slot;
  logic [4:0] reference_raw;
  logic [4:0] reference_clamped;

  // chip phase and chip count, aligned by every accepted smp_first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      chip <= 8'd0;
    end else if (smp_first) begin
      phase <= 2'd0;
      chip <= 8'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3)
        chip <= chip + 8'd1;
    end
  end

  assign block_start = smp_first | (phase == 2'd3 && chip == 8'd255);

  // control inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      reference_raw <= 5'd0;
      weight_shift <= 3'd0;
      sum_shift <= 4'd0;
    end else begin
      restart <= ctl_restart;
      reference_raw <= ctl_ref_tap;
      weight_shift <= ctl_weight_shift;
      sum_shift <= ctl_sum_shift;
    end
  end

  always_comb begin
    if (reference_raw < 5'd1)
      reference_clamped = 5'd1;
    else if (reference_raw > 5'(TAPS - 2))
      reference_clamped = 5'(TAPS - 2);
    else
      reference_clamped = reference_raw;
  end

  // block history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_bank <= 1'b0;
    else if (block_start)
      write_bank <= ~write_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_current <= 1'b0;
      live_previous <= 1'b0;
      live_before <= 1'b0;
      current_slot <= 2'd0;
      previous_slot <= 2'd0;
      next_slot <= 2'd0;
    end else if (restart) begin
      live_current <= 1'b0;
      live_previous <= 1'b0;
      live_before <= 1'b0;
      next_slot <= 2'd0;
    end else if (block_start) begin
      live_current <= smp_first;
      live_previous <= live_current;
      live_before <= live_previous;
      previous_slot <= current_slot;
      if (smp_first) begin
        current_slot <= next_slot;
        next_slot <= next_slot + 2'd1;
      end
    end
  end

  // correlator window completing in this chip
  assign correlate_on = (chip >= 8'(OFFSET)) ? live_current : live_previous;
  assign correlate_first = chip == 8'(OFFSET);
  assign correlate_last = chip == 8'(OFFSET - 1);

  // weight step of this cycle, for the tap taken one phase later
  logic [8:0] weight_position;

  assign weight_position = (phase == 2'd3) ? {1'b0, chip} + 9'd1 : {1'b0, chip};

  always_comb begin
    if (weight_position >= 9'(OFFSET)) begin
      weight_window = 8'(weight_position - 9'(OFFSET));
      weight_on = live_previous;
    end else begin
      weight_window = 8'(weight_position + 9'(256 - OFFSET));
      weight_on = live_before;
    end
  end

  // chip 0 load, registered a cycle ahead because it steers every weight accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weight_load <= 1'b0;
    else
      weight_load <= live_previous && ((chip == 8'(OFFSET - 1) && phase[1]) || (chip == 8'(OFFSET) && !phase[1]));
  end

  // partial sum register loads at the end of phase 1
  logic psum_on;

  assign psum_on = (chip >= 8'(OFFSET + 2)) ? live_previous : live_before;
  assign psum_strobe = phase == 2'd1 && psum_on;
  assign psum_start = chip == 8'(OFFSET + 2);

  // estimate SRAM schedule, 20 cycles per tap. A tap sits at position 0 of its lane's history
  // ring in phase u = turn - 1, so its raw and smoothed writes of the previous block go out in
  // that phase and its four raw words are read in phase u + 1, three cycles before their sum
  // and r_k-4 are written back into the ring. The reference tap is taken when the schedule
  // starts and held to its end, so that a block's early and late taps come from one value.
  logic       schedule_active;
  logic [4:0] frame;
  logic [1:0] schedule_turn;
  logic       schedule_writes;
  logic [1:0] write_slot;
  logic [1:0] prep_slot;
  logic [1:0] head_phase;
  logic [4:0] offset;
  logic       write_access;
  logic       read_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_active <= 1'b0;
      frame <= 5'd0;
      schedule_tap <= 5'd0;
      schedule_lane <= 3'd0;
      schedule_turn <= 2'd0;
      schedule_writes <= 1'b0;
      write_slot <= 2'd0;
      prep_slot <= 2'd0;
      reference_tap <= 5'd1;
    end else if (restart) begin
      schedule_active <= 1'b0;
    end else if (phase == 2'd3 && chip == 8'(SCHEDULE_CHIP - 1)) begin
      schedule_active <= 1'b1;
      reference_tap <= reference_clamped;
      frame <= 5'd0;
      schedule_tap <= 5'd0;
      schedule_lane <= 3'd0;
      schedule_turn <= 2'd0;
      schedule_writes <= live_previous;
      write_slot <= previous_slot;
      prep_slot <= current_slot;
    end else if (schedule_active) begin
      if (frame == 5'd19) begin
        frame <= 5'd0;
        schedule_tap <= schedule_tap + 5'd1;
        if (schedule_lane == 3'(LANES - 1)) begin
          schedule_lane <= 3'd0;
          schedule_turn <= schedule_turn + 2'd1;
        end else begin
          schedule_lane <= schedule_lane + 3'd1;
        end
        if (schedule_tap == 5'(TAPS - 1))
          schedule_active <= 1'b0;
      end else begin
        frame <= frame + 5'd1;
      end
    end
  end

  assign head_phase = schedule_turn - 2'd1;
  assign offset = frame - {3'd0, head_phase};
  assign write_access = offset == 5'd0 || offset == 5'd4;
  assign read_access = offset == 5'd1 || offset == 5'd5 || offset == 5'd9 || offset == 5'd13;
  assign schedule_write = write_access;
  assign schedule_smoothed = offset == 5'd4;
  assign schedule_valid = schedule_active && frame >= {3'd0, head_phase} && (read_access || (write_access && schedule_writes));
  assign schedule_slot = schedule_write ? write_slot : offset[3:2];
  assign schedule_first = offset == 5'd1;
  assign schedule_last = offset == 5'd13;
  assign schedule_current = schedule_slot == prep_slot;

endmodule
