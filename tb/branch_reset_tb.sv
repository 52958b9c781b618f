module branch_reset_tb;

  import rake_pkg::TAPS;

  real period_ns = 7.5;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [7:0] smp_i = 8'h0;
  logic [7:0] smp_q = 8'h0;
  logic ctl_pilot = 1'b0;
  wire est_ack;
  wire [31:0] est_data;
  wire psum_valid;
  wire psum_first;
  wire [15:0] psum_i;
  wire [15:0] psum_q;
  wire dll_valid;
  wire [15:0] dll_early_i;
  wire [15:0] dll_early_q;
  wire [15:0] dll_late_i;
  wire [15:0] dll_late_q;
  wire sts_saturated;
  wire [3:0] scan_out;

  rake_branch dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .ctl_enable       (1'b1),
    .ctl_restart      (1'b0),
    .ctl_pilot        (ctl_pilot),
    .ctl_ref_tap      (5'(TAPS / 2)),
    .ctl_weight_shift (3'd4),
    .ctl_sum_shift    (4'd3),
    .est_req          (1'b0),
    .est_addr         (8'h00),
    .est_ack          (est_ack),
    .est_data         (est_data),
    .psum_valid       (psum_valid),
    .psum_first       (psum_first),
    .psum_i           (psum_i),
    .psum_q           (psum_q),
    .dll_valid        (dll_valid),
    .dll_early_i      (dll_early_i),
    .dll_early_q      (dll_early_q),
    .dll_late_i       (dll_late_i),
    .dll_late_q       (dll_late_q),
    .sts_saturated    (sts_saturated),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'h0),
    .scan_out         (scan_out)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  longint cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // verdict
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk_core)
    if (cycle > 5000) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // samples every second cycle, the pilot held for the four cycles of a chip
  longint first_edge = -1;

  always @(negedge clk_core) begin
    smp_valid = cycle % 2 == 1;
    smp_first = cycle + 1 == first_edge;
    smp_i = smp_valid ? 8'($urandom) : 8'h00;
    smp_q = smp_valid ? 8'($urandom) : 8'h00;
    if (first_edge >= 0 && (cycle + 1 - first_edge) % 4 == 0)
      ctl_pilot = 1'($urandom);
  end

  // strobes in reset, judged only after the reset has acted on an edge of rst_n or of the clock
  bit clocked_in_reset = 1'b0;

  function automatic void check_strobes(string when);
    if ({psum_valid, psum_first, dll_valid, est_ack, sts_saturated} !== 5'b00000)
      fail($sformatf("%s: psum_valid %b psum_first %b dll_valid %b est_ack %b sts_saturated %b, expected all low", when,
                     psum_valid, psum_first, dll_valid, est_ack, sts_saturated));
  endfunction

  always @(posedge clk_core)
    clocked_in_reset <= !rst_n;

  always @(negedge clk_core)
    if (!rst_n && clocked_in_reset)
      check_strobes("rst_n low");

  always @(negedge rst_n) begin
    #1;
    if (!rst_n)
      check_strobes("1 ns after rst_n fell");
  end

  // one live block, then a core reset at the falling edge inside the cycle in which chip 0 of
  // its delayed block is on psum_first
  initial begin
    longint deadline;
    $display("CHECK run reset_at_first_chip, clk_core %.3f ns, TAPS %0d", period_ns, TAPS);
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    first_edge = cycle + 16 + cycle % 2;
    deadline = first_edge + 1024 + 4 * TAPS + 64;
    @(negedge clk_core);
    while (psum_first !== 1'b1 && cycle < deadline) begin
      if (psum_valid !== 1'b0 || sts_saturated !== 1'b0)
        fail("partial sum before the delayed block");
      @(negedge clk_core);
    end
    if (psum_first !== 1'b1) begin
      fail("psum_first never rose for the delayed block");
      finish_run();
    end
    if (psum_valid !== 1'b1)
      fail("psum_first without psum_valid");
    $display("CHECK psum_first at edge %0d, %0d edges after smp_first", cycle, cycle - first_edge);

    rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;

    // no block follows, so every strobe stays low
    repeat (1500) begin
      @(negedge clk_core);
      check_strobes("after the reset, without a block");
    end
    $display("CHECK strobes low in the reset that cut chip 0 and for 1500 cycles after it");
    finish_run();
  end

endmodule
