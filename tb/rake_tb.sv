module rake_tb;

  import rake_pkg::TAPS;

  localparam logic [1:0] NO_ANSWER = 2'b00;
  localparam logic [1:0] OK = 2'b01;
  localparam logic [1:0] ERROR = 2'b10;
  localparam logic [1:0] BUSY = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5241_0001 + (TAPS << 8);
  localparam int LATENCY_EXPECTED = 1041;
  localparam int LATENCY_BOUND = 1043;
  localparam int FIFO_DEPTH = 8;
  localparam int CARRIER_LEAD = 320;
  localparam int DRAIN_CYCLES = 2112;

  // register map
  localparam logic [11:0] SPREAD = 12'h001;
  localparam logic [11:0] SCALE = 12'h002;
  localparam logic [11:0] REF_TAP = 12'h003;
  localparam logic [11:0] DLL_CONFIG = 12'h006;
  localparam logic [11:0] DLL_THRESHOLD = 12'h007;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SYMBOL_COUNT = 12'h009;

  localparam logic [31:0] REGISTER_RESET [10] = '{ID_VALUE, 32'h0, 32'hB34, TAPS / 2, 32'h1FF, 32'h7FF, 32'h4100, 32'h100,
                                                  32'h0, 32'h0};
  localparam logic [31:0] REGISTER_MASK [10] = '{32'hFFFF_FFFF, 32'h3, 32'hFF7, 32'h1F, 32'h1FF, 32'h7FF, 32'hF1F1, 32'hFFFF,
                                                 32'h71F, 32'hFFFF_FFFF};
  localparam logic [31:0] STATUS_CARRIER = 32'h100;
  localparam logic [31:0] STATUS_GATES = 32'h200;
  localparam logic [31:0] STATUS_RESTART = 32'h400;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
  localparam logic [31:0] STATUS_SATURATED = 32'h1E;

  // ports
  real period_ns = 7.5;
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic smp_carrier = 1'b0;
  logic [7:0] smp_i [4] = '{default: 8'h0};
  logic [7:0] smp_q [4] = '{default: 8'h0};
  logic sym_ready = 1'b0;
  logic ring_in = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  wire phs_valid;
  wire [1:0] phs_b0_step;
  wire [1:0] phs_b1_step;
  wire [1:0] phs_b2_step;
  wire [1:0] phs_b3_step;
  wire [15:0] sym_data;
  wire sym_valid;
  wire ring_out;
  wire [19:0] scan_out;

  rake_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_carrier (smp_carrier),
    .smp_b0_i    (smp_i[0]),
    .smp_b0_q    (smp_q[0]),
    .smp_b1_i    (smp_i[1]),
    .smp_b1_q    (smp_q[1]),
    .smp_b2_i    (smp_i[2]),
    .smp_b2_q    (smp_q[2]),
    .smp_b3_i    (smp_i[3]),
    .smp_b3_q    (smp_q[3]),
    .phs_valid   (phs_valid),
    .phs_b0_step (phs_b0_step),
    .phs_b1_step (phs_b1_step),
    .phs_b2_step (phs_b2_step),
    .phs_b3_step (phs_b3_step),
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

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ring_clk runs 13 ps slow of 40 ns and starts off the core grid, so that its edges
  // sweep through every phase of clk_core during a run.
  initial begin
    #13.1;
    forever begin
      ring_clk = 1'b1;
      #20.007;
      ring_clk = 1'b0;
      #20.006;
    end
  end

  longint cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic real edge_time_ns(longint number);
    return (real'(number) - 0.5) * period_ns;
  endfunction

  // verdict
  int errors = 0;
  int register_checks = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("CHECK %s", what);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  longint watchdog = 150000;
  always @(posedge clk_core)
    if (cycle > watchdog) begin
      $display("ERROR watchdog: no verdict after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // vectors
  string test_name = "workload";
  string case_dir = "";
  logic [31:0] case_word [12];
  logic [31:0] config_word [7];
  logic [63:0] sample_word [16384];
  logic [15:0] symbols0 [4096];
  logic [15:0] symbols1 [4096];
  logic [7:0] steps0 [64];
  logic [7:0] steps1 [64];
  logic [31:0] estimates0 [16384];
  logic [31:0] estimates1 [16384];
  logic [3:0] saturated_word [1];

  function automatic bit file_exists(string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic need_file(string name);
    if (!file_exists(name)) begin
      fail($sformatf("cannot read %s", name));
      finish_run();
    end
  endtask

  // expectations per segment
  int segment = 0;
  int segments = 1;
  int first_block [2] = '{0, 0};
  int live_blocks [2] = '{0, 0};
  int symbol_count [2] = '{0, 0};
  int symbol_pointer [2] = '{0, 0};
  int step_count [2] = '{0, 0};
  int step_pointer [2] = '{0, 0};
  int spreading [2] = '{8, 8};
  bit loop_enabled [2] = '{1'b0, 1'b0};
  logic [3:0] saturated [2] = '{4'h0, 4'h0};
  bit symbols_whole [2] = '{1'b1, 1'b1};
  bit steps_whole [2] = '{1'b1, 1'b1};
  bit symbols_known = 1'b1;
  bit check_latency = 1'b0;
  bit closed_loop = 1'b0;
  longint block_first_edge [2][64];
  int symbols_total = 0;
  int skip_from [2] = '{-1, -1};
  int skip_to [2] = '{-1, -1};
  int latency_worst = 0;
  int latency_blocks = 0;

  task automatic load_case();
    string name;
    bit core_reset_case;
    if (case_dir == "") begin
      fail("run needs +case=DIR");
      finish_run();
    end
    name = {case_dir, "/case.hex"};
    need_file(name);
    $readmemh(name, case_word);
    name = {case_dir, "/config.hex"};
    need_file(name);
    $readmemh(name, config_word);
    name = {case_dir, "/samples.hex"};
    need_file(name);
    $readmemh(name, sample_word);
    if (case_word[11] != TAPS) begin
      fail($sformatf("%s was made for TAPS = %0d, the design has %0d", case_dir, case_word[11], TAPS));
      finish_run();
    end

    samples_end = case_word[0];
    segments = case_word[4];
    core_reset_case = case_word[3] < case_word[0];
    for (int n = 0; n < segments; n++) begin
      first_block[n] = case_word[5 + 3 * n];
      live_blocks[n] = case_word[6 + 3 * n];
      symbol_count[n] = case_word[7 + 3 * n];
      // a core reset returns every register to its reset value
      if (n == 1 && core_reset_case) begin
        spreading[n] = 8 << REGISTER_RESET[1][1:0];
        loop_enabled[n] = REGISTER_RESET[6][0];
      end else begin
        spreading[n] = 8 << config_word[0][1:0];
        loop_enabled[n] = config_word[5][0];
      end
      step_count[n] = loop_enabled[n] ? live_blocks[n] : 0;
      if (symbol_count[n] != live_blocks[n] * (256 / spreading[n]))
        fail($sformatf("segment %0d lists %0d symbols for %0d blocks at SF %0d", n, symbol_count[n], live_blocks[n],
                       spreading[n]));
      name = $sformatf("%s/seg%0d_symbols.hex", case_dir, n);
      need_file(name);
      if (n == 0)
        $readmemh(name, symbols0);
      else
        $readmemh(name, symbols1);
      name = $sformatf("%s/seg%0d_steps.hex", case_dir, n);
      if (loop_enabled[n]) begin
        need_file(name);
        if (n == 0)
          $readmemh(name, steps0);
        else
          $readmemh(name, steps1);
      end else if (file_exists(name))
        fail($sformatf("%s gives steps for a segment in which the loop is disabled", name));
      name = $sformatf("%s/seg%0d_saturated.hex", case_dir, n);
      need_file(name);
      $readmemh(name, saturated_word);
      saturated[n] = saturated_word[0];
    end
    name = {case_dir, "/seg0_estimates.hex"};
    need_file(name);
    $readmemh(name, estimates0);
    if (segments > 1) begin
      name = {case_dir, "/seg1_estimates.hex"};
      need_file(name);
      $readmemh(name, estimates1);
    end
    note($sformatf("%s: %0d samples, %0d segment(s), SF %0d, loop %0s", case_dir, samples_end, segments, spreading[0],
                   loop_enabled[0] ? "enabled" : "disabled"));
  endtask

  // bursts of the configuration-write runs record what leaves instead of comparing it
  bit recording = 1'b0;
  int recorded_symbols = 0;
  logic [15:0] recorded_symbol [64];
  int recorded_steps = 0;
  logic [7:0] recorded_step [4];
  longint recorded_step_edge [4];

  // soft symbols and phase steps
  function automatic void symbol_received(logic [15:0] data, longint at_edge);
    int index;
    int per_block;
    int block;
    longint captured;
    logic [15:0] expected;
    if (recording) begin
      if (recorded_symbols < 64)
        recorded_symbol[recorded_symbols] = data;
      recorded_symbols++;
      return;
    end
    if (segment < 0 || symbol_pointer[segment] >= symbol_count[segment]) begin
      fail($sformatf("unexpected symbol %h at edge %0d", data, at_edge));
      return;
    end
    if (symbol_pointer[segment] == skip_from[segment])
      symbol_pointer[segment] = skip_to[segment];
    index = symbol_pointer[segment];
    per_block = 256 / spreading[segment];
    block = first_block[segment] + index / per_block;
    expected = segment == 0 ? symbols0[index] : symbols1[index];
    if (symbols_known && data !== expected)
      fail($sformatf("segment %0d symbol %0d (block %0d): %h, expected %h", segment, index, block, data, expected));
    if (index % per_block == 0) begin
      block_first_edge[segment][index / per_block] = at_edge;
      if (check_latency) begin
        captured = t0 + 2 * (512 * block + 2 * (spreading[segment] - 1) + TAPS - 1);
        if (at_edge - captured > latency_worst)
          latency_worst = int'(at_edge - captured);
        latency_blocks++;
        if (at_edge - captured != LATENCY_EXPECTED)
          fail($sformatf("block %0d: first symbol moved %0d edges after its newest sample, expected %0d (bound %0d)",
                         block, at_edge - captured, LATENCY_EXPECTED, LATENCY_BOUND));
      end
    end
    symbol_pointer[segment]++;
    symbols_total++;
  endfunction

  function automatic void step_received(logic [7:0] steps, longint at_edge);
    int index;
    int block;
    longint window_done;
    logic [7:0] expected;
    for (int b = 0; b < 4; b++)
      if (steps[7 - 2 * b -: 2] == 2'b11)
        fail($sformatf("phs_b%0d_step is 11 at edge %0d", b, at_edge));
    if (segment < 0 || !loop_enabled[segment]) begin
      fail($sformatf("phs_valid pulsed at edge %0d with the loop disabled", at_edge));
      return;
    end
    if (recording) begin
      if (recorded_steps < 4) begin
        recorded_step[recorded_steps] = steps;
        recorded_step_edge[recorded_steps] = at_edge;
      end
      recorded_steps++;
      return;
    end
    if (step_pointer[segment] >= step_count[segment]) begin
      fail($sformatf("phs_valid pulsed at edge %0d, more often than once per live block", at_edge));
      return;
    end
    index = step_pointer[segment];
    block = first_block[segment] + index;
    expected = segment == 0 ? steps0[index] : steps1[index];
    window_done = t0 + 2 * (512 * (block + 1) + TAPS - 2);
    if (at_edge <= window_done || at_edge > window_done + 1024)
      fail($sformatf("phase steps of block %0d at edge %0d, its last window completed at edge %0d", block, at_edge,
                     window_done));
    if (closed_loop)
      apply_steps(steps);
    else if (steps !== expected)
      fail($sformatf("segment %0d block %0d phase steps %b, expected %b", segment, block, steps, expected));
    step_pointer[segment]++;
  endfunction

  // link monitor, sampled after the falling-edge drive
  bit monitor_armed = 1'b0;
  bit held_valid = 1'b0;
  logic [15:0] held_data = 16'h0;
  bit phase_pulse = 1'b0;

  always @(negedge clk_core) begin
    #(period_ns / 8.0);
    if (monitor_armed) begin
      if (phs_valid !== 1'b1 && {phs_b0_step, phs_b1_step, phs_b2_step, phs_b3_step} !== 8'h00)
        fail($sformatf("phase step codes %b %b %b %b without phs_valid", phs_b0_step, phs_b1_step, phs_b2_step,
                       phs_b3_step));
      if (!rst_n) begin
        if (sym_valid !== 1'b0)
          fail("sym_valid is not low during the core reset");
        if (phs_valid !== 1'b0)
          fail("phs_valid is not low during the core reset");
        held_valid = 1'b0;
        phase_pulse = 1'b0;
      end else begin
        if (held_valid && (sym_valid !== 1'b1 || sym_data !== held_data))
          fail($sformatf("symbol %h was withdrawn or changed before sym_ready took it", held_data));
        if (sym_valid === 1'b1 && sym_ready)
          symbol_received(sym_data, cycle + 1);
        held_valid = sym_valid === 1'b1 && !sym_ready;
        held_data = sym_data;
        if (phs_valid === 1'b1) begin
          if (phase_pulse)
            fail("phs_valid is high for more than one cycle");
          step_received({phs_b0_step, phs_b1_step, phs_b2_step, phs_b3_step}, cycle);
        end
        phase_pulse = phs_valid === 1'b1;
      end
    end
  end

  `include "front_end.svh"
  `include "ring_master.svh"

  // closed loop bookkeeping
  int loop_pulses = 0;
  int loop_error [4][64];
  int loop_wrong [4] = '{0, 0, 0, 0};
  int loop_toward [4] = '{0, 0, 0, 0};

  function automatic void apply_steps(logic [7:0] steps);
    int error;
    for (int b = 0; b < 4; b++) begin
      error = phase[b] - phase_aligned[b];
      case (steps[7 - 2 * b -: 2])
        2'b01: phase[b]--;
        2'b10: phase[b]++;
        default: ;
      endcase
      if (steps[7 - 2 * b -: 2] inside {2'b01, 2'b10}) begin
        if ((phase[b] - phase_aligned[b]) * (phase[b] - phase_aligned[b]) < error * error)
          loop_toward[b]++;
        else if (error * error >= 4)
          loop_wrong[b]++;
      end
      if (loop_pulses < 64)
        loop_error[b][loop_pulses] = phase[b] - phase_aligned[b];
    end
    loop_pulses++;
  endfunction

  // common sequences
  task automatic start_up();
    repeat (4) @(negedge ring_clk);
    ring_armed = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk_core);
    monitor_armed = 1'b1;
    rst_n = 1'b1;
    t0 = cycle + 64;
    cadence_on = 1'b1;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic write_config();
    for (int n = 0; n < 7; n++)
      register_write(12'(n + 1), config_word[n]);
  endtask

  // t0 moves by whole blocks to keep the cadence of smp_first. with carrier_with_first set, the
  // carrier rises together with the smp_first of the block before the case, which must be lost.
  bit carrier_with_first = 1'b0;

  task automatic begin_traffic(input int source, input int mode, input bit carrier = 1'b1, input int margin = 16);
    int lead;
    lead = carrier_with_first ? 1024 : CARRIER_LEAD;
    while (t0 < cycle + lead + margin)
      t0 += 1024;
    sample_source = source;
    ready_mode = mode;
    carrier_rise = -lead / 2;
    if (source == SOURCE_VECTORS) begin
      carrier_fall = case_word[1];
      carrier_return = case_word[2];
      if (case_word[3] < case_word[0])
        core_reset_edge = t0 + 2 * case_word[3];
    end else begin
      carrier_fall = samples_end;
      carrier_return = samples_end;
    end
    carrier_enabled = carrier;
    segment = 0;
  endtask

  // carrier for 840 cycles from just after a block start, so that no smp_first is accepted
  longint burst_rise_edge = -1;
  longint burst_fall_edge = -1;

  task automatic carrier_burst(input int margin);
    longint start;
    start = t0;
    while (start < cycle + margin)
      start += 1024;
    carrier_rise = (start - t0) / 2 + 4;
    carrier_fall = carrier_rise + 420;
    carrier_return = samples_end;
    burst_rise_edge = t0 + 2 * carrier_rise;
    burst_fall_edge = t0 + 2 * carrier_fall;
    carrier_enabled = 1'b1;
  endtask

  task automatic carrier_rest();
    while (burst_fall_edge >= 0 && cycle < burst_fall_edge + 2400)
      @(negedge clk_core);
  endtask

  // the pulse starts 1 to 5.5 ns after a ring_clk edge and ends before the next one, so the ring
  // side learns of this core reset only through the bridge's handshake
  task automatic short_core_reset();
    realtime ring_edge;
    forever begin
      @(posedge ring_clk);
      ring_edge = $realtime;
      @(negedge clk_core);
      if ($realtime - ring_edge >= 1.0 && $realtime - ring_edge <= 5.5)
        break;
    end
    rst_n = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // the address is decided 10 to 20 cycles after the carrier rises, early in the restart's
  // clearing, and ring_rst_n falls four ring cycles later while the readback still waits
  task automatic readback_cut_by_ring_reset(input longint rise_edge, input logic [15:0] address);
    longint first;
    if (cycle > rise_edge - 80)
      fail("readback before the restart started too late");
    while (cycle < rise_edge - 80)
      @(negedge clk_core);
    ring_send(1'b0, address, 32'h0, first, 1'b0, 22);
  endtask

  function automatic bit traffic_complete();
    for (int n = 0; n < segments; n++) begin
      if (symbols_whole[n] && symbol_pointer[n] < symbol_count[n])
        return 1'b0;
      if (steps_whole[n] && step_pointer[n] < step_count[n])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_traffic_end();
    longint last;
    last = t0 + 2 * samples_end + 1024 + 600;
    while (cycle < last && !traffic_complete())
      @(negedge clk_core);
    repeat (200) @(negedge clk_core);
  endtask

  task automatic report_traffic();
    for (int n = 0; n < segments; n++) begin
      if (symbols_whole[n] && symbol_pointer[n] != symbol_count[n])
        fail($sformatf("segment %0d: %0d of %0d symbols received", n, symbol_pointer[n], symbol_count[n]));
      else
        note($sformatf("segment %0d: %0d of %0d symbols received in order%0s", n, symbol_pointer[n], symbol_count[n],
                       symbols_known ? ", all bit-exact" : ", values not compared"));
      if (steps_whole[n] && step_pointer[n] != step_count[n])
        fail($sformatf("segment %0d: %0d of %0d phase step pulses", n, step_pointer[n], step_count[n]));
      else if (closed_loop)
        note($sformatf("segment %0d: %0d of %0d phase step pulses applied to the channel", n, step_pointer[n], step_count[n]));
      else if (loop_enabled[n])
        note($sformatf("segment %0d: %0d of %0d phase step pulses matched", n, step_pointer[n], step_count[n]));
      else
        note($sformatf("segment %0d: loop disabled and phs_valid stayed low", n));
    end
  endtask

  task automatic wait_gates_closed(output logic [31:0] value);
    for (int attempt = 0; attempt < 6; attempt++) begin
      register_read(STATUS, value);
      if ((value & STATUS_GATES) == 0)
        return;
    end
    fail($sformatf("STATUS still shows the gates open: %h", value));
  endtask

  task automatic expect_estimate_error(input string when);
    logic [1:0] status;
    logic [31:0] value;
    estimate_read(1, 8'h45, status, value);
    if (status !== ERROR)
      fail($sformatf("estimate readback %s answered %b, expected error", when, status));
    else
      note($sformatf("estimate readback %s answered error", when));
  endtask

  // saturation flags of the branches, then write 1 to clear. a set wins over the clearing
  // write, so this runs only where no delayed block plays.
  task automatic check_saturation(input int n, input string when);
    logic [31:0] value;
    register_read(STATUS, value);
    if (value[4:1] !== saturated[n])
      fail($sformatf("STATUS saturation flags %b %s, expected %b from seg%0d_saturated.hex", value[4:1], when, saturated[n], n));
    else
      note($sformatf("STATUS saturation flags %b %s, as in seg%0d_saturated.hex", value[4:1], when, n));
    register_write(STATUS, STATUS_SATURATED);
    register_expect(STATUS, 32'h0, STATUS_SATURATED, {"saturation flags after write 1 to clear ", when});
  endtask

  // slots 2 and 3 are written again only early in live blocks 3 and 4 of a segment, so until
  // then they must still read as cleared by the restart
  task automatic check_restart_clear(input int n);
    int branch [3] = '{0, 2, 1};
    int word [3] = '{32 * 3 + TAPS / 2, 128 + 32 * 2 + TAPS / 2 + 1, TAPS / 2};
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    while (cycle < t0 + 1024 * (first_block[n] + 1) + 80)
      @(negedge clk_core);
    for (int i = 0; i < 3; i++) begin
      estimate_read(branch[i], word[i], status, value);
      expected = n == 0 ? estimates0[branch[i] * 256 + word[i]] : estimates1[branch[i] * 256 + word[i]];
      if (status !== OK || value !== expected)
        fail($sformatf("segment %0d: estimate of branch %0d word %0d after the restart: %b, %h, expected %h", n, branch[i],
                       word[i], status, value, expected));
    end
    if (cycle >= t0 + 1024 * (first_block[n] + 3))
      fail("restart readback ran into live block 3");
    note($sformatf("segment %0d: estimate slots 2 and 3 read as cleared after the restart, slot 0 as written", n));
  endtask

  // a symbol whose last chip is n is written into the FIFO 1040 edges after x(2n + TAPS - 1)
  function automatic longint fifo_write_edge(input int n, input int index);
    int per_block;
    int block;
    int last_chip;
    per_block = 256 / spreading[n];
    block = first_block[n] + index / per_block;
    last_chip = (index % per_block) * spreading[n] + spreading[n] - 1;
    return t0 + 2 * (512 * block + 2 * last_chip + TAPS - 1) + LATENCY_EXPECTED - 1;
  endfunction

  task automatic print_load_window();
    $display("FIGURE load_from_ns %.1f", edge_time_ns(t0 + 1024));
    $display("FIGURE load_to_ns %.1f", edge_time_ns(t0 + 2 * samples_end));
  endtask

  // runs
  task automatic play_case(input bit figures);
    real per_chip;
    int last;
    write_config();
    begin_traffic(SOURCE_VECTORS, check_latency ? READY_HIGH : READY_STALLS);
    wait_traffic_end();
    report_traffic();
    check_saturation(0, "at the end");
    if (check_latency) begin
      if (latency_blocks != live_blocks[0])
        fail($sformatf("latency measured on %0d of %0d blocks", latency_blocks, live_blocks[0]));
      note($sformatf("first symbol of each of %0d blocks left %0d edges after its newest sample (expected %0d, bound %0d)",
                     latency_blocks, latency_worst, LATENCY_EXPECTED, LATENCY_BOUND));
      if (carrier_with_first)
        note("the block whose smp_first came with the carrier gave no symbol and no phase step");
      $display("FIGURE latency_edges %0d", latency_worst);
    end else begin
      last = live_blocks[0] - 1;
      if (last < 8 || symbol_pointer[0] < symbol_count[0])
        fail("too few whole blocks for the throughput figure");
      else begin
        per_chip = real'(block_first_edge[0][last] - block_first_edge[0][0]) / (real'(last) * 256.0);
        note($sformatf("%0d link stalls; symbols of %0d whole blocks at %.4f cycles per chip", stalls, last, per_chip));
        if (per_chip > 4.0)
          fail($sformatf("throughput %.4f cycles per chip, more than 4", per_chip));
        if (figures)
          $display("FIGURE cycles_per_chip %.4f", per_chip);
      end
      if (figures)
        print_load_window();
    end
  endtask

  // +then=DIR plays a second case after the first. the figures stay those of the first case.
  string then_case = "";

  task automatic run_workload();
    longint rest_done;
    load_case();
    start_up();
    play_case(1'b1);
    if (then_case == "")
      return;

    // the carrier stays low past the drain, so the second case starts with a restart
    rest_done = t0 + 2 * samples_end + 2400;
    carrier_enabled = 1'b0;
    case_dir = then_case;
    symbol_pointer = '{0, 0};
    step_pointer = '{0, 0};
    load_case();
    while (cycle < rest_done)
      @(negedge clk_core);
    play_case(1'b0);
  endtask

  task automatic run_idle();
    logic [31:0] value;
    load_case();
    symbol_count = '{0, 0};
    step_count = '{0, 0};
    start_up();
    write_config();
    begin_traffic(SOURCE_VECTORS, READY_HIGH, 1'b0);
    register_expect(STATUS, 32'h0, 32'h7FF, "STATUS without carrier");
    expect_estimate_error("with the gates closed");
    register_write(DLL_THRESHOLD, 32'h0000_5A3C);
    register_expect(DLL_THRESHOLD, 32'h0000_5A3C, 32'hFFFF_FFFF, "DLL_THRESHOLD in idle");
    register_write(DLL_THRESHOLD, config_word[6]);
    register_expect(SYMBOL_COUNT, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT in idle");
    $display("FIGURE idle_from_ns %.1f", edge_time_ns(cycle + 1));
    repeat (4096) @(negedge clk_core);
    $display("FIGURE idle_to_ns %.1f", edge_time_ns(cycle));
    register_expect(STATUS, 32'h0, 32'h7FF, "STATUS after the idle window");
    note($sformatf("%0d cycles without carrier: no symbol, no phase step, %0d register checks", cycle, register_checks));
  endtask

  // a one-cycle core reset while the bridge waits on a readback that the restart holds back
  task automatic readback_across_short_reset();
    logic [15:0] address;
    logic [1:0] status;
    logic [31:0] value;
    longint first;
    address = 16'h1800 | 16'(2 << 8) | 16'(128 + TAPS / 2);
    carrier_burst(16);
    while (cycle < burst_rise_edge + 12)
      @(negedge clk_core);
    fork
      ring_send(1'b0, address, 32'h0, first);
      begin
        while (cycle < burst_rise_edge + 150)
          @(negedge clk_core);
        short_core_reset();
      end
    join
    ring_collect(first, 1'b1, address, 32'h0, status, value);
    if (status !== BUSY || value !== 32'h0)
      fail($sformatf("first frame of a readback during the restart answered %b with %h", status, value));

    // the access that the reset overlapped ends with the error status, and a new one is served
    ring_read(address, status, value, 1'b0);
    if (status !== ERROR || value !== 32'h0)
      fail($sformatf("readback overlapped by a one-cycle core reset answered %b with %h, expected error", status, value));
    ring_read(address, status, value);
    if (status !== OK || value !== 32'h0)
      fail($sformatf("fresh readback after a one-cycle core reset answered %b with %h, expected ok with 0", status, value));
    else
      note("readback overlapped by a one-cycle core reset answered error, a fresh one ok with the cleared word");
  endtask

  task automatic run_core_reset();
    logic [1:0] status;
    logic [31:0] value;
    longint reset_edge;
    longint first;
    longint second;
    longint release_ring_cycle;
    logic [15:0] address;
    logic [31:0] stale;
    load_case();
    symbols_whole[0] = 1'b0;
    steps_whole[0] = 1'b0;
    start_up();

    // write in flight before any traffic, then a read from the first ring cycle after the reset ends
    reset_edge = cycle + 281;
    core_reset_edge = reset_edge;
    ring_send(1'b1, 16'h1000 | 16'(DLL_THRESHOLD), 32'h0000_7777, first);
    while (cycle < reset_edge + 8)
      @(negedge clk_core);
    @(posedge clk_core);
    #0.1;
    release_ring_cycle = ring_cycle;
    ring_send(1'b0, 16'h1000, 32'h0, second, 1'b1);
    if (second != release_ring_cycle + 1)
      fail($sformatf("read taken at ring edge %0d, the core reset ended before edge %0d", second, release_ring_cycle + 1));
    ring_collect(first, 1'b1, 16'h1000 | 16'(DLL_THRESHOLD), 32'h0000_7777, status, value);
    note($sformatf("write in flight at a core reset answered %b", status));
    ring_collect(second, 1'b1, 16'h1000, 32'h0, status, value);
    note($sformatf("read from the first ring cycle after the core reset answered %b", status));
    for (int attempt = 0; attempt < RETRIES && status !== OK; attempt++)
      ring_read(16'h1000, status, value, 1'b0);
    if (status !== OK || value !== ID_VALUE)
      fail($sformatf("ID after the core reset: %b, %h", status, value));
    core_reset_edge = -1;
    register_expect(DLL_THRESHOLD, REGISTER_RESET[7], 32'hFFFF_FFFF, "DLL_THRESHOLD after a core reset during its write");
    readback_across_short_reset();

    // the pulse lands two ring cycles after the readback's address, while the branch may still serve it
    write_config();
    carrier_rest();
    begin_traffic(SOURCE_VECTORS, READY_HIGH);
    address = 16'h1800 | 16'(TAPS / 2);
    while (cycle < core_reset_edge - 100)
      @(negedge clk_core);
    ring_send(1'b0, address, 32'h0, first);
    ring_collect(first, 1'b1, address, 32'h0, status, value);
    if (status === OK)
      fail("readback in flight across the core reset answered ok");
    else
      note($sformatf("readback in flight across the core reset answered %b", status));

    // a word read before the reset may still be handed out, anything later reads as cleared
    stale = estimates0[2 * 4 * 256 + TAPS / 2];
    for (int attempt = 0; attempt < RETRIES && status !== OK; attempt++)
      ring_read(address, status, value, 1'b0);
    if (status !== OK || (value !== 32'h0 && value !== stale))
      fail($sformatf("readback after the core reset: %b, %h, expected ok with 0 or %h", status, value, stale));
    else
      note($sformatf("repeated readback after the core reset returned %0s", value == stale ? "the word from before it" : "zero"));
    ring_read(address, status, value);
    if (status !== OK || value !== 32'h0)
      fail($sformatf("fresh readback after the restart: %b, %h, expected ok with 0", status, value));
    check_restart_clear(1);
    for (int n = 1; n < 8; n++)
      register_expect(12'(n), REGISTER_RESET[n], 32'hFFFF_FFFF, "register after the core reset");

    wait_traffic_end();
    report_traffic();
    if (symbol_pointer[0] < 2 * 256 / spreading[0])
      fail($sformatf("only %0d symbols of segment 0 left before the core reset", symbol_pointer[0]));
    register_expect(SYMBOL_COUNT, symbol_pointer[1], 32'hFFFF_FFFF, "SYMBOL_COUNT counts from the core reset");
    check_saturation(1, "after the core reset");
  endtask

  // SYMBOL_COUNT runs at most one symbol ahead of the transfers, so it reads as the transfers plus
  // an offset. an aborted write leaves the offset or moves it to the written value, and the read
  // samples the register somewhere between its first and last frame.
  longint offset_low = 0;
  longint offset_high = 1;

  task automatic aborted_write(input logic [31:0] written, input int reset_at);
    longint first;
    logic [1:0] status;
    logic [31:0] value;
    longint at_write;
    longint at_read;
    at_write = symbols_total;
    ring_send(1'b1, 16'h1000 | 16'(SYMBOL_COUNT), written, first, 1'b0, reset_at);
    at_read = symbols_total;
    ring_send(1'b0, 16'h1000 | 16'(SYMBOL_COUNT), 32'h0, first);
    ring_collect(first, 1'b1, 16'h1000 | 16'(SYMBOL_COUNT), 32'h0, status, value);
    if (status !== BUSY && status !== OK) begin
      fail($sformatf("read started in the first ring cycle after the ring reset answered %b", status));
      ring_settle();
      at_read = symbols_total;
    end
    if (status !== OK)
      ring_read(16'h1000 | 16'(SYMBOL_COUNT), status, value, 1'b0);
    if (status !== OK)
      fail($sformatf("SYMBOL_COUNT after the ring reset answered %b", status));
    else if (longint'(value) >= at_read + offset_low && longint'(value) <= symbols_total + offset_high)
      note($sformatf("write aborted at bit %0d was not done (SYMBOL_COUNT %h)", reset_at, value));
    else if (longint'(value) >= longint'(written) && longint'(value) <= longint'(written) + symbols_total - at_write + 1) begin
      note($sformatf("write aborted at bit %0d was done whole (SYMBOL_COUNT %h)", reset_at, value));
      offset_low = longint'(value) - symbols_total;
      offset_high = longint'(value) - at_read + 1;
    end else
      fail($sformatf("SYMBOL_COUNT is %h after a write of %h aborted at bit %0d, neither old nor new", value, written,
                     reset_at));
  endtask

  localparam logic [31:0] COUNT_WRITTEN = 32'h0004_0000;

  task automatic run_ring_reset();
    longint first;
    logic [1:0] status;
    logic [31:0] value;
    logic [15:0] waiting;
    load_case();
    start_up();

    // a read of ID whose request reaches the core while the cut readback still waits there
    waiting = 16'h1800 | 16'(1 << 8) | 16'(32 * 3 + TAPS / 2);
    carrier_burst(120);
    readback_cut_by_ring_reset(burst_rise_edge, waiting);
    ring_send(1'b0, 16'h1000, 32'h0, first);
    ring_collect(first, 1'b1, 16'h1000, 32'h0, status, value);
    if (status !== BUSY || value !== 32'h0)
      fail($sformatf("read of ID from the first ring cycle after the ring reset answered %b with %h", status, value));
    ring_read(16'h1000, status, value, 1'b0);
    if (status !== OK || value !== ID_VALUE)
      fail($sformatf("ID after a ring reset that cut a waiting readback: %b, %h", status, value));
    else
      note("read of ID behind a readback cut by a ring reset returned ID");
    write_config();
    carrier_rest();

    // a write from the first ring cycle after the same kind of ring reset
    begin_traffic(SOURCE_VECTORS, READY_HIGH, 1'b1, 120);
    readback_cut_by_ring_reset(t0 + 2 * carrier_rise, waiting);
    ring_send(1'b1, 16'h1000 | 16'(SYMBOL_COUNT), COUNT_WRITTEN, first);
    ring_collect(first, 1'b1, 16'h1000 | 16'(SYMBOL_COUNT), COUNT_WRITTEN, status, value);
    if (status === BUSY)
      ring_write(16'h1000 | 16'(SYMBOL_COUNT), COUNT_WRITTEN, status);
    if (status !== OK)
      fail($sformatf("write from the first ring cycle after a ring reset that cut a waiting readback answered %b", status));
    register_expect(SYMBOL_COUNT, COUNT_WRITTEN, 32'hFFFF_FFFF, "SYMBOL_COUNT written after a ring reset that cut a readback");
    offset_low = COUNT_WRITTEN;
    offset_high = COUNT_WRITTEN + 1;
    ring_read(waiting, status, value);
    if (status !== OK || value !== 32'h0)
      fail($sformatf("fresh readback after the ring reset answered %b with %h, expected ok with 0", status, value));
    else
      note("write after a ring reset that cut a waiting readback took effect, a fresh readback returned the cleared word");

    while (cycle < t0 + 2048)
      @(negedge clk_core);
    aborted_write(32'h5A5A_A5A5, 51);
    aborted_write(32'h3C3C_C3C3, 52);

    // read cut after its address
    ring_send(1'b0, 16'h1000 | 16'(DLL_CONFIG), 32'h0, first, 1'b0, 30);
    ring_send(1'b0, 16'h1000 | 16'(DLL_CONFIG), 32'h0, first);
    ring_collect(first, 1'b1, 16'h1000 | 16'(DLL_CONFIG), 32'h0, status, value);
    if (status !== BUSY && status !== OK) begin
      fail($sformatf("read started in the first ring cycle after the ring reset answered %b", status));
      ring_settle();
    end
    if (status !== OK)
      ring_read(16'h1000 | 16'(DLL_CONFIG), status, value, 1'b0);
    if (status !== OK || value !== (config_word[5] & REGISTER_MASK[6]))
      fail($sformatf("DLL_CONFIG after a ring reset during its read: %b, %h", status, value));
    else
      note("read cut by a ring reset and repeated returned the configured value");

    for (int n = 1; n < 8; n++)
      register_expect(12'(n), config_word[n - 1], REGISTER_MASK[n], "configuration kept through the ring reset");
    wait_traffic_end();
    report_traffic();
    register_read(SYMBOL_COUNT, value);
    if (longint'(value) - symbols_total < offset_low || longint'(value) - symbols_total > offset_high)
      fail($sformatf("SYMBOL_COUNT %h at the end, %0d symbols after the last write", value, symbols_total));
    check_saturation(0, "at the end");
    note($sformatf("%0d ring frames, ring_out forwarded two cycles behind ring_in outside replaced fields", ring_frames));
  endtask

  task automatic run_carrier_loss();
    logic [31:0] value;
    logic [1:0] status;
    int count_before;
    int head;
    longint stop_block;
    load_case();
    symbols_whole[0] = 1'b0;
    start_up();
    write_config();
    begin_traffic(SOURCE_VECTORS, READY_HIGH);

    // hold the link across the stop
    stop_block = case_word[1] / 512;
    while (cycle < t0 + 1024 * stop_block)
      @(negedge clk_core);
    ready_hold = 1'b1;

    // one ready cycle when a symbol arrives at the full FIFO: the head leaves and the arrival is dropped
    head = symbol_pointer[0];
    ready_pulse_edge = fifo_write_edge(0, head + FIFO_DEPTH + 2);
    skip_from[0] = head + FIFO_DEPTH;
    skip_to[0] = head + FIFO_DEPTH + 3;
    while (cycle < t0 + 1024 * (first_block[0] + live_blocks[0] - 1) + DRAIN_CYCLES)
      @(negedge clk_core);
    wait_gates_closed(value);
    if ((value & STATUS_OVERFLOW) == 0)
      fail($sformatf("STATUS %h lacks the overflow flag after the FIFO filled", value));
    if ((value & (STATUS_CARRIER | STATUS_RESTART)) != 0)
      fail($sformatf("STATUS %h shows carrier or restart while idle", value));
    note($sformatf("gates closed with the link held, STATUS %h", value));
    if (sym_valid !== 1'b1)
      fail("sym_valid is not high with symbols waiting after the gates closed");

    count_before = symbol_pointer[0];
    @(negedge clk_core);
    ready_hold = 1'b0;
    repeat (4 * FIFO_DEPTH) @(negedge clk_core);
    if (symbol_pointer[0] != skip_to[0] + 1)
      fail($sformatf("%0d symbols left after sym_ready rose, the last was %0d, expected %0d ending with %0d", symbol_pointer[0] -
                     count_before, symbol_pointer[0] - 1, FIFO_DEPTH, skip_to[0]));
    else
      note($sformatf("%0d held symbols left in order after the gates closed, without symbol %0d that met the full FIFO",
                     FIFO_DEPTH, skip_to[0] - 1));
    expect_estimate_error("while idle");

    // a readback that meets the restart is served after the clear. its request comes with bit 17
    // or with the end of the frame, and both fall inside the 264 cycles of clearing.
    if (cycle > t0 + 2 * carrier_return - 76)
      fail("the idle checks ran past the carrier return");
    while (cycle < t0 + 2 * carrier_return - 76)
      @(negedge clk_core);
    estimate_read(1, TAPS / 2, status, value);
    if (status !== OK || value !== 32'h0)
      fail($sformatf("readback during the restart: %b, %h, expected ok with 0", status, value));
    else
      note("readback during the restart answered ok with the cleared word");

    register_read(STATUS, value);
    if (value[4:1] !== saturated[0] || (value & STATUS_OVERFLOW) == 0)
      fail($sformatf("STATUS %h before segment 1 plays, expected the overflow flag and saturation flags %b", value, saturated[0]));
    register_write(STATUS, STATUS_OVERFLOW | STATUS_SATURATED);
    register_expect(STATUS, 32'h0, STATUS_OVERFLOW | STATUS_SATURATED, "STATUS overflow and saturation flags after write 1 to clear");
    check_restart_clear(1);

    wait_traffic_end();
    report_traffic();
    check_saturation(1, "after segment 1");
    note($sformatf("segment 0 delivered %0d of %0d symbols, the rest were dropped by the full FIFO", symbol_pointer[0],
                   symbol_count[0]));
  endtask

  task automatic run_test_mode();
    longint first;
    longint release_ring_cycle;
    longint traffic_end;
    logic [1:0] status;
    logic [31:0] value;
    load_case();
    symbols_whole[0] = 1'b0;
    steps_whole[0] = 1'b0;
    test_mode = 1'b1;

    // the core first, then the ring with a start bit on its first edge after the release
    repeat (4) @(negedge ring_clk);
    ring_armed = 1'b1;
    @(negedge clk_core);
    monitor_armed = 1'b1;
    rst_n = 1'b1;
    t0 = cycle + 64;
    cadence_on = 1'b1;
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    release_ring_cycle = ring_cycle;
    ring_send(1'b0, 16'h1000, 32'h0, first, 1'b1);
    if (first != release_ring_cycle + 1)
      fail($sformatf("start bit taken at ring edge %0d, the release came before edge %0d", first, release_ring_cycle + 1));
    ring_collect(first, 1'b1, 16'h1000, 32'h0, status, value);
    if (status !== BUSY || value !== 32'h0)
      fail($sformatf("read of ID from the first ring edge after the release answered %b with %h", status, value));
    ring_read(16'h1000, status, value, 1'b0);
    if (status !== OK || value !== ID_VALUE)
      fail($sformatf("ID read from the first ring edge after the release: %b, %h", status, value));
    else
      note("test mode: a frame from the first ring edge after ring_rst_n rose was answered");

    // core reset, then a read whose start bit is taken by the first ring edge after rst_n rises
    register_write(DLL_THRESHOLD, 32'h0000_7777);
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    release_ring_cycle = ring_cycle;
    ring_send(1'b0, 16'h1000, 32'h0, first, 1'b1);
    if (first != release_ring_cycle + 1)
      fail($sformatf("start bit taken at ring edge %0d, rst_n rose before edge %0d", first, release_ring_cycle + 1));
    ring_collect(first, 1'b1, 16'h1000, 32'h0, status, value);
    note($sformatf("test mode: read from the first ring edge after rst_n rose answered %b", status));
    for (int attempt = 0; attempt < RETRIES && status !== OK; attempt++)
      ring_read(16'h1000, status, value, 1'b0);
    if (status !== OK || value !== ID_VALUE)
      fail($sformatf("ID after a core reset in test mode: %b, %h", status, value));
    register_expect(DLL_THRESHOLD, REGISTER_RESET[7], 32'hFFFF_FFFF, "DLL_THRESHOLD after a core reset in test mode");

    // traffic with the case's core reset
    write_config();
    begin_traffic(SOURCE_VECTORS, READY_HIGH);
    wait_traffic_end();
    report_traffic();
    register_expect(SYMBOL_COUNT, symbol_pointer[1], 32'hFFFF_FFFF, "SYMBOL_COUNT in test mode");
    check_saturation(1, "in test mode");
    traffic_end = t0 + 2 * samples_end;
    while (cycle < traffic_end + 2400)
      @(negedge clk_core);

    // both resets with test_mode low again, the ring released first
    ring_in = 1'b0;
    ring_in_checked = 1'b1;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    test_mode = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    for (int n = 0; n < 10; n++)
      register_expect(12'(n), REGISTER_RESET[n], 32'hFFFF_FFFF, "reset value after leaving test mode");

    // segment 1 once more, from the carrier rise before its first block
    symbol_pointer[1] = 0;
    step_pointer[1] = 0;
    core_reset_edge = -1;
    while (t0 + 1024 * first_block[1] < cycle + CARRIER_LEAD + 16)
      t0 += 1024;
    carrier_rise = 512 * first_block[1] - CARRIER_LEAD / 2;
    carrier_fall = samples_end;
    carrier_return = samples_end;
    segment = 1;
    note("functional mode again, segment 1 played once more");
    wait_traffic_end();
    report_traffic();
    register_expect(SYMBOL_COUNT, symbol_pointer[1], 32'hFFFF_FFFF, "SYMBOL_COUNT after leaving test mode");
    check_saturation(1, "after leaving test mode");
  endtask

  // with test_mode high the reset pin acts directly, so a quarter-cycle pulse after a falling edge
  // resets the core with no rising edge inside it. it comes in the cycle before the FIFO write edge
  // of the first symbol written at or after the case's reset.
  task automatic run_reset_pulse();
    longint first;
    longint write_edge;
    longint release_ring_cycle;
    int cut;
    logic [1:0] status;
    logic [31:0] value;
    load_case();
    symbols_whole[0] = 1'b0;
    test_mode = 1'b1;
    start_up();
    write_config();
    begin_traffic(SOURCE_VECTORS, READY_HIGH);
    core_reset_edge = -1;

    cut = 0;
    while (fifo_write_edge(0, cut) < t0 + 2 * case_word[3])
      cut++;
    write_edge = fifo_write_edge(0, cut);
    while (cycle < write_edge - 1)
      @(negedge clk_core);
    rst_n = 1'b0;
    segment = 1;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_ring_cycle = ring_cycle;

    // a stray smp_first with the sample of the first cycle after the reset
    smp_first = 1'b1;

    // nothing may leave before the first symbol of segment 1
    fork
      begin
        while (cycle < fifo_write_edge(1, 0))
          @(negedge clk_core);
        if (symbol_pointer[1] != 0)
          fail($sformatf("%0d symbols left between the reset pulse and the first symbol of segment 1", symbol_pointer[1]));
        else
          note($sformatf("no symbol left between the reset pulse, which cut symbol %0d of segment 0, and segment 1", cut));
      end
    join_none

    // a read from the first ring edge after rst_n rose
    ring_send(1'b0, 16'h1000, 32'h0, first, 1'b1);
    if (first != release_ring_cycle + 1)
      fail($sformatf("start bit taken at ring edge %0d, rst_n rose before edge %0d", first, release_ring_cycle + 1));
    ring_collect(first, 1'b1, 16'h1000, 32'h0, status, value);
    note($sformatf("read from the first ring edge after the reset pulse answered %b", status));
    for (int attempt = 0; attempt < RETRIES && status !== OK; attempt++)
      ring_read(16'h1000, status, value, 1'b0);
    if (status !== OK || value !== ID_VALUE)
      fail($sformatf("ID after the reset pulse: %b, %h", status, value));

    check_restart_clear(1);
    for (int n = 1; n < 8; n++)
      register_expect(12'(n), REGISTER_RESET[n], 32'hFFFF_FFFF, "register after the reset pulse");
    wait_traffic_end();
    report_traffic();
    register_expect(SYMBOL_COUNT, symbol_pointer[1], 32'hFFFF_FFFF, "SYMBOL_COUNT counts from the reset pulse");
    check_saturation(1, "after the reset pulse");
  endtask

  logic [11:0] unmapped [4] = '{12'h00A, 12'h7FF, 12'hC00, 12'hFFF};

  task automatic check_register_file();
    logic [1:0] status;
    logic [31:0] value;
    longint first;

    // reset values
    for (int n = 0; n < 10; n++)
      register_expect(12'(n), REGISTER_RESET[n], 32'hFFFF_FFFF, "reset value");

    // implemented bits
    for (int n = 1; n < 10; n++)
      register_write(12'(n), 32'hFFFF_FFFF);
    for (int n = 1; n < 10; n++)
      register_expect(12'(n), n == 8 ? 32'h0 : REGISTER_MASK[n], 32'hFFFF_FFFF, "all ones written");
    for (int n = 1; n < 8; n++)
      register_write(12'(n), 32'h0);
    for (int n = 1; n < 8; n++)
      register_expect(12'(n), 32'h0, 32'hFFFF_FFFF, "zero written");

    // read-only, unmapped and foreign addresses
    register_write(12'h000, 32'h0);
    register_expect(12'h000, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    foreach (unmapped[n]) begin
      ring_read(16'h1000 | 16'(unmapped[n]), status, value);
      if (status !== ERROR || value !== 32'h0)
        fail($sformatf("read of unmapped offset %h answered %b with %h", unmapped[n], status, value));
    end
    ring_write(16'h1000 | 16'(unmapped[0]), 32'h1234_5678, status);
    if (status !== OK)
      fail($sformatf("write to unmapped offset %h answered %b", unmapped[0], status));
    ring_frame(1'b1, 16'h2003, 32'hA5C3_0F96, status, value);
    ring_frame(1'b0, 16'h0009, 32'h0000_0000, status, value);
    ring_frame(1'b0, 16'hF800, 32'hFFFF_0001, status, value);
    note("read-only, unmapped and other nodes' frames behave as specified");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0] status;
    int k;
    int branch;
    int word;
    int block;
    int count_before;
    int estimate_checks;
    estimate_checks = 0;
    load_case();
    start_up();
    check_register_file();
    write_config();
    register_write(SYMBOL_COUNT, 32'h0);
    for (int n = 1; n < 8; n++)
      register_expect(12'(n), config_word[n - 1], REGISTER_MASK[n], "configuration");

    // a write between the two frames of a read leaves the waiting result alone
    ring_frame(1'b0, 16'h1000 | 16'(DLL_THRESHOLD), 32'h0, status, value);
    if (status !== BUSY)
      fail($sformatf("first frame of a read of DLL_THRESHOLD answered %b", status));
    register_write(DLL_THRESHOLD, 32'h0000_1357);
    ring_frame(1'b0, 16'h1000 | 16'(DLL_THRESHOLD), 32'h0, status, value);
    if (status !== OK || value !== (config_word[6] & REGISTER_MASK[7]))
      fail($sformatf("read with a write between its frames: %b, %h, expected ok and the value before the write", status,
                     value));
    register_expect(DLL_THRESHOLD, 32'h0000_1357, 32'hFFFF_FFFF, "DLL_THRESHOLD after a write between read frames");
    register_write(DLL_THRESHOLD, config_word[6]);
    begin_traffic(SOURCE_VECTORS, READY_HIGH);

    while (cycle < t0 + 1024 + 100)
      @(negedge clk_core);
    register_expect(STATUS, STATUS_CARRIER | STATUS_GATES, STATUS_CARRIER | STATUS_GATES | STATUS_RESTART | STATUS_OVERFLOW,
                    "STATUS during traffic");

    // slot k - 2 is read during live block k. it was written early in block k - 1 and is next
    // written early in block k + 3, so a read that slips into a later block still meets it.
    for (int n = 2; n < live_blocks[0]; n++) begin
      while (cycle < t0 + 1024 * (first_block[0] + n) + 80)
        @(negedge clk_core);
      block = int'((cycle - t0) / 1024);
      if (block >= first_block[0] + live_blocks[0])
        break;
      k = block - first_block[0] - 2;
      for (int kind = 0; kind < 2; kind++) begin
        branch = (k + 2 * kind) % 4;
        word = 128 * kind + 32 * (k % 4) + (n == live_blocks[0] - 1 ? TAPS + kind : (3 * k + 5 * kind) % TAPS);
        estimate_read(branch, word, status, value);
        if (status !== OK)
          fail($sformatf("estimate readback of branch %0d word %0d answered %b", branch, word, status));
        else if (value !== estimates0[(4 * k + branch) * 256 + word])
          fail($sformatf("estimate of branch %0d word %0d in block %0d: %h, expected %h", branch, word, k, value,
                         estimates0[(4 * k + branch) * 256 + word]));
        estimate_checks++;
      end
    end
    note($sformatf("%0d estimate words read back during traffic and compared with seg0_estimates.hex", estimate_checks));
    count_before = symbols_total;
    register_read(SYMBOL_COUNT, value);
    if (longint'(value) < count_before || longint'(value) > symbols_total + 2)
      fail($sformatf("SYMBOL_COUNT %0d during traffic, between %0d and %0d symbols received", value, count_before, symbols_total));

    wait_traffic_end();
    report_traffic();
    wait_gates_closed(value);
    if ((value & (STATUS_CARRIER | STATUS_RESTART | STATUS_OVERFLOW)) != 0)
      fail($sformatf("STATUS %h after the drain", value));
    check_saturation(0, "after the drain");
    register_expect(STATUS, 32'h0, 32'h7FF, "STATUS after the drain and the clearing write");
    register_expect(SYMBOL_COUNT, 32'(symbols_total), 32'hFFFF_FFFF, "SYMBOL_COUNT after the drain");
    expect_estimate_error("after the drain");
    note($sformatf("%0d register reads checked", register_checks));
  endtask

  task automatic run_dll_loop();
    int start [4] = '{4, -4, 5, -3};
    int settled;
    int reference;
    settled = 8;
    reference = REGISTER_RESET[3];
    samples_end = 14 * 512;
    live_blocks[0] = 14;
    symbol_count[0] = 14 * 32;
    step_count[0] = 14;
    loop_enabled[0] = 1'b1;
    symbols_known = 1'b0;
    closed_loop = 1'b1;
    channel_setup(reference, start);
    start_up();
    register_write(DLL_CONFIG, 32'h0000_A0C1);
    register_write(DLL_THRESHOLD, 32'd3000);
    begin_traffic(SOURCE_CHANNEL, READY_HIGH);
    wait_traffic_end();
    report_traffic();
    for (int b = 0; b < 4; b++) begin
      string path;
      path = "";
      for (int n = 0; n < loop_pulses && n < 64; n++)
        path = {path, $sformatf(" %0d", loop_error[b][n])};
      note($sformatf("branch %0d phase error in sixteenths after each block:%0s", b, path));
      if (loop_wrong[b] > 0)
        fail($sformatf("branch %0d stepped away from the path %0d times", b, loop_wrong[b]));
      if (loop_toward[b] < (start[b] < 0 ? -start[b] : start[b]) - 2)
        fail($sformatf("branch %0d made only %0d steps toward the path from %0d sixteenths", b, loop_toward[b], start[b]));
      for (int n = settled; n < loop_pulses && n < 64; n++)
        if (loop_error[b][n] > 2 || loop_error[b][n] < -2)
          fail($sformatf("branch %0d is %0d sixteenths off after block %0d", b, loop_error[b][n], n));
    end
  endtask

  // configuration writes during a burst
  longint rest_end = 0;

  // a write frame that starts at an edge reaches the register file WRITE_DELAY edges later, give
  // or take three, as the phase of ring_clk decides
  localparam int WRITE_DELAY = 281;

  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // random full-scale samples from a fixed seed, so that every burst of a run sees the same block
  function automatic void random_samples(input int first, input int count, input int unsigned seed);
    int unsigned state;
    state = seed;
    for (int n = first; n < first + count; n++) begin
      state = next_random(state);
      sample_word[n][63:32] = state;
      state = next_random(state);
      sample_word[n][31:0] = state;
    end
  endfunction

  function automatic void zero_samples(input int first, input int count);
    for (int n = first; n < first + count; n++)
      sample_word[n] = 64'h0;
  endfunction

  // t0 becomes the burst's first accepted smp_first. the carrier rises CARRIER_LEAD cycles before
  // it, falls at sample fall and then stays low for at least 2400 cycles.
  task automatic start_burst(input int blocks, input int fall);
    while (t0 < cycle + CARRIER_LEAD + 4 || t0 < rest_end + CARRIER_LEAD)
      t0 += 1024;
    recording = 1'b1;
    recorded_symbols = 0;
    recorded_steps = 0;
    segment = 0;
    sample_source = SOURCE_VECTORS;
    ready_mode = READY_HIGH;
    samples_end = 512 * blocks;
    carrier_rise = -CARRIER_LEAD / 2;
    carrier_fall = fall;
    carrier_return = samples_end;
    carrier_enabled = 1'b1;
    rest_end = t0 + 2 * fall + 2400;
  endtask

  // the last delayed block and its phase step are done one block after it started
  task automatic finish_burst(input int blocks);
    while (cycle < t0 + 1024 * (blocks + 1) + 64)
      @(negedge clk_core);
  endtask

  task automatic write_at(input longint due, input logic [11:0] offset, input logic [31:0] value);
    if (cycle > due - WRITE_DELAY)
      fail($sformatf("write of %h to offset %h due at edge %0d came too late", value, offset, due));
    while (cycle < due - WRITE_DELAY)
      @(negedge clk_core);
    register_write(offset, value);
  endtask

  function automatic int nonzero_symbols(input int first, input int count, output int at, output logic [15:0] value);
    int found;
    found = 0;
    at = -1;
    value = 16'h0;
    for (int m = first; m < first + count; m++)
      if (recorded_symbol[m] !== 16'h0) begin
        if (found == 0) begin
          at = m - first;
          value = recorded_symbol[m];
        end
        found++;
      end
    return found;
  endfunction

  // every burst writes from the old value to the new, back, and to the new again. the two writes to
  // the new value come half a symbol apart in phase, and the bursts step the first through the other
  // half, so together they sweep one symbol in steps of a tenth.
  localparam int SYM_BURSTS = 5;

  task automatic sym_shift_write();
    logic [31:0] setting [3][3] = '{'{3, 32'h0FE4, 32'h0AE4}, '{2, 32'h0EE4, 32'h02E4}, '{1, 32'h0DE4, 32'h09E4}};
    int per_block;
    int symbol_cycles;
    int first;
    int third;
    int wrong;
    int at;
    logic [15:0] value;
    loop_enabled[0] = 1'b0;
    register_write(DLL_CONFIG, REGISTER_RESET[6]);
    zero_samples(0, 512);
    for (int burst = 0; burst < SYM_BURSTS; burst++)
      foreach (setting[n]) begin
        spreading[0] = 8 << setting[n][0];
        per_block = 256 / spreading[0];
        symbol_cycles = 4 * spreading[0];
        first = 1100 + burst * symbol_cycles / (2 * SYM_BURSTS);
        third = first + symbol_cycles * ((612 - symbol_cycles / 2 + symbol_cycles - 1) / symbol_cycles) + symbol_cycles / 2;
        register_write(SPREAD, setting[n][0]);
        register_write(SCALE, setting[n][1]);
        start_burst(1, 64);
        write_at(t0 + first, SCALE, setting[n][2]);
        write_at(t0 + (first + third) / 2, SCALE, setting[n][1]);
        write_at(t0 + third, SCALE, setting[n][2]);
        finish_burst(1);
        wrong = nonzero_symbols(0, per_block, at, value);
        if (recorded_symbols != per_block)
          fail($sformatf("sym_shift %0d to %0d at SF %0d: %0d symbols from one block, expected %0d", setting[n][1][11:8],
                         setting[n][2][11:8], spreading[0], recorded_symbols, per_block));
        else if (wrong > 0)
          fail($sformatf("sym_shift %0d to %0d at SF %0d, writes at about t0 + %0d, %0d and %0d: %0d of %0d symbols %0s",
                         setting[n][1][11:8], setting[n][2][11:8], spreading[0], first, (first + third) / 2, third,
                         wrong, per_block, $sformatf("of the all-zero block nonzero, symbol %0d is %h", at, value)));
      end
    recording = 1'b0;
    note($sformatf("sym_shift_write: %0d bursts, writes of sym_shift swept over one symbol of each of %0d settings",
                   SYM_BURSTS * $size(setting), $size(setting)));
  endtask

  // as for sym_shift, with the second write to the new value 153 chips and 9 cycles after the
  // first. the first steps by 3 cycles from burst to burst, so the six moments of a setting step by
  // 3 cycles through 15 cycles of the chip pattern.
  localparam int SUM_BURSTS = 3;

  task automatic sum_shift_write();
    logic [31:0] setting [3][3] = '{'{2, 32'h0093, 32'h0053}, '{0, 32'h00C3, 32'h0033}, '{1, 32'h0063, 32'h0003}};
    int per_block;
    int first;
    int third;
    int wrong;
    int at;
    logic [15:0] value;
    loop_enabled[0] = 1'b0;
    register_write(DLL_CONFIG, REGISTER_RESET[6]);
    random_samples(0, 512, 32'h2F6B_1D37);
    zero_samples(512, 512);
    for (int burst = 0; burst < SUM_BURSTS; burst++)
      foreach (setting[n]) begin
        spreading[0] = 8 << setting[n][0];
        per_block = 256 / spreading[0];
        first = 2150 + 3 * burst;
        third = first + 612 + 3 * SUM_BURSTS;
        register_write(SPREAD, setting[n][0]);
        register_write(SCALE, setting[n][1]);
        start_burst(2, 576);
        write_at(t0 + first, SCALE, setting[n][2]);
        write_at(t0 + (first + third) / 2, SCALE, setting[n][1]);
        write_at(t0 + third, SCALE, setting[n][2]);
        finish_burst(2);
        wrong = nonzero_symbols(per_block, per_block, at, value);
        if (recorded_symbols != 2 * per_block)
          fail($sformatf("sum_shift %0d to %0d at SF %0d: %0d symbols from two blocks, expected %0d", setting[n][1][7:4],
                         setting[n][2][7:4], spreading[0], recorded_symbols, 2 * per_block));
        else if (wrong > 0)
          fail($sformatf("sum_shift %0d to %0d at SF %0d, writes at about t0 + %0d, %0d and %0d: %0d of %0d symbols %0s",
                         setting[n][1][7:4], setting[n][2][7:4], spreading[0], first, (first + third) / 2, third,
                         wrong, per_block, $sformatf("of the all-zero block nonzero, symbol %0d is %h", at, value)));
      end
    recording = 1'b0;
    note($sformatf("sum_shift_write: %0d bursts, writes of sum_shift swept over %0d cycles for each of %0d settings",
                   SUM_BURSTS * $size(setting), 6 * SUM_BURSTS - 3, $size(setting)));
  endtask

  // one live block with the loop enabled, the register written with old_value before the burst
  // and, unless moment is negative, with new_value at t0 + moment
  task automatic setting_burst(input logic [11:0] offset, input logic [31:0] old_value, input logic [31:0] new_value,
                               input int moment, output int pulses, output logic [7:0] steps);
    longint window_done;
    register_write(offset, old_value);
    start_burst(1, 160);
    if (moment >= 0)
      write_at(t0 + moment, offset, new_value);
    finish_burst(1);
    pulses = recorded_steps;
    steps = recorded_steps > 0 ? recorded_step[0] : 8'h0;
    window_done = t0 + 2 * (512 + TAPS - 2);
    for (int n = 0; n < recorded_steps && n < 4; n++)
      if (recorded_step_edge[n] <= window_done || recorded_step_edge[n] > window_done + 1024)
        fail($sformatf("phase steps at edge t0 + %0d, the block's last window completed at t0 + %0d",
                       recorded_step_edge[n] - t0, window_done - t0));
  endtask

  task automatic tap_burst(input int old_tap, input int new_tap, input int offset, output int pulses,
                           output logic [7:0] steps);
    setting_burst(REF_TAP, old_tap, new_tap, new_tap >= 0 ? offset : -1, pulses, steps);
  endtask

  // the schedule gives tap j the 20 cycles from t0 + 1054 + 20 j. the two directions take turns,
  // 20 cycles apart, so that together they step through every slot.
  localparam int TAP_POINTS = 7;

  task automatic ref_tap_write();
    int tap [2] = '{2, 10};
    int pulses;
    int matched [2][2] = '{'{0, 0}, '{0, 0}};
    int offset;
    logic [7:0] clean [2];
    logic [7:0] steps;
    loop_enabled[0] = 1'b1;
    register_write(SPREAD, 32'h0);
    register_write(SCALE, REGISTER_RESET[2]);
    register_write(DLL_CONFIG, 32'h0000_4041);
    register_write(DLL_THRESHOLD, 32'd1000);
    random_samples(0, 512, 32'h6C07_84A5);

    // the block with either tap alone
    foreach (tap[t]) begin
      tap_burst(tap[t], -1, 0, pulses, clean[t]);
      if (pulses != 1)
        fail($sformatf("REF_TAP %0d throughout: %0d phs_valid pulses for one live block", tap[t], pulses));
      note($sformatf("REF_TAP %0d throughout: phase steps %b", tap[t], clean[t]));
    end
    if (clean[0] === clean[1])
      fail("REF_TAP 2 and 10 give the same phase steps, so the writes cannot be judged");

    // the write during the schedule
    for (int point = 0; point < TAP_POINTS; point++)
      for (int d = 0; d < 2; d++) begin
        offset = 1034 + 40 * point + 20 * d;
        tap_burst(tap[d], tap[1 - d], offset, pulses, steps);
        if (pulses != 1)
          fail($sformatf("REF_TAP %0d to %0d, write at about t0 + %0d: %0d phs_valid pulses for one live block", tap[d],
                         tap[1 - d], offset, pulses));
        else if (steps === clean[d])
          matched[d][0]++;
        else if (steps === clean[1 - d])
          matched[d][1]++;
        else
          fail($sformatf("REF_TAP %0d to %0d, write at about t0 + %0d: phase steps %b, expected %b (old) or %b (new)",
                         tap[d], tap[1 - d], offset, steps, clean[d], clean[1 - d]));
      end
    recording = 1'b0;
    foreach (tap[d])
      note($sformatf("ref_tap_write: REF_TAP %0d to %0d at %0d write moments gave the old steps %0d times, the new %0d times",
                     tap[d], tap[1 - d], TAP_POINTS, matched[d][0], matched[d][1]));
  endtask

  // The loop takes its settings at the first edge after dll_valid of branch 0, t0 + 1120 with REF_TAP 2,
  // and the steps leave at t0 + 1146. A write due at t0 + m reached the register file at about
  // t0 + m - 20 in these bursts, so the moments from 1125 to 1180 place it from some 15 cycles before
  // the sequence to past the steps, in steps of 5 with the two directions taking turns.
  localparam int LOOP_POINTS = 6;
  localparam int LOOP_FIRST = 1125;

  task automatic loop_setting_sweep(input string name, input logic [11:0] offset, input logic [31:0] setting [2]);
    int pulses;
    int matched [2][2] = '{'{0, 0}, '{0, 0}};
    int moment;
    logic [7:0] clean [2];
    logic [7:0] steps;

    // the block with either setting alone
    foreach (setting[s]) begin
      setting_burst(offset, setting[s], setting[s], -1, pulses, clean[s]);
      if (pulses != 1)
        fail($sformatf("%s %h throughout: %0d phs_valid pulses for one live block", name, setting[s], pulses));
      note($sformatf("%s %h throughout: phase steps %b", name, setting[s], clean[s]));
    end
    if (clean[0] === clean[1])
      fail($sformatf("%s %h and %h give the same phase steps, so the writes cannot be judged", name, setting[0], setting[1]));

    // the write around the start of the sequence
    for (int point = 0; point < LOOP_POINTS; point++)
      for (int d = 0; d < 2; d++) begin
        moment = LOOP_FIRST + 10 * point + 5 * d;
        setting_burst(offset, setting[d], setting[1 - d], moment, pulses, steps);
        if (pulses != 1)
          fail($sformatf("%s %h to %h, write at about t0 + %0d: %0d phs_valid pulses for one live block", name, setting[d],
                         setting[1 - d], moment, pulses));
        else if (steps === clean[d])
          matched[d][0]++;
        else if (steps === clean[1 - d])
          matched[d][1]++;
        else
          fail($sformatf("%s %h to %h, write at about t0 + %0d: phase steps %b, expected %b (old) or %b (new)", name,
                         setting[d], setting[1 - d], moment, steps, clean[d], clean[1 - d]));
      end
    register_write(offset, setting[0]);
    foreach (setting[d])
      note($sformatf("loop_setting_write: %s %h to %h at %0d write moments gave the old steps %0d times, the new %0d times",
                     name, setting[d], setting[1 - d], LOOP_POINTS, matched[d][0], matched[d][1]));
  endtask

  // err_shift and ki_shift change together in DLL_CONFIG, the threshold alone in DLL_THRESHOLD. The
  // steps of branch 0 differ between the two values of either register, so a write taken partway
  // through the sequence gives steps of neither.
  task automatic loop_setting_write();
    logic [31:0] config_setting [2] = '{32'h0000_1041, 32'h0000_4081};
    logic [31:0] threshold_setting [2] = '{32'd1000, 32'd20000};
    if (rest_end < t0 + 2 * samples_end + 2400)
      rest_end = t0 + 2 * samples_end + 2400;
    loop_enabled[0] = 1'b1;
    spreading[0] = 8;
    register_write(SPREAD, 32'h0);
    register_write(SCALE, REGISTER_RESET[2]);
    register_write(REF_TAP, 32'd2);
    register_write(DLL_THRESHOLD, threshold_setting[0]);
    random_samples(0, 512, 32'h6C07_84A5);
    loop_setting_sweep("DLL_CONFIG", DLL_CONFIG, config_setting);
    loop_setting_sweep("DLL_THRESHOLD", DLL_THRESHOLD, threshold_setting);
    recording = 1'b0;
  endtask

  // config_writes runs all three in turn
  task automatic run_config_writes();
    start_up();
    if (test_name == "sym_shift_write" || test_name == "config_writes")
      sym_shift_write();
    if (test_name == "sum_shift_write" || test_name == "config_writes")
      sum_shift_write();
    if (test_name == "ref_tap_write" || test_name == "config_writes")
      ref_tap_write();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("then=%s", then_case));
    note($sformatf("run %s%0s%0s, clk_core %.3f ns, TAPS %0d", test_name, case_dir == "" ? "" : {" ", case_dir},
                   then_case == "" ? "" : {" then ", then_case}, period_ns, TAPS));
    case (test_name)
      "workload": run_workload();
      "latency": begin
        check_latency = 1'b1;
        carrier_with_first = 1'b1;
        run_workload();
      end
      "idle": run_idle();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "carrier_loss": run_carrier_loss();
      "registers": run_registers();
      "dll_loop": begin
        run_dll_loop();
        loop_setting_write();
      end
      "loop_setting_write": begin
        start_up();
        loop_setting_write();
      end
      "test_mode": run_test_mode();
      "reset_pulse": run_reset_pulse();
      "sym_shift_write", "sum_shift_write", "ref_tap_write", "config_writes": run_config_writes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
