Partition clock tree and routing
================================

``rake_branch`` was taken from the placed database to GDS with
``make final-rake_branch`` and its routed views were written with
``make views-rake_branch``, 8 threads throughout. The netlist is the one
synthesized after the change to ``estimate_store.sv`` (23,047 cells before
buffers and ties, 3,797 flops).

Clock tree
----------

The whole partition hangs on ``u_branch_gate``, which stands in the first row
beside ``clk_core`` at the south-east corner. A first tree with
``-distance_between_buffers 100`` came out 12 to 13 buffers deep:

.. code-block:: text

   [INFO CTS-0101]  Average sink wire length 1335.18 um
   [INFO CTS-0102]  Path depth 12 - 13
           3.431 network latency g_lane[1].u_lane.partial_q[19]_reg/CLK

Without that setting the depth fell to 4 or 5, but ``u_branch_gate/GCLK``
reached a slew of 1.21 ns. The tree builder puts its root buffer at the
centre of the registers, about 700 um from the gate, and the gate (only
``sg13g2_slgcp_1`` exists) can't drive that wire. A root of
``sg13g2_buf_8`` and ``repair_clock_nets -max_wire_length 400`` after the tree
cured it. Of six trial trees this one had the lowest insertion delay:

.. list-table::
   :header-rows: 1

   * - tree
     - registers, slow corner with derates
     - WNS after the tree
   * - ``-distance_between_buffers 100``
     - up to 3.43 ns
     - -0.421 ns
   * - root ``sg13g2_buf_16``, default spacing
     - mean 2.46 ns
     - +0.09 ns
   * - root ``sg13g2_buf_8``, root wire repaired at 400 um
     - mean 1.93 ns
     - +0.17 ns

The scan enable reaches 3,797 flops. With ``scan_en`` held by case analysis
``repair_design`` left it unbuffered (78 ns of slew), so the flow frees
``scan_en`` and ``test_mode`` and sets a false path from them, which the
sign-off modes also give by case analysis. ``repair_design`` then buffered the
net with 685 cells.

Routing
-------

Global routing used adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15
(Metal4, Metal5), and ended without overflow:

.. code-block:: text

   Metal2          104648         52035           49.72%             0 /  0 /  0
   Metal3          184360         84127           45.63%             0 /  0 /  0
   Metal4          259983         24368            9.37%             0 /  0 /  0
   Metal5          315092         15330            4.87%             0 /  0 /  0

Setup read -0.276 ns on the global routes and +0.086 ns after repair (hold
+0.038 ns). Detailed routing went from 5,450 markers to none in about 9
minutes.

Two runs of the detail stage were lost. In the first, antenna repair after
routing could not place its diodes because the fill already covered every
free site (DPL-0036), and the fill is now taken out around that repair. The
second was cut short because ``route.tcl`` was edited while the session was
reading it. Both were run again unchanged.

Sign-off
--------

``signoff run --only placement,macros,grid,routing,antenna,timing`` was run
on the routed partition twice, before and after the scan port buffers were
renamed. Both runs passed placement, grid, macros, routing (no marker, no
open, no short), corners, clocks, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the renaming
   * - setup slack, slow corner
     - +0.021 ns
     - +0.021 ns
   * - hold slack, worst corner
     - -0.018 ns (typical)
     - +0.019 ns
   * - nets without parasitics
     - 16
     - 0
   * - antenna violations
     - 1
     - 1
   * - pins over the slew limit
     - 4
     - 4

The routed partition has 30,440 cells (492,655 um2) at 49.7% utilization and
1,313,531 um of wire. Its registers are clocked at 1.71 ns on average at the
slow corner with derates, with 0.20 ns of skew and 60 ps of clock pin slew.

The scan port buffers were named ``scan_in[0]_buffer`` and so on, and the SPEF
reader took the bus index inside the name for a bus bit (STA-1648), so 16
nets had no parasitics and the hold path from ``scan_in[2]`` read 0.018 ns
short. ``finish.tcl`` now renames them (``scan_in_0_buffer``).

A run of the decks alone (``--only drc,lvs``) passed LVS (10 of 10 items)
and DRC (3 of 3 items, 26 minutes on 8 cores). The SRAMs are black boxes
there, and density was not checked.

Two checks still fail:

* antenna: ``net6771`` on Metal3 at ``fanout6564/A``, ratio 278 against 200.
  The second repair round after routing left it.
* electrical: two nets over the 0.9 ns slew limit at the slow corner,
  ``_32714_/Y`` (0.992 ns, a 257 um net from ``sg13g2_nor2_1``) and
  ``_32702_/Y`` (0.943 ns). Repair after global routing keeps a 10% slew
  margin on the global routes, which was not enough for these two nets.

Not adopted
-----------

An ECO on the routed partition was tried in a scratch folder. It removes the
fill, repairs slew on the global routes with a 25% margin, reroutes the nets
of every new, resized or moved cell, and repeats antenna rounds:

.. code-block:: text

   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 25 buffers in 24 nets.
   [INFO FLW-0071] 118 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The SPEF written afterwards in the same session had an empty connection list
for ``clk_core`` and could not be read back (STA-1670), so no views came out
of it and the ECO is not part of the flow. A first version that extracted the
wires before rerouting stopped in detailed routing on non-orthogonal wires
(DRT-1010), because extraction rewrites the router's patches. Sign-off was
not run on either.
