Antennas across the partition edge, spare cells, skew: release 1.3
==================================================================

Release 1.3 changes the flow of release 1.2 at each finding below, each
decided by a trial build whose figures are given before and after. The
release build itself is the last section. The trials ran in folders of
their own, each from a copy of the working tree with its inputs copied
from an earlier build of the same stage, at 4 to 6 threads beside each
other. A rebuild of release 1.2 (commit ddcce79, the flow of ab654a4) from
a clean clone at the flow's own thread counts gave every release 1.2
figure again (clock latency line below), and serves as the "before" of
each table.

.. code-block:: text

   clock latency PASS: clk_core insertion 3.595 ns, skew 0.699 ns; ring_clk insertion 1.211 ns, skew 0.181 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)

The two new own checks were first run on release 1.2 itself
(runs/antenna_checks.rst):

.. code-block:: text

   diode joins FAIL (rake_branch): 2 of 50 input ports have their diode joined on the pin's layer or below, 48 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 65 of 95 input ports have their diode joined on the pin's layer or below, 30 not, from build/rake_top/final.odb
   antenna strict FAIL (rake_branch): 2 gates above the metal ratio of 200, largest 225.1, 1 over the allowance of 220 or another rule's limit; 20 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
   antenna strict FAIL (rake_top): 3 gates above the metal ratio of 200, largest 271.5, 2 over the allowance of 220 or another rule's limit; 32 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb

The probe of runs/release_1_2.rst had its counts the other way round: it
found the diode joined on the pin's layer or below on 2 of the partition's
49 inputs and on 64 of the top's 94, not above it.

Port and SRAM diodes fixed at their pins
----------------------------------------

``port_diodes`` (flow/common/diodes.tcl) now places each input port's
diode FIRM in the free row site whose pin A lies nearest to the port pin's
centre, before legalization, and ``sram_diodes`` does the same for every
SRAM input but the clock (456 diodes in the partition, 152 an SRAM,
FLW-0038). ``restore_port_diodes`` now only puts a diode back on its pin's
net and no longer moves it. The top's ring and scan ports lie a
partition's height from the nearest free row, so the top's floorplan puts
three diode rows at each end of the channel between the columns, in place
of the channel's own rows there, and ``open_diode_rows`` cuts the
channel's placement blockage around them and blocks the sites that the
diodes leave free (FLW-0039, FLW-0049). The first trial of the partition
(diodes alone) routed with no violation and no antenna round after
detailed routing.

The first trial of the whole flow (trial B: diodes, spare cells and the
partition tree of the skew attempt below) placed every diode, but its
diode-join check showed that the router still joined many of them through
the layer above the pin:

.. code-block:: text

   diode joins FAIL (rake_branch): 35 of 50 input ports have their diode joined on the pin's layer or below, 15 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 84 of 95 input ports have their diode joined on the pin's layer or below, 11 not, from build/rake_top/final.odb
   antenna strict PASS (rake_branch): 0 gates above the metal ratio of 200, largest 0.0, 0 over the allowance of 220 or another rule's limit; 0 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
   antenna strict FAIL (rake_top): 15 gates above the metal ratio of 200, largest 393.0, 13 over the allowance of 220 or another rule's limit; 80 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb

The misses were Metal2 pins whose diode stood one or more sites beside the
pin's track, where the router took Metal3 across. The site search now
weighs an offset across the pin's routing direction ten times one along
it, so that the pin's own track runs onto the diode's pin, in a further
row if need be. The SRAM diodes cleared both SRAM inputs of release 1.2 in
the partition (strict check PASS).

The top's 15 new gates were all top registers fed by partition outputs
(``psum_q[62]`` into ``u_partial_adder.input_q[62]_reg/D`` at 371.2 from
Metal3, and so on). The partition abstract now states each output's driver
diffusion (below), and the top's antenna repair counts it at every layer,
so the repair no longer put diodes on those long Metal3 runs, which the
strict deck does not credit to a driver. ``partition_sink_diodes`` puts a
diode beside every gate that a partition output drives (539 at the top,
FLW-0078), as the sign-off's notes for this kit advise.

A first build of the whole change from a clean clone (858c50a) stopped at
the top's placement: the channel already had rows under its blockage, the
diode rows overlapped them, and the new site search put the diode of
``test_mode`` in a channel row under the blockage (DPL-0004). The diode
rows now replace the channel rows at its ends, and the search takes only
rows that no placement blockage covers, besides the diode rows.

Antenna data in the abstracts
-----------------------------

``scripts/lef_antenna.py`` writes LEF antenna statements on every signal
pin of the partition abstract that the top is built against (after the
views of the routed partition) and of both hand-off abstracts
(doc/integration.rst, Antenna data). In a trial build of the top against
the annotated partition abstract, ``check_antennas`` read the partition
inputs as gates, routing found 9 antenna nets and mended them in two
rounds, and the final top had none. With the statements stripped from the
same abstract, the same routed top read 95 violations; with diodes stated
at every layer, 0, because the installed OpenROAD takes the largest gate
and diffusion figure of a macro pin whatever its layer. An input therefore
states only the diodes joined on its own layer. The hand-off views check
compares the gate areas with the netlist and refused an abstract without
the statements of ``est_addr[3]``:

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 950 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 626 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
     est_addr[3]: input without ANTENNAGATEAREA
     est_addr[3]: ANTENNAGATEAREA 0.0000 in the LEF, 0.1092 from the netlist
   handoff views FAIL (rake_branch): 2 disagreements between LEF, netlists, Liberty and GDS

These lines come from the trial build of the release 1.2 flow with the
script added; the release build's lines are in the last section.

Spare cells
-----------

``place_spares`` (flow/common/spares.tcl) places 1% of each level's cells
as spare groups on a grid after the chains are stitched (FLW-0028):

.. code-block:: text

   [INFO FLW-0028] 26 spare groups on a 195.6 x 180.7 um grid over 28848 cells, 4509 um2: sg13g2_a21oi_2 26, sg13g2_buf_4 26, sg13g2_inv_2 52, sg13g2_mux2_2 26, sg13g2_nand2_2 52, sg13g2_nor2_2 52, sg13g2_o21ai_1 26, sg13g2_sdfrbpq_1 7, sg13g2_tiehi 7, sg13g2_tielo 85, sg13g2_xor2_1 26
   [INFO FLW-0028] 11 spare groups on a 255.3 x 147.4 um grid over 12318 cells, 1911 um2: sg13g2_a21oi_2 11, sg13g2_buf_4 11, sg13g2_inv_2 22, sg13g2_mux2_2 11, sg13g2_nand2_2 22, sg13g2_nor2_2 22, sg13g2_o21ai_1 11, sg13g2_sdfrbpq_1 3, sg13g2_tiehi 3, sg13g2_tielo 36, sg13g2_xor2_1 11

Each tie drives eight inputs at most, the kit's fanout limit, so a group
has three or more ties rather than one of each. The floorplan check counts
the spare flops apart from the chains (scripts/check_floorplan.tcl).

Skew
----

The skew over both levels is set by a pair of top registers on the two
register trees of the top, the free one (behind ``delaybuf_*`` from the
port) and the gated one (behind ``u_root_gate``), which part at the port.
Of the 0.699 ns of release 1.2, the same pin reads 3.162 ns late and
2.715 ns early in the trial below: the derates alone (cell delay 1.113
late and 0.95 early at the slow aged corner) put about 0.45 ns between the
two ends of any path of 3 ns below the parting point, and the spread of
the arrivals does the rest. Two attempts were built:

.. list-table::
   :header-rows: 1

   * - attempt
     - build
     - insertion
     - skew (slow, derated)
     - worst pair
   * - none (release 1.2)
     - rebuild of ddcce79
     - 3.595 ns
     - 0.699 ns
     - ``u_dll_controller.square_input[12]_reg`` (gated, late),
       ``u_symbol_fifo.storage[74]_reg`` (free, early)
   * - 1. partition tree buffered every 200 um (six levels, not eleven)
     - trial S1, release 1.2 otherwise
     - 3.162 ns
     - 0.661 ns
     - ``ring_rdata[14]_reg`` (free), ``branch_q[6]_reg`` (gated)
   * - 1, with the diodes and spares of 1.3
     - trial B
     - 3.026 ns
     - 0.748 ns
     - ``ki_shift[0]_reg``, ``u_sample_capture.i_captured[24]_reg``
       (gated, early)
   * - 2. attempt 1 and a sg13g2_buf_2 ahead of each top leaf whose
       latest register came before the second percentile at the tree
       stage
     - trial S2, top of S1 rebuilt from its tree
     - 3.245 ns
     - 0.745 ns
     - ``ring_rdata[3]_reg`` (free), ``branch_q[6]_reg`` (gated)

Attempt 1 shortened the partition's own latency by 0.4 ns at the slow
corner (views of the routed partition: 1.559 to 2.017 ns, against 1.902 to
2.424 ns) and the top's insertion delay by 0.4 to 0.6 ns, and its partition
setup slack fell from +0.215 to +0.151 ns. The skew moved both ways,
because the top's two register trees came out unbalanced by up to 0.1 ns
(early medians, free, gated and partitions, in ns: S1 2.628, 2.563,
2.652; trial B 2.514, 2.432, 2.550; release 1.2 2.960, 2.990, 2.998). In
trial B one leaf of the gated tree reached 2.278 ns against its fifth
percentile of 2.391 ns. Attempt 2 lifted three leaves by the estimates of
the tree stage, which were not the early ones after routing, and the late
end rose. The top of S1 also stopped in its fifth ECO pass with DRT-0300
("Preferred access point is not found"); its figures above come from the
fourth pass's database taken through the finish stage by hand.

A third attempt, balancing the two top trees by their median arrivals at
the tree stage, was not built. The flow keeps the partition tree and the
top's planned delays of release 1.2, and attempt 1 was built beside it as
a second candidate (below).

Clean-clone build of 7761f37
----------------------------

A clean clone of 7761f37 (the diodes, spares and antenna data above, with
the clock trees of release 1.2) ran ``make signoff`` with an empty HOME
from 20:15. The partition was signed off; the top failed DRC and the
record:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 844 s
           fail rule/NW.b: 12 of '5.1.NW.b : Min. NWell space or notch (same net). NWell regions separated by less than this value will be merged. is 0.62 um' at (1420.32, 23.50) in rake_top, (1423.68, 21.47) in rake_top, (1422.72, 23.89) in rake_top and 9 more
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 804, recorded as 806 (within 0.02)
   SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: drc, record; not applicable: lock, frozen, rebuilt, faults
   clock latency FAIL: clk_core insertion 3.581 ns, skew 0.744 ns; ring_clk insertion 1.317 ns, skew 0.184 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16693 register clock pins)
   utilization PASS: partition 53.1% (cells 508629 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb

The NW.b markers lie between the first two diode rows at the south end of
the channel. The sites that the diodes left free were blocked and never
filled, so the wells of diodes in neighbouring rows left notches. The free
sites are now filled with fill cells held FIRM when the rows are opened
(commit 0e185ff); the stage's ``remove_fillers`` takes them with the rest,
and the fill placement after it fills the rows again. The record item
counts 804 excepted endpoints against the 806 of release 1.2 (the two
reset exceptions covered an antenna diode each in release 1.2; which
endpoints left was not read), and the record is renewed from the release
build.

The skew failed by 44 ps. Its pair is ``u_register_file.symbol_count[20]_reg``
on the top's free tree (late, 3.581 ns) and
``u_branch0/held_sum_q[3]_reg`` in a partition (early, 2.837 ns). The same
partition register was the earliest of release 1.2 as well (in
``u_branch1``), about 0.1 ns ahead of the partitions' fifth percentile
(2.944 ns here), and the free tree came out about 0.05 ns later than the
partitions (early medians, free, gated and partitions: 3.006, 2.909 and
2.958 ns). Every other own check of the build passed: scan shift (24
chains), four-state reset, flat timing (func slow +0.125 ns setup, +0.097
ns hold; fast hold +0.055 ns), trunks (1 of 1, 7 of 7), utilization and
read latency.

Clean-clone build of 0e185ff
----------------------------

A clean clone of 0e185ff (the fill of the diode rows added) ran
``make signoff`` with an empty HOME from 21:10. The partition was signed
off again. The top's DRC passed, so the filled diode rows cleared NW.b, and
the top failed on slew and on the record:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  electrical   13 of 19 items passed, 157 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst ANTENNA_13/A 2.412 ns (at most 0.9), fanout4321/A 2.412 ns (at most 0.9)
   FAIL  record       19 of 21 items passed, 0 s
           fail excepted_endpoints: 804, recorded as 806 (within 0.02)
           fail wire_length_um: 9.5431e+05, recorded as 9.12e+05 (within 1.82e+04)
   SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, faults
   [WARNING FLW-0058] rake_top: the last ECO pass still changed the layout
   clock latency FAIL: clk_core insertion 3.596 ns, skew 0.753 ns; ring_clk insertion 1.330 ns, skew 0.180 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16693 register clock pins)

The partition's final database is byte-equal to that of the build of
7761f37. The diode-join check, run by hand on both final databases:

.. code-block:: text

   diode joins FAIL (rake_branch): 44 of 50 input ports have their diode joined on the pin's layer or below, 6 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 91 of 95 input ports have their diode joined on the pin's layer or below, 4 not, from build/rake_top/final.odb

In the partition the misses are ``clk_core`` (a trunk pin on Metal4 whose
trunk diode joins on Metal5), ``ctl_ref_tap[0]``, ``ctl_ref_tap[3]``,
``ctl_sum_shift[3]``, ``smp_i[4]`` and ``test_mode``; at the top four
``scan_in`` bits. Each of these diodes stands under its pin, and the
router joined it from the layer above. The strict antenna check had not
finished on this build when this record was written. On the build of
7761f37 it gave:

.. code-block:: text

   antenna strict FAIL (rake_branch): 2 gates above the metal ratio of 200, largest 246.1, 1 over the allowance of 220 or another rule's limit; 20 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
   antenna strict FAIL (rake_top): 4 gates above the metal ratio of 200, largest 246.1, 1 over the allowance of 220 or another rule's limit; 45 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb

with ``u_estimates.u_est.u_macro/A_ADDR[5]`` on ``net5654`` at 246.1 from
Metal3 in every partition, ``branch_i[10]_reg/D`` (200.8),
``place3647/A`` on ``ring_reset_n`` (200.1) and ``_32556_/B`` in every
partition (200.0). The partition input of release 1.2 (271.5) and the
top registers on partition outputs of trial B (up to 393.0) are gone.

The top's ECO passes did not settle in six (their inputs read 28, 15, 41,
22, 19 and 19 pins over 95% of the slew limit, and setup -1.290 ns at the
third). The pins over the limit are on ``net4340``, which ``wire4340``
(sg13g2_buf_8, beside the channel at the spine) drives to three
sg13g2_buf_1 and three antenna diodes of the repair spread over 400 um of
the spine. Why its slew stayed at 2.4 ns through two passes that repaired
was not found. The skew pair is that of the build of 7761f37
(``u_register_file.symbol_count[20]_reg``, late, 3.596 ns;
``u_branch0/held_sum_q[3]_reg``, early, 2.843 ns). The wire length grew by
4.6% over the recorded release 1.2 figure, beyond the record's bound, with
the diodes and spares; the record was not renewed, since the top is not
signed off.

Clean-clone build of attempt 1 with the 1.3 changes
---------------------------------------------------

A clean clone of 0e185ff with the partition tree of attempt 1 (a commit of
branch ``skew-tree200`` that this history does not hold), ran ``make
signoff`` beside the build above at a lower priority. The partition failed the record item
alone, its figures having moved with the shorter tree; the top stopped in
its fifth ECO pass, where the detailed router crashed (signal 11 in
``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``),
so its skew was not read:

.. code-block:: text

   FAIL  record       18 of 20 items passed, 0 s
           fail power_mw: 66.751, recorded as 69.046 (within 1.38)
           fail setup_slack_ns: 0.032538, recorded as 0.21491 (within 0.15)
   SIGNOFF FAIL rake_branch (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   rake_top: ECO pass 4: 1 1 (repair, antenna rounds)
   /bin/bash: line 1: 11466 Segmentation fault      DESIGN=rake_top ECO_INPUT=$input ECO_OUTPUT=$output openroad -exit -no_init -threads 8 flow/common/eco.tcl

The partition's setup slack at sign-off fell to +0.033 ns with the shorter
tree (+0.215 ns in release 1.2). The trial S1 top had stopped in an ECO
pass with DRT-0300 from the same step of the router.

Open after these builds
-----------------------

* Skew over both levels, 0.744 and 0.753 ns against 0.7 ns: a partition
  register (``held_sum_q[3]_reg``) about 0.1 ns ahead of the partitions'
  fifth percentile in every build, and a top register tree that comes out
  0.05 to 0.1 ns away from the others. Both need a delay chosen on the
  routed trees, at both levels. Not fixed.
* The top's ECO passes did not settle in the build of 0e185ff (one net at
  2.412 ns of slew), and the router crashed in an ECO pass of two other
  builds.
* The fill that holds the diode rows' free sites goes with the rest of the
  fill at each ``remove_fillers`` after routing, and in the build of
  0e185ff one repair buffer (``wire4877``) was legalized into a diode row.
  Opening the rows again after each ``remove_fillers`` would hold them; it
  was not built.
* The record was not renewed, since the top is not signed off.
* ``signoff run --release``, ``make handoff`` and ``make own-checks-refuse``
  were not run on these builds. The new checks' refusals ran on the build
  of release 1.2 (runs/antenna_checks.rst) and the hand-off's antenna
  refusal on a trial build (above).

Configuration writes, leaf depth and the build of f1ed3f9
---------------------------------------------------------

Three RTL faults had one cause: a setting that a formula uses at two
moments was read live at both. A ring write of ``sym_shift`` between a
symbol's first chip and its last gave a symbol rounded with one shift and
scaled by the other, one of ``sum_shift`` between a chip's first term and
its scaling did the same to a partial sum, and a write of ``REF_TAP``
during the estimate schedule gave a block two ``phs_valid`` pulses or none.
The delay-lock loop read its shifts and threshold live over the twenty
cycles of its sequence in the same way. Each setting is now taken once with
the data it applies to (commit e166a1a, doc/design_review.rst C16). The
bench runs that show the faults on the RTL of 8dbce82 (the last two lines
with only the loop controller of 8dbce82 in the mended RTL):

.. code-block:: text

   ERROR cycle 4250: sym_shift 15 to 10 at SF 64, writes at about t0 + 1100, 1420 and 1740: 2 of 4 symbols of the all-zero block nonzero, symbol 0 is 1010
   ERROR cycle 5274: sum_shift 9 to 5 at SF 32, writes at about t0 + 2150, 2460 and 2771: 1 of 8 symbols of the all-zero block nonzero, symbol 0 is 2020
   REF_TAP 2 to 10, write at about t0 + 1154: 2 phs_valid pulses for one live block
   REF_TAP 10 to 2, write at about t0 + 1134: 0 phs_valid pulses for one live block
   ERROR cycle 45209: DLL_CONFIG 00001041 to 00004081, write at about t0 + 1155: phase steps 01000100, expected 01000101 (old) or 00000000 (new)
   ERROR cycle 88217: DLL_THRESHOLD 000003e8 to 00004e20, write at about t0 + 1155: phase steps 01000000, expected 01000101 (old) or 00000000 (new)

On the mended RTL every run passes (bench 16 of 16 at the top, 14 of 14 at
the partition). The top's mutants check then left one new survivor,
``start_shift[3]`` of the lane combiner stuck at 0, since no case used a
``sum_shift`` of 8 or more with data checked against the model. The case
``workload_sf32`` (``sum_shift`` 13, played after ``workload_sf64`` in the
same run) catches it (top, all mutants: 27 of 30 before, 28 of 30 after).

A clean clone of eb4f622 (the RTL mend, the diode rows held in the ECO
passes, and the leaf-depth buffers below) ran ``make signoff`` with an
empty ``build/`` and HOME and stopped at the partition's tree stage, where
``insert_buffer`` refused the stage's stale parasitics (EST-0104). The
clone was brought to f1ed3f9, which estimates them again first, and
``make signoff`` went on from that stage. The top's stages all ran at
f1ed3f9. The build's own checks and sign-off runs used the bench of
f1ed3f9, which lacks the configuration-write runs; the release runs below
used the full bench.

The partition's tree hung 12 registers on branch buffers, one level above
the leaves. At global routing they were clocked at 2.251 to 2.263 ns (late,
slow corner with derates) against 2.367 to 2.414 ns for the other 3,805,
and one such register (``held_sum_q[3]_reg``) had been the earliest of both
levels in every earlier build. Each now gets a ``sg13g2_buf_2`` of its own
(flow/common/leaf_depth.tcl, C14). At the top, one register of the free
tree had one (the count in FLW-0089 is cumulative):

.. code-block:: text

   [INFO FLW-0089] u_branch_gate.u_cell: registers at depth 14, 12 leaf buffers so far
   [INFO FLW-0089] clk_core: registers at depth 25, 1 leaf buffers so far
   [INFO FLW-0089] u_root_gate.u_cell: registers at depth 21, 1 leaf buffers so far

.. list-table::
   :header-rows: 1

   * - partition registers, late arrival, slow corner with derates
     - minimum
     - first percentile
     - median
     - maximum
   * - global routing, before
     - 2.251 ns
     - 2.372 ns
     - 2.386 ns
     - 2.414 ns
   * - global routing, after
     - 2.366 ns
     - 2.373 ns
     - 2.385 ns
     - 2.414 ns
   * - final, after (SPEF)
     - 2.288 ns
     - 2.295 ns
     - 2.312 ns
     - 2.353 ns

The ECO passes now fill and hold the diode rows again after their
``remove_fillers`` (C17). The top's passes settled in three, and the
partition's in two:

.. code-block:: text

   rake_top: ECO pass 1: 1 0 (repair, antenna rounds)
   rake_top: ECO pass 2: 1 0 (repair, antenna rounds)
   rake_top: ECO pass 3: 0 0 (repair, antenna rounds)
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record       19 of 21 items passed, 0 s
           fail excepted_endpoints: 804, recorded as 806 (within 0.02)
           fail wire_length_um: 8.4428e+05, recorded as 9.12e+05 (within 1.82e+04)
   SIGNOFF FAIL rake_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
   flat timing PASS (func, slow): setup 0.096 ns, hold 0.042 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.420 ns, hold 0.075 ns on the final netlists with SPEF, propagated clocks
   clock latency PASS: clk_core insertion 3.526 ns, skew 0.689 ns; ring_clk insertion 1.095 ns, skew 0.162 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16763 register clock pins)
   utilization PASS: partition 53.2% (cells 509130 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   idle power PASS: idle 4.951 mW is 2.1% of full load 237.674 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.1%, final netlists with SPEF, 100.0% of pins annotated
   diode joins FAIL (rake_branch): 47 of 50 input ports have their diode joined on the pin's layer or below, 3 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 91 of 95 input ports have their diode joined on the pin's layer or below, 4 not, from build/rake_top/final.odb
   antenna strict PASS (rake_branch): 0 gates above the metal ratio of 200, largest 0.0, 0 over the allowance of 220 or another rule's limit; 0 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb

The top failed its record alone: the wire length fell 7.4% below the
figure of release 1.2, and the excepted endpoints are the 804 of every 1.3
build. Scan shift (4 and 20 chains), four-state reset, flat timing in both
modes, the trunks (1 of 1, 7 of 7) and the read latency (11 cycles) passed
too. The skew pair now lies on the top's two trees
(``u_register_file.weight_shift[1]_reg``, late, 3.526 ns, free tree;
``u_dll_controller.integrator[8]_reg``, early, 2.837 ns, gated tree). The
diode-join misses are ``clk_core`` (Metal5), ``ctl_ref_tap[3]`` and
``est_addr[6]`` (Metal4) in the partition, and ``scan_in[19]`` (Metal4),
``scan_in[5]``, ``scan_in[6]`` (Metal3) and ``test_mode`` (Metal5) at the
top.

Release runs
------------

A checkout of 0d219b1 (the bench with the configuration-write runs and the
``workload_sf32`` case) in /work beside the lock read a copy of the build
of f1ed3f9. Synthesis ran again, since the designs' bench lists changed,
and gave the same netlists, so no stage after it ran. On the machine shared
with the other runs:

.. code-block:: text

   SIGNOFF PASS rake_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run is the partition's ``signoff run --release``. The top's
``--record`` run in the same checkout was stopped in its DRC item, with
every earlier item passed. In a later session, with nothing else running,
the checkout was brought to 3397bf2 (documents and a test case changed, no
stage input) and ran ``signoff run -j 14 --record`` for ``rake_top`` in 20
minutes:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record moved from the figures of release 1.2 to 804 excepted endpoints
(806), a wire length of 844,282 um (911,998), a cell area of 217,147 um2
(214,059), setup slack +0.096 ns (+0.100) and hold slack +0.042 ns
(+0.069). Commit 1575719 carries the renewed runs/signoff.csv, and the same
checkout at 1575719 ran ``signoff run -j 14 --release`` for ``rake_top``,
then ``make handoff`` with both levels' release reports (SIGNOFF_DIR):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults
   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 987 antenna statements in the LEF, on every signal pin, gate areas as the netlist's
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast with their early views, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 608 antenna statements in the LEF, on every signal pin, gate areas as the netlist's

The mutants of the release runs left survivors 12, 16, 97 and 109 in the
partition and 25, 26, 93, 95, 104 and 110 at the top, each argued in
doc/verification.rst (Mutant survivors).

``make own-checks-refuse`` on the same copy: every check failed on its bad
input, but the strict antenna case at first passed, because its window of
150 um around ``est_addr[3]`` no longer held the gate that the port drives
(``hold6945``, 214 um from the pin in this build). With a window of 400 um
the check refuses it:

.. code-block:: text

   antenna strict FAIL (rake_branch): 15 gates above the metal ratio of 200, largest 467.4, 13 over the allowance of 220 or another rule's limit; 119 items in 31 categories of build/own_checks/refuse/antenna.lyrdb

A clean clone of 60fa72a (same stage inputs) ran ``make signoff`` beside
these and gave final databases, DEF and netlists byte-equal to the build of
f1ed3f9 at both levels; its sign-off runs were stopped to free the machine.
The local ``.ci/run`` on a clean clone of 6fa7cac with an empty HOME passed
(check: 7 passed).
