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

The top after routing (picture by `make images-final` on the release 1.2 build): the four partitions
in a 2x2 array, the spine of the top's own cells between the rows, and the
plain channel between the columns through which the ring and scan ports
enter. The partition alone is in doc/images/rake_branch.png.

## Release 1.3, not signed off

The flow of release 1.3 (commit 0e185ff and its records) adds antenna data
to both abstracts and to the partition abstract that the top is built
against, fixes each input port's diode under its pin (diode rows at the
ends of the top's channel for the ring and scan ports), puts a diode beside
every SRAM input and beside every gate that a partition output drives,
places spare cells (about 1% of each level, `spare_*`), and adds two own
checks, `make diode-joins` and `make antenna-strict`
(runs/release_1_3.rst). It is not yet a release. Two clean-clone builds
of it ran `make signoff`: 7761f37, and 0e185ff, which adds the fill of the
diode rows that the first build's DRC asked for.

| item | 7761f37 | 0e185ff |
| --- | --- | --- |
| sign-off, `rake_branch` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| sign-off, `rake_top` | FAIL: DRC (NW.b, 12 markers between the diode rows) and record | FAIL: slew (19 pins on one net, 2.412 ns; the ECO passes did not settle) and record (804 excepted endpoints against 806, wire length 4.6% over) |
| skew over both levels | 0.744 ns, FAIL (limit 0.7 ns) | 0.753 ns, FAIL |
| diode joins | 44 of 50 partition, 91 of 95 top inputs, FAIL | 44 of 50 partition, 91 of 95 top inputs, FAIL |
| strict antenna reading | FAIL: `A_ADDR[5]` of every partition's estimate SRAM at 246.1 (allowance 220), three gates between 200 and 220 (below) | not finished when this was written; the partition database is byte-equal to that of 7761f37 |
| other own checks | PASS (scan shift, four-state reset, flat timing, trunks, utilization 53.1%, read latency 11 cycles, idle power 2.2%) | PASS (the same, flat timing setup +0.125 ns) |
| placed cells | 31,479 a partition, 14,202 at the top, 140,118 in all with 12 SRAM macros (`make cell-count`) | the same (the partition database is byte-equal) |

Gates between 200 and 220 in the strict reading of the top GDS of 7761f37:
`branch_i[10]_reg/D` on `net3237` (200.8, Metal3), `place3647/A` on
`ring_reset_n` (200.1, Metal3) and `_32556_/B` on `net5539` in every
partition (200.0, Metal3), each a long Metal3 run into a gate whose driver
joins it higher up.

Release 1.2 below stays the signed-off release and builds from its own
commit.

## Release 1.2

Release 1.2 is commit 4bcc941: the flow of commit ab654a4 with records,
documents and an edit of a refusal case, none of them an input of any stage.
`make signoff` ran in two clean checkouts of 4bcc941 side by side, each
with an empty `build/`, and in a clean checkout of ab654a4 before them
(runs/release_1_2.rst). The figures below come from those builds, which
gave the same sign-off figures and own checks' lines in every digit; the
two builds of 4bcc941 gave byte-equal databases, DEF and netlists at every
stage of both levels.

**Both levels are signed off**: `make signoff` from a clean checkout of
4bcc941 gives SIGNOFF PASS for `rake_branch` (29 checks passed) and for
`rake_top` (30), and every own check passes, the top's clock trunks among
them (7 of 7 nets) and the skew over both levels (0.699 ns against
0.7 ns). The record (runs/signoff.csv) was renewed from the build of
ab654a4 with `signoff run --record`, where the top had failed on the record
item alone (806 endpoints under timing exceptions against 804 recorded
before, one antenna diode on the buffered reset port's net counted as an
endpoint). `signoff run --release` passed at both levels in the checkout of
ab654a4, and `make handoff` passed there; the same runs on a checkout of
4bcc941 passed too (runs/release_1_2.rst). signoff/pending is empty.

Release 1.2 follows release 1.1 (commit c77e1ce, runs/release_1_1.rst) with
these flow changes, each at the cause of a finding of an earlier build
(runs/release_1_2.rst; doc/design_review.rst, C7 to C11): the trunk nets are
taken in name order; each port diode goes back on its port's net after every
repair; the ECO passes read the scan port buffers' nets; every timing
session of the flow and of the own checks reads each corner's parasitics
with the capacitance scaled as the sign-off scales it (1.12 slow, 0.88
fast); the ECO passes go on until one changes nothing, and a pass changes
nothing once its input meets every limit with a small margin; the top's
trunk nets are routed alone and held through the rest of routing.

## Targets

Measured on the release 1.2 build (runs/release_1_2.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | setup +0.215 ns, hold +0.052 ns (partition); +0.100 ns, +0.069 ns (top, partitions by their views) | sign-off runs |
| flat timing across the hierarchy | no negative slack | setup +0.100 ns, hold +0.083 ns slow; hold +0.052 ns fast | `make flat-timing` |
| max transition | 0.9 ns data, 0.45 ns clock | met at both levels; top worst 0.868 ns (`wire4920/A`), partition 0.547 ns at an SRAM input against its own 0.595 ns | sign-off runs (electrical) |
| clock trunks | Metal4 and above, double width and spacing | met at both levels: partition 1 of 1 net, top 7 of 7 | `make clock-trunks-rake_branch clock-trunks-rake_top` |
| insertion delay | 5.1 ns | 3.595 ns (fast corner 1.511 ns) | `make clock-latency` |
| skew over all registers | 0.7 ns | 0.699 ns (fast corner 0.263 ns) | `make clock-latency` |
| idle power | 15% of full load, slow corner | 2.1% (5.012 mW against 237.325 mW in standard cells, slow corner; 2.1% typical) | `make idle-power` |
| branch-buffer read to despreader input | 13 cycles | 11 cycles | `make read-latency`; testbench run latency (1041 edges) |
| throughput | 4 cycles a chip | 4.0 | testbench run workload |
| static IR drop | 1.5% a level, 3% together | 0.11%/0.12% partition, 0.18%/0.20% top (VDD/VSS) | sign-off runs (ir) |
| partition utilization | 52% | 52.5% after routing | `make utilization` |
| die area | 1,290,000 um2 partition, 5,820,000 um2 top | 1,286,464 um2 and 5,803,224 um2 | sign-off runs (goals) |
| cells per branch | about 17,000 | 23,047 after synthesis (buffers and ties aside), 26,972 counted by sign-off; 31,479 placed in the build of 7761f37, 140,118 over both levels with 12 SRAM macros | runs/synth_first.rst, sign-off runs, `make cell-count` (runs/release_1_3.rst) |

## What is open

* The skew over both levels: 0.699 ns in release 1.2, 0.744 ns with the
  changes of 1.3 (limit 0.7 ns). A partition tree with half the levels gave
  0.661 ns in one build and 0.748 ns in another, and a planned delay on
  early top leaves chosen at the tree stage 0.745 ns (runs/release_1_3.rst).
  The pair parts at the port, the derates give about 0.45 ns of it, and a
  partition register (`held_sum_q[3]_reg`) and one of the top's two trees
  stand about 0.05 to 0.1 ns apart from the rest in every build. A fix
  needs a delay measured on the routed trees, at both levels.
* Port diodes under their pins: the router still joins 6 of the
  partition's 50 and 4 of the top's 95 input port diodes through the layer
  above the pin (`make diode-joins`), among them the partition's clock
  port, whose trunk diode joins on Metal5.
* The strict antenna reading still finds one SRAM input of each partition
  (`A_ADDR[5]`, 246.1) over the allowance of 220, with its diode beside the
  pin; why the diode did not protect it was not read.
* The partition abstract states each output's driver diffusion at every
  layer, since the installed OpenROAD reads the largest figure of a macro
  pin whatever its layer (doc/integration.rst, Antenna data); the top puts
  a diode beside each gate that a partition output drives for that reason.
* A trunk net lost its wire in an ECO pass of a trial before it was held,
  for a reason not found (FLW-0057); the flow then routes it with the rest.
  It did not happen in the release build.
* The top's setup slack at sign-off (+0.100 ns) is smaller than in release
  1.1 (+0.227 ns); the routed top before its ECO passes read -0.635 ns,
  which the passes repaired.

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
another folder. On the release 1.2 build, `make handoff` took the reports
of the `--release` runs that way, wrote both levels' views, and its view
check passed at both levels (runs/release_1_2.rst).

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
