Interface
=========

Top ports
---------

Port timing in the functional mode counts from the mean clock arrival at the
registers that serve the port. The clock latency from ``clk_core`` to that
mean is given for each corner in the hand-off timing views, so that the
modem top can place its own clock edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - timing
     - function
   * - ``clk_core``
     - in
     - 1
     - west
     - 7.5 ns
     - core clock, four cycles per chip
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous assert
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - west
     - 3.0 ns input delay
     - a sample of every branch is present
   * - ``smp_first``
     - in
     - 1
     - west
     - 3.0 ns
     - first sample of a block, with ``smp_valid``
   * - ``smp_carrier``
     - in
     - 1
     - west
     - 3.0 ns
     - carrier present (level)
   * - ``smp_b0_i`` ... ``smp_b3_q``
     - in
     - 8 each
     - west
     - 3.0 ns
     - samples of branches 0 to 3 (A1, A2, B1, B2), I and Q
   * - ``phs_valid``
     - out
     - 1
     - west
     - 3.4 ns output delay
     - phase steps present, one cycle per live block
   * - ``phs_b0_step`` ... ``phs_b3_step``
     - out
     - 2 each
     - west
     - 3.4 ns
     - 01 advance, 10 retard, 00 none, by 1/16 chip
   * - ``sym_data``
     - out
     - 16
     - east
     - 3.4 ns
     - soft symbol, I in 15:8, Q in 7:0
   * - ``sym_valid``
     - out
     - 1
     - east
     - 3.4 ns
     - symbol present
   * - ``sym_ready``
     - in
     - 1
     - east
     - 3.4 ns input delay
     - sink takes the symbol
   * - ``ring_clk``
     - in
     - 1
     - north
     - 40 ns, asynchronous
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous assert
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - north
     - half the ring period
     - serial frames in
   * - ``ring_out``
     - out
     - 1
     - north
     - half the ring period
     - serial frames out, two cycles behind ``ring_in``
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - opens clock gates, bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - shift control
     - scan shift
   * - ``scan_in``
     - in
     - 20
     - south
     - half the shift period
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - south
     - half the shift period
     - chain outputs

Inputs are driven by ``sg13g2_buf_2`` (clocks by ``sg13g2_buf_8``), and outputs
see 20 fF. In shift mode both clocks run at 50 ns.

What is seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

* Samples are taken on every cycle with ``smp_valid`` high. The front end keeps
  the cadence of one sample every second cycle and ``smp_first`` every 1024
  cycles while ``smp_carrier`` is high. Samples with ``smp_valid`` or
  ``smp_carrier`` low count as zero.
* A block is decoded if its ``smp_first`` comes at least 300 cycles after
  ``smp_carrier`` rises, or after ``rst_n`` is released with the carrier
  present, and never if it comes fewer than 280 cycles after; between the two
  either can happen.
* Soft symbols of live block k leave in order, 256/SF of them, after about one
  block and 17 cycles. The first symbol's transfer with an empty FIFO and
  ``sym_ready`` high comes 1041 cycles after the newest sample of its last chip
  is captured, and never later than 1043.
* ``phs_valid`` pulses once per live block while the delay-lock loop is
  enabled, after the last window of that block and at most 64 cycles after
  the estimate SRAM schedule that follows it ends. The step codes are 00 in
  every cycle without ``phs_valid``.
* While ``rst_n`` is low, ``sym_valid`` and ``phs_valid`` are low. While
  ``ring_rst_n`` is low, ``ring_out`` is low.

Partition ports
---------------

All partition ports are on the spine-facing edge. Every output leaves a
register and every input enters one, except ``ctl_enable``, which ends at the
partition's clock gate, and the reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, gated inside at ``u_branch_gate``
   * - ``rst_n``
     - in
     - 1
     - reset, released synchronously by the top
   * - ``smp_valid``, ``smp_first``
     - in
     - 1 each
     - sample strobe and block start (accepted blocks only)
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - sample, zero when not valid
   * - ``ctl_enable``
     - in
     - 1
     - clock gate enable
   * - ``ctl_restart``
     - in
     - 1
     - restart: clear the estimate SRAM, weights and correlator
   * - ``ctl_pilot``
     - in
     - 1
     - pilot chip p(m), held for the four cycles of chip m, starting with the
       cycle in which x(2m) is on ``smp_i``/``smp_q``
   * - ``ctl_ref_tap``
     - in
     - 5
     - reference tap of the delay-lock loop
   * - ``ctl_weight_shift``
     - in
     - 3
     - weight scaling
   * - ``ctl_sum_shift``
     - in
     - 4
     - partial-sum scaling
   * - ``est_req``, ``est_addr``
     - in
     - 1, 8
     - estimate readback request and word address (four-phase)
   * - ``est_ack``, ``est_data``
     - out
     - 1, 32
     - acknowledge and the word read, held while ``est_ack`` is high
   * - ``psum_valid``, ``psum_first``
     - out
     - 1 each
     - a combined chip, and chip 0 of a delayed block
   * - ``psum_i``, ``psum_q``
     - out
     - 16 each
     - partial sum
   * - ``dll_valid``
     - out
     - 1
     - early and late estimates present, one cycle per live block
   * - ``dll_early_i`` ... ``dll_late_q``
     - out
     - 16 each
     - s_c-1 and s_c+1 of the latest live block
   * - ``sts_saturated``
     - out
     - 1
     - one-cycle pulse when a partial sum is clipped
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

``psum_valid`` is high for one cycle per chip (at phase 2 of the branch count)
while a delayed block plays. The four partitions receive the same sample
timing, so their partial sums arrive at the top in the same cycle.

Registers
---------

Addresses are ring addresses with the node field removed (ring address
0x1000 + offset). All registers are 32 bits; unused bits read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x5241_0001 + TAPS << 8
     - 31:16 0x5241, 15:8 ``TAPS``, 7:0 revision 1
   * - 0x001
     - ``SPREAD``
     - read/write
     - 0
     - 1:0 ``sf_code`` (SF = 8 << ``sf_code``)
   * - 0x002
     - ``SCALE``
     - read/write
     - 0x0000_0B34
     - 2:0 ``weight_shift``, 7:4 ``sum_shift``, 11:8 ``sym_shift``
   * - 0x003
     - ``REF_TAP``
     - read/write
     - ``TAPS``/2
     - 4:0 ``ref_tap``
   * - 0x004
     - ``PILOT_SEED``
     - read/write
     - 0x1FF
     - 8:0 seed of the pilot code
   * - 0x005
     - ``DATA_SEED``
     - read/write
     - 0x7FF
     - 10:0 seed of the data code
   * - 0x006
     - ``DLL_CONFIG``
     - read/write
     - 0x0000_4100
     - 0 ``enable``, 8:4 ``err_shift``, 15:12 ``ki_shift``
   * - 0x007
     - ``DLL_THRESHOLD``
     - read/write
     - 0x0000_0100
     - 15:0 ``threshold`` (unsigned)
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear bits 4:0
     - 0
     - 0 symbol overflow (sticky), 4:1 saturation in branch 0 to 3 (sticky),
       8 carrier present, 9 gates open, 10 restart running
   * - 0x009
     - ``SYMBOL_COUNT``
     - read/write
     - 0
     - 31:0 symbols written into the FIFO, wrapping
   * - 0x800 to 0xBFF
     - ``ESTIMATE``
     - read
     - (SRAM)
     - word ``offset[7:0]`` of the estimate SRAM of branch ``offset[9:8]``

A read of any other offset answers with the error status and data zero. A write
to a read-only or unused offset is accepted and has no effect.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring clears a ``STATUS`` flag as the core sets it
     - the flag stays set
   * - ring writes ``SYMBOL_COUNT`` as a symbol is counted
     - the written value stands; that count is lost
   * - ring writes a setting while the datapath uses it
     - each formula takes one value of it, old or new
   * - ring readback and the branch's own use of its estimate SRAM
     - the branch's schedule and clearing go first; the readback waits for a
       free cycle of the estimate SRAM, which comes within 64 cycles outside
       a restart
   * - ping-pong write and read slots
     - both at phase 3, on different SRAMs; they never meet
   * - symbol arrives with the FIFO full
     - the new symbol is dropped and the overflow flag set, also when the FIFO
       gives a symbol away in the same cycle
   * - ring frame while the bridge is busy
     - answered busy; the frame has no effect
   * - ring frame during a core reset
     - answered error
   * - read result waiting when a core reset comes
     - kept; frames of its address during the reset answer error and leave it,
       and the next read frame of its address after the reset answers ok with
       it (the word as it was at the read), or error if the read had failed
   * - bridge transfer overlapped by a core reset
     - ends with the error status
