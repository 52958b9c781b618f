Partition views with derated check arcs: release 1.4
====================================================

Release 1.4 changes only how the partition's timing views are written for
the top's flow and sign-off, and what redoes the top's stages. The RTL, the
constraints and the partition's layout are those of release 1.3
(runs/release_1_3.rst).

The finding
-----------

The top's flow and its sign-off time each partition by the views in
``build/rake_branch/abstract`` (flow/rake_top/setup.tcl and
``[[macro]]`` of signoff/rake_top.toml). Up to release 1.3 these were
written by ``write_timing_model`` alone, which sets derates aside, so the
setup and hold arcs of every partition input held the partition's own
clock tree and input paths without the grade's aging and variation. The
hand-off views of release 1.3 already carry them (flow/handoff/check_arcs.tcl,
doc/integration.rst, Views). Measured with the derates over the pin and
clock transitions, a hold arc of the partition reaches up to 0.473 ns above
the plain view's single value at the slow corner and 0.161 ns at the fast
one (views logs of the build below, largest of each):

.. code-block:: text

   check arc smp_q[2]                 hold_rising    rise_constraint ideal   0.4381, derated   0.4498 to   0.9111 ns
   check arc smp_q[2]                 hold_rising    rise_constraint ideal   0.2184, derated   0.1402 to   0.3795 ns

The top's hold repair therefore worked against a hold requirement at the
partition inputs that was too small, and the top's sign-off judged those
inputs the same way. The project's flat timing check, which reads both
levels' netlists and SPEF, had passed on release 1.3 (slow hold +0.042 ns),
so the layout of release 1.3 met the requirement; the top's sign-off figure
for those paths was the one that was optimistic.

Changes
-------

* flow/rake_branch/views.tcl writes the routed partition's views, one corner
  a session as before, from constraints read without port drivers, loads
  and port delays (``read_view_constraints``), and then measures the setup
  and hold arcs again with the corner's derates (``derate_check_arcs`` of
  flow/handoff/check_arcs.tcl), as the hand-off views are. The top reads one
  view a corner, so no early view is written for it. The writer moved out
  of flow/common/finish.tcl.
* flow/rake_branch/abstract.tcl, which writes the quick views of the placed
  partition for ``signoff run --early``, does the same.
* The stamps of the top's placement, tree, global route, trunk route,
  detailed route, ECO and final stages now hold the partition's views
  (``VIEWS_rake_top`` in flow/back.mk, flow/place.mk). Before, only the
  top's floorplan stamp held them.

Trial in a copy of the release 1.3 build
----------------------------------------

The first trial (the stage inputs of 2bf9096, without the stamp change) ran
``make views-rake_branch`` and ``make final-rake_top`` in a copy of the
build of f1ed3f9. The partition's ECO and final stages ran again, since
flow/back.mk is an input of the ECO stamp, and gave the same database, DEF
and netlist byte for byte. At the top, the new views changed the
floorplan's stamp, but the floorplan came out the same, so placement, tree
and routing were kept and only the ECO ran with the new views. A clean
build would have timed every stage with them, so the trial was stopped and
the stamps were mended (e557a69). The second trial redid the top from
placement:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.3 (build of f1ed3f9)
     - trial of e557a69
   * - hold buffers at the tree stage, at global route
     - 280, 16
     - 301, 24
   * - worst slack at global route, setup and hold
     - -0.005 ns, +0.032 ns
     - +0.010 ns, +0.026 ns
   * - ECO passes until nothing changed
     - 3
     - 2
   * - sign-off slack (slack check), slow setup and hold
     - +0.096 ns, +0.042 ns
     - +0.115 ns, +0.079 ns
   * - flat timing, func mode: slow setup, slow hold, fast hold
     - +0.096 ns, +0.042 ns, +0.075 ns
     - +0.115 ns, +0.165 ns, +0.075 ns
   * - skew over all registers (``make clock-latency``)
     - 0.689 ns
     - 0.659 ns
   * - input port diodes joined from the layer above (``make diode-joins``)
     - 4 of 95
     - 3 of 95

The sign-off figures of the trial come from ``signoff run --only
slack,clocks,electrical,constrained`` (all passed), the others from the
flow's logs and the own checks named.

Clean-clone build of the stage inputs of e557a69
------------------------------------------------

``make signoff`` in a clean clone of the stage inputs of e557a69 at the
flow's own thread counts gave a partition database, DEF and netlist byte-equal to the build
of f1ed3f9, and a top database, DEF and netlist byte-equal to the second
trial.
Its sign-off runs, beside the top's layout and after it as ``make signoff``
starts them (outside /work, so without the lock):

.. code-block:: text

   rake_top: ECO pass 1: 1 1 (repair, antenna rounds)
   rake_top: ECO pass 2: 0 0 (repair, antenna rounds)
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top passed the record of release 1.3, its figures being within 2% of
it. The own checks that ``make signoff`` runs beside the top's sign-off:

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 953 flops (build/rake_branch/final/rake_branch.v)
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 953 flops (build/rake_top/final/rake_top.v, build/rake_branch/final/rake_branch.v)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.115 ns, hold 0.165 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.345 ns, hold 0.075 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 1.115 ns, hold 0.165 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 5.279 ns, hold 0.075 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks PASS (rake_top): 7 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency at the fast corner: clk_core insertion 1.461 ns, skew 0.220 ns; ring_clk insertion 0.501 ns, skew 0.058 ns (16763 register clock pins, not judged)
   clock latency PASS: clk_core insertion 3.513 ns, skew 0.659 ns; ring_clk insertion 1.120 ns, skew 0.159 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16763 register clock pins)
   utilization PASS: partition 53.2% (cells 509130 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges
   idle power PASS: idle 4.971 mW is 2.1% of full load 237.675 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.1%, final netlists with SPEF, 100.0% of pins annotated
   diode joins FAIL (rake_branch): 47 of 50 input ports have their diode joined on the pin's layer or below, 3 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 92 of 95 input ports have their diode joined on the pin's layer or below, 3 not, from build/rake_top/final.odb
   antenna strict PASS (rake_branch): 0 gates above the metal ratio of 200, largest 0.0, 0 over the allowance of 220 or another rule's limit; 0 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
     metal ratio 298.4 from Metal3, hold4502/A on net psum_q\[4\], gate at (1481.01, 1074.54)
   antenna strict FAIL (rake_top): 1 gates above the metal ratio of 200, largest 298.4, 1 over the allowance of 220 or another rule's limit; 10 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb

The strict antenna miss is new in this build. ``hold4502`` is in the top's
database after the tree stage (cts.odb): its hold repair put the buffer
between the partition pin ``u_branch0/psum_q[4]`` and
``u_partial_adder.input_q[4]_reg``, beside whose input placement had put
the net's diode (``sink_diode_u_partial_adder_input_q__4___reg_D``), which
now stands 126 um from the buffer's input. The flow gives no diode to a
gate that a repair adds on a partition output net after placement. It is
listed in signoff/pending and not mended in this release.

The skew over both levels is set by the top's ``sym_shift[1]_reg`` (late,
free tree) and ``u_dll_controller.integral_term[19]_reg`` (early, gated
tree). The top's tree got no leaf buffer from flow/common/leaf_depth.tcl
in this build (one in release 1.3). The diodes that the router joins from
above are ``clk_core`` (Metal5), ``ctl_ref_tap[3]`` and ``est_addr[6]``
(Metal4) in the partition, as in release 1.3, and ``scan_in[1]``,
``scan_in[5]`` and ``scan_in[7]`` (Metal3) at the top. ``make cell-count``
gave 31,584 placed cells a partition and 14,145 at the top (643 antenna
diodes, 163 spares), 140,481 in all; ``make integration-figures`` printed
the same outline, pin, strap and chain figures as on the build of f1ed3f9.
The top's worst data transition at sign-off is 0.860 ns at ``input4/A``,
the buffer of ``scan_in[0]`` (limit 0.9 ns; 0.757 ns elsewhere in release
1.3).

A local ``.ci/run`` on a clean clone of e557a69 with an empty HOME passed
in 19 minutes (check: 7 passed), running the quick views of the placed
partition with their derated check arcs for the early sign-off runs.

Release runs
------------

A checkout in /work beside the lock read the build of the clean clone
(synthesis and every stage were up to date, so nothing ran again). At
e557a69, ``signoff run -j 6 --record`` for ``rake_top``:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record moved to setup slack +0.115 ns (+0.096 in release 1.3), hold
slack +0.079 ns (+0.042), cell area 217,955 um2 (217,147) and wire length
842,971 um (844,282). Commit f89d7f3 carries it. At f89d7f3, side by side
at 7 threads each:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rake_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's record rows were not renewed: its layout is that of
release 1.3 and its figures lie within 2% of the rows of release 1.2 that
the file holds. The mutants left the same survivors as in release 1.3:
12, 16, 97 and 109 in the partition, 25, 26, 93, 95, 104 and 110 at the top
(doc/verification.rst, Mutant survivors).

``make handoff SIGNOFF_DIR=build/signoff/release14`` (both release reports
and the own checks' log of the build) at f89d7f3:

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 987 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 611 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
