module rake_branch
  import rake_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        ctl_enable,
  input  logic        ctl_restart,
  input  logic        ctl_pilot,
  input  logic [4:0]  ctl_ref_tap,
  input  logic [2:0]  ctl_weight_shift,
  input  logic [3:0]  ctl_sum_shift,
  input  logic        est_req,
  input  logic [7:0]  est_addr,
  output logic        est_ack,
  output logic [31:0] est_data,
  output logic        psum_valid,
  output logic        psum_first,
  output logic [15:0] psum_i,
  output logic [15:0] psum_q,
  output logic        dll_valid,
  output logic [15:0] dll_early_i,
  output logic [15:0] dll_early_q,
  output logic [15:0] dll_late_i,
  output logic [15:0] dll_late_q,
  output logic        sts_saturated,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int OFFSET = WORDS - 1;

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  logic clk;

  cell_clock_gate u_branch_gate (
    .clk         (clk_core),
    .enable      (ctl_enable),
    .test_enable (test_mode),
    .gclk        (clk)
  );

  // chip timing, block history and the estimate schedule
  logic [1:0] phase;
  logic [7:0] chip;
  logic       restart;
  logic       write_bank;
  logic [4:0] reference_tap;
  logic [2:0] weight_shift;
  logic [3:0] sum_shift;
  logic       correlate_on;
  logic       correlate_first;
  logic       correlate_last;
  logic       weight_on;
  logic       weight_load;
  logic [7:0] weight_window;
  logic       psum_strobe;
  logic       psum_start;
  logic       schedule_valid;
  logic       schedule_write;
  logic       schedule_smoothed;
  logic [4:0] schedule_tap;
  logic [2:0] schedule_lane;
  logic [1:0] schedule_slot;
  logic       schedule_first;
  logic       schedule_last;
  logic       schedule_current;

  branch_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_first         (smp_first),
    .ctl_restart       (ctl_restart),
    .ctl_ref_tap       (ctl_ref_tap),
    .ctl_weight_shift  (ctl_weight_shift),
    .ctl_sum_shift     (ctl_sum_shift),
    .phase             (phase),
    .chip              (chip),
    .restart           (restart),
    .write_bank        (write_bank),
    .reference_tap     (reference_tap),
    .weight_shift      (weight_shift),
    .sum_shift         (sum_shift),
    .correlate_on      (correlate_on),
    .correlate_first   (correlate_first),
    .correlate_last    (correlate_last),
    .weight_on         (weight_on),
    .weight_load       (weight_load),
    .weight_window     (weight_window),
    .psum_strobe       (psum_strobe),
    .psum_start        (psum_start),
    .schedule_valid    (schedule_valid),
    .schedule_write    (schedule_write),
    .schedule_smoothed (schedule_smoothed),
    .schedule_tap      (schedule_tap),
    .schedule_lane     (schedule_lane),
    .schedule_slot     (schedule_slot),
    .schedule_first    (schedule_first),
    .schedule_last     (schedule_last),
    .schedule_current  (schedule_current)
  );

  // samples, ping-pong buffer and the two delay lines
  logic                   pilot;
  logic [31:0]            word;
  logic [31:0]            live_newest;
  logic [31:0]            delayed_newest;
  logic [OFFSET-1:0][31:0] live_line;
  logic [OFFSET-1:0][31:0] delayed_line;

  branch_input u_input (
    .clk       (clk),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .ctl_pilot (ctl_pilot),
    .phase     (phase),
    .pilot     (pilot),
    .word      (word),
    .newest    (live_newest)
  );

  pingpong_buffer u_pingpong (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase),
    .chip       (chip),
    .write_bank (write_bank),
    .word       (word),
    .newest     (delayed_newest)
  );

  delay_line #(
    .STAGES (OFFSET)
  ) u_live_line (
    .clk    (clk),
    .shift  (phase == 2'd2),
    .newest (live_newest),
    .stage  (live_line)
  );

  delay_line #(
    .STAGES (OFFSET)
  ) u_delayed_line (
    .clk    (clk),
    .shift  (phase == 2'd3),
    .newest (delayed_newest),
    .stage  (delayed_line)
  );

  // estimates
  logic [LANES-1:0]                      final_valid;
  logic [LANES-1:0][1:0]                 final_turn;
  logic [LANES-1:0][RAW_BITS:0]          final_i;
  logic [LANES-1:0][RAW_BITS:0]          final_q;
  logic [LANES-1:0]                      raw_update;
  logic [LANES-1:0][RAW_BITS-1:0]        raw_update_i;
  logic [LANES-1:0][RAW_BITS-1:0]        raw_update_q;
  logic                                  sum_update;
  logic [LANES-1:0][SUM_BITS-1:0]        sum_update_i;
  logic [LANES-1:0][SUM_BITS-1:0]        sum_update_q;
  logic [LANES-1:0][RAW_BITS-1:0]        oldest_i;
  logic [LANES-1:0][RAW_BITS-1:0]        oldest_q;
  logic [LANES-1:0][SUM_BITS-1:0]        held_sum_i;
  logic [LANES-1:0][SUM_BITS-1:0]        held_sum_q;
  logic [LANES-1:0][WEIGHT_ACC_BITS-10:0] weight_i;
  logic [LANES-1:0][WEIGHT_ACC_BITS-10:0] weight_q;

  pilot_correlator u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .phase        (phase),
    .pilot        (pilot),
    .line         (live_line),
    .window_on    (correlate_on),
    .window_first (correlate_first),
    .window_last  (correlate_last),
    .final_valid  (final_valid),
    .final_turn   (final_turn),
    .final_i      (final_i),
    .final_q      (final_q)
  );

  estimate_store u_estimates (
    .clk               (clk),
    .rst_n             (rst_n),
    .restart           (restart),
    .reference_tap     (reference_tap),
    .schedule_valid    (schedule_valid),
    .schedule_write    (schedule_write),
    .schedule_smoothed (schedule_smoothed),
    .schedule_tap      (schedule_tap),
    .schedule_lane     (schedule_lane),
    .schedule_slot     (schedule_slot),
    .schedule_first    (schedule_first),
    .schedule_last     (schedule_last),
    .schedule_current  (schedule_current),
    .raw_update        (raw_update),
    .raw_update_i      (raw_update_i),
    .raw_update_q      (raw_update_q),
    .sum_update        (sum_update),
    .sum_update_i      (sum_update_i),
    .sum_update_q      (sum_update_q),
    .oldest_i          (oldest_i),
    .oldest_q          (oldest_q),
    .held_sum_i        (held_sum_i),
    .held_sum_q        (held_sum_q),
    .est_req           (est_req),
    .est_addr          (est_addr),
    .est_ack           (est_ack),
    .est_data          (est_data),
    .dll_valid         (dll_valid),
    .dll_early_i       (dll_early_i),
    .dll_early_q       (dll_early_q),
    .dll_late_i        (dll_late_i),
    .dll_late_q        (dll_late_q)
  );

  weight_interpolator u_weights (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .phase           (phase),
    .weight_on       (weight_on),
    .weight_load     (weight_load),
    .weight_window   (weight_window),
    .final_valid     (final_valid),
    .final_turn      (final_turn),
    .final_i         (final_i),
    .final_q         (final_q),
    .oldest_i        (oldest_i),
    .oldest_q        (oldest_q),
    .held_sum_i      (held_sum_i),
    .held_sum_q      (held_sum_q),
    .raw_update      (raw_update),
    .raw_update_i    (raw_update_i),
    .raw_update_q    (raw_update_q),
    .sum_update      (sum_update),
    .sum_update_i    (sum_update_i),
    .sum_update_q    (sum_update_q),
    .weight_i        (weight_i),
    .weight_q        (weight_q)
  );

  // lanes and combiner
  wire  [LANES-1:0][22:0] lane_sum_i;
  wire  [LANES-1:0][22:0] lane_sum_q;
  logic [22:0]            start_value;
  logic [LANES-1:0][22:0] lane_start;

  // only lane 0 starts from the rounding constant
  assign lane_start = (23 * LANES)'(start_value);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(
      .LANE (l)
    ) u_lane (
      .clk          (clk),
      .phase        (phase),
      .line         (delayed_line),
      .weight_i     (weight_i[l]),
      .weight_q     (weight_q[l]),
      .weight_shift (weight_shift),
      .start_value  (lane_start[l]),
      .lane_sum_i   (lane_sum_i[l]),
      .lane_sum_q   (lane_sum_q[l])
    );
  end

  lane_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .sum_shift     (sum_shift),
    .psum_strobe   (psum_strobe),
    .psum_start    (psum_start),
    .lane_sum_i    (lane_sum_i),
    .lane_sum_q    (lane_sum_q),
    .start_value   (start_value),
    .psum_valid    (psum_valid),
    .psum_first    (psum_first),
    .psum_i        (psum_i),
    .psum_q        (psum_q),
    .sts_saturated (sts_saturated)
  );

endmodule
