``make signoff`` from a clean checkout
======================================

A fresh clone of commit 0c27d78 (the flow of cca611c; later commits change
records, documents and pending rows only) ran ``make signoff`` with an empty
``build/`` and an empty HOME, at a lower priority beside the working build. It
synthesized both levels, built the partition and the top to GDS with their
views, ran both full sign-off runs (8 cores each) and then ``make
own-checks``. Synthesis to the top's GDS took about 75 minutes.

The clone carried that commit's runs/signoff.csv and signoff/pending, from
before the second pass was recorded, so its record checks compared against
the first pass's figures, and the top's pending rows for electrical and
levels were still there.

.. code-block:: text

   SIGNOFF FAIL rake_branch (not signed off): 27 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL rake_top (not signed off): 25 passed; failed: antenna, electrical, record; open: gatesim, levels; not applicable: lock, frozen, rebuilt, faults
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: scan_in[7] on Metal2 at wire4323/A (ratio 263.59, at most 200.00)
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row rake_top:electrical: remove the row
   OPEN  levels       0 of 1 items passed
           fail rake_branch: build/signoff/rake_branch/report.json says FAIL
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  lvs          10 of 10 items passed

lock was not applicable there, since the clone had no locked limits beside
it. The partition failed only record (its figures against the first pass's,
setup +0.185 ns against the recorded +0.021 ns); the top's levels check
followed from that. The top's electrical failure is the stale row.

The top's antenna failure is a real miss of that build, which the working
build (runs/signoff_second.rst) does not have. This record first put the
parting at the partition's ECO extraction (0.255 ns for 0.254 ns), taking
the routed databases for equal from their figures. A later comparison of
the databases themselves (runs/closure.rst) found them parted already at
the tree stage, where the mirroring step broke ties by memory address;
the extraction repeats exactly. In the clone's top ECO the three antenna rounds
did not converge (two nets after the second, one after the third) and the
stage warned (FLW-0083) and went on. The antenna rounds are therefore not
robust, and builds at a fixed thread count do not repeat exactly from the
ECO stage on.

Own checks of the clone (``make own-checks``, on its final databases):

.. code-block:: text

   scan shift PASS: 4 of 4 chains on the final netlist of rake_branch, longest 950 flops
   scan shift PASS: 20 of 20 chains on the final netlist of rake_top, longest 950 flops
   reset X PASS (rtl and synth)
   flat timing PASS (func, slow): setup 0.255 ns, hold 0.117 ns
   flat timing PASS (func, fast): setup 2.458 ns, hold 0.074 ns
   flat timing PASS (shift, slow): setup 1.365 ns, hold 0.117 ns
   flat timing PASS (shift, fast): setup 5.146 ns, hold 0.074 ns
   clock trunks PASS (rake_branch): 1 of 1 trunk nets
   clock trunks FAIL (rake_top): 0 of 7 trunk nets
   clock latency FAIL: clk_core insertion 3.128 ns, skew 0.755 ns; ring_clk insertion 0.965 ns, skew 0.142 ns
   utilization PASS: partition 52.0%
   read latency PASS: 11 cycles at most over 12 blocks (limit 13), 1041 edges port to port

   idle power PASS: idle 5.932 mW is 2.2% of full load 273.288 mW in standard cells (limit 15%)
   own checks FAIL: clock-trunks-rake_top clock-latency

``make signoff`` exited with status 2 (make's code for the failed sign-off
runs and own checks above). The whole run took about 3 hours 20 minutes.
