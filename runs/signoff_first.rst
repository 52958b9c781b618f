First full sign-off runs
========================

Both levels were taken to GDS by ``make final-rake_branch views-rake_branch
final-rake_top`` (runs/backend_branch.rst, runs/backend_top.rst) and then run
through every check with ``signoff run signoff/rake_branch.toml`` and
``signoff run signoff/rake_top.toml`` on 6 cores each.

Partition
---------

.. code-block:: text

   SIGNOFF FAIL rake_branch (not signed off): 26 passed; failed: antenna, electrical, record
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net6771 on Metal3 at fanout6564/A (ratio 278.44, at most 200.00)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _32717_/A1 0.9925 ns (at most 0.9), _32714_/Y 0.9922 ns (at most 0.9)
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  lvs          10 of 10 items passed
   figures: power_mw=65.172 setup_slack_ns=0.021193 hold_slack_ns=0.019116 cell_area_um2=4.9265e+05 wire_length_um=1.3135e+06

Every function, logic, timing and deck check passed, gatesim included
(18 of 18 on the synthesized and final netlists). Three checks failed:

* antenna: one net of the scan-enable fanout on Metal3. The antenna repair
  after global routing left it, and a repair after detailed routing needs a
  reroute of its own.
* electrical: two nets over the 0.9 ns data slew at the slow corner, in both
  modes. The slew margin given to repair at global route (10%) was too small
  for them.
* record: runs/signoff.csv did not exist yet. The figures of the cheaper
  checks were recorded afterwards with ``--record``.

Top
---

The top passed lock, design, size, placement, antenna, structure, grid,
crossings, equiv, parasitics, slack, corners, exceptions, constrained,
clocks, routing, sdc, macros, coverage, bench, power, ir, rtl and mutants.
It failed electrical (two pins at 0.977 ns against 0.9 ns) and its gatesim is
open (signoff/pending: nine runs of the synthesized netlist fail from two
random starts, every run of the final netlist passes). Its drc and lvs
checks had been running for 45 minutes in the kit's KLayout deck when this
record was written, so their result is not known; levels cannot pass before
the partition's own run does.

What follows
------------

An ECO stage on the routed databases (repair of the slews with a larger
margin, antenna repair, incremental reroute) is the next step; a trial of it
cleared the antenna and routing markers but wrote a SPEF that OpenSTA could
not read back (STA-1670), so it is not in the flow yet.
