Second full sign-off runs
=========================

Both levels of the second pass (runs/backend_second.rst) were run through
every check, the partition with ``signoff run -j 6 --record
signoff/rake_branch.toml`` and then the top with ``signoff run -j 8 --record
signoff/rake_top.toml``, since the top's levels check reads the partition's
run.

Partition
---------

.. code-block:: text

   SIGNOFF PASS rake_branch: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  antenna      1 of 1 items passed
   PASS  electrical   20 of 20 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1797 s
   figures: setup_slack_ns=0.18448 hold_slack_ns=0.068209 power_mw=65.634 cell_area_um2=4.9469e+05
            wire_length_um=1.2897e+06 core_area_um2=1.2367e+06 die_area_um2=1.2865e+06

Coverage of the partition's bench was 99.5% of lines (438 of 440) and 98.8%
of branches (166 of 168); mutants 28 of 30 caught, control logic 18 of 20.

A run before it, without ``--record``, failed antenna and electrical only
because the first pass's rows for them were still in signoff/pending with
nothing failing under them, and record because the figures had moved; the
rows were removed and the run repeated.

Top
---

The first top run (``--record``) failed electrical and levels only because
the rows ``rake_top:electrical`` and ``rake_top:levels`` were still in
signoff/pending with nothing failing under them: no pin is over a slew limit,
and the partition's run says PASS. The rows were removed and the top run
again without ``--record``:

.. code-block:: text

   SIGNOFF OPEN rake_top (not signed off): 30 passed; open: gatesim; not applicable: frozen, rebuilt, faults
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  gatesim      2 of 20 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  levels       1 of 1 items passed
   PASS  record       21 of 21 items passed
   figures: setup_slack_ns=0.28811 hold_slack_ns=0.090092 power_mw=281.16 cell_area_um2=2.0709e+05
            wire_length_um=8.7734e+05 core_area_um2=5.6149e+06 die_area_um2=5.8032e+06

The top's DRC, which had not finished in the first pass, passes (the
partitions are black boxes there, judged by their own run). IR drop is
0.174% (VDD) and 0.193% (VSS). Coverage of the top's bench was 99.0% of lines
(1,011 of 1,021) and 98.5% of branches (407 of 413); mutants 28 of 30,
control logic 16 of 20.

gatesim stays open on its ``tool:`` row: every failing run stops inside a
``rake_branch`` RTL copy that gatesim runs within the top's netlist (for
example ``rake_tb.dut.u_u_branch1.u_estimates``, estimate_store.sv line 336),
on the synthesized netlist from seed2 and seed3 and on the final netlist from
seed1 (test_mode also from seed2); every run passes from the all-ones start.
The cause is given in signoff/pending.
