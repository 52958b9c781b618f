Clock skew and port timing views: release 1.6
=============================================

Release 1.6 mends the skew over both levels and the top's hand-off views
check, which the layout of release 1.5 missed (runs/release_1_5.rst). The
RTL and the constraints are those of release 1.5; both levels were laid out
again.

The finding
-----------

On the build of release 1.5 (the stage inputs of 0c68cbb), ``make
clock-latency`` gave a skew of 0.714 ns against 0.7 ns, and ``make
handoff-check`` failed the top on five ``ring_clk`` port checks, which read
50.6 to 63.7 ps more slack from the top's slow Liberty view than flat with
the SDC's port drivers, against 50 ps. The diode-join probe found 3 of 50
partition and 6 of 95 top port diodes joined from a layer above the pin
(3 and 3 in release 1.4).

Where it came from
------------------

Read on that build with ``sta`` (each register's clock arrival at the slow
corner with derates, the final netlists with their SPEF, as ``make
clock-latency`` reads them), by the cell that each register's clock passes
first after the port:

.. list-table::
   :header-rows: 1

   * - registers
     - early arrival
     - late arrival
     - mean of early and late
   * - top, free tree (372)
     - 2.816 to 2.937 ns
     - 3.285 to 3.424 ns
     - 3.110 ns
   * - top, behind ``u_root_gate`` (947)
     - 2.860 to 3.013 ns
     - 3.336 to 3.512 ns
     - 3.158 ns
   * - a partition (3,820 each)
     - 2.967 to 3.029 ns
     - 3.459 to 3.530 ns
     - 3.237 ns

* The tree builder hung the top's free register tree on the port's net 122
  um from the ``clk_core`` pin, and carried it along the spine to its root
  by 13 delay buffers, so that those registers shared no cell with the
  partitions' clock: the skew of 0.714 ns is the late arrival of a
  partition register against the early arrival of a free one, with no
  common path to credit.
* Both top trees came out 0.08 to 0.13 ns early against the partitions on
  average. The tree stage balanced them against the partitions' views with
  the platform's clock wire values, 2.49 ohm/um, four times Metal4's
  resistance. On that build's top (``estimate_parasitics -placement`` on
  the final database, with the partitions' views), the gated registers'
  mean late arrival read 3.767 ns with the platform's values, 3.435 ns
  with Metal4's and 3.161 ns with the mean of Metal4 and Metal5, against
  3.400 ns extracted; the partitions' clock pins read 1.490, 1.214 and
  1.016 ns against 1.109 ns.
* The ``ring_clk`` pin drove its tree's first buffer, ``clkbuf_0_ring_clk``,
  1,500 um away at the ring registers' centre, and the ``clk_core`` pin the
  trunk's first buffer 1,450 um away. At the SDC's port drivers the top's
  views read up to 63.7 ps (``ring_clk``) and 42.6 ps (``clk_core``) more
  hold slack at outputs than flat: the view gives the port one capacitance,
  where flat the driver sees the long wire through its resistance.

The build of release 1.4 no longer exists, so which step of release 1.5
moved the arrivals from the 0.659 ns of release 1.4 was not read; the
mechanisms above act in both.

Changes
-------

* flow/common/cts.tcl (both levels): the tree stage estimates clock wires
  with Metal4's values (``set_wire_rc -clock -layer Metal4``).
* flow/rake_top/clock.tcl:

  - ``port_buffers``: ``ring_clk`` drives a ``sg13g2_buf_16``
    (``clkport_ring_clk``), and each other input whose nearest cell stands
    over 300 um from its pin a ``sg13g2_buf_4`` (``port_buffer_<port>``),
    fixed in the free row site nearest to the pin, at least 15 um from it;
    the data buffers get their supply pins joined and are then held from
    repair with their input nets. Every input but the port's own diode
    moves behind the buffer. ``clk_core``, a trunk pin, drives its trunk
    directly (FLW-0117).
  - ``retap_register_trees``: a register tree whose delay chain starts
    ahead of the trunk is taken off it, without the chain, and hung on the
    trunk's net at the root gate (FLW-0106).
  - ``balance_register_trees``: buffers ahead of each register tree's root,
    one at a time while each brings the midpoint of the tree's arrival
    range nearer to the partitions' (FLW-0110), after the trunk's cells are
    spread and its diodes placed, and once more after a legalization. It
    replaces the fixed planned delay of one buffer ahead of each tree.

* flow/rake_top/floorplan.tcl: twelve diode rows at each end of the
  channel, for the port diodes and port buffers.

Trial builds
------------

Each trial ran the back end in a clone of its commit in /work, with
synthesis and the floorplans copied from a build whose inputs to those
stages were the same.

* The top's tree stage alone, on the placed top of release 1.5 with its
  partition views, in a scratch folder, for the tree stage of 3cbf660:
  after the whole stage (repair and legalization), the free tree, the
  gated tree and the partitions had range midpoints of 3.400, 3.397 and
  3.403 ns in the placement estimate; with the balance before the trunk's
  cells were spread and its diodes placed, the gated tree and the
  partitions then moved 0.11 ns later than the free tree.
* 3cbf660 (Metal4 clock wires, port buffers on the clock ports only,
  re-tapped and balanced trees): the partition rebuilt from its tree
  stage, the top from its floorplan. ``make clock-latency`` passed with a
  skew of 0.594 ns and an insertion delay of 3.654 ns. The views check
  passed the clock ports, but failed the top on 20 checks of five scan
  inputs, the worst ``scan_in[17]`` hold with 69.4 ps more slack as a
  macro: each runs about 1,000 um from its pin to its first cell. The
  diode-join probe found 4 of 50 and 5 of 95. The partition of this build
  is that of the release (below).
* fc12b37 (each Metal2 pin drawn from the edge over its diode's anode, five
  diode rows): the partition's probe found 5 of 50, since the router still
  reached the anode from the pin's far end over Metal3; the top stopped in
  its first ECO pass with GRT-0232 (routing congestion in the incremental
  global routing). A detailed routing of that partition's trunk stage in a
  scratch folder, with each drawn pin holding the kit's ``Via1_YY`` and its
  Metal1 pad over the anode, left only the trunk diode of ``clk_core``
  joined from above.
* ceb0edf to 21a63f2 (drawn pins with the via, port buffers on the long
  ring and scan inputs, twelve diode rows): ``signoff run --release`` of
  the partition failed LVS (``ctl_ref_tap[3]``'s drawn pin shorted to a
  VSS via on Metal2), routing (the same short), DRC (two Metal2 spacings
  beside drawn pins), parasitics (49 port nets without complete
  parasitics: extraction does not carry a net through its pin shape) and
  hold (``ctl_weight_shift[1]``, -0.042 ns at the slow corner). The top's
  tree stage stopped twice, on a buffer search that looked outside the die
  for a drawn pin (FLW-0104) and on repair buffering a net into a held port
  buffer (RSZ-3006). The drawn pins were withdrawn (8ca65f4).
* 8ca65f4: the top's tree stage stopped with ODB-0372, where
  ``restore_port_diodes`` moved a partition pin's diode off a held port
  net; since 7f61197 every input but the port's own diode moves behind the
  port buffer.
* 7f61197, to GDS: ``make clock-latency`` passed with a skew of 0.605 ns
  and an insertion delay of 3.650 ns, and the diode-join probe found 4 of
  50 and 4 of 95. The top's ``signoff run --release`` failed its grid check
  on 48 supply pins of the 24 data port buffers, on no net, since
  ``global_connect`` leaves a held cell alone, and was stopped there with
  the own checks and the hand-off beside it. Since 2ce369c the buffers'
  supply pins are joined before they are held, and the flow stops where
  one stays unjoined (FLW-0116); the top was laid out again from its tree
  stage.
* 2ce369c, the top from its tree stage: ``make handoff-check`` passed both
  levels, the top's largest macro slack less flat with the drivers being
  +2.9 ps (``scan_out[9]`` hold, slow), and ``make clock-latency`` gave the
  same 0.605 ns. ``make own-checks`` failed the top's trunk rule (7 of 8
  nets): the router reached ``clkport_clk_core``'s output over 4.52 um of
  Metal3, against 2 um of pin access allowed. The top's ``signoff run
  --release`` had passed every check up to ``ir`` when it was stopped.
  Since 2a83e6a the ``clk_core`` trunk pin drives its trunk directly, as in
  release 1.5.
* 2a83e6a, the top from its tree stage: ``make clock-latency`` passed with
  a skew of 0.595 ns and an insertion delay of 3.607 ns, and the diode-join
  probe found 3 of the top's 95. The top's trunk rule failed on
  ``clknet_1_0__leaf_clk_core``, with a 0.68 um piece of Metal3 off any
  pin: the first balance buffer of the free tree, which hangs on that net,
  stood beside the tree's root, 280 um from the root gate, since the test
  for the root gate's net took the net's driver for the gate. Since b1e597f
  it stands near the root gate. The sign-off run and the own checks were
  stopped.
* b1e597f: the top's tree stage stopped with FLW-0066, where the first
  balance buffer, started on the root gate, and the trunk buffer beside the
  gate pushed each other back and forth in ``spread_trunk_cells``. Since
  87d84f9 it starts two trunk steps from the gate, towards its tree's root.

Build of release 1.6
--------------------

A clone of 7f61197 in /work (``/work/rel16d``), brought to 87d84f9 by
``git pull`` between runs of the top. The partition's whole build was
copied from the build of 3cbf660 above, whose partition stage inputs are
those of 87d84f9 (``make`` found every partition stage up to date);
synthesis of the top was copied from the build of release 1.5. The top ran
from its floorplan at 7f61197, and from its tree stage at 2ce369c,
2a83e6a, b1e597f and 87d84f9, each time at the flow's own thread counts.

.. code-block:: text

   rake_branch: ECO pass 1: 1 0 (repair, antenna rounds)
   rake_branch: ECO pass 2: 0 0 (repair, antenna rounds)
   rake_top: ECO pass 1: 1 0 (repair, antenna rounds)
   rake_top: ECO pass 2: 0 0 (repair, antenna rounds)
   [INFO FLW-0117] trunk pin clk_core drives its trunk without a port buffer
   [INFO FLW-0106] clkbuf_regs_0_clk_core taken off clk_core with 15 delay buffers and hung on clknet_1_0__leaf_clk_core
   [INFO FLW-0110] clkbuf_regs_0_clk_core: +15 balance buffers, 15 in all; 372 registers with the midpoint of their arrivals at 3.392 ns, the partitions' at 3.374 ns
   [INFO FLW-0110] clkbuf_regs_1_clk_core: +1 balance buffers, 1 in all; 947 registers with the midpoint of their arrivals at 3.369 ns, the partitions' at 3.374 ns
   [INFO FLW-0110] clkbuf_regs_0_clk_core: +0 balance buffers, 15 in all; 372 registers with the midpoint of their arrivals at 3.397 ns, the partitions' at 3.377 ns
   [INFO FLW-0110] clkbuf_regs_1_clk_core: +0 balance buffers, 1 in all; 947 registers with the midpoint of their arrivals at 3.377 ns, the partitions' at 3.377 ns

The top's tree stage put 25 port buffers (``clkport_ring_clk`` and 24
``port_buffer_*`` on the ring and scan inputs), 31 to 58 um from their pins
and 947 to 1,489 um from the nearest load that each took over. The gates
that partition outputs drive: 29 of 539 have their diode over 20 um from
the gate's input pin after the last ECO pass, the farthest 49.9 um
(``_14191_``; FLW-0029).

The own checks, ``make own-checks`` beside the top's sign-off run:

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 953 flops (build/rake_branch/final/rake_branch.v)
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 953 flops (build/rake_top/final/rake_top.v, build/rake_branch/final/rake_branch.v)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.115 ns, hold 0.184 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.421 ns, hold 0.064 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 0.879 ns, hold 0.184 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 5.220 ns, hold 0.064 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks PASS (rake_top): 7 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency at the fast corner: clk_core insertion 1.548 ns, skew 0.263 ns; ring_clk insertion 0.511 ns, skew 0.057 ns (16763 register clock pins, not judged)
   clock latency PASS: clk_core insertion 3.657 ns, skew 0.685 ns; ring_clk insertion 1.143 ns, skew 0.166 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16763 register clock pins)
   utilization PASS: partition 53.2% (cells 509099 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges
   idle power PASS: idle 4.892 mW is 2.1% of full load 237.639 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.1%, final netlists with SPEF, 100.0% of pins annotated
   diode joins FAIL (rake_branch): 46 of 50 input ports have their diode joined on the pin's layer or below, 4 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 93 of 95 input ports have their diode joined on the pin's layer or below, 2 not, from build/rake_top/final.odb
   antenna strict FAIL (rake_branch): 1 gates above the metal ratio of 200, largest 222.5, 1 over the allowance of 220 or another rule's limit; 10 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
   antenna strict FAIL (rake_top): 1 gates above the metal ratio of 200, largest 222.5, 1 over the allowance of 220 or another rule's limit; 10 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb
   own checks FAIL: diode-joins antenna-strict

The strict reading's gate is ``u_estimates.u_est.u_macro/A_ADDR[5]`` on
``net5575`` in the partition, 222.5 from Metal3 with a wire ratio of 232.1,
and in every copy at the top; the same pin read 246.1 in release 1.3 and
none in releases 1.4 and 1.5. The diodes that the router joins from a
layer above the pin are ``clk_core``'s trunk diode (Metal5),
``ctl_ref_tap[0]`` (Metal3), ``ctl_ref_tap[2]`` and ``ctl_ref_tap[3]``
(Metal4) in the partition, and ``scan_in[5]`` (Metal3) and ``test_mode``
(Metal5) at the top. ``make own-checks-refuse`` was not run again on this
build.

``make cell-count`` gave 31,592 placed cells a partition (539 antenna
diodes, 385 spares) and 14,315 at the top (898 antenna diodes, 163
spares), 140,683 in all; ``make integration-figures`` printed the same
outline, partition, spine, channel, pin, strap and chain figures as on the
build of release 1.5. The skew is set by two top registers, the free
tree's ``est_addr[5]_reg`` (late, 3.657 ns) and
``u_dll_controller.update_scaled[11]_reg`` (early, 2.909 ns); the trials
with the first balance buffer of the free tree beside the tree's root read
0.594 to 0.605 ns. The top's worst data transition at sign-off is 0.861 ns
at ``_14284_/A0`` (limit 0.9 ns); the partition's worst is 0.569 ns at an
SRAM data input against its own 0.595 ns. Static IR drop is 0.11%/0.12% in
the partition and 0.15%/0.16% at the top (VDD/VSS).

Release runs
------------

The checkout ``/work/rel16d``, beside the lock, read the build above.
``signoff run --release`` for the partition ran beside the top's layout at
5 threads, and for the top beside ``make own-checks`` at 8:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rake_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

The record was not renewed: both levels passed the rows of release 1.4.
The top's sign-off slack is +0.115 ns setup and +0.070 ns hold (wire
length 838,625 um), the partition's +0.201 ns and +0.064 ns. The mutants
left the same survivors as in release 1.5: 12, 16, 97 and 109 in the
partition, 25, 26, 93, 95, 104 and 110 at the top (doc/verification.rst,
Mutant survivors).

``make handoff SIGNOFF_DIR=build/signoff/release16`` (both release
reports and the own checks' log above) wrote both levels' views, passed
its views check and wrote the manifest:

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 986 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 548 antenna statements in the LEF, on every signal pin, gate areas as the netlist's

With the SDC's drivers, the largest macro slack less flat is +21.5 ps in
the partition (``ctl_weight_shift[2]`` hold, slow) and +33.3 ps at the top
(``scan_out[13]`` hold, slow); the top's largest figures fall on ports that
``clk_core`` clocks (setup at ``scan_in[4]`` +31.5 ps), since ``clk_core``
drives its trunk without a buffer (doc/integration.rst, Views). The port budget references at the slow
corner are 3.237 ns (``clk_core``) and 1.014 ns (``ring_clk``).
