Top clock tree and routing
==========================

``rake_top`` was built from its floorplan to GDS with ``make final-rake_top``
against the views of the routed partition, 8 threads for the tree, routing
and finish.

Clock tree
----------

``clk_core`` feeds ``u_root_gate`` and 372 always-on flops, and the gated
clock feeds 926 flops and the four partition pins. The tree builder takes
each partition's insertion delay from its view and delays the top's own
registers to match. Three settings were compared on the placed top, at the
slow corner with derates:

.. list-table::
   :header-rows: 1

   * - tree
     - always-on flops
     - gated flops
   * - default spacing, long wires repaired at 400 um
     - 3.21 to 4.00 ns
     - 3.51 to 4.12 ns
   * - buffers every 100 um, long wires repaired
     - 3.11 to 3.63 ns
     - 3.58 to 3.79 ns
   * - buffers every 100 um, no repair
     - 3.14 to 3.49 ns
     - 3.49 to 3.62 ns

Long-wire repair after the tree buffered 15 leaf nets at the east end of the
spine only, which put those leaves late, so the top's tree is spaced at 100 um
and not repaired afterwards. The tree builder also gave the root of
``ring_clk`` 16 branches, since the upper levels of its H-tree fall together
in the thin spine. ``cts.tcl`` now splits any clock net over the fanout limit
of 8.

In the final top, on the placement estimate at the slow corner with derates,
the partition pins are reached at 1.34 ns and the top's own flops at 2.59 to
2.93 ns. The routed partition clocks its registers 1.51 to 1.71 ns after its
pin, so they are reached at 2.85 to 3.05 ns. Insertion is therefore at most
3.05 ns from the top pin and the registers of both levels spread over about
0.46 ns. Flat timing of the two levels was not run.

The trunk nets carry the double-width rule. In the routed top they lie
mostly on Metal4 and Metal5, as the layer range for clock nets above the
leaves sets:

.. list-table::
   :header-rows: 1

   * - net
     - Metal2 and Metal3
     - Metal4 and Metal5
   * - ``clk_core`` (pin to the root buffers)
     - 17 um
     - 1,479 um
   * - ``core_gated_clk``
     - 9 um
     - 33 um
   * - ``clknet_0_core_gated_clk``
     - 2 um
     - 80 um
   * - ``clknet_1_0__leaf_core_gated_clk`` (south pair)
     - 98 um
     - 9 um
   * - ``clknet_1_1__leaf_core_gated_clk`` (north pair)
     - 101 um
     - 1 um

The last two nets end at partition pins, so the router counts them as
leaves and leaves them free to use Metal2 and Metal3. That last 100 um of
the trunk breaks the Metal4 rule and is still open.

Routing
-------

With the partition's adjustments (0.65, 0.5, 0.15) the top routed without
overflow only by detours. One net of ``u_partial_adder`` went down to the
south margin, along it and back up, 4.6 mm in all, because every partition
port net ends at the spine centre:

.. code-block:: text

   guide Metal4 1468800 7200 1476000 1015200
   guide Metal3 1468800 7200 2880000 14400
   guide Metal4 2872800 7200 2880000 979200
   worst slack max -1.043

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, above)
     - wire length
     - WNS on global routes
   * - 0.65, 0.5, 0.15
     - 1,422,108 um
     - -1.043 ns
   * - 0.3, 0.2, 0.1
     - 1,137,340 um
     - +0.214 ns

The top now keeps the lower values. Detailed routing then ended without
markers, and one antenna round after it left no violation.

Sign-off
--------

``signoff run --only placement,macros,grid,routing,antenna,timing`` was run
on the routed top before and after the row fix below.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - rows cut beside the partitions
   * - setup slack, slow corner
     - +0.412 ns
     - +0.337 ns
   * - hold slack, worst corner
     - +0.074 ns
     - +0.025 ns
   * - clock latency (mean register, slow)
     - 2.49 ns
     - 2.47 ns
   * - clock skew
     - 0.22 ns
     - 0.33 ns
   * - clock pin slew
     - 80 ps
     - 67 ps
   * - shorts
     - 4
     - 0
   * - pins over the slew limit
     - 22
     - 2
   * - placed cells
     - 13,126
     - 13,048
   * - wire length
     - 895,095 um
     - 882,430 um

The first run failed routing because the Metal1 rail on the outer edge of the
spine's first and last rows overhung each partition's obstruction by half
its width (four shorts, at y = 963.79 and 1107.65 um). The top floorplan now
cuts the rows next to a partition (``cut_rows -halo_width_y 1.0``), which
leaves 36 of the spine's 38 rows.

Every other check passed in the second run, except electrical. Two pins stay
over the 0.9 ns slew limit at the slow corner, ``_15202_/Y`` (0.977 ns) and
``_15203_/B``.
