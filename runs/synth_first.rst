First synthesis
===============

Both levels were synthesized by ``make synth`` from the RTL with ``TAPS`` = 16,
each flat with Yosys and mapped by ABC for delay at the slow corner with a
5.0 ns target. ``rake_top`` holds the four partitions as black boxes. The
synthesis script reported:

.. code-block:: text

   rake_branch: 30084 cells without buffers and ties (4941 flops), 464722 um2; 5067 ties, 4 buffers; total 649990 um2 with macros
   rake_top: 10920 cells without buffers and ties (1462 flops), 153072 um2; 87 ties, 7 buffers; total 153754 um2 with macros

Areas below leave out buffers, ties and SRAMs, as the cell counts do.

Cause
-----

The partition has 1.8 times the 17,000 cells of the plan, and the top is
within the planned 13,000. Flops make up a sixth of the partition's cells and
half of its area. By instance they are the weight interpolator (1,256), the
multiply-accumulate lanes (974), the estimate store (968), the pilot
correlator (619) and the two delay lines (448).

Three further costs come on top of the synthesized area before the clock
tree and repair:

* Every flop of the kit has a reset pin, so each flop without a reset ties
  ``RESET_B`` high with its own ``sg13g2_tiehi`` (5,067 ties, 36,800 um2).
  OpenROAD's ``repair_tie_fanout`` also gives every load its own tie, even
  with ``-max_fanout``, so sharing a tie among up to eight nearby loads would
  need a pass of its own after global placement.
* Scan replaces ``sg13g2_dfrbpq_1`` (49.0 um2) by ``sg13g2_sdfrbpq_1``
  (63.5 um2), which adds 71,700 um2.
* The ABC netlist has no fanout buffering, which is left to ``repair_design``
  after placement.

The partition was synthesized again with the other accepted sizes to show how
the count follows ``TAPS``:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - flops
     - area (um2)
     - ties
   * - 12
     - 23,004
     - 3,797
     - 356,118
     - 3,921
   * - 16
     - 30,084
     - 4,941
     - 464,722
     - 5,067
   * - 24
     - 43,323
     - 7,229
     - 678,223
     - 7,359

Consequence
-----------

No accepted ``TAPS`` gives the planned 17,000 placed cells. At 16 taps the
partition needs about 573,000 um2 of cells after scan and ties, or about
670,000 um2 with 17% for the tree and repair, so its outline must be sized
from the measured area and not from the plan's 1,260 x 840 um. All three sizes
stay within the limit on synthesized cells (1.5 times 34,000).

Not checked
-----------

Timing was not judged on the synthesized netlist, because without placement
and fanout repair its paths are not meaningful. A trial global placement with
``repair_design`` showed paths of about 12 ns into
``u_weights.g_lane[*].next_*``, of which 10 ns is the fanout of
``restart_reg`` through three buffered stages and only 2 ns is adder logic.
