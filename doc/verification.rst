Verification
============

The top-level testbench ``rake_tb`` drives ``rake_top`` through its ports and
checks every output that the specification defines. Soft symbols, phase steps
and estimate words are compared bit for bit with the vectors in
``tests/cases``, which are generated from the reference model
(``model/rake_model.py``). The bench uses no signal inside the design. The
same bench tests ``rake_branch`` where it stands, as the four instances
``u_branch0`` to ``u_branch3`` of ``rake_top``. A short partition bench
``branch_reset_tb`` drives one ``rake_branch`` alone, for the partition ports
in a core reset, which no port of ``rake_top`` shows.

Testbench
---------

Clocks and drive
~~~~~~~~~~~~~~~~

``clk_core`` takes its period from ``+period_ns`` (7.5 ns). ``ring_clk`` has a
period of 40.013 ns and its first rising edge at 13.1 ns, so that its edges
pass through every phase of ``clk_core`` during a run. Every input changes on
the falling edge of its clock, and outputs are sampled a short time after the
falling edge, so no input or check falls on a rising edge. ``scan_en`` and
``scan_in`` are held at 0, and ``test_mode`` is 0 except in the test_mode run.

Both resets are low from time zero. ``ring_rst_n`` is released after five ring
cycles and ``rst_n`` at the next falling edge of ``clk_core``. No output is
judged before the resets have been applied for at least one edge. A domain
leaves reset at the second rising edge of its clock after the release, and
every access that the bench makes "in the first cycle after a reset" is taken
by the first rising edge after that one.

Front end
~~~~~~~~~

From the core reset release the front end keeps the cadence of one sample
every second cycle and ``smp_first`` every 1024 cycles. Sample s of a case is
captured at edge T0 + 2s. T0 is a block start of that cadence, chosen after the
configuration has been written, and the carrier rises 320 cycles before it.
In the latency run the carrier rises 1024 cycles before T0, together with the
``smp_first`` of the block before the case, so that block must be lost.
Samples outside the case and every sample port in a cycle with ``smp_valid``
low carry random values, which must not reach any output. The carrier falls
and returns at the sample indices given in ``case.hex`` and falls for good
after the last sample.

The core_reset and ring_reset runs first raise the carrier for 840 cycles,
before the configuration is written, starting 8 cycles after a block start.
The restart then holds back an estimate readback, and no block is accepted
because the carrier falls before the next ``smp_first``. The carrier stays low
for at least 2400 cycles before the case begins.

Ring master
~~~~~~~~~~~

Frames are 52 bits, sent with at least two idle bits between them. A write is
one frame, repeated while the answer is busy. A read repeats its frame until the
answer is not busy, and the first frame of a fresh read must answer busy with
data zero. One access sends at most eight frames. After a ring reset,
``ring_in`` stays low until the ring domain has left reset.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - specification
   * - ``sym_valid`` and ``phs_valid`` are low while ``rst_n`` is low
     - Resets
   * - ``ring_out`` is low while ``ring_rst_n`` is low
     - Resets
   * - ``ring_out`` taken at a rising edge equals ``ring_in`` taken two edges
       earlier, except the data and status fields of frames addressed to this
       node
     - Register ring, Frames
   * - a symbol offered while ``sym_ready`` is low stays offered and unchanged
       until it moves
     - Symbol link
   * - each symbol that moves is the next one of its segment, and no symbol
       moves beyond the expected count
     - Despreading
   * - ``phs_valid`` lasts one cycle, pulses only with the loop enabled, once
       per live block, after that block's last window and before the next
       block's, with the model's step codes and never the code 11
     - Delay-lock loop
   * - the four step codes are 00 in every cycle without ``phs_valid``,
       including the cycles of a core reset
     - Delay-lock loop
   * - a run ends within 150,000 cycles
     - (watchdog)

Runs
----

Each run is started with ``+test=NAME`` and, where the table names a case,
with ``+case=tests/cases/CASE``. The top runs sym_shift_write,
sum_shift_write and ref_tap_write in turn as one run, config_writes, since
the sign-off bench takes at most twelve runs a design. For the same reason
both levels play ``workload_sf32`` after ``workload_sf64`` in one workload run
(``+then=tests/cases/workload_sf32``), and the dll_loop run goes on with
loop_setting_write. That part is not placed in config_writes, which already
takes 135,321 of the 150,000 cycles (bench check of ``rake_top`` on the RTL
before it was added). ``sym_ready`` is high except where stated.

.. list-table::
   :header-rows: 1
   :widths: 14 28 38 20

   * - run (case)
     - drives
     - checks
     - covers
   * - workload (workload_sf8)
     - 12 blocks at SF 8 with the loop enabled; ``sym_ready`` low in one cycle
       of eight at random, but never while a block's first symbol is due
     - all 384 symbols and 12 step pulses bit-exact; cycles per chip from the
       first symbols of the first and last blocks; all symbols of the last
       block after the carrier falls
     - Despreading, Delay-lock loop, DR1, DR9, R2; throughput figure and power
       activity
   * - workload (workload_sf64)
     - 10 blocks at SF 64 as above, with loop settings under which the lowest
       bits of the scaled error decide the steps
     - all 40 symbols and 10 step pulses bit-exact, including the last symbol
       of every block, and cycles per chip
     - Delay-lock loop, DR1, DR9
   * - workload (workload_sf32), after workload_sf64 in the same run
     - 10 blocks at SF 32 as above, from a carrier that rises at least 2400
       cycles after that of workload_sf64 has fallen, with ``sum_shift`` 13,
       ``weight_shift`` 0, ``sym_shift`` 6 and loop settings that no other
       case uses
     - all 80 symbols and 10 step pulses bit-exact, and cycles per chip,
       which is not printed as a figure
     - Combining, Despreading, Delay-lock loop, DR1
   * - latency (workload_sf8)
     - as workload, with the link always ready and the carrier rising together
       with the ``smp_first`` of the block before the case
     - the first symbol of every block moves exactly 1041 edges after the edge
       that captured x(2(SF-1)+TAPS-1) of that block (bound 1043), and the
       block that came with the carrier gives no symbol and no step pulse
     - Port to port, Carrier, restart and idle, DR7, R6
   * - idle (workload_sf8)
     - configuration, then samples with the carrier low, about 9,600 cycles in all
     - no symbol and no step pulse; ``STATUS`` bits 10 to 0 zero; estimate
       readback answers error; ``DLL_THRESHOLD`` write and readback;
       ``SYMBOL_COUNT`` zero
     - Carrier, restart and idle, DR2; idle power activity
   * - core_reset (core_reset)
     - Before traffic, ``rst_n`` is low for 8 cycles just after the frame of
       a write ends, and a read of ``ID`` follows with its start bit on the
       first ring edge after the core reset ends. In a carrier burst,
       ``rst_n`` is low for one cycle while an estimate readback waits behind
       the restart. The pulse starts 1 to 5.5 ns after a ``ring_clk`` edge and
       ends before the next one. In traffic, ``rst_n`` is low for 8 cycles two
       ring cycles after an estimate readback has sent its address, and a
       stray ``smp_first`` comes in the first cycle after the reset ends.
     - The register written in flight reads its reset value, and ``ID`` reads
       correctly after error or busy answers. The readback overlapped by the
       one-cycle reset ends with the error status, and a fresh one returns
       zero. The readback in flight in traffic is not answered ok, its retries
       end ok with the word from before the reset or zero, and a fresh
       readback gives zero. Registers read their reset values, and estimate
       slots 2 and 3 read zero in live blocks 1 and 2 of segment 1. Symbols
       before the reset are a prefix of segment 0, symbols after it are
       exactly segment 1, and ``SYMBOL_COUNT`` counts from the reset.
     - Resets, Access rules, Clock-domain bridge, DR3, DR4, R4, R6
   * - ring_reset (workload_sf8)
     - ``ring_rst_n`` is low for 3 ring cycles after bit 21 of an estimate
       readback that waits behind the restart's clearing, once in a carrier
       burst and once at the start of the case. A read of ``ID`` follows the
       first of these resets and a write of ``SYMBOL_COUNT`` the second, each
       from the first ring cycle after the ring domain has left reset. In traffic,
       ``ring_rst_n`` is low for 3 ring cycles in place of bit 51 of a write,
       after the last bit of a write and after bit 29 of a read, each time
       followed by a read in the first ring cycle after the reset.
     - The read of ``ID``, whose request reaches the core while the cut
       readback still waits there, returns ``ID``. The write answers ok and
       reads back, and a fresh readback returns zero. The first frame after
       every other reset is answered, each aborted write of ``SYMBOL_COUNT`` is
       done whole or not at all, and the cut read repeated returns the
       configured value. The configuration is kept, and symbols and steps are
       bit-exact throughout.
     - Resets, Clock-domain bridge, DR4, R3
   * - carrier_loss (carrier_loss)
     - 14 blocks at SF 16, carrier low from sample 2760 to 4707; ``sym_ready``
       low from the start of block 5 until ``STATUS`` shows the gates closed,
       except for the one edge at which a symbol reaches the full FIFO
     - overflow flag set, carrier and restart bits clear; symbol held stable;
       the symbol that meets the full FIFO as the head leaves is dropped;
       exactly 8 symbols leave when the link opens; readback answers error in
       idle; a readback whose request meets the restart's clearing returns
       zero; the overflow flag and the saturation flags of segment 0 read
       and cleared by write 1 before segment 1 plays; estimate slots 2 and 3
       read zero
       after the restart; segment 1 bit-exact
     - Carrier, restart and idle, Symbol link, Requests that meet, DR2, DR3,
       R6
   * - registers (workload_sf8)
     - ring accesses before and during traffic
     - reset values; all ones, then zero, read back under each register's
       field mask; ``ID`` ignores writes; offsets 0x00A, 0x7FF, 0xC00 and 0xFFF
       answer error with data zero; frames for other nodes pass unchanged;
       a write between the two frames of a read leaves the read's result;
       ``STATUS`` during traffic and after the drain; 18 estimate words of
       the four branches against ``seg0_estimates.hex``; ``SYMBOL_COUNT``
       against the symbols received
     - Registers, Estimate readback, Requests that meet, DR8
   * - dll_loop (none)
     - the bench's own channel, the loop closed through the phase steps
     - the loop steps toward the path and stays within 2 sixteenths of it
     - Delay-lock loop
   * - test_mode (core_reset)
     - ``test_mode`` is high from time zero. ``rst_n`` is released first, and
       a read of ``ID`` starts on the first ring edge after ``ring_rst_n``
       rises. ``rst_n`` is then low for 8 cycles, followed by a read from the
       first ring edge after it rises, and the case runs with its own core
       reset. Both resets are applied again with ``test_mode`` low, and
       segment 1 of the case is played once more from a carrier rise 320
       cycles before its first block.
     - Both reads are answered and return ``ID``, and a register written
       before the core reset reads its reset value. Both segments are
       bit-exact in test mode. After the return to functional mode every
       register reads its reset value, segment 1 is bit-exact again and
       ``SYMBOL_COUNT`` counts its symbols.
     - Resets, Scan
   * - reset_pulse (core_reset)
     - ``test_mode`` is high from time zero. In place of the case's reset,
       ``rst_n`` falls at the falling edge of ``clk_core`` before the FIFO
       write edge of the first symbol written at or after the edge of
       sample 1736 (symbol 75 of segment 0) and rises a quarter cycle
       later, so no rising edge of ``clk_core`` falls inside the reset. A
       stray ``smp_first`` comes with the sample of the first cycle after
       it, and a read of ``ID`` starts on the first ring edge after
       ``rst_n`` rises.
     - No symbol leaves between the pulse and the first symbol of segment 1,
       and segment 1 is bit-exact. ``ID`` reads correctly after error or busy
       answers, estimate slots 2 and 3 read zero in live blocks 1 and 2 of
       segment 1, registers read their reset values, and ``SYMBOL_COUNT``
       counts from the pulse.
     - Resets, Scan
   * - sym_shift_write (none), part of config_writes
     - Bursts of one live block of zero samples, the carrier falling at
       sample 64, so that the delayed block plays in the drain. While it
       plays, ``SCALE`` is written with only ``sym_shift`` changed, back, and
       changed again: 15 to 10 at SF 64, 14 to 2 at SF 32 and 13 to 9 at
       SF 16, five bursts each, the writes placed over one symbol in tenths.
     - every symbol of the block is 0x0000, and 256/SF of them leave
     - Register file, Despreading
   * - sum_shift_write (none), part of config_writes
     - Bursts of two live blocks, block 0 of random full-scale samples and
       block 1 of zero samples. While the delayed block 1 plays, ``SCALE`` is
       written with only ``sum_shift`` changed, back, and changed again: 9 to
       5 at SF 32, 12 to 3 at SF 8 and 6 to 0 at SF 16, with ``sym_shift`` 0,
       the writes placed over 15 cycles of the chip pattern in steps of 3.
     - every symbol of block 1 is 0x0000
     - Register file, Combining
   * - ref_tap_write (none), part of config_writes
     - Bursts of one live block of random samples with the loop enabled, the
       carrier falling at sample 160. The block is played with ``REF_TAP`` 2
       and with 10 throughout, then with a write from 2 to 10 or from 10 to 2
       at 14 moments, 20 cycles apart, from just before the estimate schedule
       to its end.
     - exactly one ``phs_valid`` pulse per block, after its last window, with
       the steps of tap 2 or of tap 10 alone, which differ
     - Register file, Delay-lock loop
   * - loop_setting_write (none), part of dll_loop
     - Bursts as for ref_tap_write with ``REF_TAP`` 2. The block is played
       with ``DLL_CONFIG`` 0x1041 and with 0x4081 throughout (``err_shift`` 4
       and 8, ``ki_shift`` 1 and 4), then with a write from one to the other
       at 12 moments, 5 cycles apart, from about 15 cycles before the loop's
       sequence starts to after its steps leave. ``DLL_THRESHOLD`` is then
       played and written in the same way, between 1000 and 20000.
     - exactly one ``phs_valid`` pulse per block, after its last window, with
       the steps of the old or of the new value alone, which differ in
       branch 0, so steps taken partway through the sequence match neither
     - Register file, Delay-lock loop

The reset_pulse run is one of the design's own runs (``designs/rake_top.json``),
so the bench, gate-level and mutants checks all run it.

Every run that plays a case ends by reading ``STATUS`` bits 4 to 1, which must
equal ``seg<N>_saturated.hex`` of the segment played last, and then clears
them by write 1 and reads zero. The flags are sticky and a set wins over the
clearing write, so they are cleared only while no delayed block plays. The
runs from reset need no clearing write before the case. In ``workload_sf8``
the partial sums of branch 0 clip often in both directions on I and Q,
branch 2 clips a few times and branches 1 and 3 never clip, so a flag that is
stuck, lost or set for the wrong branch fails the workload, latency,
ring_reset and registers runs. The negative clip of Q and the weight rounding
at ``weight_shift`` 3 reach the symbols of the same runs.

An estimate word is read two blocks after the block that wrote it. Its slot
was written early in the previous block and is written again only early in the
third block after the read, so a readback that waits for a free cycle of the
estimate SRAM still finds the same word. After a restart, slots 2 and 3 are
not written again before live block 3 of the segment, so they still read zero
in live blocks 1 and 2 if the restart cleared them.

In the ring_reset run the estimate readback is decided 10 to 20 cycles after
the carrier rises, so it waits about 240 cycles for the clearing. The read of
``ID`` that follows the ring reset is decided at bit 17 of its frame and
reaches the core about 100 cycles before the clearing ends, where a late
acknowledge of the old readback could complete it. A write is decided at bit 50,
so the write sent after the same kind of reset reaches the core after the
clearing has ended. That write checks that the core side is free again once
the old readback has ended, and that the write itself is not lost.

The one-cycle core reset of the core_reset run leaves the core's side of the
bridge in reset for less than one ``ring_clk`` period. The ring side can then
see the core go down only because the core side holds its up flag low until
the ring side has seen it.

A symbol whose last chip is n is written into the FIFO 1040 edges after the
edge that captured x(2n+TAPS-1) of its block. The carrier_loss run raises
``sym_ready`` for that edge alone when the symbol ten places behind the head
reaches the full FIFO, so the head leaves and the new symbol must be dropped.

Closed loop
-----------

The channel sends a pilot chip of amplitude 32 on I and a QPSK data chip of
amplitude 32 on I and Q, spread by the data code, with both codes from their
reset seeds. Each branch has a main path of unit gain (256/256, at a branch's
own phase) and an echo three chips later at about half that gain. The chip
pulse is triangular, one chip wide on either side. Sample s of branch b is
taken at 8s + phase(b) sixteenths of a chip and clipped to 8 bits. A step 01
takes the following samples 1/16 chip earlier and a step 10 takes them later.
The main paths start at +4, -4, +5 and -3 sixteenths from the reference tap
(positive is later), and the run lasts 14 live blocks at SF 8.

The loop settings follow from the estimates. With the path on the reference
tap the raw estimate is about P = 256 x 32 = 8192. A path d sixteenths late
gives E = P(8 - d)/16 and L = P(8 + d)/16, so e = -P^2 d/8, about -8.4 x 10^6
per sixteenth. ``err_shift`` 12 makes this about -2050 per sixteenth, and a
threshold of 3000 leaves a dead zone of about 1.5 sixteenths on either side
once the four-block mean has settled. ``ki_shift`` 10 keeps the integral term
below about 30 during the run, so the four-block delay of the mean makes the
loop overshoot by one step at most. The run writes ``DLL_CONFIG`` =
0x0000_A0C1 and ``DLL_THRESHOLD`` = 3000.

The run passes when no branch steps away from its path while it is 2
sixteenths or more off, each branch makes at least its start offset less 2
steps toward the path, and every branch is within 2 sixteenths of its path
after each block from the ninth on.

Partition bench
---------------

``branch_reset_tb`` runs as an extra bench of the ``rake_branch`` sign-off
configuration, with the single run ``+test=reset_at_first_chip``. The
partition ports are judged here, where they are the ports of the design. The
top-level bench cannot read them: the sign-off design check counts a checker
bound to ``rake_branch`` as reaching inside the design, and the gate-level
runs rename the partition instances (``u_u_branch0`` and so on), so
hierarchical names would not resolve there.

``clk_core`` takes its period from ``+period_ns``, ``ctl_enable`` is high and
every other control input is static. Samples come every second cycle with
random values, and ``ctl_pilot`` is random per chip. ``rst_n`` is low from
time zero and released after eight cycles, and one ``smp_first`` follows, so
one live block is taken and played as a delayed block. At the falling edge
inside the cycle in which ``psum_first`` marks chip 0 of that delayed block,
``rst_n`` falls for eight cycles.

.. list-table::
   :header-rows: 1

   * - check
     - when
   * - ``psum_valid``, ``psum_first``, ``dll_valid``, ``est_ack`` and
       ``sts_saturated`` are low
     - 1 ns after ``rst_n`` falls, and at every falling edge of ``clk_core``
       while ``rst_n`` is low once a rising edge has passed in the reset
   * - ``psum_first`` rises with ``psum_valid`` within 1024 + 4 x TAPS + 64
       cycles of ``smp_first``, and no partial sum comes before it
     - before the reset
   * - the same five strobes stay low
     - for 1500 cycles after the reset, since no block follows

The bad input ``tests/cases/partition_reset_psum_first`` moves ``psum_first``
out of the reset of ``lane_combiner`` into a flop of its own. Applied with
``patch -p1`` to a copy of the RTL and built with Verilator alone (the
partition's RTL files, the kit's SRAM and clock gate models and the bench),
the run fails with ``1 ns after rst_n fell: psum_valid 0 psum_first 1``, while
the same build of the unpatched RTL passes, also from a random start
(``+verilator+rand+reset+2``). The run also passes on the partition's
synthesized and final netlists, as the gate-level runs flatten them, from all
ones and from seeds 1 to 3.

Reading of the specification
----------------------------

Where the specification leaves room, the bench takes the reading below.

.. list-table::
   :header-rows: 1

   * - subject
     - reading
   * - forwarding delay
     - A bit taken from ``ring_in`` at one rising edge is driven on
       ``ring_out`` at the next, so the forwarded bit is taken downstream two
       edges after it was taken here.
   * - latency
     - The interface gives 1041 edges and the bound 1043. The bench requires
       1041.
   * - FIFO depth
     - After a stall long enough to overflow the FIFO, exactly eight symbols
       leave, and they are the eight oldest that were not dropped.
   * - readback across a core reset
     - A readback whose word was read before the core reset may still be
       answered ok with that word after it, and any later readback is served
       after the restart's clearing.
   * - first cycle after a core reset, seen from the ring
     - The core reset ends at the second rising edge of ``clk_core`` after
       ``rst_n`` rises. The first ring cycle after it is the one whose closing
       edge is the first rising edge of ``ring_clk`` after that.
   * - saturation flags
     - Bit b + 1 of ``STATUS`` is set if a partial sum of branch b was clipped
       in any delayed block since the flags were last cleared, the last
       delayed block of a segment included.
   * - ``SYMBOL_COUNT``
     - With the link ready it runs at most one symbol ahead of the symbols
       that have moved.
   * - test mode
     - With ``test_mode`` high and ``scan_en`` low the block works as in the
       functional mode, except that each domain leaves reset as its pin
       rises. The first cycle after a reset is then the one closed by the
       first rising edge after the pin rises.
   * - short core reset
     - A ``rst_n`` pulse of one cycle is a complete core reset, and an access
       that it overlaps ends with the error status.
   * - partition ports in reset
     - ``psum_valid``, ``psum_first``, ``dll_valid``, ``est_ack`` and
       ``sts_saturated`` each mark an event of a running block, and no block
       runs in a core reset, so all five are low from the moment ``rst_n`` of
       the partition falls until it rises.

Mutant survivors
----------------

The ``rake_branch`` mutants below survive every run. No test at the ports can
catch them, because the design hides their effect before it reaches an
output. The numbers are those of ``mutants/mutants.csv`` of the partition's
``signoff run --release`` of releases 1.3 to 1.6, which drew the same
mutants and left the same survivors (runs/release_1_3.rst to
runs/release_1_6.rst).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - 12: ``live_previous`` stuck at 1 in ``correlate_on``
       (``branch_control``); 16: ``operand_on`` of lane 0 stuck at 1
       (``pilot_correlator``)
     - The correlator then also finishes the windows of a block that was not
       live, in the first chips of the next block. That estimate reaches only
       the history registers beside the correlator and the weight increments.
       The estimate SRAM schedule of the same block writes nothing, because
       the block before it was not live, and reloads the history registers
       from the SRAM before their first use. The delayed block of a block
       that was not live is not played, and the weights are loaded afresh at
       chip 0 of the next delayed block.
   * - 109: condition of ``prep_slot`` inverted (``branch_control``)
     - ``prep_slot`` then follows ``current_slot`` one cycle late in every
       cycle but the schedule's first, instead of being taken at the start of
       the schedule. ``current_slot`` changes only at a block start, chips
       before the schedule starts, so the two values differ only after a
       block start inside a running schedule. With the cadence that the
       interface requires, the two differ only while a schedule that started
       before the first live block after a restart still runs. The schedule of
       that block starts again from tap 0 and rewrites everything that the
       earlier one prepared.

``psum_first`` without reset (``lane_combiner``, mutant 97 of the same run)
survives the top-level bench and the partition's release run, which counts
the design's own bench alone, and is caught by the partition bench. The flag keeps a 1 into a core reset
only when the reset starts in its one cycle, and only until the next rising
edge, which reaches the partition because its gate is open in reset. The top
uses ``psum_first`` only together with ``psum_valid``, which is reset, so no
port of ``rake_top`` shows it, while ``psum_first`` of the partition is high
1 ns after its ``rst_n`` falls.

The figures below are from ``signoff run --only
lock,design,bench,mutants,coverage`` with the default draw, on the RTL whose
gates are open in reset. The partition bench counts only in the partition's
configuration, and a release counts the design's own bench alone.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - own bench alone
     - with the partition bench
   * - ``rake_branch``
     - all
     - 28 of 30 (1 proved equivalent)
     - 28 of 30
   * - ``rake_branch``
     - control logic
     - 18 of 20 (1 equivalent, 1 set aside)
     - 19 of 20

At the top, the default draw leaves the survivors below after the reset_pulse
run was added, each with its number in the sign-off's ``mutants/mutants.csv``
of the release runs of releases 1.3 to 1.6. runs/mutants_top.rst, on the
RTL before the configuration-write mend, numbers the ``psum_strobe`` mutant
of ``u_branch3`` 109.
A flop "without reset" keeps its clock and its input while the reset is
asserted. Because the gates are open in reset and the reset synchronizer holds
a domain in reset for at least two edges of its clock, such a flop loads its
input at least once before the reset ends. That input is low in reset for
every flop below, so in the functional mode it holds its reset value when the
reset ends. Only a pulse in test mode, where the pin drives the domain
directly, can end before the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why it survives
   * - 25
     - bit 8 of the restart value of ``dll_late_q`` inverted
       (``estimate_store``, ``u_branch0``), so a restart loads 0x0100
     - The top reads ``dll_late_q`` only in the 16-cycle sequence of the
       delay-lock loop that follows ``dll_valid`` of ``u_branch0``. The
       smoothed write of tap c+1 loads ``dll_late_q`` and raises
       ``dll_valid`` at the same edge, so the restart value is replaced
       before it is read. No sequence spans a restart, because a restart
       starts only from idle, the drain ends only when the loop is idle, and
       a core reset clears the loop.
   * - 26
     - ``clear_done`` stuck at 0 (``estimate_store``, ``u_branch1``)
     - The clearing runs for all 264 cycles of the restart instead of 256
       and writes zero again to words 0 to 7, which hold zero already. A
       readback that waits behind the clearing is then served up to eight
       cycles later, at the end of the restart. That delays its result on
       the ring side by up to two ring cycles. The specification gives
       neither the latency of the register file and bridge nor the ring
       cycle from which a result can be collected, so no check taken from
       it can see the shift. A readback after the restart returns the cleared word either
       way (core_reset, carrier_loss and reset_pulse runs).
   * - 93, 110
     - ``psum_strobe`` stuck at 1 as the load enable of ``psum_q``
       (``lane_combiner``, ``u_branch2`` and ``u_branch3``), so the port
       loads in every cycle
     - The top registers the partial sums of all four partitions in every
       cycle but uses them only in the cycle after ``psum_valid`` of
       ``u_branch0``, and the four partitions run on one timing. The
       mutated register still loads at the edge that raises ``psum_valid``,
       so it holds the same value in the cycle that is used.
   * - 95
     - ``u_ring_bridge.u_core_up_sync.q`` without reset
     - Its input is the first stage of the same synchronizer, which the ring
       reset clears. After a ring reset pulse in test mode with no
       ``ring_clk`` edge inside it, the flop can keep a 1 until the next
       ring edge, and the ring side of the bridge then leaves its release
       state at that edge instead of two edges later. The ring node is
       reset by the same pulse and decides no frame before bit 17 of a
       frame that starts after it. The early release shows only when a core
       reset overlaps the ring reset: in the first ring cycle after the ring
       side sees the core leave reset, a frame is accepted where the
       unmutated design answers busy. The specification does not say in
       which ring cycle after a core reset the bridge is free again, so
       both answers meet it, and the frame is accepted when it is repeated.
   * - 104
     - ``issued_readback`` without reset (``estimate_store``,
       ``u_branch0``)
     - After a core reset pulse in test mode that comes in the cycle after
       a readback was granted and has no rising edge inside, the partition
       raises ``est_ack`` for one cycle with no request and reloads
       ``est_data``. The register file, reset by the same pulse, ignores
       ``est_ack`` while no readback is in progress. None can be in
       progress, because the core side of the bridge takes a new request
       only after the ring side has seen the core reset, at least two ring
       cycles later. Every readback loads ``est_data`` again at the edge
       that raises ``est_ack``.

``acc_done`` of the despreader without reset (mutant 105) survived the
design's own runs and is caught by the reset_pulse run. A pulse in test mode
that has no rising edge inside leaves the flop high in the cycle before a FIFO
write edge, and the FIFO, out of reset at that edge, takes a zero symbol. The
run then fails with ``1 symbols left between the reset pulse and the first
symbol of segment 1``. With the gates closed in reset the idle run had caught
it, because the flop saw no clock edge in reset then.

At the top the draw gives 28 of 30 (1 equivalent, 1 set aside) and 16 of 20
in control logic (1 set aside). The design's own runs alone give 15 of 20,
the figure that a release counts (runs/mutants_top.rst).

Gate-level simulation
---------------------

The sign-off command runs every bench run on the synthesized and on the final
netlist, from three random starts (``+verilator+rand+reset+2`` with seeds 1
to 3) and from all ones. At the top the four partitions are their RTL inside
the top's netlist. The command gives every netlist flop with an asynchronous
reset a power-on event, at which it takes its reset if its reset pin is low
and its D input otherwise. The partition RTL keeps its random start until an
edge of its ``rst_n`` or of its clock. The root and partition gates are open
while the core reset is held, so the first rising edge of ``clk_core`` resets
the partitions.

``signoff run --only gatesim`` on the synthesized netlist of this RTL
(``build/rake_top/synth.v``) ends as below. The final half was left out,
because the routed database was still that of the RTL whose gates were closed
in reset. Every failure is an assertion at the first rising edge (3.75 ns),
while ``rst_n`` is still low.

.. list-table::
   :header-rows: 1

   * - start
     - runs that pass
     - failure
   * - all ones, seed3
     - 10 of 10
     -
   * - seed2
     - 9 of 10
     - test_mode: ``weight_interpolator.sv`` line 227 in
       ``u_u_branch1.u_weights``, tap 3
   * - seed1
     - 0 of 10
     - every run: ``weight_interpolator.sv`` line 227 in
       ``u_u_branch1.u_weights``, tap 10

The hazard assertions of ``weight_interpolator.sv`` sample ``load``,
``fresh`` and ``last_used`` at every rising edge, including the edge that
applies the reset, so they judge the random start of registers that the same
edge clears. From seed1, ``weight_load`` of ``branch_control`` starts at 1 and
the tap's ``fresh`` or ``last_used`` at 0. The assertion of
``estimate_store.sv`` is qualified by ``rst_n`` and stays quiet. With the same
qualification on the block in ``weight_interpolator.sv``, in a copy of the
RTL, all 40 runs pass on the same netlist files, in a Verilator build made as
the command makes it.

An earlier form of the bench held both resets high for three ``clk_core``
edges and then pulled them low, so that every asynchronous reset saw a falling
edge. On the final netlist of the RTL whose gates were closed in reset, that
form fails from seed2 in every run, at the first rising edge on the assertion
of ``estimate_store.sv`` in ``u_u_branch1``, and fails the test_mode run from
every start. These runs were made outside the command, on the netlist files
that it had written. With ``rst_n`` high at time zero, the power-on event
loads each netlist flop that has a reset with its D input.
``u_core_reset_sync.stage1_reg``
then holds 1 and ``stage2_reg`` holds the random start of ``stage1_reg``.
From seed2 that start is 1, so the partitions' ``rst_n`` is high from time
zero, and ``gate_enable_reg`` and the ``branch_enable`` registers start at 1
as well. The first rising edge then clocks partition RTL that has never been
reset, about 19 ns before ``rst_n`` falls, and the assertion judges its random
state. The test_mode run skips the common start-up, so in that form it had no
reset at all before its first access. Which starts meet this depends only on
how the random values fall on a netlist's flops. Gates that open in reset do
not remove it, because no reset value acts before the first reset. On the
synthesized netlist of the RTL with the gates open, that form fails from seed1
and seed2 in every run in the same way. It is no design fault, since the
design is defined from its first reset on, and the bench therefore holds both
resets low from time zero.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``cycles_per_chip``
     - workload
     - mean interval between symbols over all whole blocks, divided by SF (at
       most 4.0)
   * - ``latency_edges``
     - latency
     - largest first-symbol latency over all blocks
   * - ``load_from_ns``, ``load_to_ns``
     - workload
     - window in which both the live and the delayed block run, for power
   * - ``idle_from_ns``, ``idle_to_ns``
     - idle
     - window without carrier and without ring traffic, for idle power

Own checks
----------

The checks below cover what the sign-off command does not measure. Each is a
short script under ``scripts/`` with a make target in ``flow/checks.mk``, and
``make own-checks`` runs all of them and fails if any one fails. Every check
prints one line that starts with its name and PASS or FAIL and gives its
figure. A check that cannot run (a missing file or tool, a build or run that
stops, a report line that is not found) fails.

A level's final views are read once ``build/LEVEL/final.odb`` exists, with the
netlist and SPEF in ``build/LEVEL/final/``. Before that the checks read the
placed database and ``placed.v``, and the flat checks keep the placed views
until both levels are final. The flat checks link both levels in OpenSTA, read
the top's SPEF and the partition's SPEF once for each of ``u_branch0`` to
``u_branch3`` (``read_spef -path``), and take the derates from
``constraints/grade.tcl``: aged at the slow corner and unaged at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - check (target)
     - what it measures
     - limit
     - bad input in ``tests/cases`` and how it fails
   * - scan shift (``scan-shift-rake_branch``, ``scan-shift-rake_top``)
     - Verilator on the scan-stitched netlist, cells from Liberty by Yosys
       ``read_liberty`` and ``scripts/clock_gate_model.v`` for
       ``sg13g2_slgcp_1``. ``test_mode`` and ``scan_en`` high, both resets
       high, both clocks at 50 ns. A random pattern enters every
       ``scan_in`` bit and its delay to ``scan_out`` is found.
     - delay equal to the chain's length in ``scan_chains.txt``, for the
       partition's 4 chains and the top's 20 (partitions included)
     - ``scan_reset_in_shift``: the core reset bypass has its select tied
       low, so shifting resets the core domain and chains lose the pattern
   * - four-state reset (``reset-x``, ``reset-x-synth``)
     - Icarus from X with the kit's cell and SRAM models, on the RTL or on
       the synthesized netlists. Both resets are held for two ring cycles,
       then the block idles for 300 cycles, runs 4096 cycles with the carrier
       and drains for 3000. ``sym_valid``, ``phs_valid``, ``ring_out`` and
       each partition's ``psum_valid``, ``psum_first``, ``dll_valid``,
       ``est_ack`` and ``sts_saturated`` are read in every cycle from the
       reset on.
     - no unknown value, and the run must give partial sums and symbols
     - ``reset_x_psum_first``: a patch removes the reset of ``psum_first``,
       which stays unknown until the partition clocks start
   * - flat timing (``flat-timing``)
     - worst setup and hold slack of both levels linked flat, modes ``func``
       and ``shift``, slow and fast corners, one session each, each level's
       SPEF read with its capacitance scaled for the corner as sign-off
       reads it (1.12 slow, 0.88 fast; flow/common/kit.tcl)
     - no negative slack
     - ``flat_timing_margin``: 5 ns of setup uncertainty on ``clk_core``
   * - clock trunks (``clock-trunks-rake_branch``, ``clock-trunks-rake_top``)
     - routed wires of every trunk net in the level's database: from
       ``clk_core`` through buffers to ``u_root_gate`` and on to the four
       partition pins in the top, from ``clk_core`` to ``u_branch_gate`` in
       the partition
     - Every segment is on a trunk layer of the grade set-up (Metal4 and up)
       at its trunk width, and the net's rule spacing is at least the trunk
       spacing. Below Metal4 only pin access is allowed, at most 2 um long
       and touching a pin. The report lists each net's layers, its least
       width and rule spacing on each trunk layer, and each pin stack that
       it exempts.
     - ``clock_trunk_metal2``: a drawn trunk with a 30 um run on Metal2
   * - insertion delay and skew (``clock-latency``)
     - clock arrival at every register clock pin of both levels (SRAMs
       included), flat, slow corner with the derates, propagated clocks.
       Skew is the largest late arrival at one register less the early
       arrival at another, less the late-early spread of their common clock
       path. The fast corner without aging is reported beside it. The SPEF
       is read with its capacitance scaled for the corner, as for flat
       timing.
     - insertion at most 5.1 ns from the clock pin, skew at most 0.7 ns,
       both at the slow corner
     - ``clock_latency_derate``: late cell delays doubled. A netlist
       without a clock tree fails with "no clock tree".
   * - utilization (``utilization``)
     - standard cells (fill and decap left out) and SRAMs over the core of
       the partition's database
     - 52% within 2 points
     - ``utilization_missing_sram``: the estimate SRAM removed
   * - read to despreader (``read-latency``)
     - the testbench's latency run on the RTL with a probe bound into
       ``rake_top``: edges from the launch of the ping-pong read of word
       ``TAPS``/2-1 (the newest word of chip 0) in ``u_branch0`` to the edge
       at which the despreader input register takes chip 0 of the same
       block, over every block
     - at most 13
     - ``read_latency_three_stages``: a patch delays the adder's valid and
       first flags by three cycles
   * - idle power (``idle-power``)
     - the testbench's idle and workload runs on the netlists (Verilator,
       SAIF over the ``idle_`` and ``load_`` windows that the RTL runs print),
       ``report_power`` at the slow corner (1.08 V, 125 C), where the targets
       are stated, and at the typical corner beside it. Standard-cell power
       is the total less macros and pads.
     - idle at most 15% of the workload at the slow corner
     - ``idle_power_gates_open``: the enable of the root gate and the
       ``ctl_enable`` input of every partition tied high, so no gated clock
       stops in idle

``make own-checks-refuse`` runs every check on its bad input and passes only
when each check fails there. The patches apply to a copy of the RTL, and the
edits to a copy of the level's database, under ``build/own_checks``.

The scan shift runs in Verilator because Icarus, with the kit's models and
no delays, loses bits behind a clock tree. The Liberty models keep every
flop and latch of the kit except the clock gate, which read_liberty leaves
out. A domain reset during shift clears its flops, so a pattern that arrives
intact also shows that the reset synchronizers pass their pins through in
test mode.

For the idle power, Verilator counts the SAIF duration and the time at 0 from
time zero although tracing starts at the window, so the script moves both to
the window before OpenSTA reads the file. At least 95% of the pins must get
their activity from the runs. The windows come from the RTL runs, whose cycles
the netlist runs repeat.

Results
~~~~~~~

The checks below were run by ``make own-checks`` on the build of release
1.6 (runs/release_1_6.rst), beside the top's ``signoff run --release``.
Release 1.5's are in runs/release_1_5.rst, release 1.4's in
runs/release_1_4.rst,
release 1.3's in runs/release_1_3.rst, release
1.2's in runs/release_1_2.rst, release
1.1's in runs/release_1_1.rst, release 1.0's in
runs/release.rst, and those of the earlier passes in
runs/signoff_closure.rst,
runs/signoff_second.rst and runs/signoff_first.rst.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure and views
   * - scan shift, partition
     - PASS
     - 4 of 4 chains (up to 953 flops) arrive after exactly their length, on
       the partition's final netlist
   * - scan shift, top
     - PASS
     - 20 of 20 chains (up to 953 flops) on the final netlists of both levels
   * - four-state reset
     - PASS
     - no unknown control output in 7,396 cycles, with 1,024 partial sums and
       128 symbols, on the RTL and on the synthesized netlists
   * - flat timing
     - PASS
     - Setup slack is 0.115 ns (func, slow), 2.421 ns (func, fast), 0.879 ns
       (shift, slow) and 5.220 ns (shift, fast). Hold slack is 0.184 ns at
       the slow corner and 0.064 ns at the fast one in both modes.
   * - clock trunks, partition
     - PASS
     - ``clk_core`` runs on Metal4 and Metal5 at 0.4 um, from the pin onto the
       ``u_branch_gate`` pin and to its diode, with one exempt Metal3 pin
       access at ``u_branch_gate.u_cell/CLK``.
   * - clock trunks, top
     - PASS
     - 7 of 7 trunk nets meet the rule. Four Metal3 pin accesses below the
       trunk layers are exempt, each at most 2 um and on a pin:
       ``clkbuf_1_0__f_core_gated_clk/A`` and
       ``clkbuf_1_1__f_core_gated_clk/A`` on ``clknet_0_core_gated_clk``,
       ``u_root_gate.u_cell/CLK`` on ``clknet_1_0__leaf_clk_core`` and
       ``clkbuf_1_0__f_core_gated_clk/X`` on
       ``clknet_1_0__leaf_core_gated_clk``.
   * - insertion delay and skew
     - PASS
     - Insertion delay is 3.657 ns; skew is 0.685 ns against 0.7 ns, between
       the top's ``est_addr[5]_reg`` (late) and
       ``u_dll_controller.update_scaled[11]_reg`` (early). At the fast
       corner they are 1.548 ns and 0.263 ns. ``ring_clk`` has 1.143 ns and
       0.166 ns.
   * - utilization
     - PASS
     - 53.2%
   * - read to despreader
     - PASS
     - 11 cycles at most over 12 blocks, and the latency run passes with
       1041 edges port to port
   * - idle power
     - PASS
     - Idle takes 4.892 mW against 237.639 mW, or 2.1%, in standard cells at
       the slow corner (1.08 V, 125 C), and 5.916 mW against 287.755 mW, also
       2.1%, at the typical corner, on the final netlists of both levels
       with their SPEF, with every pin annotated.
   * - diode joins
     - FAIL
     - 46 of 50 partition and 93 of 95 top input ports have their diode
       joined on the pin's layer or below (signoff/pending)
   * - strict antenna reading
     - FAIL
     - one gate above the ratio of 200: the estimate SRAM's ``A_ADDR[5]``
       at 222.5 from Metal3 in the partition, and in every copy at the top
       (signoff/pending)

``make own-checks-refuse`` was run on the final databases of a clean
checkout of 4bcc941, with the idle-power case mended to take the clock
trunk's dont_touch mark off the root gate (in the checkout of ab654a4 that
case's edit had stopped with ODB-0370), and passed: every check failed on
its bad input (runs/release_1_2.rst). ``make sink-diodes-refuses``,
added in release 1.5 for the flow's guard on the diodes beside the gates
that partition outputs drive, was run alone on the release 1.5 build: the
guard passed the top's placed database and refused the copy without the
diode of ``psum_q[4]``'s gate (FLW-0079, runs/release_1_5.rst). The lines that ``make own-checks-refuse`` printed
include:

.. code-block:: text

   scan shift FAIL: 19 of 20 chains wrong on the edited netlist of rake_top
   reset X FAIL: 3 of 7396 cycles after reset with an unknown control output (rtl with lane_combiner.patch)
   flat timing FAIL (func, slow): setup -4.598 ns, hold 0.083 ns
   clk_core: Metal4 2.1 um, Metal2 30.2 um; 1 misses, first {30.20 um on Metal2}
   clock latency FAIL: clk_core insertion 9.180 ns, skew 6.284 ns
   utilization FAIL: partition 45.0%
   read latency FAIL: ping-pong read of the newest word to chip 0 at the despreader input in 14 cycles at most
   idle power FAIL: idle 156.803 mW is 66.1% of full load 237.335 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 68.4%
   grade: no transition or fanout limit found in tests/cases/grade_no_transition/stdcell.lib
   grade: max transition data 2.507 ns, clock 0.450 ns (kit 2.5074 ns)
