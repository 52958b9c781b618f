First placement of both levels
==============================

``TAPS`` was set to 12 from the first synthesis (:doc:`synth_first`), which
gave 23,004 cells at 12 taps against 30,084 at 16, so 12 comes nearest the
planned 17,000 cells a branch. Both levels were then placed by
``make place-rake_branch abstract-rake_branch place-rake_top`` on 4 threads.

.. code-block:: text

   rake_branch: 23004 cells without buffers and ties (3797 flops), 356118 um2; 3921 ties, 4 buffers; total 533069 um2 with macros
   rake_branch place: worst slack max 0.313, tns max 0.000, Design area 605959 um^2 47% utilization.
   rake_top place:    worst slack max 0.813, tns max 0.000, Design area 5545503 um^2 95% utilization.

The slack is the slow corner with the aged derate (late 1.113 on cells, early
0.95, nets 5% each way), 0.25 ns setup uncertainty, scan flops, clock gates
and ideal clocks. The top's figure counts the partitions through the timing
views of the placed partition, which have a provisional tree (2.1 to 2.7 ns
of latency), so it leaves out paths inside the partitions.

Floorplan
---------

The partition outline is computed from the scan-replaced netlist with an 18%
allowance for the tree and repair: 1,417.44 x 945.00 um, 51.8% planned,
47.0% placed. The top's die is 2,904.96 x 2,071.44 um with a spine of
143.64 um, well below the plan's 240 um, because the top's own logic came to
10,920 cells and 173,279 um2 after scan replacement. :doc:`../doc/floorplan`
derives every figure.

Worst paths of the partition
----------------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ping-pong SRAM read data to the delayed line's newest stage
     - +0.31 to +0.48
   * - estimate SRAM read data to ``est_data`` (about 1,300 um)
     - +0.42
   * - ``schedule_lane`` to ``dll_late_q``
     - +0.47
   * - ``smp_first`` port to ``previous_slot``
     - +0.48

The SRAM read paths carry the 5.2 ns clock-to-output of the macro's slow
view times the aged derate, so they will bind once the tree is built. No RTL
change was called for at this stage.

Not checked
-----------

Global routing was not run, so routing overflow is unknown; the placer's own
estimate was 3.5% of tiles at its last routability pass. Hold was not timed.
IR drop was not analysed.
