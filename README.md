# Goulburn-RAKE

Goulburn-RAKE is the quad-diversity rake receiver of a troposcatter modem. It
takes 8-bit complex samples of four diversity branches at two samples per
chip, weights a 12-tap half-chip delay line of each branch with pilot-derived
channel estimates, adds the branches, despreads them and sends 16-bit soft
symbols out on a valid/ready link. It also steers each branch's sampling
phase with a delay-lock loop and carries a register ring. It is built on IHP
SG13G2 at 133.33 MHz for a 20-year aged grade, in two levels: `rake_branch`,
a hardened partition with three 256x32 SRAMs, placed four times, and
`rake_top`.

![rake_top routed](doc/images/rake_top.png)

The top after routing (picture by `make images-final` on the build of release 1.5): the four partitions
in a 2x2 array, the spine of the top's own cells between the rows, and the
plain channel between the columns through which the ring and scan ports
enter. The partition alone is in doc/images/rake_branch.png.

## Release 1.5

Release 1.5 is the commit that carries this README. Its layout was built by
`make signoff` in a clone of the stage inputs of 0c68cbb
(runs/release_1_5.rst), with synthesis and the partition's floorplan taken
from an earlier build whose inputs to those stages are the same, and every
stage input of that build is unchanged since. Its sign-off runs read that
build in a checkout beside the lock: `signoff run --release` for both
levels at 0c68cbb, and `make handoff` with both levels' release reports
(runs/release_1_5.rst, Release runs). The record is that of release 1.4,
which both levels passed.

**Both levels are signed off.** `signoff run --release` gives SIGNOFF PASS
for `rake_branch` (30 checks passed) and for `rake_top` (31 checks passed),
the lock and the record among them. `make handoff` on the same build with
both levels' release reports wrote both levels' views, and its views check
passed the partition but failed the top: with the SDC's port drivers, five
checks of the `ring_clk` ports (`ring_in`, `ring_out`, `scan_out[19]`) read
50.6 to 63.7 ps more slack from the top's slow Liberty view than flat,
against the 50 ps that the check allows, so the hand-off's manifest was not
written (signoff/pending). The `ring_clk` root buffer stands about
1,500 um (x plus y) from its port in this build; with port drivers the view
gives the port one capacitance, where flat the driver sees the wire through
its resistance (scripts/handoff_timing.py). Where it stood in release 1.4
was not read.
The strict antenna reading (`make antenna-strict`), which counts each
driver and diode only from the metal that joins it, finds no gate above the
ratio of 200 in either level's GDS. The own checks of scan shift through all
4 partition and 20 top chains, the four-state reset simulation, flat timing
across the hierarchy in both modes, both levels' clock trunks (1 of 1 and
7 of 7 nets), insertion delay, utilization, read latency and idle power
pass on the same build. Two own checks fail, and both stand in
signoff/pending, so `make own-checks` ends with FAIL: the skew over all
registers of both levels is 0.714 ns against 0.7 ns, and the diode-join
probe (`make diode-joins`) finds 3 of the partition's 50 and 6 of the top's
95 input port diodes joined from a layer above the pin.

Release 1.5 changes the flow's antenna diodes against release 1.4 (commit
d31da03, runs/release_1_4.rst; doc/design_review.rst, C19 and C20):

* After each repair and its legalization (placement, tree, global route,
  ECO passes), every gate that a partition output drives at the top gets a
  diode of its own at its legal place, and the flow stops where one has
  none (FLW-0079; `make sink-diodes-refuses` shows it refusing).
* Each partition input at the top but the clock gets a diode fixed in the
  free row site nearest to its pin (196), and each SRAM clock pin gets one
  once the tree is built (6 a partition); the other SRAM inputs and every
  input port had theirs already.
* Each repairing ECO pass writes back a trunk net's routed paths where the
  incremental global routing took up its wire (FLW-0100).

Both levels were laid out again. The partition's sign-off setup slack is
+0.155 ns (+0.217 ns in release 1.4) and its hold slack +0.064 ns (+0.075);
the top's are +0.161 ns (+0.115) and +0.081 ns (+0.079).

## Targets

Measured on the build of the stage inputs of 0c68cbb (runs/release_1_5.rst),
whose layout is that of the release.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | setup +0.155 ns, hold +0.064 ns (partition); +0.161 ns, +0.081 ns (top, partitions by their views) | sign-off runs |
| flat timing across the hierarchy | no negative slack | setup +0.155 ns, hold +0.109 ns slow; hold +0.064 ns fast | `make flat-timing` |
| max transition | 0.9 ns data, 0.45 ns clock | met at both levels; top worst 0.846 ns (`input17/A`), partition 0.560 ns at an SRAM input against its own 0.595 ns | sign-off runs (electrical) |
| clock trunks | Metal4 and above, double width and spacing | met at both levels: partition 1 of 1 net, top 7 of 7 | `make clock-trunks-rake_branch clock-trunks-rake_top` |
| insertion delay | 5.1 ns | 3.530 ns (fast corner 1.475 ns) | `make clock-latency` |
| skew over all registers | 0.7 ns | **missed**: 0.714 ns (fast corner 0.264 ns) | `make clock-latency` |
| idle power | 15% of full load, slow corner | 2.1% (4.957 mW against 237.702 mW in standard cells, slow corner; 2.1% typical) | `make idle-power` |
| branch-buffer read to despreader input | 13 cycles | 11 cycles | `make read-latency`; testbench run latency (1041 edges) |
| throughput | 4 cycles a chip | 4.0 | testbench run workload |
| static IR drop | 1.5% a level, 3% together | 0.11%/0.12% partition, 0.17%/0.15% top (VDD/VSS) | sign-off runs (ir) |
| partition utilization | 52% | 53.2% after routing | `make utilization` |
| die area | 1,290,000 um2 partition, 5,820,000 um2 top | 1,286,464 um2 and 5,803,224 um2 | sign-off runs (goals) |
| cells per branch | about 17,000 | 23,197 after synthesis (buffers and ties aside), 31,594 placed; 14,334 placed at the top, 140,710 over both levels with 12 SRAM macros | synthesis log, sign-off runs, `make cell-count` |

## What is open

* The skew over both levels is 0.714 ns against 0.7 ns at the slow corner
  with derates, between `u_branch3/u_estimates.g_lane[2].sum_i[39]_reg`
  (late, 3.530 ns) and the top's `u_symbol_fifo.storage[99]_reg` (early,
  2.816 ns); release 1.4 had 0.659 ns. Both levels were laid out again with
  the new diodes; which change moved these two arrivals was not read
  (signoff/pending).
* The hand-off views check fails at the top: five `ring_clk` port checks
  read 50.6 to 63.7 ps more slack from the slow Liberty view than flat with
  the SDC's drivers, against 50 ps allowed, and `make handoff` stops before
  its manifest (signoff/pending).
* The diode-join probe: 3 of 50 partition and 6 of 95 top input port
  diodes are joined from a layer above the pin (signoff/pending); the
  strict antenna reading finds no gate above 200 at either level.
* 29 of the 539 gates that partition outputs drive at the top have their
  diode over 20 um from the gate's input pin, the farthest 108 um
  (`_14430_`), in the crowded middle of the spine where legalization finds
  no nearer free site (FLW-0029 in the top's logs). The strict antenna reading
  finds no gate above 200 with them.
* The partition abstract states each output's driver diffusion at every
  layer, since the installed OpenROAD reads the largest figure of a macro
  pin whatever its layer (doc/integration.rst, Antenna data); the top puts
  a diode beside each gate that a partition output drives for that reason.
* The top's setup slack at sign-off is +0.161 ns and its hold slack
  +0.081 ns at the slow corner; the partition's are +0.155 ns and
  +0.064 ns. The top's worst data transition is 0.846 ns against 0.9 ns,
  at the buffer of `scan_in[7]` (`input17/A`).
* The bench sweeps each configuration write over a few moments only (ten a
  symbol, six a chip pattern, seven a schedule direction), and does not
  write `weight_shift`, the seeds or `SPREAD` while a block plays.

## Hand-off

`make handoff` builds, from the final databases, the views that the modem top
needs for `rake_top` and `rake_branch` into `build/handoff/<level>/`: GDS,
LEF abstract, netlists with and without supply pins, Liberty at the slow,
typical and fast corners (one session each), SPEF, SDC for the `func` and
`shift` modes with the clock latency figures written in, the sign-off
reports and the own checks' lines, and a manifest that names each file, its
corner or mode and the commit. The setup and hold arcs of each Liberty view
hold the grade's derates of its corner (aged at the slow and typical
corners, unaged at the fast one), and its delay arcs hold none, so the modem
top derates them as its own cells. Its clock-to-output arcs hold the latest
path to each output, and an early view beside it holds the earliest, for
early analysis. `make handoff-check` compares the ports
of the LEF, the Liberty views and the netlists and the LEF size against the
GDS outline, and times each Liberty view as a macro against the flat netlist
with its SPEF. doc/integration.rst is written for the engineer who places
`rake_top`, and doc/grade.rst gives the grade set-up's limits. The sign-off
reports come from `build/signoff/<level>/` unless `SIGNOFF_DIR` names
another folder. On the build of release 1.5, `make handoff` took both
levels' `--release` reports that way and wrote both levels' views; its
view check passed the partition and failed the top at the `ring_clk`
ports (runs/release_1_5.rst; signoff/pending).

## RTL freeze

The RTL was frozen after the second pass. Three changes were made since,
each for a failing check: the root gate and the partition gates are held
open while the core reset is asserted (gate-level simulation of the top from
random starts never reset the partitions), the weight interpolator's hazard
assertions are qualified by the reset (they judged random start values at
the edge that applies the reset), and each setting that a formula uses at
more than one moment is taken once with the data that it applies to, so
that a ring write while a block plays gives every symbol, partial sum and
phase step the old or the new value (`sym_shift` in the despreader,
`sum_shift` in the lane combiner, the reference tap in the branch control
and the loop settings in the delay-lock loop). The synthesized partition is
unchanged by the second. Both levels were laid out again after the third.

## Tools

The project needs the `signoff` command (the sign-off: only SIGNOFF PASS is
signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy, with the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow's platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

The test command, which CI runs on every landing:

    make check

It runs the model's self-checks,
`signoff run --only lock,design,bench,mutants,coverage` for both levels, synthesis and placement of `rake_branch` (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on both levels, and the
floorplan check with its deliberate failure.

Other targets:

| target | does |
| --- | --- |
| `make synth` | synthesizes both levels into `build/<level>/synth.v` |
| `make place-rake_branch`, `make place-rake_top` | floorplan, scan replacement, grid and placement |
| `make abstract-rake_branch` | the partition's LEF and timing views from the placed partition |
| `make final-rake_branch`, `make views-rake_branch`, `make final-rake_top` | clock tree, routing, ECO (`make eco-<level>`), GDS and hand-off views |
| `make images-final` | pictures of the routed levels into doc/images |
| `make own-checks` | the project's own checks (scan shift, four-state reset, flat timing, trunks, insertion and skew, utilization, read latency, idle power, port diode joins, strict antenna reading of both GDS) |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks (the partition's sign-off beside the top's layout, the own checks beside the top's sign-off) |
| `make handoff` | the hand-off views of both levels into `build/handoff`, checked against each other (`make handoff-check`) |
| `make own-checks-refuse`, `make handoff-check-refuses` | each own check on its bad input from tests/cases, which it must fail (`make handoff-timing-refuses`, the views check's timing alone, needs no build) |
| `make grade` | prints what the grade set-up derives from the kit |
| `make cases` | regenerates the test vectors from the reference model |
| `make images` | pictures of the placed levels |

Stages are redone when the content of their inputs changes. `build/` holds
every result and can be deleted.

## Contents

| folder | holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rake_pkg.sv` sets `TAPS` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by the model, and bad inputs for the own checks |
| `constraints/` | SDC by mode and level, and the grade set-up `grade.tcl` |
| `flow/` | the Tcl flow library, by stage and level |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan, verification plan, design review |
| `runs/` | the run table and a record of each run that decided something |
