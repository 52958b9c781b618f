Planned clock delay and release 1.1
===================================

Planned delay ahead of the top's register trees
-----------------------------------------------

In the clean-checkout build of release 1.0 (runs/release.rst) the skew over
both levels was 0.728 ns against 0.7 ns at the slow aged corner. A flat read
of that build's final netlists and SPEF (OpenSTA, one corner, the sign-off
constraints), with each top register sorted by the root of its tree in the
final database, gave these arrivals of ``clk_core`` at the register clock
pins (early is the minimum rise arrival with the early derate, late the
maximum with the late one):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest (early)
     - latest (late)
   * - top, free tree (``clkbuf_regs_0_clk_core``)
     - 372
     - 2.712 ns, ``u_symbol_fifo.read_pointer[0]_reg``
     - 3.355 ns, ``u_ring_bridge.result_error_reg``
   * - top, gated tree (``clkbuf_regs_1_clk_core``)
     - 926
     - 2.733 ns, ``branch_q[6]_reg``
     - 3.335 ns, ``u_dll_controller.product_cross[4]_reg``
   * - the four partitions, SRAMs included
     - 15,200
     - 2.791 ns, ``u_branch0/held_sum_q[3]_reg``
     - 3.440 ns, ``u_branch2/g_lane[0].u_lane.partial_i[4]_reg``

Each group spans about 0.65 ns by itself, most of it the derates over the
path that an early and a late register do not share, so the skew over both
levels is least when the groups' earliest registers are level. Both of the
top's trees start about 0.08 ns ahead of the partitions. The top's tree stage
(flow/rake_top/clock.tcl, commit c77e1ce) now inserts one ``sg13g2_buf_8``
(``clkdelay_regs_0`` and ``clkdelay_regs_1``) ahead of each of the two
roots once the tree is built, ahead of repair and routing (FLW-0053 prints
each). The skew try of release 1.0 had put the same buffers into a copy of
the routed database, with two antenna nets left after its ECO.

**Trial on a copy of the release 1.0 build.** With the new
flow/rake_top/clock.tcl in a copy of the clean-checkout build of 9907171,
``make final-rake_top`` ran the top again from the tree stage (17:35 to
18:42, beside the start of the clean-checkout build below). Routing needed
no antenna round and ended with no violation; the three ECO passes read:

.. code-block:: text

   [INFO FLW-0080] ECO input: 24 pins over 85% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.262 ns, hold -0.054 ns (nominal extraction)
   [INFO FLW-0080] ECO input: 16 pins over 85% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.236 ns, hold -0.045 ns (nominal extraction)
   [INFO FLW-0080] ECO input: 5 pins over 85% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.534 ns, hold -0.003 ns (nominal extraction)

The first two passes each needed one antenna round, the third one round
(3 nets), which cleared them. The same flat read then gave:

.. list-table::
   :header-rows: 1

   * - sinks
     - earliest (early)
     - latest (late)
   * - top, free tree
     - 2.799 ns (+0.087)
     - 3.470 ns (+0.115), ``est_req[3]_reg``
   * - top, gated tree
     - 2.828 ns (+0.095)
     - 3.448 ns (+0.113)
   * - partitions
     - 2.793 ns
     - 3.441 ns

The top's registers now start level with the partitions' (2.799 against
2.793 ns), and the skew over both levels is 3.470 less 2.793, 0.677 ns:
``est_req[3]_reg`` of the top against ``u_branch1/held_sum_q[3]_reg``. The
buffer is about 0.11 ns late, more than the 0.08 ns that would have set the
two groups' earliest registers level, so the top's latest register now
sets the skew. Flat timing on the trial (``make flat-timing``) passed in
both modes at both corners, with hold +0.104 ns (slow) and +0.060 ns (fast).

Release 1.1: clean-checkout build of c77e1ce
--------------------------------------------

A fresh clone of c77e1ce ran ``make signoff`` with an empty ``build/`` and
an empty HOME from 17:39:46 to 20:49:55 (3 h 10 min; it shared the machine
with the trial above and with the build of d5b2e3a below, and ran at the
lowest priority from 19:06 on). Both levels passed sign-off; the own checks
failed on the top's clock trunks alone:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops (build/rake_branch/final/rake_branch.v)
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops (build/rake_top/final/rake_top.v, build/rake_branch/final/rake_branch.v)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.275 ns, hold 0.104 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.345 ns, hold 0.060 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 1.000 ns, hold 0.104 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 4.953 ns, hold 0.060 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks FAIL (rake_top): 4 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency PASS: clk_core insertion 3.470 ns, skew 0.677 ns; ring_clk insertion 1.191 ns, skew 0.162 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)
   utilization PASS: partition 52.5% (cells 501355 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges
   idle power PASS: idle 4.875 mW is 2.1% of full load 234.170 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.1%, final netlists with SPEF, 100.0% of pins annotated
   own checks FAIL: clock-trunks-rake_top

The fast corner's clock latency line, not judged: ``clk_core`` insertion
1.529 ns, skew 0.289 ns; ``ring_clk`` insertion 0.557 ns, skew 0.057 ns.

The partition is byte for byte the one of release 1.0: its ``placed.odb``,
``cts.odb``, ``grouted.odb``, ``eco.odb`` and ``final.odb`` equal those of
the build of 9907171, and its sign-off figures are unchanged. The top's
trunk report:

.. code-block:: text

   clknet_0_clk_core: Metal2 6.7 um, Metal4 5.0 um, Metal3 2.1 um, Metal5 29.2 um; 1 misses, first {4.82 um on Metal2}
   clknet_0_core_gated_clk: Metal5 30.8 um, Metal3 13.6 um, Metal4 72.2 um, Metal2 2.5 um; 3 misses, first {0.83 um on Metal2} {10.28 um on Metal3} {2.60 um on Metal3}
   core_gated_clk: Metal5 55.8 um, Metal2 0.8 um, Metal3 14.3 um, Metal4 5.0 um; 2 misses, first {0.32 um on Metal2} {13.16 um on Metal3}
   clknet_1_0__leaf_clk_core: Metal5 25.4 um, Metal4 13.4 um, Metal3 3.8 um
   clknet_1_1__leaf_core_gated_clk: Metal3 1.2 um, Metal4 46.1 um, Metal5 70.5 um
   clknet_1_0__leaf_core_gated_clk: Metal4 46.0 um, Metal3 2.1 um, Metal5 70.5 um

Against release 1.0, ``clknet_1_0__leaf_clk_core`` and
``clknet_1_0__leaf_core_gated_clk`` are now clean and ``clknet_0_clk_core``
misses; the misses are the same kind as before, beside the root gate and
the tree's buffers (signoff/pending).

Two builds of c77e1ce, and the trunk nets' order
------------------------------------------------

The trial and the clean-checkout build ran the same flow on equal inputs:
their partition databases and the top's ``placed.odb`` and ``cts.odb`` were
equal, but the top's ``grouted.odb``, ``routed.odb`` and the ECO databases
were not. Their routing logs name the trunk nets in different orders
(FLW-0060, FLW-0072): flow/common/trunk.tcl sorts the nets with
``lsort -unique`` on their odb handles, whose text follows the nets'
addresses in memory. The order is that in which the nets get their rule
and their kept global-route guides, and the tree stage spreads the trunk
cells and places their diodes in it too. The two builds still gave equal
final DEFs of the top, and equal own-check lines.

**Name order (d5b2e3a).** The nets were taken in name order at every step,
and a fresh clone of d5b2e3a ran ``make signoff`` from 19:05:40 beside the
build above. The partition has one trunk net and came out equal to the
release's. At the top the tree stage spread the trunk cells differently
(``clkbuf_0_clk_core`` moved 21.6 um, FLW-0065; the trunk diodes' spans
changed, FLW-0074), and from there the layout differed. The ECO's second
and third passes each ran five antenna rounds; every round put one diode
(GRT-0015) and the router's reroute left the same pin over, ``wire4862/A``
on ``scan_en`` (a long-wire buffer of the scan enable), with a Metal4
ratio of 273 against 200 (FLW-0083). Sign-off failed the top:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  antenna      0 of 1 items passed, 18 s
   SIGNOFF FAIL rake_top (not signed off): 29 passed; failed: antenna; not applicable: lock, frozen, rebuilt, faults

Its top's setup slack was +0.166 ns and hold +0.090 ns at sign-off. Its own
checks, run at the lowest priority beside the release's records:

.. code-block:: text

   flat timing PASS (func, slow): setup 0.275 ns, hold 0.132 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.251 ns, hold 0.060 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 0.982 ns, hold 0.132 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 4.974 ns, hold 0.060 ns on the final netlists with SPEF, propagated clocks
   clock trunks FAIL (rake_top): 2 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency PASS: clk_core insertion 3.463 ns, skew 0.665 ns; ring_clk insertion 1.181 ns, skew 0.166 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)

The planned delay held the skew within its limit in this layout too
(0.665 ns); the trunk rule came out worse (2 of 7 nets).

Reading the ECO database of that build afterwards: ``scan_en`` runs from
its port at the bottom edge (x 1422.6 um, Metal2) about 950 um up the
channel to ``wire4862``, and the fourteen diodes on the net stand 45 to
95 um beyond the buffer, where the crowded channel left room, joined to it
above Metal4. The design's own diode for the port,
``port_diode_scan_en``, was no longer on the port's net: repair had
buffered the net and left the diode behind ``fanout4349``, on ``net4350``.
The same read of the release build (c77e1ce, final databases) found 11 of
the top's 94 port diodes and 1 of the partition's 49 off their port nets
(the top's ``scan_en``, ``test_mode``, ``ring_rst_n`` and eight
``scan_in`` ports; the partition's ``scan_en``). That matches the nets
that earlier antenna rounds failed to clear (``scan_in[3]``,
``scan_in[10]`` and ``scan_in[16]``, runs/release.rst), and it is a gap in
the diodes by design of doc/design_review.rst, C3: a port diode has to be
put back on the port's net after each repair. The release build's routing
of those nets happened to stay within the ratio. The flow went back to the order of c77e1ce (f7083bb), whose two builds passed; the
order's dependence on addresses is open (doc/design_review.rst, C7), and
the name order is to go in together with an antenna repair that
converges. The trunk report lists nets by name since d5b2e3a; that script
is read by the check only. On the release build, with the working checkout
at ede0832, ``make clock-trunks-rake_branch clock-trunks-rake_top`` gave
the same two verdict lines as in the release build's own checks, and
``make clock-trunks-refuses`` still failed the trunk moved onto Metal2
(``clk_core: Metal4 2.1 um, Metal2 30.2 um; 1 misses, first {30.20 um on
Metal2}``).

A further weakness seen in these logs: each ECO pass reads the extraction
of its input, and the reader finds no net or pin named
``scan_in[16]_buffer`` to ``scan_in[19]_buffer`` and ``scan_out[16]_buffer``
to ``scan_out[19]_buffer`` at the top, or ``scan_in[0]_buffer`` to
``scan_out[3]_buffer`` in the partition (STA-1648, STA-1650; 120 to 136
warnings a pass, in the builds of 9907171 and c77e1ce alike), since the bus
index inside the names is read as a bus bit. Those nets are repaired on
estimates without their wires. The finish stage renames the buffers, so
sign-off and the hand-off views read them in full; the top's worst slew at
sign-off is on one of them (``scan_in_18_buffer/A``, 0.866 ns against
0.9 ns).

**Trial: port diodes put back after each repair.** On a copy of the build of
d5b2e3a (name order, the one that failed), an experiment's copy of
flow/common/diodes.tcl was given a procedure that, for each input port
whose diode is no longer on the port's net, moves the diode back onto that
net beside the input pin there nearest to the port, and the tree stage, the
global-route stage and each ECO pass called it after repair and ahead of
legalization (not committed). The top alone was run again from its tree
stage (21:20 to 22:10, 8 threads; the partition was not run again, though
its ``scan_en`` diode is off its net as well). The procedure put 3, 0, 3, 5
and 4 diodes back at those steps, since each repair buffers some port nets
again; the routing stage needed one antenna round and the three ECO passes
1, 1 and 0. On its final database:

.. code-block:: text

   build/rake_top/final.odb: 94 port diodes, 0 off their port nets
   PASS  antenna      1 of 1 items passed, 18 s
   clock latency PASS: clk_core insertion 3.473 ns, skew 0.659 ns; ring_clk insertion 1.194 ns, skew 0.165 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)
   clock trunks FAIL (rake_top): 3 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing

(the antenna line is sign-off's own check, ``signoff run --only antenna``
with its own ``--out``; the rest of sign-off was not run on the trial's
top). The partition was then run from its tree stage on the same copy
(22:17 to 22:47): the procedure put its ``scan_en`` diode back after the
tree's repair (1) and found none off afterwards; routing needed one
antenna round and the ECO passes none. Its final database had 0 of 49
port diodes off their nets, the partition trunk check and the utilization
check passed (52.5%), and ``signoff run --only antenna,slack,electrical``
passed all three, with setup +0.222 ns and hold +0.053 ns (SIGNOFF
PARTIAL, not signed off: the other checks were not run). The trial's GDS step stopped in the script that ran it, which
differs from the flow's, so no GDS-based check was run on it. The
partition's views were not written again, so the trial's top had been
built on the release's partition views. The next flow change is therefore the name order together with the port
diodes put back after every repair, at both levels, followed by a
clean-checkout build.

Records, release runs and hand-off of c77e1ce
---------------------------------------------

In the checkout of the release build, each with its own ``--out`` and
6 jobs: ``signoff run --record`` at both levels side by side (partition
21:17:23 to 21:46:04, top 21:17:23 to 21:44:26), then
``signoff run --release`` at both levels side by side (from 21:47:11),
with ``make handoff`` beside them (21:47:32 to 21:55:04, 3 threads) and
``make images-final`` after it. The record runs renewed runs/signoff.csv:
at the top the setup slack went from +0.146 to +0.227 ns, the hold slack
from +0.064 to +0.083 ns, the cell area from 212,319 to 212,604 um2, the
wire length from 914,490 to 915,594 um and the power from 295.24 to
295.28 mW; the partition's figures did not change.

.. code-block:: text

   signoff run --record, partition:
   SIGNOFF PASS rake_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff run --record, top:
   SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff run --release, partition (14 min 14 s):
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run --release, top (14 min 59 s):
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 0 antenna statements in the LEF
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 0 antenna statements in the LEF

In the clone the lock check had nothing to compare (N/A, as in CI);
``signoff lock`` in the working checkout gave LOCK PASS (0 of 2 locked
files missing or changed). The hand-off manifest's clock arrivals at the
port budget reference (derated, then plain, in ns):

.. code-block:: text

   level        mode   clock     corner derated  plain   reference register
   rake_top     func   clk_core  slow   3.113    3.025   u_despreader.input_q[17]_reg/CLK
   rake_top     func   clk_core  typ    2.017    1.962   branch_q[25]_reg/CLK
   rake_top     func   clk_core  fast   1.381    1.381   u_register_file.saturation_captured[2]_reg/CLK
   rake_top     func   ring_clk  slow   1.077    1.050   ring_wdata[3]_reg/CLK
   rake_branch  func   clk_core  slow   2.130    2.069   g_lane[0].u_lane.partial_q[18]_reg/CLK

The top's arrivals are about 0.1 ns later than release 1.0's (3.015 ns at
the slow corner), by the planned delay. The manifest names commit c77e1ce
as modified, since the record runs had rewritten runs/signoff.csv and
``make images-final`` the two pictures in that checkout; neither is an
input of any view.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - rake_branch
     - rake_top
   * - setup slack, slow aged (sign-off)
     - +0.221 ns
     - +0.227 ns
   * - hold slack (sign-off)
     - +0.051 ns
     - +0.083 ns
   * - worst data slew, slow (sign-off electrical)
     - 0.547 ns at an SRAM input (its limit 0.595 ns)
     - 0.866 ns at ``scan_in_18_buffer/A`` (limit 0.9 ns)
   * - static IR drop, VDD and VSS (sign-off ir)
     - 0.11%, 0.12%
     - 0.17%, 0.16%
   * - power (sign-off)
     - 69.04 mW
     - 295.28 mW
   * - cell area (sign-off)
     - 501,355 um2
     - 212,604 um2

Compared with the README
~~~~~~~~~~~~~~~~~~~~~~~~

The README's targets table and release section were written from the lines
above. Release 1.0's table differs in the top's slacks, slew, IR drop on
VSS, trunk count, insertion, skew and idle figures, all of which come from
this build now; no figure in the table comes from another run.
