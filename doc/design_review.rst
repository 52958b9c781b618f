Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan
against the requirements added the cases R1 to R6. Every case below names its
fix and the testbench run, assertion or flow run that covers it. The runs are
listed in :doc:`verification`.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The data code's state was saved at each live block start, but delayed
       chip 0 of block k reaches the despreader 42 cycles (58 at 24 taps) after
       live block k+1 starts, so every symbol was despread with the next
       block's code.
     - high
     - Both codes restart from their seeds at every block (R4), and
       ``psum_first`` reloads the data code at the adder, so no saved state
       can be overwritten.
     - runs workload (SF 8) and workload_sf64 (SF 64), bit-exact against the
       model including the last symbol of every block
   * - DR2
     - With ``sym_ready`` low across a carrier stop, the root gate froze
       ``sym_valid`` high and the sink took one symbol on every cycle of idle.
       A readback of a gated branch never got ``est_ack``, so the bridge hung.
     - high
     - The symbol FIFO and link are always on. The root gate closes only after
       the drain (R2). A readback while the gates are closed is answered with
       the error status in the top. ``ctl_enable`` comes from an always-on
       register.
     - run carrier_loss (back-pressure across the stop, readback in idle); run
       idle
   * - DR3
     - A core reset alone cleared weights and correlator but not the estimate
       SRAM, so every increment became zero and the output stayed zero.
     - high
     - Every core reset is followed by a restart that clears the estimate SRAM,
       the weights and the correlator. Each weight is reloaded from the exact
       four-block sum at chip 0 of every block, so an upset lasts one block.
     - run core_reset, symbols after the restart bit-exact
   * - DR4
     - A ring reset cleared the ring-side address and data while the core was
       sampling them, so a wrong register was written. A core reset during a
       read returned zero as a good read.
     - high
     - Holding registers without reset, loaded only when a transfer starts.
       Each side waits for the other's handshake low after its own reset. A
       synchronized core-reset flag turns an overlapping access into an error.
     - runs core_reset and ring_reset, each in mid-transfer and with an access
       in the first cycle after the reset ends
   * - DR5
     - Rotated to face east, the estimate SRAM's Metal4 supply pins run
       parallel to the Metal5 straps, so no strap crossed them and every
       partition had an unconnected supply.
     - high
     - A macro grid of vertical TopMetal1 straps over the rotated SRAM with via
       stacks to Metal4, at least one strap over each pin.
     - CI placement run of ``rake_branch`` (fails on an unconnected supply);
       sign-off checks macros and grid
   * - DR6
     - The reset synchronizers are scan flip-flops, so shifting a zero into
       the last stage reset the whole domain.
     - medium-high
     - ``cell_reset_sync`` passes the reset pin through when ``test_mode`` is
       high, and both reset pins are held inactive in shift mode.
     - scan shift simulation through every chain (next implementation stage)
   * - DR7
     - With contiguous taps per lane both taps of the newest word fell into
       one lane, which put the despreader input at edge 12.
     - medium
     - Tap j belongs to lane j mod LANES, each lane takes its newest tap last,
       and the SRAM capture register is the newest delayed stage. The path
       uses 11 of its 13 cycles.
     - run latency (port to port, at most edge 1043)
   * - DR8
     - The window completion time was misstated, so the pilot met window n
       with p(n+3) and every estimate was close to zero.
     - medium
     - The specification states that window n completes 2(TAPS-1) cycles after
       x(2n), and the partition delays the pilot to match.
     - run registers (estimate readback against the model); workload runs
   * - DR9
     - Chip 0 of a delayed block carried none of its own estimate, the weight
       hazard was bounded on one side only, and truncated increments drifted
       the weight by about 128 LSB a block.
     - medium
     - w(n) = s_k-1 + (n+1)(s_k - s_k-1)/256 with all ten fraction bits, the
       accumulator loaded from the exact sum at chip 0, and the correlator
       taking the taps in the lanes' order.
     - RTL assertions on both hazard bounds and A_j(255) = 256 S_j,k; workload
       runs bit-exact
   * - DR10
     - The insertion and skew budgets left out the two clock gates and the
       spread that the late and early derates give the unshared clock path.
     - medium
     - Both gates are budgeted, the partition tree is held to 2.0 ns, and
       about 0.2 ns of skew is left for imbalance, balanced by hand against the
       partition views (:doc:`floorplan`).
     - flat insertion and skew report (next implementation stage)
   * - DR11
     - At the partition's area per cell, the top's own cells filled a 180 um
       spine to 67%.
     - medium
     - The spine height is derived from the first synthesis of the top.
     - top floorplan and placement run
   * - DR12
     - A 60% outside budget on ``ctl_enable`` failed setup at the partition
       gate, whose clock arrives about 2.5 ns before the mean.
     - low-medium
     - ``ctl_enable`` has at most 4.0 ns outside, from the mean arrival, and is
       driven from an always-on register beside the partition pin.
     - partition constraints; partition sign-off timing
   * - DR13
     - Output delays of 3.4 ns were thought impossible under a 4 ns insertion.
     - none
     - No fault: port budgets count from the mean clock arrival (R1).
     - sign-off port budgets; flat timing run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Output delays measured from the ``clk_core`` pin cannot be met with the
       planned insertion, and the plan named no reference edge for the top
       ports.
     - high
     - Port timing counts from the mean clock arrival at the port registers,
       and the hand-off views give that latency per corner
       (:doc:`interface`, Top ports).
     - sign-off port budgets; flat timing run
   * - R2
     - The root gate closed at a fixed count after the last block, before the
       last symbol and the last phase step had left the gated logic.
     - high
     - The drain ends only when the despreader and the path into the FIFO are
       empty, the delay-lock loop is idle with ``phs_valid`` low and no
       readback is pending, and not before 2112 cycles after the last accepted
       block start.
     - run carrier_loss (every symbol of the last block arrives)
   * - R3
     - After a ring reset, a new short access could take the late acknowledge
       of an old readback that was still waiting in the core.
     - high
     - The core side finishes an access whose request fell before it was
       acknowledged without acknowledging, and accepts a new request only
       after that.
     - run ring_reset (a read of ``ID`` and a write in the first ring cycle
       after a ring reset that cut a readback waiting behind the restart)
   * - R4
     - Nothing aligned the codes with the transmitter after a core reset or
       idle, and the plan could be read either way.
     - high
     - Both codes restart from their seeds at every block. Codes longer than a
       block are not supported.
     - run core_reset (transmitter not reset with the block)
   * - R5
     - The stored smoothed estimate lacks two bits of the exact four-block
       mean, so the correction pulled weights to the truncated value.
     - medium
     - The exact 18-bit sum is formed from the four stored raw estimates and
       used for the weights. The stored smoothed word is only a rounded copy.
     - RTL assertion A_j(255) = 256 S_j,k; model self-test with a single
       non-zero raw estimate
   * - R6
     - A carrier that rises with ``smp_first`` lost or half-decoded the first
       block, depending on the reading, and a mid-block restart left open
       whether the partial block entered the estimates.
     - medium
     - The carrier must lead ``smp_first`` by 300 cycles. A block whose
       ``smp_first`` comes less than 280 cycles after the carrier rises or a
       core reset ends is never accepted, and its samples enter neither
       estimates nor output.
     - run latency (carrier rising with ``smp_first``, first symbol timed from
       the next block); runs core_reset and carrier_loss

Closure
-------

The rows below change the plan after the first layouts and sign-off runs.
Each names the record in runs/ that found it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The root gate and the partition gates were closed while the core reset
       was asserted, so no register behind them saw a clock edge in reset,
       and a simulation of the partitions from a random start never reset
       them (runs/signoff_second.rst).
     - medium
     - Both gates are held open while the core reset is asserted and close
       at the first rising edge after it, since the state is then idle
       (:doc:`specification`, Resets). Idle is not reset, so idle power is
       unchanged.
     - gatesim at the top; four-state reset simulation
   * - C2
     - The tree builder put the partition's SRAMs on a macro tree of their
       own, 0.3 to 0.5 ns ahead of the registers, and long-wire repair after
       the tree buffered some branches only; the skew over both levels was
       0.755 ns (runs/backend_second.rst).
     - medium
     - The SRAM clock pins are hung on leaf nets of the register tree, and
       the tree builder buffers its own wires every 100 um. The partition
       tree is about 2.3 ns, over the planned 2.0 ns, and the insertion
       stays within 5.1 ns (runs/closure.rst).
     - clock latency check (insertion and skew, flat)
   * - C3
     - Antenna repair after routing gave trunk nets diodes and sent them back
       to the signal layers, trunk pins within one routing cell were joined
       on Metal2 and Metal3, and the router narrowed the trunk into each
       partition pin (runs/backend_second.rst).
     - medium
     - Diodes by design on every input port inside each level and on each
       trunk net on a port or longer than 200 um; trunk buffers moved at
       least 15 um apart; trunk nets and cells held from later repair; the
       partition's ``clk_core`` pin and the top's clock pin at the trunk
       width on a trunk layer; tapered trunk paths widened to the rule after
       routing (runs/closure.rst).
     - clock trunk report at both levels
   * - C4
     - Two builds of one commit differed from the tree stage on, since the
       mirroring step broke ties by memory address (runs/closure.rst).
     - low
     - The mirroring runs in a session of its own on the database read
       afresh, after placement and after the tree.
     - stage databases of two clean-checkout builds compared
   * - C5
     - The widened trunk drop onto each partition's ``clk_core`` pin lay on a
       Metal4 track 0.095 um off the pin's centre line and overhung the
       0.4 um pin into the partition's obstruction: two Metal4 shorts at
       sign-off (runs/release.rst).
     - medium
     - The finish stage moves a trunk drop onto a hardened block's pin, with
       its via and the wire end above it, onto the pin's centre line before
       the layout is written.
     - routing check at the top; clock trunk report
   * - C6
     - The top's tree builder balances the top's registers against the
       partitions' views, whose clock latency falls short of the routed
       partitions': the top's registers were clocked from 2.712 ns (early,
       slow aged) and the partitions' from 2.791 ns, and the skew over both
       levels was 0.728 ns against 0.7 ns (runs/release.rst).
     - medium
     - Up to release 1.5, a planned delay of one ``sg13g2_buf_8`` ahead of
       the root of each of the top's two register trees. The tree stage's
       estimate of the top's clock wires, with four times Metal4's
       resistance, read the top's trees 0.37 ns later than their extraction
       (runs/release_1_6.rst); since release 1.6 the tree stage
       estimates them with Metal4's values and balances each top register
       tree against the partitions' registers with measured buffers (C14,
       flow/common/cts.tcl, flow/rake_top/clock.tcl).
     - clock latency check (insertion and skew, flat)
   * - C7
     - The trunk nets are sorted as odb handle strings, that is by their
       addresses in memory, and the tree stage spreads the trunk cells and
       the routing stage sets their rule and kept guides in that order. Two
       builds of c77e1ce took the nets in different orders at global
       routing and still gave equal final DEFs; a build in name order
       (d5b2e3a) spread the trunk cells differently and its top kept one
       antenna net after the ECO's five rounds (runs/release_1_1.rst).
     - low
     - The trunk nets are taken in name order at every step (5bbaeac,
       together with C8). In the clean-checkout build of 5bbaeac the
       partition's databases up to global routing equalled those of a trial
       of the same flow on another build (runs/release_1_2.rst).
     - stage databases of two builds compared
   * - C8
     - Repair that buffers an input port's net leaves the port's diode by
       design (C3) behind the new buffers, so the port's own wire has no
       diode: 11 of the top's 94 port diodes and 1 of the partition's 49 in
       the build of release 1.1, and one build's top kept an antenna net
       (``scan_en``) through ten ECO antenna rounds (runs/release_1_1.rst).
     - medium
     - Each port diode goes back on its port's net, beside the input pin
       there nearest to the port, after every repair and ahead of
       legalization (``restore_port_diodes``, flow/common/diodes.tcl,
       5bbaeac). The clean-checkout build of 5bbaeac had 0 port diodes off
       their nets at both levels and passed sign-off's antenna check at
       both, with one antenna round a routing or ECO stage
       (runs/release_1_2.rst).
     - sign-off antenna check; ECO antenna rounds
   * - C9
     - The flow's ECO passes, its finish stage and views and the own checks'
       flat reads took the nominal extraction at every corner, while
       sign-off scales its capacitance by 1.12 at the slow corner and 0.88
       at the fast one. The clean-checkout build of 5bbaeac met setup by
       +0.258 ns in the flow and missed it by 0.012 ns at sign-off, on one
       top path with a long net at its end (runs/release_1_2.rst).
     - high
     - Each corner reads a copy of the nominal SPEF with its capacitance
       unit scaled as sign-off does (``corner_spef``, flow/common/kit.tcl,
       960f8ba), in the ECO passes, the finish stage, the hand-off views and
       the own checks. The ECO's slew and capacitance share goes from 85% of
       the limits on nominal wires to 95% on the scaled ones.
     - flat timing check against sign-off's slack on the same build
   * - C10
     - The ECO ran three fixed passes, and no pass judged what the third
       changed: in the clean-checkout build of 960f8ba the third pass put
       port diodes back, repaired nets and ran an antenna round, and the
       scan enable's long net came to 0.927 ns of slew against 0.9 ns at
       sign-off. Passes that repaired every pin over 95% did not settle
       either: three more on a copy of that top each changed the layout
       (runs/release_1_2.rst).
     - high
     - Passes go on until one changes nothing, six at most (f71d3a9), and a
       pass changes nothing when its input meets every limit with a small
       margin: 98% of the slew limit, 0.01 ns of slack (77fed88). In the
       clean-checkout build of ab654a4, release 1.2, the passes stopped
       after two at the partition and three at the top, the last one
       changing nothing, and sign-off's electrical and slack checks passed
       at both levels (runs/release_1_2.rst).
     - sign-off electrical and slack checks on the next clean-checkout build
   * - C11
     - The top's trunk nets miss the trunk rule beside the root gate and
       the tree's buffers, where the full detailed router takes the room
       above a trunk pin for other nets and runs the trunk on Metal2 or
       Metal3 to the next free trunk track (4 of 7 nets clean in release
       1.1, 5 of 7 in the build of 960f8ba).
     - medium
     - The trunk nets are detail-routed alone, with Metal2 and Metal3 closed
       outside a window round each trunk pin, and held as special nets under
       obstructions of their shapes through every later detailed routing
       (5251b96). In the clean-checkout build of ab654a4, release 1.2, 7 of
       7 top trunk nets meet the rule and sign-off's routing, DRC and LVS
       checks pass (runs/release_1_2.rst).
     - clock trunk report at both levels; sign-off routing and LVS checks
   * - C12
     - A hold buffer beside a partition input shares the top's Metal2 wire
       to the pin while the port's diode joins only on Metal3, and the
       stricter reading of the kit's antenna deck puts that gate at 271.5
       against 200 (``est_addr[3]`` in ``u_branch3``, release 1.2). Only 2
       of the partition's 50 and 65 of the top's 95 input ports had their
       diode joined on the pin's layer or below. Neither sign-off nor the
       flow's antenna repair sees it, since the abstract carried no antenna
       data and the kit's deck credits a driver joined higher up.
     - medium
     - Each input port's diode is fixed in the row site under its pin
       before legalization, in a diode row at the channel's ends for the
       top's ring and scan ports, and aligned to the pin's routing track.
       The abstracts carry LEF antenna statements on every signal pin, and
       each gate that a partition output drives at the top gets a diode.
       In the build of release 1.5 the router still joins 3 of 50 and 6 of
       95 diodes from a layer above the pin, and in that of release 1.6
       4 of 50 and 2 of 95. A trial drew each Metal2 pin down over its diode's anode with
       a Via1 onto it: the probe then found only the trunk diode, but the
       drawn pins shorted one port to a VSS via on Metal2, broke Metal2
       spacing twice, and left the port nets without complete parasitics,
       since extraction does not carry a net through its pin shape
       (runs/release_1_6.rst). Open: the strict antenna reading finds none
       of these ports' gates above 200 (C13 for the one gate it finds).
     - ``make diode-joins`` and ``make antenna-strict`` at both levels
   * - C13
     - Two SRAM address and data nets reach the SRAM pin on a long Metal3
       run before any wire joins their driver (225.1 and 203.2 against 200
       in the strict deck, every partition copy).
     - medium
     - A diode beside every SRAM input, fixed before legalization (456 in
       the partition), and beside each SRAM clock pin once the tree is
       built (6). The partition's strict check
       found no gate above 200 in the first trial, and one (``A_ADDR[5]``,
       246.1) in the clean-clone builds of release 1.3, whose cause was not
       read (runs/release_1_3.rst); in the builds of releases 1.4 and 1.5
       it found none (runs/release_1_5.rst), and in that of release 1.6 one
       again, ``A_ADDR[5]`` of the estimate SRAM at 222.5 from Metal3:
       open (runs/release_1_6.rst).
     - ``make antenna-strict``
   * - C14
     - The skew over both levels passed by 1 ps in release 1.2 (0.699 ns
       against 0.7 ns) and failed with the diodes and spares of 1.3 (0.744
       and 0.753 ns), so any change of a tree can break it. About 0.45 ns
       of it is the derates on the 3 ns below the port, where the trees
       part.
     - medium
     - The tree builder hung 12 partition registers on branch buffers, one
       level above the leaves, and the earliest of them set the skew in
       every build. Each register below the deepest level of its gate or
       port now gets a ``sg13g2_buf_2`` of its own for each missing level
       (flow/common/leaf_depth.tcl). In the build of f1ed3f9 the partition's
       registers span 2.288 to 2.353 ns late and the skew over both levels
       is 0.689 ns, set by the top's two trees (runs/release_1_3.rst); in
       the build of release 1.4 it is 0.659 ns (runs/release_1_4.rst), and
       in that of release 1.5 0.714 ns, over the limit, set by a partition
       register and a top register whose trees shared no cell. The tree
       stage now estimates clock wires with Metal4's values, hangs the
       top's free register tree on the trunk at the root gate, and brings
       each top register tree level with the partitions' registers by
       buffers ahead of its root (flow/common/cts.tcl,
       flow/rake_top/clock.tcl). In the build of release 1.6 the skew is
       0.685 ns (runs/release_1_6.rst).
     - ``make clock-latency`` on every build
   * - C15
     - A metal-only change has no cells to use in the layout.
     - low
     - Spare groups (about 1% of each level's cells, with scan flops with
       reset) on a grid over the rows, tied, ``dont_touch`` but for the
       flops (flow/common/spares.tcl; :doc:`floorplan`, Spare cells).
     - floorplan check (spare flops counted apart from the chains)
   * - C16
     - A ring write while a delayed block plays tears a symbol, a partial
       sum or a phase step: the despreader rounds a symbol with the
       ``sym_shift`` of its first chip and shifts it by that of its last,
       the lane combiner adds the rounding constant of one ``sum_shift``
       and shifts by the value five cycles later, and the estimate store
       follows ``REF_TAP`` at each smoothed write, so one block gave two
       ``phs_valid`` pulses or none.
     - high
     - Each setting is taken once with the data it applies to: the symbol's
       shift with its first chip, the chip's shift with its rounding
       constant, the reference tap when the estimate schedule starts and the
       loop's shifts and threshold when its sequence starts.
     - bench runs sym_shift_write, sum_shift_write and ref_tap_write
   * - C17
     - The ECO passes take out all fill with ``remove_fillers``, the held
       fill of the diode rows too, and legalization then moved a repair
       buffer (``wire4877``) into a diode row in the build of 0e185ff,
       whose top ECO passes did not settle (one net at 2.412 ns of slew,
       cause not read).
     - medium
     - Each ECO pass fills and holds the diode rows again before it
       repairs. The top's passes settled in three in the build of f1ed3f9.
       Whether the slew net of 0e185ff had the same cause was not read.
     - sign-off electrical check; FLW-0058 in the ECO log
   * - C18
     - ``write_timing_model`` sets derates aside, and a reader's derates do
       not reach setup and hold arcs. The hand-off views and the partition
       views that the top's flow and sign-off read therefore held the
       partition's own clock tree and input paths without the grade's aging
       and variation in their check arcs: up to 0.473 ns of hold at the
       slow corner and 0.161 ns at the fast one. Only the top's stamp of
       its floorplan held the partition views, so new views did not redo
       its placement, tree or routing.
     - high
     - Both kinds of view measure their setup and hold arcs again with the
       corner's derates over the pin and clock transitions
       (flow/handoff/check_arcs.tcl, flow/rake_branch/views.tcl), and every
       stage of the top stamps the partition views. The top of release 1.4
       closed hold at sign-off with +0.079 ns, against +0.042 ns before
       (runs/release_1_4.rst).
     - hand-off views check (``make handoff-check``); flat timing check
   * - C19
     - A gate that the top's repair puts on a partition output net after
       placement has no diode of its own: in release 1.4 the tree stage's
       hold repair put ``hold4502`` between ``u_branch0/psum_q[4]`` and its
       register, whose diode then stood 126 um from the buffer's input, and
       the strict reading of the top's GDS gave that input 298.4 from
       Metal3 against 200. The sign-off's antenna check does not see it.
     - medium
     - After each repair and its legalization (placement, tree, global
       route, ECO passes) every gate that a partition output drives gets a
       diode of its own at its legal place, and the flow stops where one
       has none (FLW-0079, ``report_sink_diodes``). Each non-clock input of
       a partition gets a diode at the top, fixed in the free row site
       nearest to its pin, and each SRAM clock pin gets one once the tree
       is built (flow/common/diodes.tcl). In the build of release 1.5 the
       strict reading finds no gate above 200 at either level
       (runs/release_1_5.rst).
     - ``make antenna-strict``; ``make sink-diodes-refuses``
   * - C20
     - Incremental global routing in an ECO pass can take up the detailed
       wire of a trunk net whose cells and pins the pass left unchanged
       (``clknet_1_0__leaf_core_gated_clk`` in the top's second pass of the
       trial builds of release 1.5). The detailed router then routes it as
       any other net: in the trial build of 95c254d 71.9 um of it ran on
       Metal3 and the clock trunk check failed for it.
     - medium
     - Each repairing ECO pass keeps the trunk nets' routed paths before
       the incremental global routing and writes them back to a net that
       lost its wire without being routed again (FLW-0100,
       flow/common/eco.tcl).
     - clock trunk check at both levels; ``make clock-latency``
   * - C21
     - A port whose net runs about 1,000 um inside the top before its first
       cell is timed differently as a Liberty pin, which has the net's
       capacitance only, than flat, where the wire's resistance shields the
       far capacitance from the SDC's port driver. In release 1.5 the
       hand-off views check read 50.6 to 63.7 ps more slack from the top's
       view than flat on the ``ring_clk`` ports, against 50 ps allowed; in
       a trial with buffers at the clock ports alone, up to 69.4 ps at
       ``scan_in[17]``.
     - medium
     - ``ring_clk`` drives a ``sg13g2_buf_16``, and each input whose first
       cell stands over 300 um from its pin a ``sg13g2_buf_4``, fixed in
       the free row site nearest to the pin (the diode rows for the ring and
       scan ports, flow/rake_top/clock.tcl). ``clk_core`` keeps its trunk
       from the pin, since a buffer there was reached over 4.52 um of
       Metal3 against the trunk rule's 2 um. In the build of release 1.6
       the views check passes both levels, the largest macro slack less
       flat with the drivers being 33.3 ps at the top (``clk_core``'s
       ports) and 21.5 ps in the partition, whose inputs take no buffer
       (runs/release_1_6.rst).
     - hand-off views check (``make handoff-check``)
