Name order, port diodes, scaled extraction, trunks held: release 1.2
===================================================================

Release 1.2 is commit ab654a4, built from a clean checkout (the last
section, "Clean-checkout build of ab654a4: release 1.2"). The earlier
clean-checkout builds of 5bbaeac and 960f8ba each failed the top's
sign-off on one item; their causes and the trials that led to the flow of
ab654a4 come first.

Flow changes of 5bbaeac
-----------------------

Three changes, each at the cause of a finding in runs/release_1_1.rst:

* flow/common/trunk.tcl takes the trunk nets by name at every step (the
  change of d5b2e3a), so that their order no longer follows the addresses
  of their odb handles (doc/design_review.rst, C7).
* ``restore_port_diodes`` (flow/common/diodes.tcl) puts each input port's
  diode back on the port's net, beside the input pin there nearest to the
  port, after the tree stage's repair, after the global-route repair and in
  each ECO pass, ahead of legalization (FLW-0054; doc/design_review.rst,
  C8). It is the trial of runs/release_1_1.rst, now at both levels.
* flow/common/names.tcl renames the scan port buffers
  (``scan_in[0]_buffer`` becomes ``scan_in_0_buffer``) in both sessions of
  each ECO pass (FLW-0055), so that the pass reads their nets' parasitics;
  the finish stage did this before, after the ECO.

Clean-checkout build of 5bbaeac
-------------------------------

A fresh clone of 5bbaeac ran ``make signoff`` with an empty ``build/`` and
an empty HOME from 23:24:22 (about 2 h to the top's sign-off verdict; the
machine also ran the trunk trial below at 3 to 4 threads). The partition
passed sign-off; the top failed it on one setup path:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed, 181 s
           fail setup/func/slow_1p08V_125C: -0.011578 ns (at least 0), u_dll_controller.square_input[3]_reg/Q to u_dll_controller.product_cross[14]_reg/D; 1 of 3112 endpoints miss, by 0.01158 ns in all
   SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults

(the record item failed on the same figure against runs/signoff.csv). The
partition's sign-off figures: setup +0.222 ns, hold +0.036 ns, power
69.04 mW, cell area 501,342 um2. The top: hold +0.082 ns, power 295.51 mW.
The changes did what they were for:

* The partition's ``placed.odb``, ``cts.odb`` and ``grouted.odb`` were byte
  for byte those of the partition trial of runs/release_1_1.rst, which ran
  the same flow on a copy of another build, so the partition repeated up to
  global routing. The ECO stages differ by the new renaming.
* No ECO pass warned of a missing net (STA-1648, STA-1650: 0 warnings in
  the first passes of both levels, against 124 at the top in the build of
  c77e1ce).
* On the final databases 0 of the partition's 49 and 0 of the top's 94
  port diodes were off their port nets. Sign-off's antenna check passed at
  both levels; routing needed one antenna round at each level, and the
  top's three ECO passes one round each.

Own checks of that build, as the flow then read the parasitics:

.. code-block:: text

   flat timing PASS (func, slow): setup 0.258 ns, hold 0.096 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.311 ns, hold 0.061 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 1.271 ns, hold 0.096 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 5.103 ns, hold 0.061 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks FAIL (rake_top): 4 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency FAIL: clk_core insertion 3.498 ns, skew 0.737 ns; ring_clk insertion 1.191 ns, skew 0.164 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)
   utilization PASS: partition 52.5% (cells 501342 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges

The scan shift and four-state reset checks passed at both levels as
before.

The setup miss and the flow's reading of the parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage's own report of the same build gave the same path
+0.258 ns at the slow corner, and the flat timing check +0.258 ns. Its data
arrival there is 9.773 ns against sign-off's 10.091 ns, and the launch
clock 3.401 against 3.462 ns. Sign-off's corner SPEFs are one nominal
extraction whose header sets ``*C_UNIT 1.12 PF`` at the slow corner and
``0.88`` at the fast one (its parasitics folder; ``signoff help timing``,
corners and parasitics), while the flow's ECO passes, its finish stage and
the own checks read the nominal file at every corner. The ECO had counted
slew and capacitance against 85% of their limits for that reason, but it
judged setup and hold on nominal wires with its usual margins. This path,
a multiplier of the delay-lock loop with a weak driver on a long net at its
end (``_11419_``, ``sg13g2_nand2_2``, 86 fF), lost 0.27 ns to the 12%.

**Fix (960f8ba).** flow/common/kit.tcl gains ``corner_spef``, which writes a
copy of a nominal SPEF with its C_UNIT scaled for a corner (1.12 slow, 1.0
typical, 0.88 fast), and ``read_corner_spefs``. The ECO passes read each
corner so; their slew and capacitance share goes from 85% on nominal to
95% on the scaled extraction, a margin for the nets that a pass routes
again. The finish stage's reports and the partition's timing views, the
hand-off views (flow/handoff/load.tcl) and the own checks' flat reads
(scripts/flat_read.tcl: flat timing, clock latency, idle power) read their
corner the same way. On the build of 5bbaeac, the flat timing check with
the scaled read gave the sign-off figure:

.. code-block:: text

   flat timing FAIL (func, slow): setup -0.012 ns, hold 0.088 ns on the final netlists with SPEF, propagated clocks
   clock latency FAIL: clk_core insertion 3.581 ns, skew 0.764 ns; ring_clk insertion 1.227 ns, skew 0.171 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)

``corner_spef`` refuses a SPEF without a C_UNIT line (``no C_UNIT line in
...``), tried on a one-line file.

The build of release 1.1 (c77e1ce) read the same way still passes, by less
than the README gave for it:

.. code-block:: text

   flat timing PASS (func, slow): setup 0.221 ns, hold 0.095 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.387 ns, hold 0.051 ns on the final netlists with SPEF, propagated clocks
   clock latency PASS: clk_core insertion 3.549 ns, skew 0.692 ns; ring_clk insertion 1.227 ns, skew 0.169 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)

Skew of the build of 5bbaeac
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals of ``clk_core`` at the register clock pins of that build, with the
scaled read, each top register sorted by the root of its tree (early is the
minimum rise arrival with the early derate, late the maximum with the late
one; p5 and p95 the 5th and 95th percentiles):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest (p5)
     - latest (p95)
   * - top, free tree
     - 372
     - 2.817 ns (2.913), ``u_core_reset_sync.stage2_reg``
     - 3.547 ns (3.514), ``est_addr[2]_reg``
   * - top, gated tree
     - 926
     - 2.877 ns (2.893)
     - 3.568 ns (3.543), ``u_dll_controller.square_input[8]_reg``
   * - the four partitions
     - 15,200
     - 2.889 ns (2.996), ``u_branch1/held_sum_q[3]_reg``
     - 3.581 ns (3.546), ``u_branch2/g_lane[0].u_lane.partial_i[7]_reg``

Each group spans about 0.7 ns by itself, and each group's earliest register
lies about 0.1 ns ahead of its 5th percentile: a few sinks that the tree
builder hangs nearer the root. The planned delay of release 1.1 sets the
groups level with each other, but cannot narrow a group. The skew target
is therefore held by a few early sinks in each tree; lifting them (a
planned delay on the clock pins of the sinks well ahead of their tree, at
both levels) is the next step, not in the flow.

Clean-checkout build of 960f8ba
-------------------------------

A fresh clone of 960f8ba ran ``make signoff`` with an empty ``build/`` and
an empty HOME from 01:28:27 (top sign-off verdict about 1 h 40 min later;
the trials below ran beside it at 3 to 4 threads). The partition passed;
the top failed on slew alone:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  electrical   17 of 19 items passed, 95 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst ANTENNA_95/A 0.9271 ns (at most 0.9), wire4862/A 0.927 ns (at most 0.9)
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst ANTENNA_95/A 0.9271 ns (at most 0.9), wire4862/A 0.927 ns (at most 0.9)
   PASS  slack        36 of 36 items passed, 95 s
   SIGNOFF FAIL rake_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

Sign-off figures: partition setup +0.222 ns, hold +0.053 ns, power
69.04 mW; top setup +0.156 ns, hold +0.083 ns, power 295.55 mW, cell area
213,220 um2. The top's slack now passes where the build of 5bbaeac missed
by 0.012 ns. The ECO passes read the scaled extraction:

.. code-block:: text

   partition:
   [INFO FLW-0080] ECO input: 0 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.159 ns, hold -0.076 ns (nominal extraction)
   [INFO FLW-0080] ECO input: 0 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.222 ns, hold 0.044 ns (nominal extraction)
   [INFO FLW-0080] ECO input: 0 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.222 ns, hold 0.044 ns (nominal extraction)
   top:
   [INFO FLW-0080] ECO input: 38 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup -0.010 ns, hold -0.025 ns (nominal extraction)
   [INFO FLW-0080] ECO input: 18 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.082 ns, hold 0.036 ns (nominal extraction)
   [INFO FLW-0080] ECO input: 5 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.048 ns, hold -0.038 ns (nominal extraction)

(the words "nominal extraction" of FLW-0080 were not changed with the
reading and are wrong in this build; the figures are on the scaled
extraction). The slew miss lies on the scan enable's long net into
``wire4862``, which the third pass's input did not list over 95% of the
limit: the third pass put 7 port diodes back on their nets, repaired 11
nets and ran one antenna round, and no pass judged the result. Three fixed
passes leave the last pass's changes unjudged.

Own checks of that build, on the scaled reading:

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops (build/rake_branch/final/rake_branch.v)
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops (build/rake_top/final/rake_top.v, build/rake_branch/final/rake_branch.v)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.156 ns, hold 0.101 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.368 ns, hold 0.053 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 0.287 ns, hold 0.101 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 4.999 ns, hold 0.053 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks FAIL (rake_top): 5 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency PASS: clk_core insertion 3.562 ns, skew 0.698 ns; ring_clk insertion 1.227 ns, skew 0.160 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)
   utilization PASS: partition 52.5% (cells 501388 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges
   idle power PASS: idle 5.173 mW is 2.2% of full load 237.395 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.2%, final netlists with SPEF, 100.0% of pins annotated

The flat timing's slow setup equals sign-off's (+0.156 ns). The top's
trunk misses: ``clknet_1_0__leaf_clk_core`` 4.04 and 5.96 um of Metal3,
``clknet_1_0__leaf_core_gated_clk`` 0.68 um of Metal3 and 2.93 um of
Metal2. The fast corner's latency line: insertion 1.488 ns, skew 0.239 ns.
The skew passes by 2 ps; its causes are those of the build of 5bbaeac.

ECO passes until one changes nothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/back.mk now runs the ECO passes until a pass's input is inside every
margin and needs no antenna round, six passes at most; each pass writes
what it changed (``reports/ecoN.changes``: repair 0 or 1, antenna rounds),
and a run whose sixth pass still changed something says so (FLW-0058) and
goes on to sign-off. The stage's stamp now includes flow/back.mk (f71d3a9).

**Trial on the top of the build of 960f8ba.** Three more passes of that
flow ran on a copy of its ``eco.odb`` (4 threads):

.. code-block:: text

   pass 4: ECO input: 9 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.156 ns, hold 0.034 ns
   pass 5: ECO input: 5 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.181 ns, hold 0.044 ns
   pass 6: ECO input: 1 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.200 ns, hold 0.041 ns

Each pass repaired and ran one antenna round ("1 1"), and each put 4 or 5
port diodes back on their nets; the pins over 95% were mostly port nets
with their diodes (``scan_in[3]`` at 1.05 ns into the fifth pass, after the
fourth had buffered it and put its diode back). Repairing every pin over
95% in every pass does not settle. A pass now changes nothing when its
input meets every limit with a small margin (77fed88, FLW-0059): every pin
within 98% of the slew limit and within its capacitance limit, setup and
hold at least 0.01 ns, no antenna net and no SRAM output net over 98% of
its limit. Run on the fifth pass's output, that pass read the line of pass
6 above and wrote its input through unchanged ("0 0").

That fifth pass's output was then taken through the finish stage and GDS
in a copy of the checkout of the 960f8ba build (``make final-rake_top``,
which reran only those steps), and sign-off was run on it for the items
that the layout changes, with its own ``--out``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 18 s
   PASS  parasitics   3 of 3 items passed, 38 s
   PASS  slack        36 of 36 items passed, 39 s
   PASS  electrical   19 of 19 items passed, 39 s
   PASS  routing      6 of 6 items passed, 218 s
   PASS  lvs          10 of 10 items passed, 311 s
   PASS  drc          3 of 3 items passed, 977 s
   SIGNOFF PARTIAL rake_top (not signed off): 7 passed; not run: ...

Setup slack +0.200 ns (``clk_core``), worst slew 0.855 ns at
``scan_in_19_buffer/A``. This is a trial, not a build of any commit: the
flow that makes it from a clean checkout is that of 77fed88, not yet run.

Trial: trunk nets routed alone and then held
--------------------------------------------

The top's trunk misses of every build so far lie beside the root gate and
the tree's buffers there, where the full router ran a trunk net along
Metal2 or Metal3 for up to 14 um to reach a free trunk track. On a copy of
the build of the port-diode trial of runs/release_1_1.rst (its global-route
database), the detailed router was run on the trunk nets alone, every other
signal net hidden as special with its guides set aside: 40 s, no
violation, and one Metal3 run of 3.6 um left (``clknet_0_core_gated_clk``
into ``clkbuf_1_1__f_core_gated_clk``). With Metal3 closed by obstructions
outside a window of 0.6 um round each trunk pin it left a Metal2 run of
1.6 um from the root gate's clock pin to the window of its gated clock pin;
with Metal2 and Metal3 both closed outside the windows every segment below
Metal4 was inside a window, at most 1.6 um long.

The working copy of the flow then routes the trunk nets so in a stage of
their own (``STAGE=trunks``, ``trunks.odb``) and holds them through every
later detailed routing: each trunk net becomes a special net under
obstructions of its own shapes, widened on the trunk layers by the rule's
extra spacing (0.21 um), and its paths, kept from a DEF of the block, are
written back when it is freed. What the trial met on the way:

* The router keeps its model of the design from its first run in a
  session: a second run in the session of the trunk-only routing stopped
  with DRT-0218 on the nets that had been hidden, so the trunk-only routing
  has a session of its own.
* That session left the router's pin access in the database, and the next
  session's router stopped in its write-back (signal 11 in
  ``dbITerm::setAccessPoint``); the stage now clears the pin access before
  it writes the database.
* The router takes up the regular wire of a special net (all 7 held nets
  had lost it after each run, FLW-0056), hence the kept paths; written back
  from a DEF and read again, each net's statement was equal.
* The held nets lost their guides, and the ECO's incremental global
  routing then had no routes (EST-0005); the guides are kept and written
  back too.
* In the third ECO pass one trunk net (``clknet_1_0__leaf_core_gated_clk``)
  had no wire before its first routing, for a reason not found; it is
  routed with the other nets then (FLW-0057), and came out on Metal4 and
  Metal5.

**First trial.** The top's detailed routing (14 min at 3 threads) ended
with no violation after one antenna round; the three ECO passes ran one,
one and two antenna rounds, and the final database had 7 of 7 trunk nets
clean. ``signoff run --only antenna,routing,lvs,drc`` (own ``--out``) then
found two Metal3 shorts, ``clk_core`` with ``ref_tap[2]`` at (1452.955,
1022.700) and ``core_gated_clk`` with ``net3665`` at (1468.795, 1022.700),
where other nets crossed the held trunks' pin-access patches: the wire
path iterator gives no patch rectangles, so no obstruction covered them,
and the router's own check did not see the held nets. The obstructions
now take the patches (``RECT``) from the kept DEF paths too; on that final
database they covered both points.

**Second trial**, with the flow of 5251b96 and the ECO of f71d3a9 (three
passes in this run, scaled extraction), from the same trunk-only database:
routing ended with no violation after one antenna round, and the final
database gave

.. code-block:: text

   clk_core: Metal4 4.2 um, Metal5 1453.0 um
   clknet_0_clk_core: Metal4 7.1 um, Metal5 51.3 um
   clknet_0_core_gated_clk: Metal5 44.0 um, Metal3 2.3 um, Metal4 78.2 um
   clknet_1_0__leaf_clk_core: Metal4 10.9 um, Metal5 29.9 um, Metal3 0.6 um
   clknet_1_0__leaf_core_gated_clk: Metal4 47.4 um, Metal5 72.2 um
   clknet_1_1__leaf_core_gated_clk: Metal4 46.1 um, Metal5 70.5 um
   core_gated_clk: Metal3 0.7 um, Metal4 13.0 um, Metal5 66.6 um
   clock trunks PASS (rake_top): 7 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  routing      6 of 6 items passed, 140 s

Sign-off's drc item on the same GDS did not finish: the run was stopped
after the antenna and routing items above, so the trial's DRC is not
known.

The Metal3 lengths listed are the exempt pin-access stubs, each under 2 um
and on a pin. On the partition, the trunk-only stage and the routing stage
ran on a copy of the 960f8ba build's global-route database (2 threads,
before the patch fix): its ``clk_core`` came out on Metal4 and Metal5 with
0.6 um of Metal3 at a pin, the routing ended with no violation, and the
partition trunk check passed on the routed database; the partition's ECO,
finish and sign-off were not run with the new flow.

The trial's top was built on another build's partition and its ECO judged
on nominal wires, so its timing says nothing of this flow; its layout
checks are below.

Clean-checkout build of ab654a4: release 1.2
--------------------------------------------

A fresh clone of ab654a4 (the flow of 77fed88 and 5251b96 with the records
of the builds above) ran ``make signoff`` with an empty ``build/`` and an
empty HOME from 05:02:36 to 07:02:05 (1 h 59 min; the partition's sign-off
verdict at 05:54:50, the top's at about 06:29). Beside it the machine ran
a trial of the partition at 3 to 4 threads from 05:47 on, and the kit's
antenna deck in a stricter copy at 2 threads from 05:02 to 05:18 (both
below).

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 806, recorded as 804 (within 0.02)
   SIGNOFF FAIL rake_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
   own checks PASS

The top failed on the record item alone: the count of endpoints under
timing exceptions must equal the recorded one, and it was 806 against the
804 recorded from release 1.1. The sign-off's timing audit lists the two
reset exceptions (constraints/rake_top.sdc, lines 60 and 61, the bound and
the dropped hold check on ``rst_n`` and ``ring_rst_n``) as covering 9
endpoints each, against 8 in the build of 960f8ba, and one endpoint more
among the timed ones, ``ANTENNA_90/A``: an antenna diode that this build's
repair put on ``net3``, the buffered reset port's net. The sign-off counts
the diode's input as an endpoint. The exceptions themselves did not
change. Every other recorded figure lay within its bound (setup slack
+0.100 against +0.227 ns within 0.15 ns). The record was therefore renewed
from this build, as the sign-off's help says for a change that moves the
figures, and the release bars were applied after it:

.. code-block:: text

   signoff run --record, partition (06:30:00 to 06:50:08):
   SIGNOFF PASS rake_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff run --record, top (06:30:00 to 06:52:58):
   SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff run --release, partition (06:53:37 to 07:03:40):
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run --release, top (06:53:37 to 07:04:40):
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

each with its own ``--out`` and 6 jobs, in the checkout of the build. The
record runs rewrote runs/signoff.csv (committed with this record): at the
partition setup +0.221 to +0.215 ns, hold +0.051 to +0.052 ns, cell area
501,355 to 501,377 um2; at the top setup +0.227 to +0.100 ns, hold +0.083
to +0.069 ns, cell area 212,604 to 214,059 um2, power 295.28 to 295.44 mW,
timed endpoints 7,694 to 7,695 and excepted endpoints 804 to 806.

The flow's stages ran as intended:

* The ECO passes stopped by the new rule: two at the partition (one
  repair, then FLW-0059, no change) and three at the top (one repair and
  one antenna round each in the first two, then no change). The passes'
  inputs:

  .. code-block:: text

     partition:
     [INFO FLW-0080] ECO input: 0 pins over 95% of the slew limit, 1 over the capacitance limit, 0 antenna nets, setup 0.166 ns, hold -0.076 ns (extraction scaled per corner)
     [INFO FLW-0080] ECO input: 0 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.215 ns, hold 0.041 ns (extraction scaled per corner)
     top:
     [INFO FLW-0080] ECO input: 58 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup -0.635 ns, hold -0.007 ns (extraction scaled per corner)
     [INFO FLW-0080] ECO input: 25 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup -0.284 ns, hold 0.042 ns (extraction scaled per corner)
     [INFO FLW-0080] ECO input: 2 pins over 95% of the slew limit, 0 over the capacitance limit, 0 antenna nets, setup 0.100 ns, hold 0.040 ns (extraction scaled per corner)

  The last pass judged the second's result, so no change went unjudged;
  the top's worst slew at sign-off was 0.868 ns at ``wire4920/A`` (limit
  0.9 ns).
* The top's seven trunk nets were routed alone (FLW-0017, Metal2 and
  Metal3 closed outside 19 pin windows by 340 obstructions, FLW-0015),
  held under 270 obstructions through the detailed routing and both
  changing ECO passes (FLW-0018) and written back each time (FLW-0056); no
  trunk net lost its wire before its hold (no FLW-0057). The trunk check
  passed at both levels on the final databases, the top's for the first
  time in a clean-checkout build.

Own checks (``make own-checks`` inside ``make signoff``):

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops (build/rake_branch/final/rake_branch.v)
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops (build/rake_top/final/rake_top.v, build/rake_branch/final/rake_branch.v)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (rtl)
   reset X PASS: no unknown control output in 7396 cycles after reset, 1024 partial sums, 128 symbols (synth)
   flat timing PASS (func, slow): setup 0.100 ns, hold 0.083 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (func, fast): setup 2.329 ns, hold 0.052 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, slow): setup 0.100 ns, hold 0.083 ns on the final netlists with SPEF, propagated clocks
   flat timing PASS (shift, fast): setup 4.961 ns, hold 0.052 ns on the final netlists with SPEF, propagated clocks
   clock trunks PASS (rake_branch): 1 of 1 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock trunks PASS (rake_top): 7 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing
   clock latency at the fast corner: clk_core insertion 1.511 ns, skew 0.263 ns; ring_clk insertion 0.525 ns, skew 0.059 ns (16662 register clock pins, not judged)
   clock latency PASS: clk_core insertion 3.595 ns, skew 0.699 ns; ring_clk insertion 1.211 ns, skew 0.181 ns (limits 5.1 ns and 0.7 ns, slow corner with derates, 16662 register clock pins)
   utilization PASS: partition 52.5% (cells 501377 um2, SRAMs 148465 um2, core 1236746 um2), target 52% within 2 points, from build/rake_branch/final.odb
   read latency PASS: ping-pong read of the newest word to chip 0 at the despreader input in 11 cycles at most over 12 blocks (limit 13); latency run passed, port to port 1041 edges
   idle power: slow corner (1.08 V, 125 C) standard cells 237.325 mW with carrier, 5.012 mW without, 2.1%
   idle power: typical corner (1.20 V, 25 C) standard cells 287.371 mW with carrier, 6.061 mW without, 2.1%
   idle power PASS: idle 5.012 mW is 2.1% of full load 237.325 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 2.1%, final netlists with SPEF, 100.0% of pins annotated
   own checks PASS

The skew passes by 1 ps: the late sink is ``u_dll_controller.square_input[12]_reg``
(3.595 ns, late derate), the early one ``u_symbol_fifo.storage[74]_reg``
(early derate), both on the top's register trees. On the build of 960f8ba
the late arrivals of the 16,498 ``clk_core`` register clock pins lay
between 3.341 and 3.562 ns (0.22 ns); the rest of the 0.7 ns is the
derates' share of the paths below the point where the pair's paths part
(late 1.05 x 1.06 against early 0.95 on cells, 1.05 against 0.95 on
wires). More margin needs the pairs to part later in the tree, or a
shorter tree below the parting point, not a better balance.

The trunk report's lines for the top's nets with exempt pin stubs:

.. code-block:: text

   clk_core: Metal2 0.7 um, Metal4 8.4 um, Metal5 1452.6 um
     clk_core: exempt Metal2 at delaybuf_9_clk_core/A, pin access at most 2 um below the trunk layers
   clknet_0_core_gated_clk: Metal3 2.1 um, Metal4 73.4 um, Metal5 44.5 um
     clknet_0_core_gated_clk: exempt Metal3 at clkbuf_1_1__f_core_gated_clk/A, pin access at most 2 um below the trunk layers
   core_gated_clk: Metal4 6.7 um, Metal5 64.6 um, Metal3 0.7 um
     core_gated_clk: exempt Metal3 at delaybuf_0_clk_core/A, pin access at most 2 um below the trunk layers
   clock trunks PASS (rake_top): 7 of 7 trunk nets on Metal4, Metal5, TopMetal1, TopMetal2 at the trunk width and rule spacing

Antennas across the partition edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's antenna check reads the top with the partitions as
abstracts and notes that it does not check the partitions' inputs (the
abstract has no gate area). The kit's own antenna deck counts a net's
diode, and the drain of its driver, at every layer once the net has one,
even where only a higher metal joins them. A copy of the deck made at run
time (the diode's area counts only on the layers at and above the one that
joins it, and no driver counts) was run on the top's merged GDS with
KLayout at 2 threads, in 15 to 16 minutes a run. Its reports, as the
largest cumulative ratio of each flagged gate (limit 200):

.. list-table::
   :header-rows: 1

   * - build
     - partition input, gate beside the port
     - SRAM inputs inside the partition
   * - 960f8ba
     - 256.0, 243.8 and 232.3 on ``ctl_sum_shift[2]`` at Metal2
       (``hold7009/A``) in ``u_branch2``, ``u_branch3`` and ``u_branch1``
     - 225.1 at Metal3 (``A_ADDR[1]``) and 203.2 at Metal3
       (``A_DIN[31]``) of ``u_estimates.u_est.u_macro``
   * - ab654a4, release 1.2
     - 271.5 on ``est_addr[3]`` at Metal2 (``hold7046/A``) in
       ``u_branch3``
     - the same two, 225.1 and 203.2

The partition-input gates are hold buffers that the partition's hold repair
put on input ports beside the pin. The port's diode is on the net, but the
router joins it through Metal3 while the pin, the buffer's input and the
top's Metal2 wire up to the pin are one piece on Metal2, so at that layer
the gate carries the top's wire without a diode. A script that follows
each port net's shapes on the port's layer and below (a probe, not a
project check) finds the diode joined so on 2 of the partition's 49 input
ports in both builds, and on 64 of the top's 94 on the final top of
ab654a4. The ratios vary from copy to copy with the length of the top's
wire, and the other copies' ratios stay under 200. The SRAM cases are
nets whose Metal3 run reaches the SRAM pin before any wire joins the
driver (``net5658`` into ``A_ADDR[1]``, 185 um of Metal3, and ``net5627``
into ``A_DIN[31]``, 190 um, each joined to its driver on Metal4). These
were read on the build of 960f8ba, and the ratios of ab654a4 are equal.
The flow's antenna repair and the sign-off's check pass them, since they
count the driver's drain area at every layer of the net, which lifts the
technology LEF's cumulative ratio from 200 to 3,200.

None of these is judged by the sign-off or by an own check, and release 1.2
is signed off with them. They are listed as open in the README. The flow
change under trial places each port diode FIRM in the row site nearest to
the pin, with a site column of its pin under the pin's centre, ahead of the
cells that the port drives.

Hand-off
~~~~~~~~

``make handoff`` ran in the same checkout from 07:07:00 to 07:11:41 at 3
threads, with ``SIGNOFF_DIR`` naming a folder that links the reports of
the two ``--release`` runs and the own checks' log of ``make signoff``, so
that the hand-off carries the release verdicts rather than the first run's
record failure. ``make images-final`` and ``make integration-figures``
followed it.

.. code-block:: text

   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 0 antenna statements in the LEF
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 0 antenna statements in the LEF

The manifest's clock arrivals at the port budget reference (derated, then
plain, in ns; the shift mode gives the same):

.. code-block:: text

   level        mode   clock     corner derated  plain   reference register
   rake_branch  func   clk_core  slow   2.214    2.150   u_weights.g_lane[1].increment_i[44]_reg/CLK
   rake_branch  func   clk_core  fast   0.930    0.930   dll_late_q[13]_reg/CLK
   rake_branch  func   clk_core  typ    1.401    1.362   g_lane[0].u_lane.product_q[8]_reg/CLK
   rake_top     func   clk_core  slow   3.233    3.141   u_register_file.symbol_count[10]_reg/CLK
   rake_top     func   ring_clk  slow   1.081    1.054   ring_wdata[12]_reg/CLK
   rake_top     func   clk_core  fast   1.374    1.374   u_dll_controller.integral_term[15]_reg/CLK
   rake_top     func   clk_core  typ    2.053    1.996   u_dll_controller.integrator[47]_reg/CLK

The top's slow-corner arrival is 0.12 ns later than release 1.1's
(3.113 ns), whose views were written on the nominal parasitics; on release
1.1's build the scaled reading moved the insertion delay by 0.08 ns. The manifest names commit ab654a4 as modified, since the record runs
had rewritten runs/signoff.csv and ``make images-final`` the two pictures
in that checkout; neither is an input of any view.

Main figures of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - rake_branch
     - rake_top
   * - setup slack, slow aged (sign-off)
     - +0.215 ns
     - +0.100 ns
   * - hold slack (sign-off, worst corner)
     - +0.052 ns (fast)
     - +0.069 ns (typical)
   * - worst data slew, slow (sign-off electrical)
     - 0.547 ns at an SRAM input (its limit 0.595 ns)
     - 0.868 ns at ``wire4920/A`` (limit 0.9 ns)
   * - static IR drop, VDD and VSS (sign-off ir)
     - 0.11%, 0.12%
     - 0.18%, 0.20%
   * - power (sign-off)
     - 69.05 mW
     - 295.44 mW
   * - cell area (sign-off)
     - 501,377 um2
     - 214,059 um2
   * - die area (sign-off goals)
     - 1,286,464 um2 (goal 1,290,000)
     - 5,803,224 um2 (goal 5,820,000)

Two clean-checkout builds of 4bcc941
------------------------------------

4bcc941 adds documents and the root gate's exact name in the idle-power
refusal case (tests/cases/idle_power_gates_open/edit.tcl) to ab654a4, and
changes no input of any stage. Two fresh clones of it (``clean17a`` and
``clean17b``) ran ``make signoff`` side by side, each with an empty
``build/``, from 09:47:56 to about 11:04, at the flow's pinned thread
counts (8 for the stages from the tree on, 4 before, ``signoff run -j 6``).
This machine ran each build in about 75 minutes, where the build of
ab654a4 above took two hours. The verdicts of both:

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks PASS

``make signoff`` from a clean checkout so gives SIGNOFF PASS at both
levels with the record renewed by the build of ab654a4 (806 excepted
endpoints at the top). The sign-off figures of both builds equal those of
the build of ab654a4 in every digit printed (partition setup +0.21491 ns,
hold +0.051741 ns, power 69.046 mW, cell area 5.0138e+05 um2; top setup
+0.10016 ns, hold +0.069451 ns, power 295.44 mW, 806 excepted endpoints),
as do the own checks' lines (flat timing slow setup 0.100 ns and hold
0.083 ns, fast hold 0.052 ns; insertion 3.595 ns, skew 0.699 ns;
utilization 52.5%; read latency 11 cycles; idle power 2.1% of 237.325 mW).

The two builds were then compared file by file (``cmp``):

* every stage database of both levels (``floorplan``, ``global``,
  ``placed_legal``, ``placed``, ``cts_legal``, ``cts``, ``grouted``,
  ``trunks``, ``routed``, each ECO pass, ``eco`` and ``final``), the final
  DEF and both final netlists are equal byte for byte;
* the final SPEF files differ only in their ``*DATE`` line;
* the GDS files differ in 412 bytes at the top, the time stamps of the
  library and cell records; KLayout's ``LayoutDiff`` finds the two
  layouts of each level identical (197 cells in the partition, 205 at
  the top).

The build repeats at the pinned thread counts. The databases of the build
of ab654a4 were not kept, so the comparison with it stands on its figures
alone.

Refusal runs
~~~~~~~~~~~~

In the checkout of ab654a4, ``make own-checks-refuse`` stopped at the
idle-power case: its edit of the final top (tying the clock gates' enables
high) failed with ``[ERROR ODB-0370] Attempt to disconnect term GATE of
dont_touch instance u_root_gate.u_cell``, read again by running that
commit's edit on the final top of ``clean17a``. Since 5251b96 the flow marks
every cell of a clock trunk dont_touch (flow/common/trunk.tcl,
``hold_trunks``), the root gate among them. The case now takes the mark off
the edited copy before it disconnects the pin, and matches the root gate by
its full name; the edit then ties 5 enables, as it must.

``make own-checks-refuse`` then ran on the final databases of ``clean17a``
with the mended case and passed: every check failed on its bad input. The
idle-power case's line:

.. code-block:: text

   idle power FAIL: idle 156.803 mW is 66.1% of full load 237.335 mW in standard cells (limit 15%), slow corner (1.08 V, 125 C), typical 68.4%, final netlists with SPEF, 100.0% of pins annotated

Release runs of 4bcc941
~~~~~~~~~~~~~~~~~~~~~~~

In the checkout ``clean17b``, ``signoff run --release`` ran at both levels
side by side (14:19:16 to 14:28:16, 6 jobs each, own ``--out``), and
``make handoff`` after them with ``SIGNOFF_DIR`` naming those reports and
the build's own checks' log (to 14:31:04):

.. code-block:: text

   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rake_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   handoff views PASS (rake_branch): 187 signal ports (50 in, 137 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 1389.12 x 926.1 um as the GDS outline; 0 antenna statements in the LEF
   handoff views PASS (rake_top): 142 signal ports (95 in, 47 out) in LEF, netlist and Liberty slow, typ, fast, supplies VDD, VSS, SIZE 2848.32 x 2037.42 um as the GDS outline; 0 antenna statements in the LEF

The manifest's latency figures were not compared with those of the
checkout of ab654a4 in this record.

Trial: port diodes fixed under their pins
-----------------------------------------

A flow change (kept off the release, on a branch of its own) places each
input port's diode FIRM in the free row site nearest to the pin, with its
pin A under the pin's centre where that site is free and two sites of gap
to every fixed cell, and stops the flow (FLW-0027) where no site lies
within four rows of the nearest row and 24 sites of the pin. Its first run
stopped at the partition's placement on ``scan_in[1]``, whose pin lies
beside ``u_branch_gate`` and whose search then took the first row alone;
the search was widened (rows counted from the nearest one) and the build
run again from a clean checkout, niced, beside the release runs:

.. code-block:: text

   [INFO FLW-0092] 49 input port diodes placed under their pins
   SIGNOFF PASS rake_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   [ERROR FLW-0027] no free row site near port ring_in for its diode

The partition was signed off with every port diode under its pin (its
record item passed too). The top stopped at placement: ``ring_in`` lies
where no row is within the search, since the top's ring and scan ports
sit a partition's height from the nearest row of the spine (the comment in
flow/common/place.tcl). The joins of the partition's diodes to their pins
were not probed and the strict antenna deck was not run on this trial. The
top needs its own rule for such ports (the diode beside the port buffer,
as now) before the change can be built through.
