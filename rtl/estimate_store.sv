module estimate_store
  import rake_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           restart,
  input  logic [4:0]                     reference_tap,

  input  logic                           schedule_valid,
  input  logic                           schedule_write,
  input  logic                           schedule_smoothed,
  input  logic [4:0]                     schedule_tap,
  input  logic [2:0]                     schedule_lane,
  input  logic [1:0]                     schedule_slot,
  input  logic                           schedule_first,
  input  logic                           schedule_last,
  input  logic                           schedule_current,

  input  logic [LANES-1:0]               raw_update,
  input  logic [LANES-1:0][RAW_BITS-1:0] raw_update_i,
  input  logic [LANES-1:0][RAW_BITS-1:0] raw_update_q,
  input  logic                           sum_update,
  input  logic [LANES-1:0][SUM_BITS-1:0] sum_update_i,
  input  logic [LANES-1:0][SUM_BITS-1:0] sum_update_q,
  output logic [LANES-1:0][RAW_BITS-1:0] oldest_i,
  output logic [LANES-1:0][RAW_BITS-1:0] oldest_q,
  output logic [LANES-1:0][SUM_BITS-1:0] held_sum_i,
  output logic [LANES-1:0][SUM_BITS-1:0] held_sum_q,

  input  logic                           est_req,
  input  logic [7:0]                     est_addr,
  output logic                           est_ack,
  output logic [31:0]                    est_data,

  output logic                           dll_valid,
  output logic [RAW_BITS-1:0]            dll_early_i,
  output logic [RAW_BITS-1:0]            dll_early_q,
  output logic [RAW_BITS-1:0]            dll_late_i,
  output logic [RAW_BITS-1:0]            dll_late_q
);

  // clear of all 256 words while the restart is high
  logic       clear_active;
  logic       clear_done;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
      clear_done <= 1'b0;
    end else if (!restart) begin
      clear_address <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255)
        clear_done <= 1'b1;
    end
  end

  assign clear_active = restart && !clear_done;

  // readback request
  logic       request;
  logic [7:0] request_address;
  logic       readback_busy;
  logic       readback_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_address <= 8'd0;
    end else begin
      request <= est_req;
      request_address <= est_addr;
    end
  end

  assign readback_pending = request && !est_ack && !readback_busy;

  // write data of the schedule
  logic [RAW_BITS-1:0] selected_raw_i;
  logic [RAW_BITS-1:0] selected_raw_q;
  logic [SUM_BITS-1:0] selected_sum_i;
  logic [SUM_BITS-1:0] selected_sum_q;
  logic [RAW_BITS-1:0] smoothed_i;
  logic [RAW_BITS-1:0] smoothed_q;
  logic [31:0]         schedule_word;
  logic [7:0]          schedule_address;

  // the schedule writes a tap while it is at position 0 of its lane
  logic [RAW_BITS * LANES - 1:0] head_raw_i;
  logic [RAW_BITS * LANES - 1:0] head_raw_q;
  logic [SUM_BITS * LANES - 1:0] head_sum_i;
  logic [SUM_BITS * LANES - 1:0] head_sum_q;

  always_comb begin
    selected_raw_i = '0;
    selected_raw_q = '0;
    selected_sum_i = '0;
    selected_sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      selected_raw_i = selected_raw_i | (head_raw_i[RAW_BITS * l +: RAW_BITS] & {RAW_BITS{schedule_lane == 3'(l)}});
      selected_raw_q = selected_raw_q | (head_raw_q[RAW_BITS * l +: RAW_BITS] & {RAW_BITS{schedule_lane == 3'(l)}});
      selected_sum_i = selected_sum_i | (head_sum_i[SUM_BITS * l +: SUM_BITS] & {SUM_BITS{schedule_lane == 3'(l)}});
      selected_sum_q = selected_sum_q | (head_sum_q[SUM_BITS * l +: SUM_BITS] & {SUM_BITS{schedule_lane == 3'(l)}});
    end
  end

  // s = rnd(S, 2)
  assign smoothed_i = RAW_BITS'((selected_sum_i + SUM_BITS'(2)) >> 2);
  assign smoothed_q = RAW_BITS'((selected_sum_q + SUM_BITS'(2)) >> 2);

  assign schedule_word = schedule_smoothed ? {smoothed_i, smoothed_q} : {selected_raw_i, selected_raw_q};
  assign schedule_address = {schedule_write && schedule_smoothed, schedule_slot, schedule_tap};

  // fixed priority, clear first, then the schedule, then readback
  logic        grant_schedule;
  logic        grant_readback;
  logic        command_enable;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  assign grant_schedule = !clear_active && schedule_valid;
  assign grant_readback = !clear_active && !schedule_valid && readback_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_enable <= clear_active || grant_schedule || grant_readback;
      command_write <= clear_active || (grant_schedule && schedule_write);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      command_address <= clear_address;
      command_data <= 32'd0;
    end else if (schedule_valid) begin
      command_address <= schedule_address;
      command_data <= schedule_word;
    end else begin
      command_address <= request_address;
    end
  end

  logic [31:0] read_data;

  sram_256x32 u_est (
    .clk    (clk),
    .enable (command_enable),
    .write  (command_write),
    .addr   (command_address),
    .wdata  (command_data),
    .rdata  (read_data)
  );

  // read tags, in step with the command and the macro read
  logic       issued_readback;
  logic       issued_prep;
  logic [2:0] issued_lane;
  logic       issued_first;
  logic       issued_last;
  logic       issued_current;
  logic       returning_readback;
  logic       returning_prep;
  logic [2:0] returning_lane;
  logic       returning_first;
  logic       returning_last;
  logic       returning_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_readback <= 1'b0;
      issued_prep <= 1'b0;
      returning_readback <= 1'b0;
      returning_prep <= 1'b0;
      readback_busy <= 1'b0;
      est_ack <= 1'b0;
    end else begin
      issued_readback <= grant_readback;
      issued_prep <= grant_schedule && !schedule_write;
      returning_readback <= issued_readback;
      returning_prep <= issued_prep;
      if (grant_readback)
        readback_busy <= 1'b1;
      else if (returning_readback)
        readback_busy <= 1'b0;
      if (returning_readback)
        est_ack <= 1'b1;
      else if (!request)
        est_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    issued_lane <= schedule_lane;
    issued_first <= schedule_first;
    issued_last <= schedule_last;
    issued_current <= schedule_current;
    returning_lane <= issued_lane;
    returning_first <= issued_first;
    returning_last <= issued_last;
    returning_current <= issued_current;
  end

  // readback word, held while est_ack is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      est_data <= 32'd0;
    else if (returning_readback)
      est_data <= read_data;
  end

  // sum of the four raw words of a tap
  logic                prep_valid;
  logic [2:0]          prep_lane;
  logic                prep_first;
  logic                prep_last;
  logic                prep_current;
  logic [31:0]         prep_word;
  logic [SUM_BITS-1:0] prep_sum_i;
  logic [SUM_BITS-1:0] prep_sum_q;
  logic [SUM_BITS-1:0] prep_next_i;
  logic [SUM_BITS-1:0] prep_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prep_valid <= 1'b0;
    else
      prep_valid <= returning_prep && !restart;
  end

  always_ff @(posedge clk) begin
    prep_word <= read_data;
    prep_lane <= returning_lane;
    prep_first <= returning_first;
    prep_last <= returning_last;
    prep_current <= returning_current;
  end

  assign prep_next_i = (prep_first ? SUM_BITS'(0) : prep_sum_i) + SUM_BITS'($signed(prep_word[31:16]));
  assign prep_next_q = (prep_first ? SUM_BITS'(0) : prep_sum_q) + SUM_BITS'($signed(prep_word[15:0]));

  always_ff @(posedge clk) begin
    if (prep_valid) begin
      prep_sum_i <= prep_next_i;
      prep_sum_q <= prep_next_q;
    end
  end

  // history rings in step with the weight rings: r_k-4 and S_k-1 during a block, r_k and S_k
  // once it has ended. The stepped tap is at position 0 and the finishing one at position 1,
  // and the prep writes a tap as it leaves position 0.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0][RAW_BITS-1:0] raw_i;
    logic [3:0][RAW_BITS-1:0] raw_q;
    logic [3:0][SUM_BITS-1:0] sum_i;
    logic [3:0][SUM_BITS-1:0] sum_q;
    logic                     prep_here;

    assign prep_here = prep_valid && prep_lane == 3'(l);

    always_ff @(posedge clk) begin
      raw_i[3] <= (prep_here && prep_current) ? prep_word[31:16] : raw_i[0];
      raw_q[3] <= (prep_here && prep_current) ? prep_word[15:0] : raw_q[0];
      raw_i[2:1] <= raw_i[3:2];
      raw_q[2:1] <= raw_q[3:2];
      raw_i[0] <= raw_update[l] ? raw_update_i[l] : raw_i[1];
      raw_q[0] <= raw_update[l] ? raw_update_q[l] : raw_q[1];
    end

    always_ff @(posedge clk) begin
      if (sum_update) begin
        sum_i[3] <= sum_update_i[l];
        sum_q[3] <= sum_update_q[l];
      end else if (prep_here && prep_last) begin
        sum_i[3] <= prep_next_i;
        sum_q[3] <= prep_next_q;
      end else begin
        sum_i[3] <= sum_i[0];
        sum_q[3] <= sum_q[0];
      end
      sum_i[2:0] <= sum_i[3:1];
      sum_q[2:0] <= sum_q[3:1];
    end

    assign oldest_i[l] = raw_i[1];
    assign oldest_q[l] = raw_q[1];
    assign held_sum_i[l] = sum_i[0];
    assign held_sum_q[l] = sum_q[0];
    assign head_raw_i[RAW_BITS * l +: RAW_BITS] = raw_i[0];
    assign head_raw_q[RAW_BITS * l +: RAW_BITS] = raw_q[0];
    assign head_sum_i[SUM_BITS * l +: SUM_BITS] = sum_i[0];
    assign head_sum_q[SUM_BITS * l +: SUM_BITS] = sum_q[0];
  end

  // early and late estimates of the delay-lock loop, taken from the smoothed writes
  logic smoothed_write;

  assign smoothed_write = grant_schedule && schedule_write && schedule_smoothed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dll_valid <= 1'b0;
      dll_early_i <= '0;
      dll_early_q <= '0;
      dll_late_i <= '0;
      dll_late_q <= '0;
    end else if (restart) begin
      dll_valid <= 1'b0;
      dll_early_i <= '0;
      dll_early_q <= '0;
      dll_late_i <= '0;
      dll_late_q <= '0;
    end else begin
      dll_valid <= smoothed_write && schedule_tap == reference_tap + 5'd1;
      if (smoothed_write && schedule_tap == reference_tap - 5'd1) begin
        dll_early_i <= smoothed_i;
        dll_early_q <= smoothed_q;
      end
      if (smoothed_write && schedule_tap == reference_tap + 5'd1) begin
        dll_late_i <= smoothed_i;
        dll_late_q <= smoothed_q;
      end
    end
  end

  // the schedule never overlaps the history updates of a finishing block
  always @(posedge clk) begin
    if (rst_n && prep_valid)
      assert (raw_update == '0 && !sum_update)
        else $error("estimate prep overlaps a history update");
  end

endmodule
