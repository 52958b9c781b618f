ECO passes and release 1.0
==========================

ECO passes on the ECO's own extraction
--------------------------------------

The clean-checkout build of e73804b (runs/signoff_closure.rst) left 11 top
data pins over the 0.9 ns slew limit at sign-off's slow extraction, worst
``place3424/A`` at 1.069 ns. Its ECO had repaired 45 pins over 85% of the
limit on global-route estimates for the nets that it changed, and those
nets came out longer once routed.

**Second pass, tried on a copy of that build's top.** ``flow/common/eco.tcl``
was given an input and an output database (``ECO_INPUT``, ``ECO_OUTPUT``).
A later pass estimates the nets that it changes from placement, since the
antenna diodes of the pass before it leave global routes that no longer
match the pins (the RSZ-0074 stop of the first try). The second pass read
19 pins over 85% of the limit on its nominal extraction, where
``place3424/A`` read 0.96 ns against sign-off's 1.069 ns (about 1.11 times
more at the slow extraction), and repaired them with 22 buffers in 21 nets.
Its antenna rounds then went 8, 4, 2, 1 and 2 nets, and two nets stayed
over: ``scan_in[3]`` and ``scan_in[10]``, at the gates of ``wire4828`` and
``wire4832``, with a Metal2 ratio of 262.7. Both ran about 950 um on Metal2
at x 1404 to 1408 um, inside the 10.08 um core margin that the partition's
abstract leaves open below Metal5 beside the channel, where the channel's
Metal2 obstruction did not reach.

**Metal2 closed over the margins (commit 0c9a1c1).** The top's floorplan now
widens the channel's Metal2 obstruction by the margin read from the
partition abstract's own Metal2 obstruction (FLW-0034 prints it; FLW-0033
stops a floorplan that finds none). The ECO runs two passes.

**Working build of 0c9a1c1.** The top's routing stage needed one antenna
round (3 nets), and the ECO's first pass read 20 pins over 85% and 5
antenna nets, which one round cleared. Its input also read a setup slack of
-0.085 ns at the nominal extraction on a clock-crossing path with a
maximum delay of 7.5 ns: ``access_address[4]_reg`` (``ring_clk``) to
``ring_rdata[11]_reg`` (``clk_core``), arriving at 7.238 ns against 6.037 ns
in the build of e73804b. The top's placement had moved with the
partition's views (the partition's second ECO pass adds hold buffers), and
the register's output net carried 0.090 pF against 0.018 pF. The first
pass repaired setup at 13 endpoints; the second pass's input still read 29
pins over 85% and -0.085 ns, and it routed 156 nets again. The machine was
shut down during that pass, and a clean checkout of 0c9a1c1 that had
reached the top's detailed routing stopped with it; neither has a result.

**Third pass (commit 2636db5).** Since each pass's reroutes leave work for
the next, the ECO runs three passes (``ECO_PASSES`` in flow/back.mk), each
on the extraction of the one before. A pass whose input lies inside every
margin (no pin over 85% of the slew limit or over its capacitance limit,
setup and hold slack over 0.02 ns, no SRAM output over 85% of its load limit, no antenna net)
repairs nothing and routes nothing again. The last pass writes ``eco.odb``
and ``logs/eco.log``; the earlier ones ``eco1.odb`` and ``eco2.odb``.
Clean-checkout build of 2636db5
-------------------------------

A fresh clone of 2636db5 ran ``make signoff`` with an empty ``build/`` and
an empty HOME (start 12:02). The partition's GDS was written at 12:33 and
the top's at 13:32; the top's sign-off ended at 13:56.

The partition's three ECO passes read, at their inputs: no pin over 85% of
the slew limit, setup +0.240 ns and hold -0.078 ns (nominal extraction), one
SRAM output net over 85% of its load limit (69 nets routed again); then
setup +0.275 ns and hold -0.052 ns (9 nets); then the same figures, with
nothing routed again. Its sign-off:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's routing stage needed one antenna round (3 nets). Its ECO passes:

.. list-table::
   :header-rows: 1

   * - pass
     - input: pins over 85% of the slew limit
     - input: setup / hold (nominal)
     - repair
     - nets routed again
     - antenna rounds
   * - 1
     - 20
     - -0.085 / -0.051 ns
     - 14 buffers in 28 nets, 11 cells resized; setup repair saw no miss after
       them (RSZ-0099: 13 endpoints, final WNS +0.205 ns)
     - 248
     - 1
   * - 2
     - 29
     - -0.085 / -0.033 ns
     - 21 buffers in 22 nets, 2 cells resized
     - 156
     - 2
   * - 3
     - 2
     - +0.573 / +0.024 ns
     - slews only
     - 118
     - 1

The clock-crossing path of the working build was there again, unchanged by
the first pass: ``access_address[4]_reg`` to ``ring_rdata[11]_reg`` at
-0.085 ns, through ``_15857_`` (``sg13g2_nand2_2``) driving 0.170 pF, whose
load pin ``_15858_/A`` saw 0.853 ns of slew. The first pass, which estimates
the nets that it changes from global routes, left that net as it was; the
second, which estimates them from placement, buffered it, and the third
pass's input read +0.573 ns. Replayed on the same database and extraction,
``repair_design`` buffered that net with placement estimates and without
any, and the slew at ``_15858_/A`` went from 0.853 to 0.110 and 0.067 ns.

.. code-block:: text

   SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: routing, electrical; not applicable: lock, frozen, rebuilt, faults
     fail rules/Short/Metal4: 2 in build/signoff/rake_top/routing/violations.txt: clknet_1_0__leaf_core_gated_clk and inst:u_branch2 at 1389.367 944.790 um, clknet_1_0__leaf_core_gated_clk and inst:u_branch3 at 1458.952 944.790 um
     fail pending/*: nothing fails under the pending row rake_top:electrical: remove the row

The electrical check had no miss, so its pending row had to go. The record
check passed at both levels (figures within 2% of runs/signoff.csv).

**The two shorts.** Both partitions' ``clk_core`` pins are 0.4 um Metal4
rectangles (x 1368.76 to 1369.16 um in the partition), and the abstract's
Metal4 obstruction covers everything round them. The trunk net's drop onto
each pin lay on a Metal4 track 0.095 um off the pin's centre line (x
1389.215 um against the pin's 1388.92 to 1389.32 um at ``u_branch2``, and
1459.105 um against 1459.0 to 1459.4 um at ``u_branch3``). The router had
tapered the drop to 0.2 um, inside the pin; widened to the trunk's 0.4 um,
it overhung the pin by 0.095 um into the obstruction. The finish stage now
moves such a drop, its via and the Metal5 wire end above it onto the pin's
centre line (flow/common/pin_drops.tcl, commit 9907171); no other Metal4
wire lay within 1.4 um of either drop. On a copy of this build with that
stage, ``signoff run --only routing,lvs,antenna`` passed (6, 10 and 1
items), and ``make clock-trunks-rake_top`` read the two drops at 0.4 um.

Own checks of this build:

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.275 ns, hold 0.090 ns
   flat timing PASS (func, fast): setup 2.352 ns, hold 0.060 ns
   flat timing PASS (shift, slow): setup 0.590 ns, hold 0.090 ns
   flat timing PASS (shift, fast): setup 4.848 ns, hold 0.060 ns
   clock trunks PASS (rake_branch): 1 of 1 trunk nets
   clock trunks FAIL (rake_top): 3 of 7 trunk nets
   clock latency at the fast corner: clk_core insertion 1.506 ns, skew 0.304 ns (not judged)
   clock latency FAIL: clk_core insertion 3.440 ns, skew 0.728 ns; ring_clk insertion 1.152 ns, skew 0.158 ns
   utilization PASS: partition 52.5%
   read latency PASS: 11 cycles at most over 12 blocks (limit 13), port to port 1041 edges

**Skew.** The skew is 0.728 ns, over the 0.7 ns limit, between
``u_branch2/g_lane[0].u_lane.partial_i[7]_reg`` (late arrival 3.440 ns) and
``u_symbol_fifo.read_pointer[0]_reg`` (early arrival 2.713 ns). The build of
e73804b read 0.676 ns, with the earliest top register at 2.792 ns; the top's
placement has moved since (the partition's views changed with its second
ECO pass). Over the ``clk_core`` sinks at the slow aged corner, the top's
own registers arrive from 2.713 (early) to 3.355 ns (late) and the
partitions' from 2.791 to 3.440 ns, so the pair the other way round is
3.355 - 2.791 = 0.564 ns. The top's registers hang on two trees, each behind
a chain of delay buffers that the tree builder added (14 ahead of
``clkbuf_regs_0_clk_core``, 8 ahead of ``clkbuf_regs_1_clk_core`` after the
root gate), and a delay of about 0.08 ns more at both roots would bring both
pairs to about 0.65 ns.

**Skew try: a planned delay ahead of the top's register trees.** On a copy
of this build, with the pin drop stage of 9907171, the first ECO pass was
given one ``sg13g2_buf_8`` ahead of each root (``clkbuf_regs_0_clk_core``
and ``clkbuf_regs_1_clk_core``; an experiment's copy of flow/common/eco.tcl,
not committed), with the nets that it changes estimated from placement. The
three passes then read 20, 0 and 3 pins over 85% of the slew limit and setup
+0.566 and +0.567 ns at the second and third passes' inputs, but the third
pass's antenna rounds went to five and left two nets over the ratio
(``scan_in[16]`` at ``wire4810/A``, and ``net3063``), which the flow's
check_antennas still found at the end (sign-off's antenna check was not run
on this copy). Its own checks:

.. code-block:: text

   clock latency PASS: clk_core insertion 3.466 ns, skew 0.674 ns; ring_clk insertion 1.149 ns, skew 0.156 ns
   clock latency at the fast corner: clk_core insertion 1.547 ns, skew 0.305 ns (not judged)
   flat timing PASS (func, slow): setup 0.275 ns, hold 0.075 ns
   flat timing PASS (func, fast): setup 2.306 ns, hold 0.060 ns
   flat timing PASS (shift, slow): setup 0.593 ns, hold 0.076 ns

The delay of one buffer was about 0.11 ns late, more than the 0.08 ns
planned, and the worst pair is now the other way round: the top's
``u_ring_bridge.result_error_reg`` (late 3.466 ns) against the partition's
``u_branch1/held_sum_q[3]_reg`` (early 2.791 ns). The skew passes with
26 ps to spare. The next step is to put the planned delay into the top's
tree stage, ahead of routing, so that routing and its antenna rounds see
it; it was not taken into this release, which would have needed another
clean-checkout build.

Release 1.0: clean-checkout build of 9907171
--------------------------------------------

A fresh clone of 9907171 ran ``make signoff`` with an empty ``build/`` and
an empty HOME, started at 14:00:26. Every stage database that was compared
with the build of 2636db5 was equal byte for byte: the partition's
``placed.odb``, ``cts.odb``, ``routed.odb`` and ``eco.odb``, its final DEF,
LEF and slow Liberty view, and the top's ``placed.odb``, ``cts.odb``,
``routed.odb``, ``eco1.odb`` and ``eco.odb``. The ECO passes printed the same
lines as in that build. The finish stage then moved the two drops
(FLW-0090, by -0.095 and +0.095 um), and the top's final DEF equals that of
the copy of the 2636db5 build with the same stage.

In the same checkout, each with its own ``--out`` and 6 jobs: the
partition's ``signoff run --release`` ran beside the top's layout, and its
``signoff run --record`` beside the top's sign-off in ``make signoff``; the
top's ``signoff run --release`` ran beside that sign-off too, and its
``signoff run --record`` after it. The record runs renewed
runs/signoff.csv for both levels: hold slack, power, cell area and wire
length, and the top's setup slack (from +0.215 to +0.146 ns), had moved
within what the record check allows (2%, or 2% of the period for a slack).

.. code-block:: text

   make signoff, partition:
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff, top:
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff run --release, partition (11 min 7 s):
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run --release, top (15 min 50 s):
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff run --record, partition (30 min 6 s):
   SIGNOFF PASS rake_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff run --record, top (26 min 37 s):
   SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

In the clone the lock check had nothing to compare (N/A, as in CI);
``signoff lock`` in the working checkout gave LOCK PASS (0 of 2 locked files
missing or changed).

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - rake_branch
     - rake_top
   * - setup slack, slow aged
     - +0.221 ns
     - +0.146 ns
   * - hold slack
     - +0.051 ns
     - +0.064 ns
   * - worst data slew, slow corner
     - 0.547 ns (SRAM input, its own limit 0.595 ns)
     - 0.887 ns (``ANTENNA_112/A``, limit 0.9 ns)
   * - power (workload)
     - 69.0 mW
     - 295.2 mW
   * - cell area
     - 501,360 um2
     - 212,320 um2
   * - die area (goal)
     - 1,286,500 um2 (1,290,000)
     - 5,803,200 um2 (5,820,000)
   * - wire length
     - 1.29 m
     - 0.91 m
   * - static IR drop VDD / VSS
     - 0.11% / 0.12%
     - 0.17% / 0.14%

Own checks
~~~~~~~~~~

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.275 ns, hold 0.090 ns
   flat timing PASS (func, fast): setup 2.352 ns, hold 0.060 ns
   flat timing PASS (shift, slow): setup 0.590 ns, hold 0.090 ns
   flat timing PASS (shift, fast): setup 4.848 ns, hold 0.060 ns
   clock trunks PASS (rake_branch): 1 of 1 trunk nets
   clock trunks FAIL (rake_top): 3 of 7 trunk nets
   clock latency at the fast corner: clk_core insertion 1.506 ns, skew 0.304 ns (not judged)
   clock latency FAIL: clk_core insertion 3.440 ns, skew 0.728 ns; ring_clk insertion 1.152 ns, skew 0.158 ns
   utilization PASS: partition 52.5% (cells 501355 um2, SRAMs 148465 um2, core 1236746 um2)
   read latency PASS: 11 cycles at most over 12 blocks (limit 13); port to port 1041 edges
   idle power: slow corner (1.08 V, 125 C) standard cells 234.151 mW with carrier, 4.860 mW without, 2.1%
   idle power: typical corner (1.20 V, 25 C) standard cells 287.170 mW with carrier, 5.966 mW without, 2.1%
   idle power PASS: idle 4.860 mW is 2.1% of full load 234.151 mW in standard cells (limit 15%), slow corner
   own checks FAIL: clock-trunks-rake_top clock-latency

The own checks' lines equal those of the build of 2636db5 line for line
(the moved drops were at the trunk's width in both). ``make signoff`` took 166 minutes and ended with status 2, for the
two own checks that fail; both sign-off runs in it passed. The idle power's
windows are 31,383.8 to 115,863.8 ns of the workload run and 34,916.2 to
65,621.2 ns of the idle run.

Compared with the README
~~~~~~~~~~~~~~~~~~~~~~~~

The README's targets table and its open items were written from this run's
lines above and from the sign-off runs' report.json files, and match them.
The cell counts per branch come from runs/synth_first.rst and from the
sign-off's own count (26,972), which this run repeats.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` ran in the same checkout after the sign-off and record
runs (5 minutes 59 seconds, 3 threads). It wrote both levels' views into
``build/handoff`` and checked them against each other:

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 0 antenna statements in the LEF
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 0 antenna statements in the LEF

   level        mode   clock     corner derated  plain   reference register
   rake_top     func   clk_core  slow   3.015    2.930   u_dll_controller.estimate_word[21]_reg/CLK
   rake_top     func   clk_core  typ    1.956    1.902   u_sample_capture.i_captured[3]_reg/CLK
   rake_top     func   clk_core  fast   1.339    1.339   branch_i[26]_reg/CLK
   rake_top     func   ring_clk  slow   1.043    1.017   access_wdata[0]_reg/CLK
   rake_branch  func   clk_core  slow   2.130    2.069   g_lane[0].u_lane.partial_q[18]_reg/CLK

The manifest names commit 9907171 as modified, since the record runs had
rewritten runs/signoff.csv and ``make images-final`` the two pictures in
that checkout; neither is an input of any view.
