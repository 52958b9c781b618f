Closure: reset gates, trunk diodes, SRAM clocks, repeatable builds
===================================================================

This pass answers the misses left by the second pass (runs/backend_second.rst,
runs/signoff_clean.rst). Both levels were rebuilt from the partition's
floorplan on, 8 threads a stage, with the RTL change below and new synthesis
of the top only.

Why two builds of one commit differed
-------------------------------------

The clean-checkout build and the working build were compared stage by stage
on their databases. The content stamps of the tree stage (``cts.hash``) were
equal, so both sessions read the same ``placed.odb`` and scripts, but the
``cts.odb`` files differed in two cells, and every later stage followed:

.. code-block:: text

   _43239_ sg13g2_tiehi                          MX (working)   R180 (clean)
   u_correlator.g_lane[0].correlation_q[63]_reg  MY (working)   R0   (clean)
   DPL-0022 HPWL after mirroring  1177350.6 um (working)  1177331.5 um (clean)

The earlier record put the split at the ECO's extraction, on what it took
for the same routed database. That was inferred from the slack figures and
is wrong: the routed databases already differed. Extraction repeats exactly
(two runs at 2 and 4 threads gave SPEF files equal to the clean build's but
for the ``*DATE`` line).

``optimize_mirroring`` sorts nets by length and takes nets of equal length in
the order of their addresses in memory, so which of two cells on a shared
net is mirrored depends on what the session did before. Run alone on the
same input it split six and six over twelve runs with different memory
left free ahead of the read. On a database read afresh in a session of its
own it gave the same bytes in every run tried (threads 1, 2 and 4, other
HOME, TMPDIR, locale and environment size), equal to the clean build's
``cts.odb``. The mirroring of the placement and of the tree stage now runs
in sessions of their own (``flow/common/place_mirror.tcl``,
``flow/common/cts_mirror.tcl``).

Partition clock tree
--------------------

The tree builder gave the three SRAMs a macro tree of their own, balanced
with six delay buffers against its own estimate, and long-wire repair after
the tree added one or two buffers to some branches of the register tree
only. The SRAM clock pins are now taken off the net while the tree is
built and hung on a leaf net of the register tree afterwards (within 150 um,
arrival nearest the tenth percentile of the register arrivals), and the
tree builder buffers its own wires every 100 um, which leaves long-wire
repair only the root wire from ``u_branch_gate``.

Arrivals at the slow aged corner on the routed partition (extracted,
``clk_core`` pin at 0):

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - this pass
   * - SRAM clock pins
     - 1.604 to 1.624 ns
     - 2.287 to 2.301 ns
   * - register clock pins
     - 1.644 to 2.106 ns (bulk 1.76 to 2.11)
     - 2.180 to 2.339 ns (five at 2.18, bulk 2.26 to 2.34)
   * - tree buffers, levels
     - 687, 4 to 5, plus 9 delay and 9 repair buffers
     - 785, 11 to 12, plus 2 repair buffers on the root wire
   * - worst SRAM read path (aged clock-to-output 5.87 ns)
     - +0.254 ns at ``delayed_line[11]_reg/D``
     - +0.27 ns at ``delayed_line[11]_reg/D``
   * - worst SRAM write hold, fast corner
     - +0.06 ns at ``u_buf1`` ``A_DIN[5]``
     - +0.04 ns at ``u_buf0`` ``A_DIN[17]``

The read paths lost nothing because the capture registers moved with the
SRAMs. The partition's final report gives setup +0.274 ns and hold
+0.045 ns.

Diodes and the partition trunk
------------------------------

Every input port of each level now has a diode beside the cell that it
drives (49 in the partition), placed before legalization, and every trunk
net one diode at least 15 um from each of its pins, reached through the
trunk layers. The partition's ``clk_core`` pin is 0.4 um wide on Metal4,
the trunk rule's width. Three internal nets broke the antenna rule after
detailed routing and one round cleared them. The ECO found no antenna net.

.. code-block:: text

   clk_core: Metal2 0.7 um, Metal4 12.0 um, Metal5 26.8 um
     clk_core Metal4: width 0.400 um (rule 0.400), spacing 0.420 um (rule 0.420)
     clk_core Metal5: width 0.400 um (rule 0.400), spacing 0.420 um (rule 0.420)
     clk_core: exempt Metal2 at u_branch_gate.u_cell/CLK, pin access at most 2 um below the trunk layers
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing

Note that this partition's tree stage still ran the mirroring inside the
long session, since the split came after it; the clean-checkout build below
is the first with it.

Top: antenna rounds and the channel
-----------------------------------

With the port and trunk diodes in place, the top's first rebuild still
needed every antenna round after detailed routing, and three nets stayed
over the ratio through five rounds at rising margins:

.. code-block:: text

   antenna rounds after detailed routing: 7, 4, 3, 3, 3 nets
   Net: scan_in[2]   Pin: input12/A (sg13g2_buf_4)   Cumulative area ratio 603.64, at most 200.00 (VIOLATED)
   scan_in[2] Metal2 967 um, Metal3 17 um
   scan_en   Metal2 939 um, Metal4 14 um

The ring and scan ports enter through the channel between the partition
columns, where no cell may stand, and run about 950 um to their buffers in
the spine. The router took Metal2 for that run, which joins the buffer's
gate before any diode does, while the diodes that each round added beside
the gate joined on higher layers. Metal2 is now closed over the channel
outside the port margins, after the grid is built and until the finish
stage removes the obstruction. The next rebuild needed one round (5 nets,
then none), and the ECO found no antenna net.

Top: clock trunks
-----------------

.. list-table::
   :header-rows: 1

   * - build
     - trunk nets clean
     - misses
   * - second pass
     - 1 of 7
     - diodes from antenna rounds, joins within a routing cell, 0.2 um taper
   * - top clock pin on Metal5, diodes on all seven trunk nets, cells apart
     - 1 of 7
     - 6.8 um of Metal3 at the old Metal3 port, 16.5 um of Metal3 from the
       root gate to a diode in its row, 0.2 um taper into each partition pin
   * - diodes on port and long trunk nets only, tapers widened
     - 3 of 7
     - Metal2 and Metal3 jogs of 1.5 to 29.5 um at the root gate
   * - with the channel closed on Metal2 (last working build)
     - 5 of 7
     - ``core_gated_clk`` 29.48 um of Metal3, ``clknet_0_core_gated_clk``
       4.52 um of Metal3

The detailed router tapers every non-default-rule net to 0.2 um for the
last 1.8 um into a pin, and the installed release has no switch to keep a
net at full width. The tapered paths on trunk layers are therefore written
again at the rule's width after each routing run (``widen_trunk_tapers``,
from a DEF of the block, since the wire decoder gives a script no patch
rectangles). A KLayout check of Metal4 spacing and width in 12 um windows
around the four partition pins found nothing on the widened layout.

The jogs that remain are the router's: the root gate and the buffers moved
21.6 um from it sit in one row, and the router joins them along the row on
Metal3 although their guides outside the pin cells are on Metal4 and
Metal5 only. Routing the trunk nets alone with Metal2 and Metal3 closed
except at their pins is the next step.

Top: skew
---------

.. list-table::
   :header-rows: 1

   * - attempt
     - skew (limit 0.7 ns)
     - pair
   * - second pass: SRAMs on a macro tree of their own
     - 0.755 ns
     - partition register against a partition SRAM
   * - SRAM clock pins on the register tree, tree wires buffered by the tree
       builder (partition arrivals 2.18 to 2.34 ns)
     - 0.783 ns
     - partition register (late) against a top register (early)
   * - plus ECO leaf balancing of the top's trees (159 buffers)
     - 0.787 ns
     - two top registers: a leaf that could not be raised against one raised
       past it

Flat at the slow aged corner, the top's own registers came 0.1 to 0.3 ns
ahead of the partitions' (late means 3.17 ns for the always-on tree and
3.26 ns for the gated one, against 3.39 ns), and the late and early derates
alone spread a 3.4 ns unshared path by about 0.5 ns. The third attempt
delayed each early leaf of the top's trees by buffers ahead of its driver
in the ECO, aimed at the window that the partitions' latest and earliest
registers leave. It moved the pair inside the top's gated tree, whose own
leaves spread by 0.3 ns, and the ECO's hold repair on the estimated new
nets left 0.041 ns of hold at the fast corner, so the step was not kept in
the flow. The insertion delay is 3.45 ns, within 5.1 ns. Skew stays open;
the gated top tree has to be built as one balanced tree, or the partition's
tree shortened, before a leaf balance can close it.
