`timescale 1ns / 1ps

module power_tb;

  rake_tb bench ();

  // activity of the design inside the run's own window, then the run is cut
  real from_ns;
  real to_ns;
  string saif;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
        || !$value$plusargs("saif=%s", saif)) begin
      $display("POWER no window given");
      $finish;
    end
    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("POWER window %.1f to %.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
