Clean-checkout sign-off of the closure pass
============================================

A fresh clone of commit e73804b ran ``make signoff`` with an empty
``build/`` and an empty HOME. It synthesized both levels, built the
partition to GDS and its views, ran the partition's sign-off beside the
top's layout, and then the top's sign-off beside the own checks. The run
started at 07:50, the top's GDS was written 73 minutes later, and the whole
target ended after 2 hours 4 minutes with status 2 (the failed sign-off runs
and the trunk check below). The
partition's sign-off took 1,670 s (DRC most of it) and the top's 1,539 s of
DRC, 6 cores each.

The figures had moved since runs/signoff.csv was last written (the deeper
partition tree draws more power), so both levels failed the record check
first. ``signoff run --record`` was then run on the same build, the
partition's at once and the top's once runs/signoff.csv held the
partition's new figures. The clone was moved on to the commit that holds
that file and the new pending rows (6114290), which change no flow file.

.. code-block:: text

   make signoff, partition:
   SIGNOFF FAIL rake_branch (not signed off): 28 passed; failed: record
     fail power_mw: 69.035, recorded as 65.634 (within 1.31)
   signoff run --record, partition:
   SIGNOFF PASS rake_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   make signoff, top:
   SIGNOFF FAIL rake_top (not signed off): 27 passed; failed: electrical, levels, record
     fail slew/func/slow_1p08V_125C: 11 pins over; worst place3424/A 1.069 ns (at most 0.9)
     fail rake_branch: build/signoff/rake_branch/report.json says FAIL
     fail power_mw: 295.21, recorded as 281.16 (within 5.62)
   signoff run --record, top:
   SIGNOFF OPEN rake_top (not signed off): 28 passed; open: electrical

The partition is signed off. It passes the electrical check after the SRAM
output buffer, and its mutants check counts the partition reset bench's
``psum_first`` catch. The top passes gatesim from every start (20 items)
now that the gates are open in reset, the antenna check, DRC and LVS. Its
routing stage needed three antenna rounds (5, 2 and 1 nets) and its ECO one
(10 nets after the ECO's reroute); the partition needed one. Its electrical check fails on 11 data slews up to 1.069 ns, on nets
that the ECO repaired on global-route estimates and that came out longer
once detailed routing ran. That row stands in signoff/pending with its next
step (a second ECO pass on the ECO's own extraction). A first try of such a
pass on a working build stopped in ``repair_design`` (RSZ-0074) on global
routes that no longer matched the pins after the antenna diodes, so it is
not in the flow yet.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - rake_branch
     - rake_top
   * - setup slack, slow aged
     - +0.221 ns
     - +0.215 ns
   * - hold slack
     - +0.036 ns
     - +0.069 ns
   * - power (workload)
     - 69.0 mW
     - 295.2 mW
   * - cell area
     - 501,340 um2
     - 211,940 um2
   * - die area (goal)
     - 1,286,500 um2 (1,290,000)
     - 5,803,200 um2 (5,820,000)
   * - wire length
     - 1.29 m
     - 0.91 m
   * - static IR drop VDD / VSS
     - 0.11% / 0.12%
     - 0.16% / 0.19%

Own checks
----------

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.275 ns, hold 0.089 ns
   flat timing PASS (func, fast): setup 2.352 ns, hold 0.060 ns
   flat timing PASS (shift, slow): setup 1.155 ns, hold 0.089 ns
   flat timing PASS (shift, fast): setup 5.051 ns, hold 0.060 ns
   clock trunks PASS (rake_branch): 1 of 1 trunk nets
   clock trunks FAIL (rake_top): 4 of 7 trunk nets
   clock latency at the fast corner: clk_core insertion 1.527 ns, skew 0.283 ns (not judged)
   clock latency PASS: clk_core insertion 3.468 ns, skew 0.676 ns; ring_clk insertion 1.183 ns, skew 0.171 ns
   utilization PASS: partition 52.5%
   read latency PASS: 11 cycles at most over 12 blocks (limit 13), port to port 1041 edges
   idle power: slow corner (1.08 V, 125 C) standard cells 234.096 mW with carrier, 4.884 mW without, 2.1%
   idle power: typical corner (1.20 V, 25 C) standard cells 287.099 mW with carrier, 5.996 mW without, 2.1%
   idle power PASS: idle 4.884 mW is 2.1% of full load 234.096 mW in standard cells (limit 15%), slow corner
   own checks FAIL: clock-trunks-rake_top

The skew passes in this build with 24 ps to spare, between a register of
``u_branch3`` (late) and one of the symbol FIFO (early). The last working
build, whose partition came from the flow before the tree stage's mirroring
was split off, read 0.783 ns; the clean build is the one judged, and the
margin is thin.

The top's trunk misses are Metal3 runs beside the root gate and its
buffers: ``core_gated_clk`` 16.52 and 5.96 um, ``clknet_0_core_gated_clk``
2.60 um, and ``clk_core`` 3.56 and 4.04 um, all over the 2 um pin-access
allowance. The other four nets, the two into the partitions among them,
meet the rule at full width.

Repeatable builds
-----------------

Two more clean checkouts of earlier commits with the same partition inputs
were stopped part way and their stage databases kept. The partition's
``placed.odb`` and ``cts.odb`` were equal byte for byte in all four clean
builds that reached them, and ``grouted.odb`` and ``routed.odb`` in the two
that reached those stages with the same scripts. The ECO and later stages
were not compared, since the SRAM output step changed the ECO between those
builds.

Hand-off views
--------------

``make handoff`` ran on the same build after the record runs (5 minutes,
3 threads). It wrote both levels' views into ``build/handoff`` and checked
them against each other:

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 0 antenna statements in the LEF
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 0 antenna statements in the LEF

   level        mode   clock     corner derated  plain   reference register
   rake_top     func   clk_core  slow   3.060    2.974   u_despreader.coded_q[6]_reg/CLK
   rake_top     func   clk_core  typ    1.988    1.934   sum_i[0]_reg/CLK
   rake_top     func   clk_core  fast   1.363    1.363   u_register_file.readback_state[0]_reg/CLK
   rake_top     func   ring_clk  slow   1.064    1.037   ring_wdata[12]_reg/CLK

The manifest names commit 6114290 as modified, since the record run had
rewritten runs/signoff.csv in that checkout. The abstract writer gives no
antenna data, so the LEF carries none. ``signoff run --release`` was not
run: the top is not signed off, and release 1.0 waits for it.
