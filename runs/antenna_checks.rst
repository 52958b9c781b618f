Strict antennas and port diode joins on release 1.2
===================================================

Two own checks judge the antennas across the partition edge, which neither
the sign-off nor an earlier own check judged (runs/release_1_2.rst,
"Antennas across the partition edge"):

* ``make antenna-strict`` writes a strict copy of the kit's antenna deck
  into ``build/own_checks/antenna/`` with the edits that the sign-off
  command's help gives (closing, ihp-sg13g2), runs it with KLayout at 3
  threads on each level's ``final.gds`` (the top's is the merged GDS), and
  lists every gate over the cumulative metal ratio of 200 with the cell pin
  and net that it maps to in that level's ``final.odb``. A ratio up to 220
  may stand. Any metal ratio above 220, any via ratio or other rule over its
  limit, a missing or unread report, an unparsed item or a missing category
  fails.
* ``make diode-joins`` follows each input port's net in ``final.odb`` from
  the port's pin through the routed wire on the pin's layer and below, and
  through vias between those layers only, and reports whether the pin of the
  port's diode is reached (``port_diode_<port>``, or ``trunk_diode_<net>``
  for the clock trunk's port). It gives the layer at which each other diode
  joins. A port without a diode, a net without a readable wire or a missing
  database fails.

Both were added to the own checks, ``diode-joins`` and then
``antenna-strict`` last, and their refusals to ``make own-checks-refuse``.

Build
-----

The files of release 1.2 (commit 4bcc941, exported with ``git archive``)
were built in a folder outside the checkout with ``make views-rake_branch``
and ``make final-rake_top`` at ``THREADS=3 BACK_THREADS=3``, from 17:31:50 to
18:26:58. The checks' scripts, ``flow/checks.mk`` and the two cases were
then copied into that tree and run there. The partition needed two ECO
passes and the top three (``1 0``, ``0 0`` and ``1 1``, ``1 1``, ``0 0``).
The partition's ``final.odb`` was byte-equal to that of another build of
the same flow at 8 threads, and its GDS differed only in the cells'
time stamps.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - ``make antenna-strict``
     - ``make diode-joins``
   * - ``rake_branch``
     - FAIL, 2 gates over 200, largest 225.1
     - FAIL, 2 of 50 input ports joined on the pin's layer or below
   * - ``rake_top``
     - FAIL, 3 gates over 200, largest 271.5
     - FAIL, 65 of 95 input ports joined on the pin's layer or below

The summary lines:

.. code-block:: text

   diode joins FAIL (rake_branch): 2 of 50 input ports have their diode joined on the pin's layer or below, 48 not, from build/rake_branch/final.odb
   diode joins FAIL (rake_top): 65 of 95 input ports have their diode joined on the pin's layer or below, 30 not, from build/rake_top/final.odb
   antenna strict FAIL (rake_branch): 2 gates above the metal ratio of 200, largest 225.1, 1 over the allowance of 220 or another rule's limit; 20 items in 31 categories of build/own_checks/antenna/rake_branch.lyrdb
   antenna strict FAIL (rake_top): 3 gates above the metal ratio of 200, largest 271.5, 2 over the allowance of 220 or another rule's limit; 32 items in 31 categories of build/own_checks/antenna/rake_top.lyrdb

``make diode-joins`` ran from 18:28:08 to 18:28:09 on one thread.
``make antenna-strict`` ran from 18:28:12: KLayout took 3 min 44 s on the
partition (18:28:12 to 18:31:56) and 7 min 2 s on the merged top
(18:31:58 to 18:39:00), both at 3 threads.

Gates over the ratio of 200
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report names no net. A gate is mapped to the cell under it, and where
that cell has several input pins, to the pin whose routed wire up to the
first layer over 200 reaches no driver or diode and gives a ratio (wire
metal, the LEF's metal inside the cell, over the gate areas reached) within
a fifth of the report's. Of those pins the one nearest to the gate is taken.

.. list-table::
   :header-rows: 1

   * - level
     - ratio
     - from
     - gate
     - net
   * - ``rake_top``
     - 271.5
     - Metal2
     - ``u_branch3/hold7046/A``
     - ``est_addr[3]`` of ``u_branch3``, top net ``est_addr\[3\]``
   * - both
     - 225.1
     - Metal3
     - ``u_estimates.u_est.u_macro/A_ADDR[1]`` (wire ratio 238.4)
     - ``net5658``
   * - both
     - 203.2
     - Metal3
     - ``u_estimates.u_est.u_macro/A_DIN[31]`` (wire ratio 202.1)
     - ``net5627``

The partition's two SRAM inputs are those of runs/release_1_2.rst at the
same ratios. The first is over the allowance, so the partition fails the
strict check on its own. At the top the deck reports these two once, in the
partition's cell and at its coordinates, so they stand for every copy. The
hold buffer on ``est_addr[3]`` in ``u_branch3`` is the gate of
runs/release_1_2.rst at 271.5, and the other copies of that port stay under
200.

Port diodes
~~~~~~~~~~~

In the partition only ``scan_in[0]`` and ``smp_i[6]`` reach their diodes on
Metal2. Of the other 47 signal inputs, 28 diodes join on Metal3, 8 on
Metal4 and 11 on Metal5, and ``clk_core`` (pin on Metal4) reaches its trunk
diode on Metal5. A port can also reach its gate only above its pin's layer:
``smp_first`` drives an input buffer about 670 um from its pin, through
Metal4 and Metal5, with its diode beside the buffer. At the top the 30
ports that miss are ``ring_clk``, ``ring_in`` and ``ring_rst_n`` (Metal5),
the 20 ``scan_in`` bits and ``scan_en`` (Metal4, but ``scan_in[3]`` on
Metal5), and six sample bits with pins on Metal3 whose diodes join on
Metal4 (``smp_b0_q[3]``, ``smp_b2_i[6]``, ``smp_b2_i[7]``, ``smp_b2_q[4]``,
``smp_b2_q[6]``, ``smp_b3_q[1]``). These counts agree with the probe of
runs/release_1_2.rst, which found the diode reached on the pin's layer or
below on 2 of the partition's 49 signal inputs and 64 of the top's 94; the
check also counts the clock ports.

Refusals
--------

``make antenna-strict-refuses`` removes ``port_diode_est_addr_3_`` from a
copy of the partition's GDS, draws 1 mm of Metal2 from the pin out of the
die, and runs the strict deck on a window of 300 x 1301 um around it
(tests/cases/antenna_port_without_diode). Both refusals ran with
``make diode-joins-refuses antenna-strict-refuses`` from 18:45:01 to
18:45:15, KLayout for 7 s of it at 3 threads. The antenna check failed as
it must:

.. code-block:: text

   metal ratio 1875.6 from Metal2, hold7046/A on net est_addr[3], gate at (1266.93, 12.14)
   metal ratio 303.9 from Metal5, hold7026/A on net ctl_ref_tap[3], gate at (1119.57, 12.14)
   antenna strict FAIL (rake_branch): 2 gates above the metal ratio of 200, largest 1875.6, 2 over the allowance of 220 or another rule's limit; 18 items in 31 categories of build/own_checks/refuse/antenna.lyrdb

The second line comes from the window: ``ctl_ref_tap[3]`` is not listed
on the whole partition, and the window's edge cuts its wire ahead of what
protects it there.

``make diode-joins-refuses`` removes ``port_diode_smp_first`` and the wire
of ``smp_valid`` from a copy of the partition's database
(tests/cases/diode_joins_port_edits). The check named both and failed:

.. code-block:: text

   smp_first: no diode of its own
   smp_valid: net smp_valid has no routed wire
   diode joins FAIL (rake_branch): 2 of 50 input ports have their diode joined on the pin's layer or below, 48 not, from build/own_checks/refuse/diode_joins.odb

Not checked
-----------

The mapping from a gate to its pin is by location and wire area, not by the
deck's own net extraction. It settles single-input cells exactly. For the
SRAM inputs it agreed with the pins named in runs/release_1_2.rst, but a
pin among several with like wires can be mistaken. Gates that the deck
reports in a cell other than the level's top or the partition are listed by
cell and location only. The full ``make own-checks`` and
``make own-checks-refuse`` were not run.
