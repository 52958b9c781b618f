Goulburn-RAKE specification
===========================

Goulburn-RAKE is the rake receiver of a troposcatter modem. It combines four
diversity branches (antennas A and B, each on frequencies 1 and 2). Each branch
is a tapped delay line over 8-bit complex samples at two samples per chip,
weighted by channel estimates taken from a pilot code. The four branch partial
sums are added, despread with the data code and sent out as 16-bit soft
symbols. The block also closes a delay-lock loop that steers the front end's
sampling phase of each branch.

The block is built on IHP SG13G2 for an end-of-life grade: slow corner 1.08 V,
125 C, with 5% on-chip variation and a further 6% aging derate on every cell
delay. ``clk_core`` runs at 133.33 MHz (7.5 ns), four cycles per chip.

There are two levels. ``rake_branch`` is a hardened partition with three
SRAMs, placed four times. ``rake_top`` holds the sample distribution, the
adder, the despreader, the codes, the delay-lock loop, the register ring and
the idle control. Ports and registers are listed in :doc:`interface`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TAPS``
     - 12 (12, 16, 20 or 24 accepted)
     - taps per branch, each half a chip apart
   * - ``LANES``
     - ``TAPS``/4
     - multiply-accumulate lanes per branch
   * - block
     - 256 chips, 512 samples, 1024 cycles
     - unit of estimation and of code restart
   * - SF
     - 8, 16, 32 or 64 chips
     - spreading factor of the data code

``TAPS`` is set in ``rtl/rake_pkg.sv``. Its value is chosen from the cell count
of the first synthesis (see :doc:`floorplan`).

The plan estimated about 17,000 placed cells for each partition and 13,000
for the top's own logic, about 81,000 in all with 12 SRAM macros. At
``TAPS`` = 12 the placed size is larger:

.. list-table::
   :header-rows: 1

   * - level
     - placed standard cells
     - of which antenna diodes and spares
     - SRAM macros
   * - ``rake_branch``, each of four
     - 31,592
     - 539 and 385
     - 3
   * - ``rake_top``, own cells
     - 14,315
     - 898 and 163
     - none
   * - total
     - 140,683
     - 3,054 and 1,703
     - 12

Fill and decap cells are left out (``make cell-count`` on the release 1.6
build, runs/release_1_6.rst). The partition exceeds the plan because every
flop of the kit has a reset pin, so each flop without a reset ties it with
a cell of its own, because scan replaces every flop by a larger scan flop,
and because fanout buffering is added by repair after placement
(runs/synth_first.rst). Synthesis of releases 1.3 to 1.6 gives 23,197 cells at 12
taps before ties and buffers.

Number formats
--------------

All values are two's complement. A right shift by *s* with rounding is written
``rnd(v, s)`` and means ``(v + 2^(s-1)) >>> s`` for *s* > 0 and ``v`` for
*s* = 0, with an arithmetic shift (towards minus infinity). ``sat_n(v)``
clips ``v`` to the range of an *n*-bit signed number.

A code bit *b* stands for the value +1 when *b* = 0 and -1 when *b* = 1.

Timing of the data
------------------

Samples
~~~~~~~

The front end presents one complex sample of each branch on every second
cycle, with ``smp_valid`` high, two samples per chip. ``smp_first`` is high
with the first sample of each block. Blocks follow each other without gaps
while the carrier is present, so ``smp_first`` comes every 1024 cycles.

The sample stream of a branch is written x(i). It counts from the first sample
of a block and runs on into the following blocks. A sample whose
``smp_valid`` or ``smp_carrier`` is low is taken as zero.

Windows
~~~~~~~

Tap j has a delay of j half-chips. For chip n (0 to 255) of a block, the
correlator and the combiner both use the window x(2n) to x(2n+TAPS-1), counted
from that block's first sample. The window of chip n is complete when
x(2n+TAPS-1) has arrived, 2(TAPS-1) cycles after x(2n). The last window of a
block therefore reaches TAPS-2 samples into the next block (26 cycles into it
at 16 taps, 42 at 24, 18 at the chosen 12).

Codes
~~~~~

Both codes restart at every block. Each is the low bit of a Fibonacci shift
register that is loaded with its seed at chip 0 and shifted once per chip.

.. list-table::
   :header-rows: 1

   * - code
     - register
     - chip value
     - next state
     - loaded at
   * - pilot p(n)
     - 9 bits, ``PILOT_SEED``
     - ``s[0]``
     - ``{s[0]^s[4], s[8:1]}``
     - chip 0 of every live block
   * - data d(n)
     - 11 bits, ``DATA_SEED``
     - ``s[0]``
     - ``{s[0]^s[2], s[10:1]}``
     - chip 0 of every delayed block

Both registers are of maximal length (periods 511 and 2047), so a code never
repeats within a block. A code that is longer than a block is not supported.

Live and delayed blocks
~~~~~~~~~~~~~~~~~~~~~~~

A block is live when its ``smp_first`` is accepted (see `Carrier, restart and
idle`_). The branch estimates the channel over each live block k while it
writes the block into one of its ping-pong SRAMs. During the next 1024 cycles
it reads block k back from that SRAM and combines it with the estimates of
block k. This second pass is the delayed block k. The delayed block of every
live block is played, even when the next block is not live; its last windows
then see the zero samples that were written in place of the missing ones.

Function
--------

Estimates
~~~~~~~~~

The raw estimate of tap j for live block k is

   r_j,k = sat_16( sum over n = 0 .. 255 of p(n) x(2n+j) )

separately for I and Q. The branch keeps the raw estimates of the last four
blocks. From them it forms the exact 18-bit sum

   S_j,k = r_j,k + r_j,k-1 + r_j,k-2 + r_j,k-3

and the stored smoothed estimate s_j,k = rnd(S_j,k, 2), which fits 16 bits.
Raw estimates of blocks before the first live block after a restart are zero.
s_j,k is a rounded copy, used for readback and the delay-lock loop only. The
weights use S exactly.

Weights
~~~~~~~

Each tap has a complex weight accumulator A_j of 26 bits per component, in
units of 1/1024 of an estimate. For chip n of delayed block k

   A_j(n) = 256 S_j,k-1 + (n+1) D_j,k,   with D_j,k = r_j,k - r_j,k-4

so that A_j(n) = 1024 w_j(n) with w_j(n) = s_k-1 + (n+1)(s_k - s_k-1)/256 in
exact arithmetic. The weight reaches 256 S_j,k = 1024 (S_j,k/4) on chip 255,
and block k's own estimate enters on its first chip. The hardware loads
256 S_j,k-1 + D_j,k at chip 0 and adds D_j,k at every later chip, so an upset
accumulator is restored at the next block. The RTL asserts that
A_j(255) = 256 S_j,k.

The lanes take the 12-bit weight

   v_j(n) = sat_12( rnd(A_j(n), 10 + ``weight_shift``) )

for I and Q, with ``weight_shift`` from 0 to 7.

Combining
~~~~~~~~~

Combined chip n of delayed block k is

   y(n) = sum over j of conj(v_j(n)) x(2n+j)

computed exactly: y_I = sum (v_I x_I + v_Q x_Q), y_Q = sum (v_I x_Q - v_Q x_I).
The partition sends the partial sum

   psum(n) = sat_16( rnd(y(n), ``sum_shift``) )

for I and Q, with ``sum_shift`` from 0 to 15. ``sts_saturated`` pulses for one
cycle when either component of a partial sum is clipped.

Despreading
~~~~~~~~~~~

The top adds the four partial sums of each chip, z(n) = psum_0(n) + psum_1(n)
+ psum_2(n) + psum_3(n), in 18 bits. Soft symbol m of a delayed block covers
chips m SF to m SF + SF - 1:

   acc(m) = sum over those chips of d(n) z(n)
   sym(m) = sat_8( rnd(acc(m), ``sym_shift``) )

for I and Q, with ``sym_shift`` from 0 to 15. ``sym_data`` carries I in bits
15 to 8 and Q in bits 7 to 0. A delayed block gives 256/SF symbols, in order.

Delay-lock loop
~~~~~~~~~~~~~~~

For every live block each branch reports the smoothed estimates of the taps
on either side of the reference tap c: E = s_c-1,k (early) and L = s_c+1,k
(late). c is ``ref_tap``, clipped to the range 1 to TAPS-2. For each branch
the top computes, once per live block,

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - discriminator
     - e = E_I^2 + E_Q^2 - L_I^2 - L_Q^2 (34 bits)
   * - scaled error
     - e_s = sat_16(e >>> ``err_shift``)
   * - integrator
     - I_b = sat_24(I_b + e_s)
   * - filter output
     - u = e_s + (I_b >>> ``ki_shift``)
   * - phase step
     - 01 (advance) if u > ``threshold``, 10 (retard) if u < -``threshold``, else 00

The integrator uses its value from before the update in no other term: u is
formed from the updated I_b. Integrators are cleared by a restart and held at
zero while the loop is disabled. The top then pulses ``phs_valid`` for one
cycle with the four step codes, which are 00 in every other cycle. An advance moves the front end's sampling
instant 1/16 chip earlier, so a path moves to a later tap. With the loop
disabled, ``phs_valid`` stays low.

Carrier, restart and idle
-------------------------

The top runs one state machine in ``idle_control``.

.. list-table::
   :header-rows: 1

   * - state
     - clocks
     - leaves when
   * - idle
     - root and partition gates closed
     - the registered carrier is high
   * - start
     - gates open, ``ctl_restart`` high for the first 264 cycles
     - 288 cycles have passed
   * - run
     - gates open
     - the registered carrier is low
   * - drain
     - gates open
     - the pipeline is empty (see below)

After a core reset the state is idle, so a core reset with the carrier present
is followed by a restart. During a restart each branch clears all 256 words
of its estimate SRAM, its weight accumulators, its correlator and its
delay-lock outputs, and the top clears the integrators.

A ``smp_first`` is accepted, and its block is live, only in the run state and
while the carrier is present. The front end must raise ``smp_carrier`` at
least 300 cycles before the first ``smp_first`` that it wants decoded. A
``smp_first`` that arrives fewer than 280 cycles after the carrier rises, or
after a core reset ends, is never accepted, and the samples around it enter
neither estimates nor output. This also covers a carrier that rises together
with ``smp_first``: that block is lost, and the next one is the first live
block.

When the carrier falls, the live block in progress continues with zero
samples and is played as a delayed block. No later block is live. The drain
state ends when all of the following hold: 2112 cycles have passed since the
last accepted ``smp_first``, the despreader and the path into the symbol FIFO
are empty, the delay-lock loop is idle with ``phs_valid`` low, and no estimate
readback is pending. Without an accepted ``smp_first`` since the carrier rose,
the first condition holds at once. The root gate closes, and ``STATUS`` bit 9
falls, at most two cycles after all four hold. The carrier must stay low for
at least 2400 cycles; a carrier that returns during the drain is acted on
when the drain ends.

The symbol FIFO, its link and the register file are always on, so symbols
that wait in the FIFO leave after the gates have closed.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect of that reset alone
   * - ``rst_n``
     - ``clk_core``
     - datapath, FIFO, register file and core side of the bridge go to their
       reset values; ``sym_valid`` is low; the ring node answers every access
       with the error status until it has seen the core leave reset
   * - ``ring_rst_n``
     - ``ring_clk``
     - ring node and ring side of the bridge go to their reset values;
       ``ring_out`` is low; the core keeps running with its configuration; a
       register write that was in flight completes entirely or not at all

Both resets are asserted asynchronously and released through a synchronizer
in their own domain (``cell_reset_sync``), so a domain leaves reset at the
second rising edge of its clock after the pin rises. The reset ends there,
and the first cycle after it is the one that follows that edge. With
``test_mode`` high the synchronizer passes the pin straight through, so that
scan shift cannot reset a domain. Both reset pins are held inactive in shift
mode.

The root gate and the four partition gates are held open while the core
reset is asserted, so every register behind them sees clock edges in reset.
They close at the first rising edge after the reset ends, because the state
is then idle. Idle is not reset. The gates stay closed in idle, so the rule
does not change the idle power.

Register ring
-------------

Frames
~~~~~~

The ring is a bit-serial loop in the ``ring_clk`` domain. ``ring_in`` is
sampled and ``ring_out`` is driven on the rising edge of ``ring_clk``. The
node forwards every bit to ``ring_out`` exactly two cycles after it arrives,
and replaces the data and status fields of read frames addressed to it and
the status field of write frames, whose data passes unchanged. The line is low
between frames. A frame may start in the cycle after bit 51 of the one before.

.. list-table::
   :header-rows: 1

   * - bits (in order sent)
     - field
     - meaning
   * - 0
     - start
     - always 1
   * - 1
     - write
     - 1 for a write, 0 for a read
   * - 2 to 17
     - address
     - 16 bits, most significant first; bits 15 to 12 select the node
   * - 18 to 49
     - data
     - 32 bits, most significant first
   * - 50 and 51
     - status
     - sent as 00; set by the addressed node, most significant first

This node answers addresses 0x1000 to 0x1FFF. It looks for a start bit only
between frames. The controller must not release ``ring_rst_n`` within a
frame, and must hold ``ring_in`` low until the ring domain has left reset (the
second rising edge of ``ring_clk`` after the release), because a node that
leaves reset in the middle of a frame would take a later bit for a start
bit. A frame may start in the first cycle after that.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 00
     - no node answered
   * - 01
     - ok: write accepted, or read data returned
   * - 10
     - error: core in reset, unmapped address, estimate readback of a stopped
       branch, or an access that overlapped a core reset
   * - 11
     - busy: repeat the same frame later

Access rules
~~~~~~~~~~~~

A write frame starts a register write if the bridge is idle and answers ok.
If the bridge is busy it answers busy and nothing is written.

A read is done in two or more frames. The first read of an address starts a
read through the bridge and answers busy with data zero. When the result is
ready, the next read frame of the same address answers ok (or error) with the
data, and the result is consumed. A read of another address while a result
waits discards that result and starts a new read if the bridge is idle.
Writes do not touch a waiting result, so a controller that writes an address
between the two frames of a read of it gets the value from before the write.

With the bridge idle, a write takes effect, and a register read samples its
register, within 64 ``clk_core`` cycles after the frame's bit 50 or bit 17.

Writes are posted: the ok status says that the write was accepted. A write
that is overlapped by a core reset after it was accepted is lost without an
error status, and the register file returns to its reset values anyway.

A frame addressed to the node is judged at its bit 17 (read) or bit 50
(write). It answers error if the node has not yet seen the core leave reset,
which it sees within 8 ring cycles after the reset ends. A core reset that the
node has seen end before then does not affect the frame.

Clock-domain bridge
~~~~~~~~~~~~~~~~~~~

``ring_bridge`` uses a four-phase request and acknowledge between the two
clocks, through two-flop synchronizers (``cell_sync``). Address, data and
write flag on the ring side, and read data and result on the core side, are
held in registers without reset that load only when a transfer starts. The
ring side raises the request only while the acknowledge is low, and after its
own reset it waits until the acknowledge is low.

If the core side sees the request fall before it has acknowledged (the ring
side was reset), it finishes the access that it has started without
acknowledging, and accepts a new request only after that. A write is
therefore done entirely or not at all, and a late acknowledge can never
complete a newer request.

A synchronized core-reset flag on the ring side ends any access that overlaps
a core reset with the error status. After its own reset, the core side waits
until the request is low before it accepts one.

Register file
-------------

The register file is in the ``clk_core`` domain on the ungated clock. Its
registers are listed in :doc:`interface`. Configuration changes take effect at
once. Each formula of the Function section is evaluated with one value of each
of its settings, from before or after the write, and a seed takes effect when
its code next loads it. The symbols of a delayed block during which ``SPREAD``
changes are undefined.

When a ring write and a core update act on one register in the same cycle:

* a sticky status flag stays set (the event wins over the clearing write), so
  no event is lost;
* ``SYMBOL_COUNT`` takes the written value, and the increment of that cycle is
  lost.

Estimate readback
~~~~~~~~~~~~~~~~~

Register addresses 0x800 to 0xBFF read word ``addr[7:0]`` of the estimate
SRAM of branch ``addr[9:8]``. The request goes to the branch over
``est_req``, ``est_addr``, ``est_ack`` and ``est_data`` (four-phase, in
``clk_core``). The branch serves it at the lowest priority of its estimate
SRAM, after clearing and its own schedule, and the word returned is the one
held at the cycle of the read. A readback while the gates are closed is
answered like an unmapped read, busy and then error with data zero, and never
reaches the partition.

Estimate SRAM layout, each word I in bits 31 to 16 and Q in bits 15 to 0:

.. list-table::
   :header-rows: 1

   * - address
     - content
   * - 32 q + j
     - r_j,k of the last live block k with k mod 4 = q
   * - 128 + 32 q + j
     - s_j,k of the same block
   * - others
     - zero after a restart; never written

k counts live blocks from 0 after each restart.

Symbol link
-----------

``sym_valid`` and ``sym_ready`` form a valid/ready link: a symbol moves at a
rising edge at which both are high. The symbol FIFO holds eight symbols.
When it is full, a new symbol is dropped and the sticky overflow flag is set.
Fullness is judged before the edge, so a symbol that arrives in the cycle in
which a full FIFO gives one away is dropped too.
``sym_valid`` is low while the core is in reset.

Pipeline and latency
--------------------

Branch schedule
~~~~~~~~~~~~~~~

The branch counts chip phases 0 to 3. Phase 0 of chip m is the edge at which
x(2m) is in the branch input register, and x(2m+1) is there at phase 2.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - chip m, phase 3
     - word m (x(2m), x(2m+1)) written to the live ping-pong SRAM and loaded
       into the newest stage of the live delay line
   * - chip m of the next block, phase 3
     - word m read from the other SRAM
   * - chip m+1 of the next block, phase 0
     - read data registered beside the SRAM, as the newest stage of the
       delayed line

The delayed line therefore runs 1025 edges behind the live line. Window n is
complete in the live line at L_n = phase 3 of chip n + TAPS/2 - 1, and in the
delayed line at D_n = L_n + 1025.

Tap j belongs to lane j mod LANES. Each lane takes its four taps in
increasing order, one per cycle, so its newest tap comes last. The operand
registers of window n load at D_n - 2, D_n - 1, D_n and D_n + 1 for the
first to fourth tap of each lane. The first three taps are older than the
newest word, and are taken from their positions before the line shifts. The
correlator takes the taps in the same order, at L_n - 2 to L_n + 1.

Estimate hazard
~~~~~~~~~~~~~~~

The last live window of block k (L_255) and the last delayed window of block
k-1 (D_255 = L_255 + 1 in the next block's count) are one edge apart. For
tap j, taken at position q (0 to 3) in its lane:

* its final correlation of block k is accumulated at L_255 - 1 + q;
* its last use of A_j for delayed block k-1 is at D_255(k-1) - 2 + q, which
  is L_255 - 1 + q;
* its use for chip 0 of delayed block k is at L_255 + 3 + q.

A_j must therefore take 256 S_j,k-1 + D_j,k at an edge after L_255 - 1 + q
and no later than L_255 + 2 + q. During the block the branch reads the four
raw estimates of each tap and keeps S_j,k-1 and r_j,k-4 beside the
correlator, so that three short steps remain:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - L_255 - 1 + q
     - final correlation of tap j registered
   * - L_255 + q
     - D_j,k = sat_16(correlation) - r_j,k-4 registered; r_j,k replaces
       r_j,k-4
   * - L_255 + 1 + q
     - low 17 bits of 256 S_j,k-1 + D_j,k loaded into A_j; S_j,k = S_j,k-1 +
       D_j,k kept
   * - L_255 + 2 + q
     - high 9 bits loaded, so A_j is complete on the last allowed edge

The RTL asserts, for every tap, that the load comes after the lane's last use
of A_j for block k-1 and before its first use for block k, and that
A_j(255) = 256 S_j,k at the end of every delayed block.

Estimate SRAM schedule
~~~~~~~~~~~~~~~~~~~~~~

After every live block, the branch gives each tap 20 cycles of the estimate
SRAM, starting at phase 0 of chip TAPS/2 + 1: the raw write of r_j,k, the
smoothed write of s_j,k and the four raw reads that prepare the next block.
Tap j has cycles 20 j to 20 j + 19 of the schedule.
The schedule ends at chip TAPS/2 + 1 + 5 TAPS (67 at the chosen 12 taps, 133 at 24),
long before the last window of the block. A readback waits at most two
cycles outside a restart, and ``est_ack`` follows ``est_req`` by four edges
when the SRAM is free. ``dll_valid`` pulses in the cycle after the smoothed
estimate of tap c+1 is written. A restart writes zero to all 256 words in
257 of its 264 cycles.

Read to despreader
~~~~~~~~~~~~~~~~~~

From the edge that launches the ping-pong read of the newest word of a chip
(edge 0) to the edge that registers that chip at the despreader input, at most
13 cycles may pass. The design uses 11.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ping-pong SRAM read launched (phase 3)
   * - 1
     - read data registered beside the SRAM, the newest delayed stage
   * - 2
     - tap select and operand registers, newest tap of each lane
   * - 3, 4
     - complex multiplier
   * - 5
     - lane accumulator, fourth term
   * - 6
     - lane combiner
   * - 7
     - partial-sum output register of the partition
   * - 8
     - input register in the top
   * - 9, 10
     - four-branch adder and code multiplication
   * - 11
     - despreader input register

Both spare cycles come from taking the capture register as the newest line
stage and from interleaving the taps across lanes.

Port to port
~~~~~~~~~~~~

Samples pass two registers in the top (capture and distribution) and reach
the branch input register at the third edge. Counted from the edge at which
the top captures x(2n+TAPS-1), the newest sample of chip n:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - x(2n+TAPS-1) captured at the top ports
   * - 2
     - in the branch input register (phase 2)
   * - 1027
     - ping-pong read launched (edge 0 above)
   * - 1036
     - ``STATUS`` bit b + 1 set for a chip n whose partial sum of branch b was
       clipped
   * - 1038
     - chip n at the despreader input register
   * - 1040
     - a symbol whose last chip is n written into the symbol FIFO
   * - 1041
     - that symbol leaves, with the FIFO empty before and ``sym_ready`` high

The bound of 13 cycles allows the symbol to leave no later than edge 1043.

Scan
----

Every flip-flop is a scan flip-flop. Chains stay in one clock domain. Each
partition has four chains in ``clk_core`` (``scan_in[3:0]``,
``scan_out[3:0]``). The top has three chains in ``clk_core`` and one in
``ring_clk``, and brings all 20 chains to ``scan_in[19:0]`` and
``scan_out[19:0]``: bits 4b to 4b+3 belong to branch b, bits 16 to 18 to the
top's ``clk_core`` chains and bit 19 to its ``ring_clk`` chain. No chain ends
on the first stage of a synchronizer. In shift mode both clocks run at
20 MHz with ``scan_en`` and ``test_mode`` high; ``test_mode`` also opens every
clock gate.
