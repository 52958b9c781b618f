Floorplan and clocking
======================

The block is laid out at two levels. ``rake_branch`` is hardened once and
placed four times in a 2x2 array. A horizontal spine between the two rows of
partitions holds the cells of ``rake_top``. Each partition keeps its ports on
its spine-facing edge and its SRAMs on its outer edges, so that every port
cluster lies next to the die centre, where the adder, the despreader and the
root clock gate sit.

The outlines are computed by the floorplan scripts from the synthesized
netlist each time they run. The figures below are those of the first
synthesis at ``TAPS`` = 12.

Partition
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle whose core holds the standard cells and the
three SRAMs at 52% utilization after routing. The cell area is taken from the
netlist after every flop has been replaced by its scan twin. The clock tree,
hold buffers and timing repair add to the cell area after placement: the
first routed partition grew by 11.8% over this figure and ended at 49.7%
with an allowance of 18% (runs/backend_branch.rst), so the allowance is now
12%. The figures below are those of the floorplan run recorded in
runs/backend_second.rst.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after scan replacement
     - 440,079 um2
   * - with the 12% allowance
     - 492,888 um2
   * - SRAMs, 3 x 416.64 x 118.78 um
     - 148,465 um2
   * - core area at 52%
     - 1,233,366 um2
   * - margins, west and east
     - 10.08 um (21 sites)
   * - margins, south and north
     - 11.34 um (3 rows)
   * - outline
     - 1,389.12 x 926.10 um
   * - core
     - 1,368.96 x 903.42 um (239 rows)

The core is rounded up to whole rows and sites, so the planned utilization is
51.9%. The placed partition reads 49%, 52% after global routing, and 52.0%
once routed (``make utilization``).

SRAMs
~~~~~

The SRAMs are found by their master, ``RM_IHPSG13_1P_256x32_c2_bm_bist``, and
told apart by instance name. All pins of the macro lie on one long edge, which
is its south edge when it is upright.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place (partition frame)
     - pins face
   * - ``u_pingpong/u_buf1``
     - R0
     - north-east corner of the core
     - south
   * - ``u_pingpong/u_buf0``
     - R0
     - west of ``u_buf1``, 10 um apart, on the north core edge
     - south
   * - ``u_estimates/u_est``
     - R90
     - north-west corner of the core
     - east

The ping-pong pair sits nearer the port cluster, where the samples enter. The
estimate SRAM stands turned in the north-west corner, so that the north edge
west of ``u_buf0`` stays free for logic. Rows are cut 10 um around every SRAM,
and no cell may be placed in that keep-out.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - serves
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
     - standard cells
   * - TopMetal1
     - vertical straps, VDD first at 21.1 um from the west core edge
     - 2.2 um
     - 75.6 um (VDD to VDD)
     - supply pins, cells, SRAMs
   * - Metal5
     - horizontal straps over each upright SRAM
     - 2.0 um
     - 40 um (VDD to VDD)
     - SRAM supply bars on Metal4

The supply pins of the partition are its TopMetal1 straps. The rails reach
them through via stacks at every crossing.

An upright SRAM has its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars upright on
Metal4. ``VDD!`` lies in the south 38.8 um of the macro and ``VDDARRAY!`` in
the north 73.3 um. Its macro grid places Metal5 straps at 29, 69 and 109 um
(VDD) and 9, 49 and 89 um (VSS) above its south edge, so that both VDD bars
are crossed. The Metal5 straps join the TopMetal1 straps that pass over the
macro.

The turned estimate SRAM has its bars running east-west, parallel to Metal5,
so no Metal5 strap can cross them. The TopMetal1 straps above it reach them
through via stacks instead. Their phase puts VDD straps at 20.0 um (over
``VDDARRAY!``) and 95.6 um (over ``VDD!``) from its west edge and a VSS strap
at 57.8 um. Straps of its own would have formed an island that only the top
level could feed, so the macro grid of this SRAM holds the via stacks alone.

The static drop inside the partition is limited to 1.5% of the supply,
measured from the TopMetal1 pins.

Ports
~~~~~

All 187 ports lie on the south edge on Metal2 and Metal4. ``clk_core`` is 20 um
from the south-east corner, 0.4 um wide on Metal4 (the trunk width), and the
other ports fill the 180 um to its west. ``u_branch_gate`` stands in the first
row beside ``clk_core``. Signals route on Metal2 to Metal5. Every input port
has an antenna diode inside the partition, fixed in the free row site under
its pin, since the partition cannot know the length of the top's wire to its
pin (flow/common/diodes.tcl); ``clk_core``'s is the trunk's (Clocks).

Top
---

Die
~~~

The die holds the four partitions in two columns with a 29.76 um channel
between them and the spine between the two rows. The margins to the die edge
are 20.16 um (west and east) and 18.90 um (south and north). The spine holds
the top's cells at 50% density after an allowance of 18% for the tree and repair, over the die
width inside the margins.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - top cells after scan replacement
     - 173,279 um2
   * - spine length
     - 2,808.00 um
   * - spine height, 173,279 x 1.18 / 0.5 / 2,808.00 rounded up to rows
     - 147.42 um (39 rows)
   * - die width, 2 x 1,389.12 + 29.76 + 2 x 20.16
     - 2,848.32 um
   * - die height, 2 x 926.10 + 147.42 + 2 x 18.90
     - 2,037.42 um

The margins hold no rows, rows are cut under the partitions and in the
first and last row of the spine beside them (37 spine rows stay), and placement
blockages keep the channel between the columns free outside the spine. The
channel and the margins are plain routing channels.

The first twelve rows at each end of the channel are diode rows
(``diode_row_*``, 54 sites each, four sites in from the partitions), in
place of the channel's own rows there. They hold the diodes of the ring and
scan input ports, each fixed under its pin, and beside those the buffers of
the same ports and of ``ring_clk`` (Ports, Clocks). The sites that these
cells leave free are filled and held, so that no other cell is placed there
and the wells of neighbouring diodes merge. Metal2 is open over the diode rows
and closed above them. Every other input port's diode, the diode of every
SRAM input and, at the top, the diode of every partition input but the
clock is fixed in the free row site whose pin lies on the pin's routing
track, before legalization; each SRAM clock pin gets its diode the same way
once the tree is built (flow/common/diodes.tcl).

.. list-table::
   :header-rows: 1

   * - instance
     - branch
     - place
     - orientation
   * - ``u_branch0``
     - A1
     - north-west
     - R0
   * - ``u_branch1``
     - A2
     - north-east
     - MY
   * - ``u_branch2``
     - B1
     - south-west
     - MX
   * - ``u_branch3``
     - B2
     - south-east
     - R180

The units of the spine are placed by their connections, with no fence,
because a fence in the placer also keeps every other cell out of its area.
The sample ports draw ``sample_capture`` to the west end, the symbol ports
draw ``symbol_fifo`` to the east end, and the four port clusters and the
root gate draw the adder, despreader, delay-lock loop and register file to
the centre. The floorplan check holds each group to its part of the spine.
``u_root_gate`` is placed at the centre of the spine.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - west
     - ``clk_core``, ``rst_n``, ``smp_*``, ``phs_*``
     - the spine's height
   * - east
     - ``sym_*``
     - the spine's height
   * - north
     - ``ring_*``
     - the channel between ``u_branch0`` and ``u_branch1``
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the channel between ``u_branch2`` and ``u_branch3``

The 42 south ports fit the 29.76 um channel on two vertical layers (Metal2 and
Metal4) at two tracks apart. Signals route on Metal2 to TopMetal1, except over
the channel, where Metal2 is closed for routing outside the port margins: the
ring and scan nets run about 950 um from their ports to the spine, and on
Metal2 such a run met its buffer's gate before any diode (runs/closure.rst).
The obstruction also covers the 10.08 um of each partition's core margin that
faces the channel, since the partition's abstract leaves that margin open
below Metal5: a second ECO pass routed two scan inputs up it on Metal2 for
950 um, and no antenna round mended them (runs/release.rst). The width is
read from the abstract's Metal2 obstruction, and the floorplan stops with
FLW-0033 where it finds none or more than 50 um. The obstruction is removed
before the layout is written. ``clk_core`` is a
0.4 um Metal5 pin on the west edge, level with the root gate's row, and
every other top input port has an antenna diode fixed in the free row site
nearest to its pin.
Each input whose net reaches no cell within 300 um of its pin (the ring and
scan inputs, whose loads stand in the spine) gets a ``sg13g2_buf_4`` of its
own (``port_buffer_*``) in the tree stage, fixed in the free diode-row site
nearest to its pin and held with its input net from repair, so that the
950 um run to the spine is driven from inside the level: a driver outside
the level that reaches so long a wire directly is timed differently flat,
where the wire shields its far capacitance, than at the Liberty pin of the
hand-off view, which has only the sum (flow/rake_top/clock.tcl).
Every gate that a partition output drives has a diode of its own, made
after each repair at the gate's legal place and legalized into the nearest
free sites, so that it stands beside the gate where the rows have room.

Power grid
~~~~~~~~~~

TopMetal2 straps, 4.0 um wide at a 75.6 um pitch, cross the whole die and are
the top's supply pins. Over each partition they join its TopMetal1 pins through
a macro grid that holds only the connection. In the spine, TopMetal1 straps at
75.6 um join the Metal1 rails to TopMetal2. A VDD and VSS pair of TopMetal1
straps runs the height of the die in the channel between the columns. Without
it, the TopMetal2 straps of the north half, the spine and the south half would
be joined only at the die's pins. The static drop in the top is limited to 1.5%
of the supply, measured from the TopMetal2 pins, and adds to the partition's.

Clocks
------

``clk_core`` enters on the west edge and runs along the spine to
``u_root_gate`` at its centre. ``ring_clk`` drives a ``sg13g2_buf_16``
(``clkport_ring_clk``) in the north diode rows, so that its port's net ends
inside the level (Ports); ``clk_core`` keeps its trunk from the pin, since
a buffer there was reached over more Metal3 than the trunk rule allows
(runs/release_1_6.rst). The trunk continues to the four partition pins,
which lie 35 um either side of the die centre on the spine's two edges, and
through each
``u_branch_gate`` into the partition. From the pin to the last gate it is
routed on Metal4 and above at double width and double spacing. Below the last
gate the tree is built normally with a fanout of 8 at most.

The flow (``flow/common/trunk.tcl``) gives the trunk nets a non-default rule
of double width and spacing on Metal4 to TopMetal2 and routes them in a
global routing run of their own, every other net hidden and every layer
below Metal4 closed. Their guides from that run replace those of the full
run, since the global router keeps a clock net on the clock layers only where
it drives no register clock pin, and a partition's ``clk_core`` is a register
clock in the partition's view: without this, the two nets into the
partitions ran up to 72 um on Metal3 and 31 um on Metal2 in the first pass
(runs/signoff_first.rst). ``u_branch_gate`` is
moved by whole sites until its ``CLK`` pin stands under the partition's
``clk_core`` pin, so that the trunk drops from Metal4 straight onto it.
Up to release 1.1, before every later run of the detailed router on a
routed database (antenna rounds, the ECO stage) the trunk nets' wires were
taken up and routed again from their guides, since the router, run again,
rewrote a net with a non-default rule without its trunk segment. Since
then (runs/release_1_2.rst) the detailed router first routes the trunk nets
alone, in a stage of their own (``trunks.odb``), with Metal2 and Metal3
closed outside a window of 0.6 um round each trunk pin, and every later
detailed routing holds them: each is a special net under obstructions of
its own shapes, patches included, widened on the trunk layers by the
rule's extra spacing, and its paths are written back afterwards.

Trunk nets are kept out of the antenna repair by design: a net on a port
or longer than 200 um gets a diode at least 15 um from its pins before
routing, reached through the trunk layers. The tree's buffers on trunk nets
are moved at least 15 um from the root gate and from each other, and once
routed alone the trunk nets and cells are held from repair and
legalization. The router tapers every non-default-rule net to 0.2 um for the
last 1.8 um into a pin, so the tapered trunk paths are written again at the
rule's width after each routing run.

Each trunk net still reaches a cell pin on Metal1 through Metal2 and Metal3.
``make clock-trunks-<level>`` accepts such a stretch only where it touches a
pin and is at most 2 um long, and lists each one that it exempts. Both
levels meet the rule in release 1.3, the top with 7 of 7 nets
(runs/release_1_3.rst). In release 1.1, before the trunk nets were routed
alone, the router joined the root gate and the buffers beside it on Metal2
and Metal3 for up to 13.2 um on 3 of the top's 7 nets
(runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - segment
     - nominal
   * - ``clk_core`` pin to ``u_root_gate``
     - 1.0 ns
   * - through ``u_root_gate``
     - 0.4 ns
   * - root gate to a partition pin
     - 0.4 ns
   * - through ``u_branch_gate``
     - 0.4 ns
   * - partition tree
     - 2.0 ns at most
   * - total
     - 4.2 ns, or 4.7 ns with the aged derate

The insertion delay limit is 5.1 ns and the skew limit 0.7 ns at the slow
corner with all derates. Of the skew, about 0.5 ns is taken by the derates
over the clock path that two registers do not share, so the tree stage
keeps the shared path long and the groups of registers level:

* It estimates the clock wires with the values of Metal4, the lowest clock
  layer (flow/common/cts.tcl). The platform's clock wire values have four
  times Metal4's resistance; on the layout of release 1.5 they put the
  top's gated registers 0.37 ns later on average than extraction after
  routing did, and Metal4's 0.04 ns, and the tree builder balances the
  top's trees against the partitions' routed views.
* The tree builder hangs the top's free register tree (the registers that
  ``u_root_gate`` does not gate) on the port's net and carries it to the
  spine's centre by a chain of its delay buffers beside the trunk, so that
  those registers share no cell with the partitions'. The tree stage takes
  the tree off that net, without the chain, and hangs it on the trunk's
  net at the root gate (FLW-0106, flow/rake_top/clock.tcl).
* Each of the top's register trees is then brought level with the
  partitions' registers by ``sg13g2_buf_8`` buffers ahead of its root
  (``clkbalance_*``), one at a time as long as each brings the midpoint of
  the tree's range of arrivals (the latest late and the earliest early one,
  which set the skew against another group) nearer to the partitions'
  (FLW-0110). A partition's range is the arrival at its clock pin plus the
  shortest and longest clock tree paths of its slow view, with the grade's
  cell derates. The step runs on placement estimates after the trunk's
  cells are spread and its diodes placed, and once more after a
  legalization.

In the partition the SRAM clock pins are taken off the net while the tree
is built and hung on leaf nets of the register tree afterwards, and the
tree builder buffers its own wires every 100 um, so the partition tree is
about 2.3 ns, over the 2.0 ns above, with its registers within 0.16 ns of
each other. The tree builder hangs a few registers on a branch buffer, one
level above the leaves, and those came out about 0.1 ns ahead of the rest,
so each register below the deepest level behind its gate or port gets a
``sg13g2_buf_2`` of its own for each missing level
(flow/common/leaf_depth.tcl, 12 in the partition and none at the
top in release 1.6). The build of release 1.6 gives an insertion delay of
3.657 ns and a skew of 0.685 ns between the top's ``est_addr[5]_reg`` (late) and its ``u_dll_controller.update_scaled[11]_reg``
(early), with the capacitance of each corner scaled as in the sign-off
(runs/release_1_6.rst).

Every partition input enters a register and every output leaves one, so each
boundary path is one cycle split by the partition's own port budgets, with
about 40% of the period inside. ``ctl_enable`` ends at ``u_branch_gate``,
whose clock arrives about 2.5 ns before the partition's mean register
arrival, so its outside budget is at most 4.0 ns from that mean. The top
drives it from an always-on register beside the partition pin.

Spare cells
-----------

Both levels carry spare cells, so that a later change can be made in the
metal layers alone. ``place_spares`` (``flow/common/spares.tcl``) adds them
in the placement stage, after global placement and scan stitching and
before ``check_setup`` and the first repair, and they are legalized with
the other cells.

The set is sized at 1% of the level's standard cells at that point. It is
made of groups of eleven gates, and every fourth group also holds a scan
flop with reset.

.. list-table::
   :header-rows: 1

   * - function
     - master
     - cells in a group
   * - inverter
     - ``sg13g2_inv_2``
     - 2
   * - NAND2
     - ``sg13g2_nand2_2``
     - 2
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2
   * - AOI21
     - ``sg13g2_a21oi_2``
     - 1
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 1
   * - MUX2
     - ``sg13g2_mux2_2``
     - 1
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
   * - buffer
     - ``sg13g2_buf_4``
     - 1
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1 in every fourth group
   * - tie low
     - ``sg13g2_tielo``
     - 3, or 4 with a flop
   * - tie high
     - ``sg13g2_tiehi``
     - 1 with a flop

Every spare input is tied and every output is left open. The gate inputs
and the flop's ``D``, ``SCD`` and ``SCE`` are tied low, and the flop's
``RESET_B`` high, so a spare flop never resets and never shifts. The tie
cells of a group serve that group alone, and each drives eight pins at
most, which is the kit's fanout limit. Cells are named
``spare_<group>_<function>`` (``spare_12_nand_1``, ``spare_12_flop``,
``spare_12_tie_low_0``) and tie nets ``spare_<group>_low_<n>`` and
``spare_<group>_high_0``. The names and places follow from the database
alone, so two builds give the same set.

The groups stand on a regular grid over the rows that are open for
placement. Rows under a placement blockage are left out, so at the top only
the spine counts, and grid points under an SRAM, a partition or a blockage
are skipped. The grid starts with one point a group, at the pitch that
gives each group an equal share of the row area, and gains a column or a
line until every group finds a point with room for its widest form in one
row. Where points are left over, the groups take points spread evenly in
grid order. The cells of a group are placed side by side in one row, about
40 um long, or 61 um with a flop, and are left to the detailed placer.

Gates and ties are ``dont_touch``, so repair, the tree stage and the ECO
passes neither resize nor remove them. Their supply pins are joined before
they are marked, because ``global_connect`` skips a ``dont_touch`` cell.
The flops stay free, since a ``dont_touch`` sink stops the tree builder.
Each flop is put on the clock net of the nearest functional flop, so the
tree builder takes it as a sink of that branch and no register is left
unclocked. The spare flops are on no scan chain.

The figures below come from trial runs of the placement stage, with the
spare cells added, on copies of both levels' ``global.odb`` from a build
of the flow after release 1.2, not from a full build. ``place_spares``
prints its counts and pitch as FLW-0028.

.. list-table::
   :header-rows: 1

   * - quantity
     - partition
     - top
   * - standard cells at the call
     - 28,848
     - 12,298
   * - groups
     - 26
     - 11
   * - grid pitch
     - 195.6 x 180.7 um
     - 255.3 um along the spine, one line
   * - gates (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, buffers)
     - 286 (52, 52, 52, 26, 26, 26, 26, 26)
     - 121 (22, 22, 22, 11, 11, 11, 11, 11)
   * - flops
     - 7, all on the clock behind ``u_branch_gate``
     - 3, one behind ``u_root_gate``, one on the free ``clk_core`` tree,
       one on ``ring_clk``
   * - tie cells, low and high
     - 85 and 7
     - 36 and 3
   * - cell area
     - 4,509 um2
     - 1,911 um2
   * - utilization after legalization
     - 49.61%, against 49.25% without spares
     - spine rows at 48.25%, against 47.77% without spares
   * - largest move of a spare cell in legalization
     - 9.5 um
     - 7.6 um

The spares add about 0.4 points to the partition's utilization. The routed
partition of release 1.3 is at 53.2%, against 52.5% in release 1.2.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the level's flow
settings to the rules below. ``make check-floorplan-refuses`` turns the
estimate SRAM upright in a copy of the placed partition
(``tests/cases/floorplan_upright_estimate``) and passes only if the check
fails.

.. list-table::
   :header-rows: 1

   * - level
     - rule
   * - partition
     - outline 3:2 within 1%
   * - partition
     - utilization (cells and SRAMs over the core) 44 to 55% once placed
   * - partition
     - ``u_buf0`` and ``u_buf1`` R0 on the north core edge, ``u_buf1`` at the
       east core edge, ``u_est`` R90 at the north-west core corner, all fixed
   * - partition
     - no cell within 10 um of an SRAM
   * - partition
     - every port on the south edge within 220 um of the east end,
       ``clk_core`` within 30 um of it, ``u_branch_gate`` within 20 um of
       ``clk_core``
   * - top
     - partitions in their quadrants and orientations, channel and margins
       30 um at most, no cell on a partition
   * - top
     - ports on the edges and spans of the table above
   * - top
     - ``u_root_gate`` within 60 um of the spine centre; the registers of
       ``sample_capture`` in the west quarter of the die, those of
       ``symbol_fifo`` in the east quarter and those of the centre units in
       the middle half, on average
   * - both
     - every flop a scan flop, four chains traced from ``scan_out`` back to
       ``scan_in`` through buffers only, as many as the setup lists, every
       scan flop on a chain, no chain ending on a synchronizer's first stage
   * - both
     - signals up to Metal5 (partition) or TopMetal1 (top), supply pins on
       TopMetal1 (partition) or TopMetal2 (top), in the setup and in the
       database
