Second pass: outline for 52%, trunk routing, ECO stage
======================================================

This pass answers the misses of the first full sign-off runs
(runs/signoff_first.rst): the partition's antenna net and the slew misses of
both levels, the partition's routed utilization (49.7% against 52%), and the
trunk rule. Both levels were rebuilt by ``make views-rake_branch
final-rake_top`` from the partition's floorplan on, 8 threads a stage,
unchanged RTL and synthesis (commits 03350c8 to cca611c).

Changes
-------

* Partition outline allowance 12% for 18% (``flow/rake_branch/floorplan.tcl``);
  the first routed partition had grown 11.8% over the floorplan's cell area.
* ``u_branch_gate`` moved by whole sites until its ``CLK`` pin stands under
  the ``clk_core`` pin.
* Trunk nets routed in a global routing run of their own with every layer
  below Metal4 closed, their guides kept for the detailed router
  (``flow/common/trunk.tcl``); their wires are taken up ahead of every later
  detailed routing run on a routed database.
* Repair margins 20% for 10% on slew and capacitance; up to three antenna
  rounds after detailed routing.
* ECO stage (``flow/common/eco.tcl``) between routing and finish: extraction
  in a session of its own, pins over 85% of the slew limit, setup or hold
  under 0.02 ns, antenna rounds.

Trials that decided the method
------------------------------

On the first pass's routed top, a copy of the tree step's database was routed
again in a scratch folder (not kept):

.. list-table::
   :header-rows: 1

   * - trial
     - guides of the nets into the partitions
     - outcome
   * - ``set_routing_layers -signal Metal4-...``, ``global_route
       -start_incremental``, pins reconnected, ``-end_incremental``
     - unchanged: Metal3 101 um, Metal2 43 um
     - the incremental router reroutes nothing after a layer change
   * - trunk nets alone (others special), Metal4 and up, guides kept
     - Metal4 and Metal5, Metal1 to Metal3 only in the pins' routing cells
     - adopted; after detailed routing both nets ran on Metal4 and Metal5
       only, with a 2.2 um taper at 0.2 um into each partition pin

The first ECO runs on the new partition stopped or broke:

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - cause and fix
   * - extraction and routing in one session
     - DRT-1010, diagonal wires on nets the ECO had not touched
     - the extractor reorders the wires it reads; extraction now runs in a
       session of its own (``ECO_STEP=extract``)
   * - second run
     - finish stopped at STA-1670 (``clk_core`` with an empty connection
       list)
     - the router, run again on the routed database, rewrote ``clk_core``
       (trunk rule) without its Metal4 segment, leaving ``u_branch_gate``
       open; trunk wires are now taken up before such a run
   * - third run
     - finish report: one scan-enable net at 1.31 ns
     - nets changed by repair had no parasitics (EST-0027); they are now
       estimated from their global routes, the rest read from the extraction

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - outline 1,389.12 x 926.10 um, planned 51.9%; ``CLK`` pin at
       1,368.785 to 1,369.090 um under ``clk_core`` at 1,368.810 to 1,369.110 um
   * - placement
     - setup +0.315 ns, 49%
   * - clock tree
     - setup +0.165 ns, hold +0.040 ns, 52%
   * - global route
     - -0.303 / -0.018 ns before repair, +0.069 / +0.029 ns after; 38
       antenna nets, 33 diodes, none left
   * - detailed route
     - 0 violations, no antenna round needed
   * - ECO input (nominal extraction)
     - no pin over 85% of the slew limit, setup +0.254 ns, hold -0.039 ns
   * - ECO
     - 6 buffers on 8 nets (repair at a 25% margin), 3 hold buffers, 23 nets
       routed again, 0 violations
   * - finish
     - setup +0.254 ns, hold +0.057 ns (flow's timing), 30,527 cells
   * - ``make utilization``
     - 52.0% PASS
   * - ``make clock-trunks-rake_branch``
     - PASS, ``clk_core`` 12.4 um on Metal4 alone

``signoff run --record signoff/rake_branch.toml`` (6 cores, 1,797 s, DRC the
longest):

.. code-block:: text

   SIGNOFF PASS rake_branch: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 1797 s
   figures: setup_slack_ns=0.18448 hold_slack_ns=0.068209 power_mw=65.634 cell_area_um2=4.9469e+05
            wire_length_um=1.2897e+06 core_area_um2=1.2367e+06 die_area_um2=1.2865e+06

A run before it, without ``--record`` and with the partition's antenna and
electrical rows still in signoff/pending, failed antenna and electrical only
because nothing failed under those rows, and record because the figures had
moved from the first pass's.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - die 2,848.32 x 2,037.42 um, spine 147.42 um (39 rows)
   * - placement
     - setup +0.608 ns
   * - clock tree
     - setup +0.514 ns, hold +0.050 ns; 16 delay buffers from the tree
       builder's latency balancing
   * - global route
     - -0.032 / -0.027 ns before repair, +0.033 / +0.035 ns after; 95
       diodes
   * - detailed route
     - one antenna round (16 diodes), then clean
   * - ECO input (nominal extraction)
     - 8 pins over 85% of the slew limit, setup +0.516 ns, hold +0.012 ns
   * - ECO
     - 8 buffers on 12 nets, 10 hold buffers, 120 nets routed again, two
       antenna rounds
   * - finish
     - setup +0.516 ns, hold +0.040 ns (flow's timing), 13,092 cells
   * - ``make clock-trunks-rake_top``
     - FAIL, 1 of 7 nets clean (below)

On the routed database (before the ECO) the two nets into the partitions ran
on Metal4 and Metal5 alone with the trunk rule. ``make
clock-trunks-rake_top`` on the final database:

.. code-block:: text

   clk_core: Metal3 209.4 um, Metal4 26.4 um, Metal5 1235.3 um, Metal2 1.8 um; 13 misses
   clknet_1_0__leaf_clk_core: Metal3 5.7 um, Metal2 3.8 um, Metal4 8.8 um; 3 misses
   clknet_1_1__leaf_core_gated_clk: Metal4 46.3 um, Metal5 26.3 um, Metal3 44.4 um; 3 misses
   clknet_1_0__leaf_core_gated_clk: Metal4 41.3 um, Metal5 70.5 um; 2 misses, first {width 0.200 um on Metal4}
   core_gated_clk: Metal2 9.0 um, Metal3 17.5 um; 4 misses
   clknet_0_clk_core: Metal4 18.5 um, Metal5 13.4 um
   clknet_0_core_gated_clk: Metal3 4.9 um, Metal2 5.9 um, Metal4 75.1 um; 4 misses
   clock trunks FAIL (rake_top): 1 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing

Three causes remain. A trunk net that takes a diode in an antenna round gets
new guides from the incremental global router, which keeps it on the signal
layers again (``clk_core`` took four diodes after detailed routing, and
``clknet_1_1__leaf_core_gated_clk`` lost its Metal4 guides in the ECO's
antenna rounds); the next step is to route the trunk nets alone again before
each such run. Where two trunk pins stand within one routing cell (the root
gate, the tree's first buffers), the router joins them on Metal2 and Metal3.
The router narrows the trunk to the default 0.2 um for the last 2.2 um into
each partition pin.
