`timescale 1ns / 1ps

module reset_x_tb;

  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic smp_valid;
  logic smp_first;
  logic smp_carrier;
  logic [7:0] sample [8];
  logic sym_ready;
  logic ring_in;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;

  logic phs_valid;
  logic [1:0] phs_step [4];
  logic [15:0] sym_data;
  logic sym_valid;
  logic ring_out;
  logic [19:0] scan_out;

  rake_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_carrier (smp_carrier),
    .smp_b0_i    (sample[0]),
    .smp_b0_q    (sample[1]),
    .smp_b1_i    (sample[2]),
    .smp_b1_q    (sample[3]),
    .smp_b2_i    (sample[4]),
    .smp_b2_q    (sample[5]),
    .smp_b3_i    (sample[6]),
    .smp_b3_q    (sample[7]),
    .phs_valid   (phs_valid),
    .phs_b0_step (phs_step[0]),
    .phs_b1_step (phs_step[1]),
    .phs_b2_step (phs_step[2]),
    .phs_b3_step (phs_step[3]),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #3.75 clk_core = ~clk_core;
  always #20.0065 ring_clk = ~ring_clk;

  // control outputs, top first, then each partition
  function automatic string unknown();
    string names;
    names = "";
    if ($isunknown(sym_valid)) names = {names, " sym_valid"};
    if ($isunknown(phs_valid)) names = {names, " phs_valid"};
    if ($isunknown(ring_out)) names = {names, " ring_out"};
    if ($isunknown(dut.u_branch0.psum_valid)) names = {names, " u_branch0.psum_valid"};
    if ($isunknown(dut.u_branch0.psum_first)) names = {names, " u_branch0.psum_first"};
    if ($isunknown(dut.u_branch0.dll_valid)) names = {names, " u_branch0.dll_valid"};
    if ($isunknown(dut.u_branch0.est_ack)) names = {names, " u_branch0.est_ack"};
    if ($isunknown(dut.u_branch0.sts_saturated)) names = {names, " u_branch0.sts_saturated"};
    if ($isunknown(dut.u_branch1.psum_valid)) names = {names, " u_branch1.psum_valid"};
    if ($isunknown(dut.u_branch1.psum_first)) names = {names, " u_branch1.psum_first"};
    if ($isunknown(dut.u_branch1.dll_valid)) names = {names, " u_branch1.dll_valid"};
    if ($isunknown(dut.u_branch1.est_ack)) names = {names, " u_branch1.est_ack"};
    if ($isunknown(dut.u_branch1.sts_saturated)) names = {names, " u_branch1.sts_saturated"};
    if ($isunknown(dut.u_branch2.psum_valid)) names = {names, " u_branch2.psum_valid"};
    if ($isunknown(dut.u_branch2.psum_first)) names = {names, " u_branch2.psum_first"};
    if ($isunknown(dut.u_branch2.dll_valid)) names = {names, " u_branch2.dll_valid"};
    if ($isunknown(dut.u_branch2.est_ack)) names = {names, " u_branch2.est_ack"};
    if ($isunknown(dut.u_branch2.sts_saturated)) names = {names, " u_branch2.sts_saturated"};
    if ($isunknown(dut.u_branch3.psum_valid)) names = {names, " u_branch3.psum_valid"};
    if ($isunknown(dut.u_branch3.psum_first)) names = {names, " u_branch3.psum_first"};
    if ($isunknown(dut.u_branch3.dll_valid)) names = {names, " u_branch3.dll_valid"};
    if ($isunknown(dut.u_branch3.est_ack)) names = {names, " u_branch3.est_ack"};
    if ($isunknown(dut.u_branch3.sts_saturated)) names = {names, " u_branch3.sts_saturated"};
    return names;
  endfunction

  int cycle = 0;
  int chips = 0;
  int symbols = 0;
  int checked = 0;
  int unknown_cycles = 0;
  bit checking = 0;

  always @(negedge clk_core) begin
    string names;
    cycle++;
    if (checking) begin
      checked++;
      chips += dut.u_branch0.psum_valid === 1'b1;
      symbols += sym_valid === 1'b1 && sym_ready === 1'b1;
      names = unknown();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("unknown at cycle %0d:%s", cycle, names);
      end
    end
  end

  // samples on every second cycle, a block every 1024 cycles, carrier as told
  always @(negedge clk_core) begin
    smp_valid <= cycle % 2 == 0;
    smp_first <= cycle % 1024 == 0;
    foreach (sample[i])
      sample[i] <= 8'($urandom);
  end

  // Every input is driven from 1 ns, and the resets fall from X to 0 there,
  // so every register starts unknown and the reset alone must define it.
  int seed = 11;

  initial begin
    void'($urandom(seed));
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_carrier = 1'b0;
    sym_ready = 1'b1;
    ring_in = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // reset applied for two ring cycles, then released at falling edges
    repeat (2) @(negedge ring_clk);
    checking = 1;
    ring_rst_n = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b1;

    // idle, four blocks with the carrier, then drain and idle again
    repeat (300) @(negedge clk_core);
    smp_carrier = 1'b1;
    repeat (4096) @(negedge clk_core);
    smp_carrier = 1'b0;
    repeat (3000) @(negedge clk_core);

    $display("%0d partial sums and %0d symbols", chips, symbols);
    $display("checked %0d cycles, %0d with an unknown control output", checked, unknown_cycles);
    $finish;
  end

endmodule
