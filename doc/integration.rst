Integration
===========

``rake_top`` is placed in the modem top as one hard block. It contains the
four ``rake_branch`` partitions, twelve SRAMs and the top's own cells, and it
is fed on TopMetal2. Ports and registers are specified in :doc:`interface`,
and the grade that it is timed with in :doc:`grade`.

The figures in this manual name the build and the command that they come
from. They are those of the build of release 1.6 (runs/release_1_6.rst).
``make integration-figures`` printed the same outline, partition, spine,
channel, pin, strap and chain figures from it as from the builds of
releases 1.3 and 1.4, and the same outline, pin and strap figures as from
the builds of releases 1.1 and 1.2.
``make integration-figures`` prints the layout figures of the top from
``build/rake_top/final.odb`` and the chain report beside it, and reads
another build's database when ``FINAL_DIR`` names that
build's directory, so the figures below can be read again from the build
that is handed off.

Outline
-------

The block is a rectangle with its origin at the lower-left corner, given
as the size of the LEF abstract (``CLASS BLOCK``). All coordinates below are
in this frame, with the block upright (R0).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - outline
     - 2,848.32 x 2,037.42 um (5.803 mm2)
     - ``make integration-figures``, build of release 1.6
   * - partitions
     - four, 1,389.12 x 926.10 um each, 2x2
     - ``make integration-figures``, build of release 1.6
   * - spine (top cells)
     - rows from y = 945.00 to 1,092.42 um (39 rows), of which the 37 from
       y = 948.78 to 1,088.64 um run over the full width and the first and
       last only in the channel
     - ``make integration-figures``, build of release 1.6
   * - channel between the partition columns
     - x = 1,409.28 to 1,439.04 um
     - ``make integration-figures``, build of release 1.6
   * - margins to the outline
     - 20.16 um west and east, 18.90 um south and north
     - ``make integration-figures``, build of release 1.6

The outline follows from the partition size and the spine height, which the
floorplan script computes from the synthesized netlist at each build (see
:doc:`floorplan`). The sign-off limits hold the die to 5,820,000 um2 at most.

Pins
----

The signal pins lie on the four edges by function. The floorplan script fixes
the edge and the span of each group, and the pin placer sets the order and
the exact positions inside the span at each build, so the modem top must take
positions from the LEF of the build that it receives.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span of the pin centres
   * - west
     - ``clk_core``, ``rst_n``, ``smp_valid``, ``smp_first``,
       ``smp_carrier``, ``smp_b0_i`` to ``smp_b3_q``, ``phs_valid``,
       ``phs_b0_step`` to ``phs_b3_step``
     - 78
     - Metal3 (77) and Metal5 (``clk_core``)
     - y = 987.00 to 1,050.84 um
   * - east
     - ``sym_data``, ``sym_valid``, ``sym_ready``
     - 18
     - Metal3
     - y = 1,011.36 to 1,025.64 um
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
     - 4
     - Metal2
     - x = 1,422.72 to 1,425.60 um
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42
     - Metal2 (26) and Metal4 (16)
     - x = 1,412.16 to 1,436.16 um

The counts, layers and spans are those that ``make integration-figures``
reads from the build of release 1.6.

.. list-table:: Spans allowed by the floorplan script
   :header-rows: 1

   * - edge
     - span
   * - west and east
     - the spine's height less 5 um at each end (y = 950.00 to 1,087.42 um
       in the build of release 1.6)
   * - north and south
     - the channel between the partition columns less 2 um at each side
       (x = 1,411.28 to 1,437.04 um in the build of release 1.6)

Pin shapes are 0.72 x 0.20 um on Metal3 and 0.20 x 0.72 um on Metal2 and
Metal4, at least two tracks apart. In the build of release 1.6
(``make integration-figures``) ``rst_n`` is centred at y = 987.84 um on the
west edge and ``ring_clk`` at x = 1,425.60 um on the north edge.

From commit 2bf29cf the ``clk_core`` pin is a trunk pin. It is placed by
itself on Metal5, 1.0 um long and 0.4 um wide (the trunk width), level with
the middle of the spine's rows where the root gate stands, so that the trunk
leaves it on a trunk layer. In the build of release 1.6
(``make integration-figures``) it spans x = 0 to 1.0 um and
y = 1,018.72 to 1,019.12 um.
The modem top must bring its clock to this pin on Metal5.

The samples enter on the west edge and the symbols leave on the east edge,
next to the spine, so the modem top's front end belongs to the west of the
block and its symbol sink to the east. The ring passes through the north
edge and the scan ports through the south edge.

Supplies
--------

The supply pins are horizontal TopMetal2 straps across the full width of the
block. TopMetal2 is the top layer of the kit, so the block cannot be fed from
above. The modem top joins the straps on TopMetal2 at the west and east
edges, where each strap carries a pin shape 2 um long at the outline, and
continues each strap on its own track into its grid.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - centres (y)
     - from
   * - ``VDD``
     - 27
     - 4.0 um
     - 38.9 um + k x 75.6 um, k = 0 to 26 (up to 2,004.5 um)
     - ``make integration-figures``, build of release 1.6
   * - ``VSS``
     - 26
     - 4.0 um
     - 76.7 um + k x 75.6 um, k = 0 to 25 (up to 1,966.7 um)
     - ``make integration-figures``, build of release 1.6

The straps alternate at 37.8 um. The floorplan script sets the width, the
pitch of 75.6 um and the first VDD strap 20.0 um above the lower core edge.
In the build of release 1.6 every strap runs from the west edge
to the east edge and carries a pin shape at both, and every strap should be
joined at both edges. Inside, TopMetal1 straps join the spine's rails and the
partitions' TopMetal1 pins to the TopMetal2 straps, and a VDD and VSS pair
runs the height of the block in the channel between the columns. The netlist with supply pins (``rake_top_power.v``) names the
nets ``VDD`` and ``VSS``, and every cell, SRAM and partition is on one of
them.

IR drop
~~~~~~~

The static drop is limited to 3% of the supply on each rail, shared between
the levels because their drops add. The block's plan gives 1.5% to the
partition, from its TopMetal1 pins, and 1.5% to the top, from its TopMetal2
pins. The sign-off runs analyse each level at 1.20 V with the power of its
own run.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - partition, from its TopMetal1 pins
     - 1.5%
     - 0.11% (1.37 mV)
     - 0.12% (1.40 mV)
     - partition sign-off run (ir)
   * - top, from its TopMetal2 pins
     - 1.5%
     - 0.15% (1.83 mV)
     - 0.16% (1.89 mV)
     - top sign-off run (ir)
   * - block, the two added
     - 3%
     - 0.27% (3.20 mV)
     - 0.27% (3.29 mV)
     - the two runs above

Of the 3% on each rail, the block uses 0.27% of VDD and 0.27% of VSS, which
leaves 2.73% (32.8 mV) and 2.73% (32.7 mV) for the modem top's grid from its
supply to the block's TopMetal2 pins. The top's analysis feeds the straps
over the whole length of their pin shapes, so the drop along a strap from
the edge where the modem top joins it is not in the block's figure and
belongs to the modem top's share. The figures come from the sign-off runs
of the build of release 1.6.

Clocks
------

``clk_core`` (7.5 ns) and ``ring_clk`` (40 ns, asynchronous) enter on the
west and north edges. ``ring_clk`` drives a ``sg13g2_buf_16`` beside its
pin. Inside, ``clk_core`` runs along the spine to the root clock gate at the centre of
the block and on through a gate at each partition's clock pin
(:doc:`floorplan`).

Reference for the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets in :doc:`interface` (3.0 ns input delay at the sample ports,
3.4 ns at the symbol and phase ports, half the ring period at the ring ports)
count from the mean clock arrival at the registers that serve the ports, not
from the clock pin. That arrival, from the clock pin with the grade's
derates, is:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``ring_clk``
     - run
   * - slow, 1.08 V, 125 C
     - 3.237 ns
     - 1.014 ns
     - ``make handoff``, build of release 1.6
   * - typical, 1.20 V, 25 C
     - 2.065 ns
     - 0.671 ns
     - ``make handoff``, build of release 1.6
   * - fast, 1.32 V, -40 C
     - 1.392 ns
     - 0.467 ns
     - ``make handoff``, build of release 1.6

The shift mode has the same arrivals. In the top's sign-off run of the
clean-checkout build of ab654a4 (``signoff run --release``, clocks check), the
registers that serve the ports lie within the distances below of their mean
arrival, in both modes.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - slow
     - typical
     - fast
     - sign-off limit, func
   * - ``clk_core``
     - 215
     - 0.095 ns
     - 0.079 ns
     - 0.061 ns
     - 0.5 ns
   * - ``ring_clk``
     - 4
     - 0.035 ns
     - 0.020 ns
     - 0.011 ns
     - 1.2 ns

The slow corner's ``clk_core`` figure is the report's ``port_skew_ns``. The
hand-off SDC of each mode notes these arrivals for every corner, with
and without derates, and names the reference register, and each Liberty view
notes its own corner's (build/handoff/manifest.txt).

The modem top must clock the registers that drive the block's inputs and
take its outputs at the block's mean arrival for the corner. Any difference
between the two moves straight into the budgets. A modem register clocked
earlier than the mean leaves more time on an input path and less on an
output path, and the reverse holds for hold. In the modem top's clock tree
the block's ``clk_core`` pin is therefore a sink whose insertion delay is
this arrival, taken without derates as the Liberty header gives it. The
Liberty views contain the propagated clock tree in their arcs from the clock
pins, so timing at the modem top needs no further latency on those pins.

Insertion delay
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value
     - run
   * - ``clk_core`` insertion, latest register, slow corner with derates
     - 5.1 ns
     - 3.650 ns (1.561 ns at the fast corner)
     - ``make clock-latency``, build of release 1.6
   * - ``clk_core`` skew over all registers of both levels
     - 0.7 ns
     - 0.605 ns (0.234 ns at the fast corner)
     - ``make clock-latency``, build of release 1.6
   * - ``ring_clk`` insertion and skew
     - 5.1 ns, 0.7 ns
     - 1.150 ns, 0.166 ns
     - ``make clock-latency``, build of release 1.6

The insertion delay is the latest arrival at any register inside the
block. It bounds the block's own tree and is not a port reference. The modem
top balances its port registers against the mean arrival above, because the
port budgets count from it. The top's tree stage brings its two register
trees level with the partitions' registers by buffers ahead of their roots,
and hangs both on the trunk at the root gate (:doc:`floorplan`, Clocks).
``ring_clk`` drives a ``sg13g2_buf_16`` about 30 um inside the die, and
each ring and scan input a ``sg13g2_buf_4`` in the diode rows beside its
pin, so the modem top's driver of each of these ports sees a short net.
``clk_core`` drives its trunk, about 1,450 um of Metal5 at the trunk width,
directly.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain, so a domain leaves reset at the second rising edge of
its clock after its pin rises (:doc:`specification`, Resets).

At power-up both pins are held low with both clocks running, and they may
be released in either order. ``ring_rst_n`` must not be released within a
frame, and ``ring_in`` must be held low until the ring domain has left reset,
at the second rising edge of ``ring_clk`` after the release. Until the core
has left reset, every ring frame addressed to the block is answered with the
error status. The configuration registers are then written with the carrier
low.

While ``rst_n`` is asserted, the root clock gate and the four partition gates
are held open, so every register behind them sees clock edges in reset.
They close at the first rising edge of ``clk_core`` after the reset ends,
because the state is then idle. With the carrier present they open again at
the next edge, as the restart begins. A ``smp_first`` that comes fewer than
280 cycles after the core reset ends is never accepted, and the front end
must place the first block that it wants decoded at least 300 cycles after
it.

.. list-table::
   :header-rows: 1

   * - reset alone
     - the block
     - the modem top must
   * - ``rst_n``
     - Datapath, symbol FIFO, register file and the core side of the bridge
       go to their reset values. ``sym_valid`` and ``phs_valid`` are low.
       The ring node answers every frame with the error status until it has
       seen the core leave reset, and a write in flight is lost.
     - Write the configuration again, since the registers hold their reset
       values, and expect the restart when the carrier is present.
   * - ``ring_rst_n``
     - The ring node and the ring side of the bridge go to their reset values
       and ``ring_out`` is low. The core keeps running with its
       configuration. A write in flight completes entirely or not at all.
     - Hold ``ring_in`` low until the ring domain has left reset, and read
       back a register whose write was in flight.

A ``rst_n`` pulse of one ``clk_core`` cycle is a complete core reset.

Test mode
---------

``test_mode`` and ``scan_en`` are held low in the functional mode. For scan
shift both are high, both reset pins are held high (inactive) and both
clocks run at 20 MHz (50 ns), and the scan ports have half the shift period
each way. ``test_mode`` is static. It opens every clock gate and passes each
reset pin straight through its synchronizer, so a reset pin that fell during
shift would reset its domain and lose the chains' contents.

Every flop is a scan flop. Each chain stays in one clock domain, and no chain
ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
     - clock
     - flops in each chain
     - from
   * - 4b to 4b+3, for ``u_branch0`` to ``u_branch3``
     - 16
     - ``clk_core``
     - 952, 953, 952, 953
     - partition ``scan_chains.txt``
   * - 16, 17, 18
     - 3
     - ``clk_core``
     - 438, 439, 439
     - top ``scan_chains.txt``, ``make integration-figures``, build of
       release 1.6
   * - 19
     - 1
     - ``ring_clk``
     - 164
     - top ``scan_chains.txt``, ``make integration-figures``, build of
       release 1.6

The longest chain holds 953 flops, so a full load takes 953 shift cycles, or
47.65 us at 20 MHz. The chain lengths follow the placement and the flop
count and are written at each build to ``build/<level>/scan_chains.txt``.
``make scan-shift-rake_top``
shifts a pattern through all 20 chains of the final netlists and passed on
the build of release 1.6 (:doc:`verification`, Own checks).

Spare cells
-----------

The block holds spare cells for changes in the metal layers alone: about
1% of each level's standard cells, in groups of inverters, NAND2, NOR2,
AOI21, OAI21, MUX2, XOR2 and buffers, with a scan flop with reset in every
fourth group. The groups are spread on a regular grid over each partition's
rows and along the top's spine. Each partition copy has 26 groups (286
gates and 7 flops) and the top 11 groups (121 gates and 3 flops), from a
trial placement of both levels rather than a full build. The set, its
masters and its placement are described in :doc:`floorplan` (Spare cells).

Every spare is named ``spare_<group>_<function>``, and its inputs sit on
the group's tie nets (``spare_<group>_low_<n>``, and ``spare_<group>_high_0``
for a flop's ``RESET_B``). Outputs are open. Gates and ties are
``dont_touch``, and the flops are clock sinks of the tree like any other
register, each on the leaf net nearest to it. The spare flops are on no
scan chain and are never reset.

A metal-only change is made on the final database of the level. It picks
spares near the logic to be changed, takes each input that it needs off
its tie net, connects it to the new driver and connects the spare's output
to the new loads. A spare flop keeps its leaf net, or is moved to a leaf
net of the domain that it serves, and its ``RESET_B`` is moved to that
domain's reset net where the change needs a reset. The changed nets lose
their wires and are routed again incrementally, and every cell keeps its
master and place, so the base layers are unchanged. The change's own
sign-off configuration holds them with ``[frozen]`` (``base_layers``).
Unused spares stay tied.

Routing over the block
----------------------

The LEF abstract is written with ``write_abstract_lef
-bloat_occupied_layers``, so every layer that the block uses is obstructed
over the whole outline, Metal1 to TopMetal2. No modem-top wire may cross the
block, and signals reach its pins from outside, on the pin's layer. The
margins inside the outline hold no rows, and the block keeps its own cells
clear of them. No further keep-out around the outline is required by the
block, and the modem top's own spacing rules apply at the edge.

Antenna data
------------

Every signal pin of the LEF abstract carries LEF 5.8 antenna statements, so
that an antenna checker at the modem top can judge the wires that it routes
to the block's pins. ``scripts/lef_antenna.py`` adds them to the abstract
that ``write_abstract_lef`` writes, from the same final database and the
LEF of the cells and SRAMs that it holds. The same script writes them into
the partition abstract (``build/rake_branch/abstract/rake_branch.lef``) from
the routed partition, so the top is placed, routed, repaired and signed off
against partition pins that carry them. The quick abstract of the placed
partition (``make abstract-rake_branch``) carries none, because the routed
partition's views replace it before the top's floorplan reads it.

.. list-table::
   :header-rows: 1

   * - statement
     - pins
     - figure
   * - ``ANTENNAGATEAREA`` (model ``OXIDE1``)
     - every input, and an output whose net also feeds gates inside
     - gate area of the cell inputs on the port's net, from the
       ``ANTENNAGATEAREA`` of their masters' LEF. At the top, a partition
       input counts with the figure of the partition abstract.
   * - ``ANTENNADIFFAREA``
     - every output, and an input with an antenna diode joined on the pin's
       layer
     - diffusion area of the driver's output pin and of the antenna diodes
       (``sg13g2_antennanp``, 2.0154 um2) on the net, from their masters'
       LEF
   * - ``ANTENNAPARTIALMETALAREA``
     - every signal pin, always on the pin's own layer
     - area of the net's wire segments and via pads on the layer, as the
       union of their rectangles, without the pin shape
   * - ``ANTENNAPARTIALCUTAREA``
     - pins whose wire contains vias
     - area of the via cuts on the cut layer

The figures are stated by layer. The script follows the net's routed shapes
from the pin: shapes on one layer are joined where they touch, and a via
joins its two metals from its upper metal on, as on the wafer once that metal
is made. A cell pin is joined at the lowest layer L for which a path from the
block pin exists on layers up to L. Each gate or diffusion statement names
one such layer and gives the area that is joined through that layer or
below, so the figures grow from layer to layer and the last one is the whole
net's. Metal and cut areas count on a layer only where they are joined to
the pin through that layer or below (a cut through its lower metal), because
metal that joins the pin only from a higher layer is not part of the pin's
antenna when that layer is made.

An input states only the diodes that join it on the pin's own layer. The
antenna checker of the installed OpenROAD (26Q2) takes the largest gate and
diffusion figure of a macro pin whatever its ``LAYER``, and would otherwise
count a port diode that
joins on Metal3 (as that of ``est_addr[3]`` does in the partition) for a
Metal2 wire into the pin, which it does not protect on the wafer. Gate areas
and the diffusion of an output's driver are kept at every layer, because the
gate area must be the whole net's and an output needs its driver. A checker
that reads ``LAYER`` as the layer from which a figure applies reads them
exactly. One that takes the largest figure counts, at the pin's own layer,
gates and drivers that join the pin only higher up, and so understates the
ratio of the modem top's own gates on such a net on that layer.

The script fails, and the abstract is not written, if any signal pin has no
figure: a port without a net, a cell on the net that the port's wire does not
reach, a master without antenna data, an input that reaches no gate or an
output without a driver. A clock pin is treated like any other input.

``make handoff-check`` holds the statements to the netlist. Every signal pin
must carry them, every input an ``ANTENNAGATEAREA`` and every output an
``ANTENNADIFFAREA``, and each pin's largest ``ANTENNAGATEAREA`` must equal,
within 0.0002 um2, the sum over the cell inputs on the port's net in the
hand-off netlist (``<level>.v``), taken from the cells' LEF, the SRAM LEF and,
at the top, the partition's hand-off LEF. ``make handoff-check-refuses`` shows
the check failing on a partition abstract without the statements of
``est_addr[3]`` (tests/cases/handoff_lef_antenna_removed).

The modem top should read the LEF with its antenna checker and repair, which
then see the gates, diodes and metal behind each input, and the driver behind
each output. A wire into an input that states no diffusion is unprotected on
the pin's layer, and a long run there needs a diode at the modem top or a
jump to a higher layer. Where the modem top's own gates share a net with an
output of the block, or with an input whose gates join above the pin's layer,
their ratio on the pin's layer should be checked with the merged GDS.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` from the final databases, with the sign-off
reports and the own checks beside them, and lists every file with its
checksum in ``build/handoff/manifest.txt``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - layout
   * - ``<level>.lef``
     - abstract, pins and obstructions
   * - ``<level>.v``
     - netlist without supply pins
   * - ``<level>_power.v``
     - netlist with supply pins
   * - ``<level>.spef``
     - parasitics, one nominal file (the kit's extraction rules hold one
       model). The sign-off reads it with its capacitance unit scaled by
       1.12 at the slow corner and 0.88 at the fast one. The flow does the
       same since 960f8ba, and the views of release 1.2 were written from
       the scaled reading
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model, one a corner, with the propagated clock tree. Its
       setup and hold arcs hold the corner's derates, its delay arcs none
   * - ``<level>_slow_early.lib``, ``_typ_early.lib``, ``_fast_early.lib``
     - early view of each corner, the same model with the earliest path in
       each clock-to-output arc
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints as the sign-off reads them, one a mode
   * - ``signoff/<level>.report.json``, ``signoff/<level>.txt``
     - sign-off report and verdicts
   * - ``own_checks/``
     - log and verdicts of ``make own-checks``

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - cell delay, late and early
     - net delay, late and early
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.113, 0.95
     - 1.05, 0.95
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.113, 0.95
     - 1.05, 0.95
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C`` (the nearest that the kit ships)
     - 1.05, 0.95
     - 1.05, 0.95

The modem top must time each Liberty view with the derates of its corner
(:doc:`grade`), as it times its own cells. They act on the delay arcs from
the clock pins to the outputs, which hold none. Each of these arcs holds the
latest path to its output, and the early view of the corner holds the
earliest, so the modem top must read the early view for early (min)
analysis (``read_liberty -min`` in OpenSTA) beside the view. At ``rake_top``
the earliest path to ``sym_data`` is about 1.7 ns shorter than the latest at
the slow corner. The setup and hold arcs of the inputs already hold the
derates on the block's own clock tree and input paths, and they must take no
check derate (``set_timing_derate -cell_check``) at the modem top.

``write_timing_model`` sets derates aside, and it writes each check as one
value for ideal transitions at the pin and at the clock pin, and each
clock-to-output arc for an ideal clock transition. In the same session,
``flow/handoff/check_arcs.tcl`` therefore measures every setup and hold arc
again with the corner's derates, from an input delay of zero at the pin,
with the transition at the pin from 0 to 0.9 ns and at the clock pin from 0
to 0.45 ns (the grade's limits), and writes the arc as a table over both
transitions. Each clock-to-output arc takes, without derates, the shift of
its output that the clock pin's transition gives, from the latest path in
the view and from the earliest in the early view. The views are written
without port drivers, loads and port delays, so a delay arc is read at the
modem top's own load. Paths from the resets are bounded by
``set_max_delay -ignore_clock_latency`` in the block's SDC, but their arcs in
the view are recovery checks against the block's clock tree. The modem top
should therefore time ``rst_n`` and ``ring_rst_n`` against those arcs and
not bound them by a delay that ignores the latency at the block's clock pin.

``make handoff-check`` times each view against the level it stands for, at
its corner. The view is placed as a macro in a netlist of the level's ports,
with its early view for early paths, and the level is read flat from its
hand-off netlist and SPEF (with the partition's at ``rake_top``). Both take
the grade's derates of the corner and the clocks and port constants of the
``func`` SDC. Every input with a check arc gets an input delay of zero from
the arc's clock, and every clocked output an output delay of zero, one pin at
a time. Both are timed twice, with ideal transitions at the ports and with
the port drivers of the SDC (``sg13g2_buf_8`` at the clocks,
``sg13g2_buf_2`` at the other inputs). The check fails if the macro's setup
or hold slack of any arc, rise and fall apart, is larger than the flat one
by more than 5 ps with ideal transitions or 50 ps with the drivers, if any
arc cannot be measured, if an input without a check arc reaches a check
flat, or if a view's header names other derates than the grade's.

With the drivers the macro gives each pin as one capacitance, where flat the
driver sees the pin's wire through its own resistance, so a port whose net
runs far inside the level reads more slack as a macro than flat. At
``rake_top`` ``ring_clk`` and each input whose first cell stands over
300 um from its pin therefore drive a buffer beside the pin
(:doc:`floorplan`, Ports and Clocks), and their port nets are a few tens
of microns long. ``clk_core`` drives its trunk directly, so the ports that it clocks read up
to 33.3 ps more slack as a macro than flat with the drivers (hold at
``scan_out[13]`` and setup at ``scan_in[4]``, slow corner): the view is
optimistic by that much for setup at those inputs and hold at those
outputs when a ``sg13g2_buf_8`` drives the clock pin. The largest macro slack less the flat one, in ps, from
``make handoff-check`` on the build of release 1.6
(runs/release_1_6.rst):

.. list-table::
   :header-rows: 1

   * - level, corner
     - input setup, hold (ideal)
     - output setup, hold (ideal)
     - input setup, hold (drivers)
     - output setup, hold (drivers)
   * - ``rake_branch``, slow
     - +0.0, +0.0
     - -6.9, +0.1
     - -0.3, +21.5
     - -6.8, -0.0
   * - ``rake_branch``, typical
     - +0.0, +0.0
     - -6.7, +0.0
     - +0.0, +17.3
     - -6.6, -0.0
   * - ``rake_branch``, fast
     - +0.0, +0.0
     - +0.0, +0.0
     - +0.1, +14.9
     - +0.1, -0.0
   * - ``rake_top``, slow
     - +0.6, +0.9
     - -8.9, +2.1
     - +31.5, +0.2
     - -11.9, +33.3
   * - ``rake_top``, typical
     - +0.7, +0.5
     - -8.6, +0.9
     - +21.6, -0.8
     - -10.7, +21.9
   * - ``rake_top``, fast
     - +0.3, +0.1
     - +1.0, +0.3
     - +12.2, -0.9
     - -1.3, +12.0

The input hold figures with the drivers at ``rake_branch`` come from its
longest input nets (``ctl_weight_shift[2]``, whose first cell stands about
645 um from its pin): the partition's inputs take no buffer beside the pin,
and four of them reach their first cell 455 to 645 um away.
``make handoff-timing-refuses`` shows the check failing on the view that
``write_timing_model`` writes alone for a flop behind three clock buffers
and two data buffers, and passing on the view that the hand-off writes
(tests/cases/handoff_check_arcs).

Sign-off times setup and hold in both modes at the slow and fast corners
with the extracted parasitics, and it times ``rake_top`` with the
partitions' own views.

Power
-----

The activity comes from the testbench's workload run (with carrier) and idle
run (without carrier) on the final netlists with their SPEF, over the
windows that the RTL runs print. ``make idle-power`` reports standard-cell
power (total less SRAMs and pads) at the slow corner, where the target is
stated, and at the typical corner.

.. list-table::
   :header-rows: 1

   * - corner
     - with carrier
     - without carrier
     - ratio
   * - slow, 1.08 V, 125 C
     - 237.639 mW
     - 4.892 mW
     - 2.1%
   * - typical, 1.20 V, 25 C
     - 287.755 mW
     - 5.916 mW
     - 2.1%

The workload window runs from 31,383.8 to 115,863.8 ns and the idle window
from 34,916.2 to 65,621.2 ns of their runs. The limit is 15% at the slow
corner. The figures come from ``make idle-power`` on the final netlists of
both levels, with their SPEF, in the build of release 1.6. The top's
sign-off run of the same build gives 295.91 mW for the whole block,
SRAMs included, with its own activity. The slow corner takes less power than
the typical one, because the internal and switching power fall with the
lower supply and the leakage stays small. In the same build the
standard-cell leakage in the idle window is 0.14 mW at the slow corner
against 0.03 mW at the typical one (the own check's power reports).

Open items
----------

In release 1.6 ``signoff run --release`` gives SIGNOFF PASS for
``rake_branch`` and for ``rake_top`` on the build of release 1.6
(runs/release_1_6.rst, Release runs). The project's own checks pass but
for the diode-join probe and the strict antenna reading, which stand in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - effect on the modem top
   * - ``clk_core`` skew over all registers of both levels
       (``make clock-latency``)
     - 0.685 ns against 0.7 ns at the slow corner with derates (0.263 ns at
       the fast corner), between the top's ``est_addr[5]_reg`` (late) and
       ``u_dll_controller.update_scaled[11]_reg`` (early): met with 15 ps
     - none at the ports, whose budgets count from the mean arrival at the
       port registers. A change to the block's clock tree must be checked
       against the limit again.
   * - ``rake_top`` slack at sign-off, slow corner with derates
     - setup +0.115 ns, hold +0.070 ns
     - none while the port budgets are kept
   * - ``clk_core`` ports in the hand-off views
     - up to 33.3 ps more slack as a macro than flat with a ``sg13g2_buf_8``
       driving ``clk_core`` (limit 50 ps), since the pin drives the trunk
       without a buffer (Views)
     - the view is optimistic by that much for setup at the ``clk_core``
       inputs and hold at its outputs
   * - input port diodes joined from a layer above the pin
       (``make diode-joins``)
     - 4 of the partition's 50 (``clk_core`` on Metal5, ``ctl_ref_tap[0]``
       on Metal3, ``ctl_ref_tap[2]`` and ``ctl_ref_tap[3]`` on Metal4) and
       2 of the top's 95 (``scan_in[5]`` on Metal3, ``test_mode`` on
       Metal5). The strict reading of the kit's antenna deck, which counts a
       diode or driver only from the layer that joins it (``make
       antenna-strict``), finds one gate above 200, the estimate SRAM's
       ``A_ADDR[5]`` inside each partition at 222.5 from Metal3, and the
       sign-off's antenna check passes.
     - The modem top's wires into the block's inputs are judged with the
       block's LEF antenna data (Antenna data). A long modem-top wire on
       the pin's own layer into ``scan_in[5]`` or ``test_mode`` should be
       checked with the merged GDS.

The top's gate-level simulation passes from every start, since the gates
are held open in reset.
