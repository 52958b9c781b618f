`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;
  localparam int SEARCH = `SEARCH;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // shift mode: both clocks at 50 ns, resets released, test mode and scan enable high
`ifdef LEVEL_TOP
  rake_top dut (
    .clk_core   (clk),
    .ring_clk   (clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rake_branch dut (
    .clk_core   (clk),
    .rst_n      (1'b1),
    .ctl_enable (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #25 clk = ~clk;

  // Outputs are read and inputs changed at the falling edge, so a bit sent
  // before rising edge k is seen after rising edge k + length - 1, at the
  // falling edge that is counted as length cycles later.
  initial begin
    int delay;
    int errors;
    bit found;
    void'($urandom(`SEED));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (delay = 1; delay <= CYCLES - SEARCH; delay++) begin
        errors = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++)
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
            errors++;
            break;
          end
        if (errors == 0) begin
          found = 1;
          break;
        end
      end
      if (found)
        $display("chain %0d delay %0d", chain, delay);
      else
        $display("chain %0d delay none", chain);
    end
    $display("done");
    $finish;
  end

endmodule
