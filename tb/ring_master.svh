  // ring history
  localparam int RING_HISTORY = 1024;
  localparam int RETRIES = 8;

  longint ring_cycle = 0;
  longint ring_recorded = 0;
  logic ring_in_sampled [RING_HISTORY];
  bit ring_in_forwarded [RING_HISTORY];
  logic ring_out_seen [RING_HISTORY];
  bit ring_in_checked = 1'b1;
  bit ring_armed = 1'b0;
  realtime ring_fall_time = 0.0;
  int ring_frames = 0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_in_sampled[ring_cycle % RING_HISTORY] = ring_in;
    ring_in_forwarded[ring_cycle % RING_HISTORY] = ring_in_checked && ring_rst_n;
  end

  // a bit taken from ring_in at one rising edge is driven on ring_out at the next, so that
  // ring_out taken at a rising edge equals ring_in taken two edges earlier
  always @(negedge ring_clk) begin
    ring_fall_time = $realtime;
    #5;
    ring_out_seen[ring_cycle % RING_HISTORY] = ring_out;
    ring_recorded = ring_cycle;
    if (ring_armed) begin
      if (!ring_rst_n) begin
        if (ring_out !== 1'b0)
          fail("ring_out is not low during the ring reset");
      end else if (ring_cycle > 1 && ring_in_forwarded[(ring_cycle - 1) % RING_HISTORY]) begin
        if (ring_out !== ring_in_sampled[(ring_cycle - 1) % RING_HISTORY]) begin
          fail($sformatf("ring_out is %b after ring edge %0d, ring_in taken at edge %0d was %b", ring_out, ring_cycle,
                         ring_cycle - 1, ring_in_sampled[(ring_cycle - 1) % RING_HISTORY]));
        end
      end
    end
  end

  // frames
  function automatic bit node_address(logic [15:0] address);
    return address[15:12] == 4'h1;
  endfunction

  // the line stays low until the domain has left reset at the second rising edge after the release
  task automatic ring_reset_pulse(input int cycles);
    ring_in = 1'b0;
    ring_in_checked = 1'b1;
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // with at_once set and ring_clk low, the start bit is driven at once instead of on the next
  // falling edge, so that the first rising edge after a core reset ends takes it. a reset at
  // bit reset_at returns on the falling edge after which the next frame may start.
  task automatic ring_send(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output longint first, input bit at_once = 1'b0, input int reset_at = -1);
    logic [51:0] bits;
    bit addressed;
    bits = {1'b1, write, address, data, 2'b00};
    addressed = node_address(address);
    first = -1;
    for (int i = 0; i <= 52; i++) begin
      if (i > 0 || !at_once || ring_clk || $realtime - ring_fall_time > 19.9)
        @(negedge ring_clk);
      if (i == reset_at) begin
        ring_reset_pulse(3);
        @(negedge ring_clk);
        return;
      end
      if (i == 0)
        first = ring_cycle + 1;
      ring_in = i < 52 ? bits[51 - i] : 1'b0;
      ring_in_checked = i < 52 ? !(addressed && i >= 18) : 1'b1;
    end
    ring_frames++;
  endtask

  task automatic ring_collect(input longint first, input bit addressed, input logic [15:0] address,
                              input logic [31:0] data, output logic [1:0] status, output logic [31:0] read_data);
    logic [51:0] bits;
    while (ring_recorded < first + 52) begin
      @(negedge ring_clk);
      #6;
    end
    for (int i = 0; i < 52; i++)
      bits[51 - i] = ring_out_seen[(first + 1 + i) % RING_HISTORY];
    status = bits[1:0];
    read_data = bits[33:2];
    if (bits[51] !== 1'b1)
      fail($sformatf("frame to %h came back without its start bit", address));
    if (!addressed && (status !== NO_ANSWER || read_data !== data))
      fail($sformatf("frame to %h of another node was changed: status %b, data %h", address, status, read_data));
  endtask

  // after an unanswered frame the line stays low for more than a frame, so that a node that took
  // a bit inside it for a start bit is back between frames before the next check
  task automatic ring_settle();
    ring_in = 1'b0;
    ring_in_checked = 1'b1;
    repeat (64) @(negedge ring_clk);
  endtask

  task automatic ring_frame(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] read_data);
    longint first;
    ring_send(write, address, data, first);
    ring_collect(first, node_address(address), address, data, status, read_data);
  endtask

  // accesses with retry on busy
  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] status);
    logic [31:0] returned;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      ring_frame(1'b1, address, data, status, returned);
      if (status !== BUSY)
        return;
    end
    fail($sformatf("write to %h still busy after %0d frames", address, RETRIES));
  endtask

  // a fresh read must answer busy on its first frame. reads after a reset may find a result
  // already waiting, so those pass fresh = 0
  task automatic ring_read(input logic [15:0] address, output logic [1:0] status, output logic [31:0] data,
                           input bit fresh = 1'b1);
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      ring_frame(1'b0, address, 32'h0, status, data);
      if (status === BUSY) begin
        if (data !== 32'h0)
          fail($sformatf("busy answer to a read of %h carries data %h", address, data));
        continue;
      end
      if (fresh && attempt == 0 && status === OK)
        fail($sformatf("first read frame of %h answered ok instead of busy", address));
      return;
    end
    fail($sformatf("read of %h still busy after %0d frames", address, RETRIES));
  endtask

  // registers
  task automatic register_write(input logic [11:0] offset, input logic [31:0] value);
    logic [1:0] status;
    ring_write(16'h1000 | 16'(offset), value, status);
    if (status !== OK)
      fail($sformatf("write of %h to offset %h answered %b", value, offset, status));
  endtask

  task automatic register_read(input logic [11:0] offset, output logic [31:0] value);
    logic [1:0] status;
    ring_read(16'h1000 | 16'(offset), status, value);
    if (status !== OK)
      fail($sformatf("read of offset %h answered %b", offset, status));
  endtask

  task automatic register_expect(input logic [11:0] offset, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    register_read(offset, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: offset %h reads %h, expected %h under mask %h", what, offset, value, expected, mask));
    register_checks++;
  endtask

  task automatic estimate_read(input int branch, input int word, output logic [1:0] status, output logic [31:0] value);
    ring_read(16'h1800 | 16'(branch << 8) | 16'(word), status, value);
  endtask
