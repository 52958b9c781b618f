  // sample sources and link modes
  localparam int SOURCE_NOISE = 0;
  localparam int SOURCE_VECTORS = 1;
  localparam int SOURCE_CHANNEL = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_STALLS = 1;

  // cadence and events, in sample indices from t0
  bit cadence_on = 1'b0;
  longint t0 = 0;
  int sample_source = SOURCE_NOISE;
  bit carrier_enabled = 1'b0;
  longint carrier_rise = 0;
  longint carrier_fall = 0;
  longint carrier_return = 0;
  longint samples_end = 0;
  longint core_reset_edge = -1;
  int ready_mode = READY_HIGH;
  bit ready_hold = 1'b0;
  longint ready_pulse_edge = -1;
  int stalls = 0;

  function automatic bit carrier_at(longint index);
    return carrier_enabled && ((index >= carrier_rise && index < carrier_fall) ||
                               (index >= carrier_return && index < samples_end));
  endfunction

  function automatic logic [7:0] noise();
    return 8'($urandom);
  endfunction

  function automatic bit waiting_block_first();
    return segment >= 0 && symbol_pointer[segment] % (256 / spreading[segment]) == 0;
  endfunction

  // drive on the falling edge for the next rising edge
  always @(negedge clk_core) begin
    longint next_edge;
    longint index;
    logic [63:0] word;
    next_edge = cycle + 1;

    if (cadence_on && (next_edge - t0) % 2 == 0) begin
      index = (next_edge - t0) / 2;
      smp_valid = 1'b1;
      smp_first = index % 512 == 0;
      smp_carrier = carrier_at(index);
      if (sample_source == SOURCE_VECTORS && index >= 0 && index < samples_end)
        word = sample_word[index];
      else if (sample_source == SOURCE_CHANNEL && index >= 0 && index < samples_end)
        word = channel_word(index);
      else
        word = {noise(), noise(), noise(), noise(), noise(), noise(), noise(), noise()};
      for (int b = 0; b < 4; b++) begin
        smp_i[b] = word[63 - 16 * b -: 8];
        smp_q[b] = word[55 - 16 * b -: 8];
      end
      if (index == carrier_return && carrier_enabled && carrier_return < samples_end)
        segment = 1;
    end else begin
      smp_valid = 1'b0;
      smp_first = 1'b0;
      for (int b = 0; b < 4; b++) begin
        smp_i[b] = noise();
        smp_q[b] = noise();
      end
    end

    // core reset pulse of eight cycles
    if (core_reset_edge >= 0 && next_edge == core_reset_edge) begin
      rst_n = 1'b0;
      segment = 1;
    end

    if (core_reset_edge >= 0 && next_edge == core_reset_edge + 8)
      rst_n = 1'b1;

    // a stray smp_first comes in the first cycle after the reset ends, inside the 280 cycles,
    // so the design must ignore it
    if (core_reset_edge >= 0 && next_edge == core_reset_edge + 10)
      smp_first = 1'b1;

    if (next_edge == ready_pulse_edge)
      sym_ready = 1'b1;
    else if (ready_hold)
      sym_ready = 1'b0;
    else if (ready_mode == READY_STALLS && !waiting_block_first() && $urandom_range(7) == 0) begin
      sym_ready = 1'b0;
      stalls++;
    end else
      sym_ready = 1'b1;
  end

  // channel model for the closed loop
  localparam int PILOT_AMPLITUDE = 32;
  localparam int DATA_AMPLITUDE = 32;
  localparam int ECHO_DELAY = 48;

  int pilot_chip [256];
  int data_chip [256];
  int path_delay [4][2];
  int path_gain_i [4][2];
  int path_gain_q [4][2];
  int phase [4];
  int phase_aligned [4];
  bit [1:0] channel_symbol [8192];

  function automatic void code_chips(input int seed, input int length, input int tap, output int chips [256]);
    int state;
    state = seed;
    for (int n = 0; n < 256; n++) begin
      chips[n] = (state & 1) ? -1 : 1;
      state = (state >> 1) | ((((state >> 0) ^ (state >> tap)) & 1) << (length - 1));
    end
  endfunction

  function automatic int floor_divide(int value, int divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic logic [7:0] clip(longint value);
    longint rounded;
    rounded = (value + 2048) >>> 12;
    if (rounded > 127)
      return 8'd127;
    if (rounded < -128)
      return 8'h80;
    return 8'(rounded);
  endfunction

  // sample at 8s + phase sixteenths, triangular chip pulse
  function automatic logic [63:0] channel_word(longint index);
    logic [63:0] word;
    longint sum_i;
    longint sum_q;
    int offset;
    int chip;
    int weight;
    int sent_i;
    int sent_q;
    int symbol;
    for (int b = 0; b < 4; b++) begin
      sum_i = 0;
      sum_q = 0;
      for (int p = 0; p < 2; p++) begin
        offset = 8 * int'(index) + phase[b] - path_delay[b][p];
        for (int n = floor_divide(offset, 16); n <= floor_divide(offset, 16) + 1; n++) begin
          weight = 16 - (offset - 16 * n >= 0 ? offset - 16 * n : 16 * n - offset);
          if (weight > 0 && n >= 0) begin
            chip = n % 256;
            symbol = (n / spreading[0]) % 8192;
            sent_i = PILOT_AMPLITUDE * pilot_chip[chip] + DATA_AMPLITUDE * data_chip[chip] * (channel_symbol[symbol][1] ? -1 : 1);
            sent_q = DATA_AMPLITUDE * data_chip[chip] * (channel_symbol[symbol][0] ? -1 : 1);
            sum_i += longint'(path_gain_i[b][p] * sent_i - path_gain_q[b][p] * sent_q) * weight;
            sum_q += longint'(path_gain_i[b][p] * sent_q + path_gain_q[b][p] * sent_i) * weight;
          end
        end
      end
      word[63 - 16 * b -: 8] = clip(sum_i);
      word[55 - 16 * b -: 8] = clip(sum_q);
    end
    return word;
  endfunction

  // gains in 1/256, echo three chips after the main path
  task automatic channel_setup(input int reference, input int start [4]);
    int gain [4][4] = '{'{256, 0, 96, 80}, '{0, 256, -80, 96}, '{181, 181, 60, -100}, '{-181, 181, -100, -60}};
    code_chips(9'h1FF, 9, 4, pilot_chip);
    code_chips(11'h7FF, 11, 2, data_chip);
    for (int b = 0; b < 4; b++) begin
      path_delay[b][0] = 8 * reference + start[b];
      path_delay[b][1] = 8 * reference + start[b] + ECHO_DELAY;
      path_gain_i[b][0] = gain[b][0];
      path_gain_q[b][0] = gain[b][1];
      path_gain_i[b][1] = gain[b][2];
      path_gain_q[b][1] = gain[b][3];
      phase[b] = 0;
      phase_aligned[b] = start[b];
    end
    foreach (channel_symbol[m])
      channel_symbol[m] = 2'($urandom);
  endtask
