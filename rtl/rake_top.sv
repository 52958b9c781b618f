module rake_top
  import rake_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_carrier,
  input  logic [7:0]  smp_b0_i,
  input  logic [7:0]  smp_b0_q,
  input  logic [7:0]  smp_b1_i,
  input  logic [7:0]  smp_b1_q,
  input  logic [7:0]  smp_b2_i,
  input  logic [7:0]  smp_b2_q,
  input  logic [7:0]  smp_b3_i,
  input  logic [7:0]  smp_b3_q,
  output logic        phs_valid,
  output logic [1:0]  phs_b0_step,
  output logic [1:0]  phs_b1_step,
  output logic [1:0]  phs_b2_step,
  output logic [1:0]  phs_b3_step,
  output logic [15:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                        core_rst_n;
  logic                        ring_reset_n;
  logic                        core_gated_clk;

  logic                        carrier;
  logic                        run;
  logic                        restart;
  logic                        gate_enable;
  logic                        gate_enable_next;
  logic [3:0]                  branch_enable;

  logic [3:0][SAMPLE_BITS-1:0] sample_i;
  logic [3:0][SAMPLE_BITS-1:0] sample_q;
  logic                        block_accept;
  logic [3:0]                  branch_valid;
  logic [3:0]                  branch_first;
  logic [3:0][SAMPLE_BITS-1:0] branch_i;
  logic [3:0][SAMPLE_BITS-1:0] branch_q;
  logic                        pilot_chip;
  logic                        data_chip;

  logic                        psum_valid;
  logic                        psum_first;
  logic [3:1]                  unused_psum_valid;
  logic [3:1]                  unused_psum_first;
  logic [3:0][PSUM_BITS-1:0]   psum_i;
  logic [3:0][PSUM_BITS-1:0]   psum_q;
  logic                        chip_valid;
  logic                        chip_first;
  logic                        sum_valid;
  logic                        sum_first;
  logic [PSUM_BITS+1:0]        sum_i;
  logic [PSUM_BITS+1:0]        sum_q;
  logic                        adder_busy;
  logic                        symbol_write;
  logic [15:0]                 symbol_data;
  logic                        despreader_busy;
  logic                        symbol_written;
  logic                        symbol_overflow;

  logic                        dll_valid;
  logic [3:1]                  unused_dll_valid;
  logic [3:0][15:0]            dll_early_i;
  logic [3:0][15:0]            dll_early_q;
  logic [3:0][15:0]            dll_late_i;
  logic [3:0][15:0]            dll_late_q;
  logic [3:0][1:0]             phs_step;
  logic                        dll_busy;

  logic [3:0]                  sts_saturated;
  logic [3:0]                  est_req;
  logic [7:0]                  est_addr;
  logic [3:0]                  est_ack;
  logic [3:0][31:0]            est_data;
  logic                        readback_busy;

  logic [1:0]                  sf_code;
  logic [2:0]                  weight_shift;
  logic [3:0]                  sum_shift;
  logic [3:0]                  sym_shift;
  logic [4:0]                  ref_tap;
  logic [8:0]                  pilot_seed;
  logic [10:0]                 data_seed;
  logic                        dll_enable;
  logic [4:0]                  err_shift;
  logic [3:0]                  ki_shift;
  logic [15:0]                 dll_threshold;

  logic                        ring_start;
  logic                        ring_write;
  logic [11:0]                 ring_address;
  logic [31:0]                 ring_wdata;
  logic                        ring_idle;
  logic                        ring_done;
  logic                        ring_error;
  logic [31:0]                 ring_rdata;
  logic                        ring_core_down;
  logic                        access_start;
  logic                        access_write;
  logic [11:0]                 access_address;
  logic [31:0]                 access_wdata;
  logic                        access_done;
  logic [31:0]                 access_rdata;
  logic                        access_error;

  // resets and clock gating
  cell_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cell_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  cell_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (core_gated_clk)
  );

  idle_control u_idle_control (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .smp_carrier      (smp_carrier),
    .block_accept     (block_accept),
    .datapath_busy    (adder_busy | despreader_busy),
    .dll_busy         (dll_busy),
    .readback_busy    (readback_busy),
    .carrier          (carrier),
    .run              (run),
    .restart          (restart),
    .gate_enable      (gate_enable),
    .gate_enable_next (gate_enable_next)
  );

  // partition gate enables, one always-on register beside each partition;
  // open in reset like the root gate
  for (genvar b = 0; b < 4; b++) begin : gen_branch_enable
    (* keep *)
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        branch_enable[b] <= 1'b1;
      end else begin
        branch_enable[b] <= gate_enable_next;
      end
    end
  end

  // samples and codes
  assign sample_i = {smp_b3_i, smp_b2_i, smp_b1_i, smp_b0_i};
  assign sample_q = {smp_b3_q, smp_b2_q, smp_b1_q, smp_b0_q};

  sample_capture u_sample_capture (
    .clk          (core_gated_clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_carrier  (smp_carrier),
    .smp_i        (sample_i),
    .smp_q        (sample_q),
    .run          (run),
    .block_accept (block_accept),
    .branch_valid (branch_valid),
    .branch_first (branch_first),
    .branch_i     (branch_i),
    .branch_q     (branch_q)
  );

  code_generator u_code_generator (
    .clk          (core_gated_clk),
    .rst_n        (core_rst_n),
    .pilot_seed   (pilot_seed),
    .data_seed    (data_seed),
    .block_accept (block_accept),
    .chip_valid   (chip_valid),
    .chip_first   (chip_first),
    .pilot_chip   (pilot_chip),
    .data_chip    (data_chip)
  );

  // partitions
  rake_branch u_branch0 (
    .clk_core         (core_gated_clk),
    .rst_n            (core_rst_n),
    .smp_valid        (branch_valid[0]),
    .smp_first        (branch_first[0]),
    .smp_i            (branch_i[0]),
    .smp_q            (branch_q[0]),
    .ctl_enable       (branch_enable[0]),
    .ctl_restart      (restart),
    .ctl_pilot        (pilot_chip),
    .ctl_ref_tap      (ref_tap),
    .ctl_weight_shift (weight_shift),
    .ctl_sum_shift    (sum_shift),
    .est_req          (est_req[0]),
    .est_addr         (est_addr),
    .est_ack          (est_ack[0]),
    .est_data         (est_data[0]),
    .psum_valid       (psum_valid),
    .psum_first       (psum_first),
    .psum_i           (psum_i[0]),
    .psum_q           (psum_q[0]),
    .dll_valid        (dll_valid),
    .dll_early_i      (dll_early_i[0]),
    .dll_early_q      (dll_early_q[0]),
    .dll_late_i       (dll_late_i[0]),
    .dll_late_q       (dll_late_q[0]),
    .sts_saturated    (sts_saturated[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  rake_branch u_branch1 (
    .clk_core         (core_gated_clk),
    .rst_n            (core_rst_n),
    .smp_valid        (branch_valid[1]),
    .smp_first        (branch_first[1]),
    .smp_i            (branch_i[1]),
    .smp_q            (branch_q[1]),
    .ctl_enable       (branch_enable[1]),
    .ctl_restart      (restart),
    .ctl_pilot        (pilot_chip),
    .ctl_ref_tap      (ref_tap),
    .ctl_weight_shift (weight_shift),
    .ctl_sum_shift    (sum_shift),
    .est_req          (est_req[1]),
    .est_addr         (est_addr),
    .est_ack          (est_ack[1]),
    .est_data         (est_data[1]),
    .psum_valid       (unused_psum_valid[1]),
    .psum_first       (unused_psum_first[1]),
    .psum_i           (psum_i[1]),
    .psum_q           (psum_q[1]),
    .dll_valid        (unused_dll_valid[1]),
    .dll_early_i      (dll_early_i[1]),
    .dll_early_q      (dll_early_q[1]),
    .dll_late_i       (dll_late_i[1]),
    .dll_late_q       (dll_late_q[1]),
    .sts_saturated    (sts_saturated[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  rake_branch u_branch2 (
    .clk_core         (core_gated_clk),
    .rst_n            (core_rst_n),
    .smp_valid        (branch_valid[2]),
    .smp_first        (branch_first[2]),
    .smp_i            (branch_i[2]),
    .smp_q            (branch_q[2]),
    .ctl_enable       (branch_enable[2]),
    .ctl_restart      (restart),
    .ctl_pilot        (pilot_chip),
    .ctl_ref_tap      (ref_tap),
    .ctl_weight_shift (weight_shift),
    .ctl_sum_shift    (sum_shift),
    .est_req          (est_req[2]),
    .est_addr         (est_addr),
    .est_ack          (est_ack[2]),
    .est_data         (est_data[2]),
    .psum_valid       (unused_psum_valid[2]),
    .psum_first       (unused_psum_first[2]),
    .psum_i           (psum_i[2]),
    .psum_q           (psum_q[2]),
    .dll_valid        (unused_dll_valid[2]),
    .dll_early_i      (dll_early_i[2]),
    .dll_early_q      (dll_early_q[2]),
    .dll_late_i       (dll_late_i[2]),
    .dll_late_q       (dll_late_q[2]),
    .sts_saturated    (sts_saturated[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  rake_branch u_branch3 (
    .clk_core         (core_gated_clk),
    .rst_n            (core_rst_n),
    .smp_valid        (branch_valid[3]),
    .smp_first        (branch_first[3]),
    .smp_i            (branch_i[3]),
    .smp_q            (branch_q[3]),
    .ctl_enable       (branch_enable[3]),
    .ctl_restart      (restart),
    .ctl_pilot        (pilot_chip),
    .ctl_ref_tap      (ref_tap),
    .ctl_weight_shift (weight_shift),
    .ctl_sum_shift    (sum_shift),
    .est_req          (est_req[3]),
    .est_addr         (est_addr),
    .est_ack          (est_ack[3]),
    .est_data         (est_data[3]),
    .psum_valid       (unused_psum_valid[3]),
    .psum_first       (unused_psum_first[3]),
    .psum_i           (psum_i[3]),
    .psum_q           (psum_q[3]),
    .dll_valid        (unused_dll_valid[3]),
    .dll_early_i      (dll_early_i[3]),
    .dll_early_q      (dll_early_q[3]),
    .dll_late_i       (dll_late_i[3]),
    .dll_late_q       (dll_late_q[3]),
    .sts_saturated    (sts_saturated[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // combining and despreading
  partial_adder u_partial_adder (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .psum_valid (psum_valid),
    .psum_first (psum_first),
    .psum_i     (psum_i),
    .psum_q     (psum_q),
    .chip_valid (chip_valid),
    .chip_first (chip_first),
    .sum_valid  (sum_valid),
    .sum_first  (sum_first),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .busy       (adder_busy)
  );

  despreader u_despreader (
    .clk          (core_gated_clk),
    .rst_n        (core_rst_n),
    .sf_code      (sf_code),
    .sym_shift    (sym_shift),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .data_chip    (data_chip),
    .symbol_write (symbol_write),
    .symbol_data  (symbol_data),
    .busy         (despreader_busy)
  );

  symbol_fifo u_symbol_fifo (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .write      (symbol_write),
    .write_data (symbol_data),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready),
    .written    (symbol_written),
    .overflow   (symbol_overflow)
  );

  // delay-lock loop
  dll_controller u_dll_controller (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .restart    (restart),
    .enable     (dll_enable),
    .err_shift  (err_shift),
    .ki_shift   (ki_shift),
    .threshold  (dll_threshold),
    .dll_valid  (dll_valid),
    .early_i    (dll_early_i),
    .early_q    (dll_early_q),
    .late_i     (dll_late_i),
    .late_q     (dll_late_q),
    .phs_valid  (phs_valid),
    .phs_step   (phs_step),
    .busy       (dll_busy)
  );

  assign phs_b0_step = phs_step[0];
  assign phs_b1_step = phs_step[1];
  assign phs_b2_step = phs_step[2];
  assign phs_b3_step = phs_step[3];

  // register ring
  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .access_start   (ring_start),
    .access_write   (ring_write),
    .access_address (ring_address),
    .access_wdata   (ring_wdata),
    .bridge_idle    (ring_idle),
    .access_done    (ring_done),
    .access_error   (ring_error),
    .access_rdata   (ring_rdata),
    .core_down      (ring_core_down)
  );

  ring_bridge u_ring_bridge (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_start     (ring_start),
    .ring_write     (ring_write),
    .ring_address   (ring_address),
    .ring_wdata     (ring_wdata),
    .ring_idle      (ring_idle),
    .ring_done      (ring_done),
    .ring_error     (ring_error),
    .ring_rdata     (ring_rdata),
    .ring_core_down (ring_core_down),
    .core_clk       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_start     (access_start),
    .core_write     (access_write),
    .core_address   (access_address),
    .core_wdata     (access_wdata),
    .core_done      (access_done),
    .core_rdata     (access_rdata),
    .core_error     (access_error)
  );

  register_file u_register_file (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .est_req         (est_req),
    .est_addr        (est_addr),
    .est_ack         (est_ack),
    .est_data        (est_data),
    .carrier         (carrier),
    .gates_open      (gate_enable),
    .restart         (restart),
    .symbol_written  (symbol_written),
    .symbol_overflow (symbol_overflow),
    .sts_saturated   (sts_saturated),
    .sf_code         (sf_code),
    .weight_shift    (weight_shift),
    .sum_shift       (sum_shift),
    .sym_shift       (sym_shift),
    .ref_tap         (ref_tap),
    .pilot_seed      (pilot_seed),
    .data_seed       (data_seed),
    .dll_enable      (dll_enable),
    .err_shift       (err_shift),
    .ki_shift        (ki_shift),
    .dll_threshold   (dll_threshold),
    .readback_busy   (readback_busy)
  );

endmodule
