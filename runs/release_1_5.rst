Diodes beside every gate on a partition output net: release 1.5
================================================================

Release 1.5 changes the flow's antenna diodes and one step of the ECO
passes. The RTL and the constraints are those of release 1.4
(runs/release_1_4.rst); both levels were laid out again.

The finding
-----------

A reading of the top's GDS of release 1.4 with the metal and gates inside
the partitions, each driver and diode counted only from the metal that
joins it, gave one gate over the ratio of 200: ``hold4502/A`` on the
partition output net ``psum_q[4]``, 303 from Metal3. The project's own
strict reading (``make antenna-strict``) of the same build had found the
same gate at 298.4 (runs/release_1_4.rst). The tree stage's hold repair
put ``hold4502`` between ``u_branch0/psum_q[4]`` and the register beside
which placement had put the net's diode, and no later step gave the buffer
a diode of its own.

Changes
-------

All in flow/common/diodes.tcl, flow/common/eco.tcl and the stage scripts
that call them:

* ``partition_sink_diodes`` runs after each repair and its legalization:
  at placement, at the tree stage, at global routing and in each repairing
  ECO pass. Each gate that a partition output drives gets a diode of its
  own at its legal place, a diode that repair left on another net goes back
  onto the gate's net, and a second legalization places the new diodes.
  ``report_sink_diodes`` then stops the flow where a gate has no diode on
  its net (FLW-0079) and reports how many diodes stand over 20 um from their
  gate's input pin (FLW-0029). A diode that stands away from its gate stays
  where it is.
* ``partition_input_diodes``: each input of a partition at the top but the
  clock gets a diode fixed in the free row site nearest to its pin, before
  legalization (196 at the top), and ``restore_port_diodes`` keeps it on the
  pin's net after repair.
* ``sram_clock_diodes``: each SRAM clock pin gets a diode once the tree is
  built (6 a partition: ``A_CLK`` and ``A_BIST_CLK`` of three SRAMs). The
  other SRAM inputs had theirs since release 1.3.
* Each repairing ECO pass keeps the trunk nets' routed paths before the
  incremental global routing and writes them back to a net that lost its
  wire without being routed again (FLW-0100).
* ``make sink-diodes-refuses`` shows the guard of the first item passing
  the top's placed database and stopping on a copy without the diode of
  ``psum_q[4]``'s gate (tests/cases/sink_diode_removed), as part of
  ``make own-checks-refuse``.

Trial builds
------------

Each trial ran ``make signoff`` (or part of the back end) in a clone of its
commit.

* 28a8ad2, which moved a diode back beside its gate when it stood over
  10 um away: the top's placement alone, in a copy with the placed
  partition's views, put one diode 11.8 um from its gate. The build was
  stopped after the partition's detailed routing.
* 95c254d, the same with 20 um: 17 diodes were moved at the tree stage, 15
  at global routing and 23 to 29 in each ECO pass, and after legalization
  the farthest stood 54, 43 and 57 to 59 um from its gate. The top's ECO passes did not settle until the
  sixth (``1 0``, ``1 0``, ``1 0``, ``1 1``, ``1 1``, ``0 0``). The trunk
  net ``clknet_1_0__leaf_core_gated_clk`` lost its wire in the first pass
  (FLW-0057) and was routed with 71.9 um on Metal3, so the top's trunk check
  failed, the skew over both levels was 0.724 ns, and the flat slow setup
  slack 0.035 ns. The partition's ``signoff run`` passed (30 passed). The
  build was stopped before the strict antenna reading.
* 638531b, where diodes stay where legalization put them: the top's passes
  settled in three, but ``clknet_1_0__leaf_core_gated_clk`` lost its wire
  again in the second pass. A replay of that pass on its input database
  showed that ``global_route -end_incremental`` takes up the wire, though
  the pass had not marked the net for routing; with the change of 0c68cbb
  the replay wrote the net back (FLW-0100), held all 7 trunk nets and
  routed with no violation. The strict reading of this build's top GDS
  found no gate above 200 (``make antenna-strict-rake_top`` with its own
  folder); the build was stopped during its other own checks.

The partition's DEF and netlist came out byte-equal in the builds of
95c254d, 638531b and 0c68cbb (below).

Build of the stage inputs of 0c68cbb
------------------------------------

``make signoff`` in a clone of 0c68cbb in /work at the flow's own thread
counts. Synthesis of both levels and the partition's floorplan were copied
from the build of 95c254d, whose inputs to those stages are the same, and
every later stage ran. The top's layout is that of the build of 638531b up
to its second ECO pass, where the trunk net was written back.

.. code-block:: text

   rake_branch: ECO pass 1: 1 0 (repair, antenna rounds)
   rake_branch: ECO pass 2: 0 0 (repair, antenna rounds)
   rake_top: ECO pass 1: 1 0 (repair, antenna rounds)
   rake_top: ECO pass 2: 1 0 (repair, antenna rounds)
   rake_top: ECO pass 3: 0 0 (repair, antenna rounds)
   [WARNING FLW-0100] trunk net clknet_1_0__leaf_core_gated_clk lost its wire in incremental global routing; its kept paths are written back
   SIGNOFF PASS rake_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed the lock and the record of release 1.4. The top's diodes
from the flow's logs:

.. code-block:: text

   place:  [INFO FLW-0099] 196 partition input diodes placed beside their pins
   place:  [INFO FLW-0029] 539 gates on partition output nets, each with its diode; 4 over 20 um from it, farthest 22.20 um (_14430_)
   cts:    [INFO FLW-0078] diodes beside the gates that partition outputs drive: 30 made, 0 moved
   cts:    [INFO FLW-0029] 539 gates on partition output nets, each with its diode; 21 over 20 um from it, farthest 72.36 um (_18445_)
   eco2:   [INFO FLW-0029] 539 gates on partition output nets, each with its diode; 29 over 20 um from it, farthest 108.00 um (_14430_)

The gates whose diodes stand farthest lie in the middle of the spine, next
to the channel, where the nearest free sites were 15 to 59 um away in a
probe of a trial database. The tree stage's hold repair inserted 292
buffers and global routing's 4.

The own checks that ``make signoff`` ran beside the top's sign-off:

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 953 flops (build/rake_branch/final/rake_branch.v)
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 953 flops (build/rake_top/final/rake_top.v, build/rake_branch/final/rake_branch.v)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.155 ns, hold 0.109 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.344 ns, hold 0.064 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 0.924 ns, hold 0.109 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 5.237 ns, hold 0.064 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks PASS (rake_top): 7 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency at the fast corner: clk_core insertion 1.475 ns, skew 0.264 ns; ring_clk insertion 0.522 ns, skew 0.056 ns (16763 register clock pins, not judged)
   clock latency FAIL: clk_core insertion 3.530 ns, skew 0.714 ns; ring_clk insertion 1.177 ns, skew 0.165 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16763 register clock pins)
   utilization PASS: partition 53.2% (cells 509159 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges
   idle power PASS: idle 4.957 mW is 2.1% of full load 237.702 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.1%, final netlists with SPEF, 100.0% of pins annotated
   diode joins FAIL (rake_branch): 47 of 50 input ports have their diode joined on the pin's layer or below, 3 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 89 of 95 input ports have their diode joined on the pin's layer or below, 6 not, from build/rake_top/final.odb
   antenna strict PASS (rake_branch): 0 gates above the metal ratio of 200, largest 0.0, 0 over the allowance of 220 or another rule's limit; 0 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
   antenna strict PASS (rake_top): 0 gates above the metal ratio of 200, largest 0.0, 0 over the allowance of 220 or another rule's limit; 0 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb

The skew over both levels is set by
``u_branch3/u_estimates.g_lane[2].sum_i[39]_reg`` (late, 3.530 ns) and the
top's ``u_symbol_fifo.storage[99]_reg`` (early, 2.816 ns); in release 1.4 it
was 0.659 ns, between two top registers. Which change of the new layouts
moved these arrivals was not read; it stands in signoff/pending. The diodes
that the router joins from a layer above the pin are ``clk_core`` (Metal5),
``ctl_ref_tap[3]`` and ``est_addr[6]`` (Metal4) in the partition, as in
release 1.4, and ``scan_in[4]``, ``scan_in[5]``, ``scan_in[6]``,
``scan_in[8]``, ``scan_in[18]`` (Metal4) and ``scan_in[7]`` (Metal3) at the
top (3 in release 1.4). The strict antenna reading finds no gate above 200
at either level, so ``signoff/pending`` no longer lists it.

``make cell-count`` gave 31,594 placed cells a partition (538 antenna
diodes, 385 spares) and 14,334 at the top (865 antenna diodes, 163
spares), 140,710 in all; ``make integration-figures`` printed the same
outline, partition, spine, channel, pin, strap and chain figures as on the
build of release 1.4. The top's worst data transition at sign-off is
0.846 ns at ``input17/A`` (limit 0.9 ns); the partition's worst is 0.560 ns
at an SRAM data input against its own 0.595 ns. Static IR drop is
0.114%/0.116% in the partition and 0.166%/0.149% at the top (VDD/VSS).

``make sink-diodes-refuses`` on the same build passed: the guard passed the
top's placed database and refused the copy without the diode of
``psum_q[4]``'s gate with FLW-0079. The other checks of
``make own-checks-refuse`` were not run again on this build.

Release runs
------------

The checkout of 0c68cbb in /work read the build above (every stage was up
to date, so nothing ran again). ``signoff run --release`` for both levels,
side by side at 7 threads each:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rake_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

The record was not renewed: both levels passed the rows of release 1.4.
The top's sign-off slack is +0.161 ns setup and +0.081 ns hold (wire length
842,451 um), the partition's +0.155 ns and +0.064 ns. The mutants left the
same survivors as in release 1.4: 12, 16, 97 and 109 in the partition, 25,
26, 93, 95, 104 and 110 at the top (doc/verification.rst, Mutant
survivors).

``make handoff SIGNOFF_DIR=build/signoff/release15`` (both release reports
and the own checks' log of the build) wrote both levels' views, and its
views check failed at the top, so the manifest was not written:

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 985 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
     timing slow, the SDC's drivers: ring_in setup_rising fall setup slack 39.7421 ns as a macro, 39.6915 ns flat (+50.6 ps)
     timing slow, the SDC's drivers: ring_out rising_edge rise hold slack 2.3716 ns as a macro, 2.3079 ns flat (+63.7 ps)
     timing slow, the SDC's drivers: ring_out rising_edge fall hold slack 2.2125 ns as a macro, 2.1488 ns flat (+63.7 ps)
     timing slow, the SDC's drivers: scan_out[19] rising_edge rise hold slack 2.2805 ns as a macro, 2.2168 ns flat (+63.7 ps)
     timing slow, the SDC's drivers: scan_out[19] rising_edge fall hold slack 2.2451 ns as a macro, 2.1813 ns flat (+63.7 ps)
   handoff views FAIL (rake_top): 5 disagreements between LEF, netlists, Liberty, GDS and flat timing

The five misses are the ports of ``ring_clk`` (``scan_out[19]`` is on the
chain that ``ring_clk`` clocks) with the SDC's port drivers at the slow
corner; at ideal transitions no check read more than 5 ps more slack as a
macro. The port budget reference of ``ring_clk`` at the slow corner is
1.050 ns with derates (0.992 ns in release 1.4), and the root buffer
``clkbuf_0_ring_clk`` stands at (1,904.16, 1,020.60) um, about 1,500 um (x
plus y) from the pin at (1,425.60, 2,037.06) um. Where it stood in release
1.4 was not read. The miss stands in signoff/pending.
