Mutant survivors at the top
===========================

The top's mutants check, with the default draw, left seven survivors after
the root and partition gates were held open in reset. Each was traced through
the RTL to the top's ports. One of them, ``acc_done`` of the despreader
without reset (105), changes the symbols when a core reset in test mode ends
before the next rising edge of ``clk_core``, and a new run, reset_pulse, now
catches it. The other six change nothing that the specification fixes at a
port of ``rake_top``. They are argued one by one in doc/verification.rst,
Mutant survivors. The arguments come from reading the RTL. The sign-off's own
proof left each of them undecided.

Runs
----

All runs were made on 22 December 2026 with ``signoff run -j 4 --out DIR
CONFIG --only lock,design,bench,mutants``, each into its own folder outside
``build/``, on a machine shared with other runs (load average 2 at the first
run and 10 to 20 at the later ones). The first run, of ``rake_top``, was made
at 17:01 UTC on the checkout before the change. After the change, the top was
run at 17:22 and again at 17:44 on the final testbench, whose comments had
changed in between. ``rake_branch`` was run at 17:35, because its bench
builds the same testbench file. That run read the testbench before the last
comment edit, which changed no statement.

Before
------

The check lines and notes below are as printed, and the lines that start with
``all:`` and ``control:`` are the items of the run's ``report.json``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 306 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 25 (all): rtl/estimate_store.sv:313: bit 8 of the value after 'end else if (restart) begin' inverted, in the logic of u_branch0.u_estimates.dll_late_q (Yosys's $mux, pin Y, bit 8 of 16)
   note: survivor 26 (all): rtl/estimate_store.sv:47: u_branch1.u_estimates.clear_done stuck at 0
   note: survivor 93 (control): rtl/lane_combiner.sv:79: u_branch2.u_combiner.psum_strobe stuck at 1 as the condition of 'if (psum_strobe) begin', in the logic of u_branch2.u_combiner.psum_q
   note: survivor 95 (control): rtl/cell_sync.sv:10: u_ring_bridge.u_core_up_sync.q is never reset
   note: survivor 104 (control): rtl/estimate_store.sv:175: u_branch0.u_estimates.issued_readback is never reset
   note: survivor 105 (control): rtl/despreader.sv:90: u_despreader.acc_done is never reset
   note: survivor 109 (control): rtl/lane_combiner.sv:79: u_branch3.u_combiner.psum_strobe stuck at 1 as the condition of 'if (psum_strobe) begin', in the logic of u_branch3.u_combiner.psum_q

Change
------

The testbench has a new run, ``+test=reset_pulse +case=tests/cases/core_reset``
(doc/verification.rst, Runs). With ``test_mode`` high the reset pin drives the
core domain directly, so a pulse of a quarter cycle after a falling edge of
``clk_core`` resets the core without a rising edge inside it. The run places
it in the cycle before the FIFO write edge of symbol 75 of segment 0 and
requires that no symbol leaves before the first symbol of segment 1. The
unmutated RTL passes it. With mutant 105 the flop keeps its 1 through the
pulse, the FIFO takes a zero symbol at the write edge, and the run fails:

.. code-block:: text

   ERROR cycle 8348: 1 symbols left between the reset pulse and the first symbol of segment 1
   ERROR cycle 8348: segment 1 symbol 1 (block 4): 0000, expected 0101

The run was first registered in ``signoff/rake_top.toml`` as an extra bench
with the same testbench (``rake_tb``, ``tb/rake_tb.sv``), and takes about
0.1 s of CPU time. A release counts the design's own runs alone, so it was
then moved into the design's runs (``designs/rake_top.json``); the runs
below were made with the extra bench.

After
-----

.. code-block:: text

   PASS  bench        14 of 14 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 568 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
   note: all: 93.3% by the design's own bench alone, which is what binds at a release
   note: control: 75.0% by the design's own bench alone, which is what binds at a release

The other six survivors are those listed before, and ``mutants/mutants.csv``
gives 105 as caught by ``rake_tb.test=reset_pulse,case=core_reset``. The run
at 17:22 gave the same figures and survivors (mutants in 579 s).

.. list-table::
   :header-rows: 1

   * - level, draw
     - before
     - after
   * - ``rake_top``, all
     - 28 of 30
     - 28 of 30
   * - ``rake_top``, control logic
     - 15 of 20
     - 16 of 20
   * - ``rake_top``, control logic, own runs alone
     - 15 of 20
     - 15 of 20
   * - ``rake_branch``, all
     - 28 of 30
     - 28 of 30 (1 proved equivalent)
   * - ``rake_branch``, control logic
     - 19 of 20
     - 19 of 20 (1 equivalent, 1 set aside)

The ``rake_branch`` figures before are those of doc/verification.rst. Its
survivors after are 12, 16 and 108, the three argued there.

What is left
------------

* Survivors 25, 26, 93, 95, 104 and 109 stay, with their arguments in
  doc/verification.rst. Mutants 26 and 95 do show at a port, but only in
  timing that the specification leaves free. With 26 a readback that waits
  behind the restart's clearing is answered up to eight cycles later. With 95,
  after a ring reset pulse in test mode that overlaps a core reset, one frame
  is accepted where the unmutated design answers busy. A check of either
  would rest on the RTL's own timing, so none is made.
* The extra bench counts for the mutants check and, by the sign-off's help,
  for coverage. The bench check lists the design's own ten runs, and a release counts those alone, where mutant
  105 still survives (15 of 20 in control logic, above the bar of 14).
* The bench check took 118 s against 23 s, most of it in the Verilator build
  under the higher load. The mutants check now builds the mutated design
  twice, once for each bench, and took 568 s against 306 s.
* The sign-off's gate-level check runs the design's own runs alone as well
  (``signoff run -j 4 --only gatesim`` at 17:57, 20 of 20 items passed). The
  reset_pulse run was started by hand on the two netlist builds that this
  check had made, from the same four starts (``+verilator+rand+reset+2``
  with seeds 1 to 3, and all ones), and passed in all eight. The netlists
  were ``build/rake_top/synth.v`` and the netlist that the check wrote from
  ``build/rake_top/final.odb`` as it stood then, a build of the working
  checkout and not of a release.
* Coverage was not run.
