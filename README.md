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

The top after routing (picture by `make images-final` on the build of release 1.4): the four partitions
in a 2x2 array, the spine of the top's own cells between the rows, and the
plain channel between the columns through which the ring and scan ports
enter. The partition alone is in doc/images/rake_branch.png.

## Release 1.4

Release 1.4 is the commit that carries this README. Its layout was built by
`make signoff` in a clean clone of the stage inputs of e557a69 (runs/release_1_4.rst), and
every stage input of that build is unchanged since. Its sign-off runs read
that build in a checkout beside the lock: `signoff run --record` for
`rake_top` at e557a69, then `signoff run --release` for both levels at
f89d7f3, which commits the renewed record, and `make handoff` with both
levels' release reports (runs/release_1_4.rst, Release runs).

**Both levels are signed off.** `signoff run --release` gives SIGNOFF PASS
for `rake_branch` (30 checks passed) and for `rake_top` (31 checks passed),
the lock and the record among them. `make handoff` passed on the same
build with both levels' `--release` reports, and its views check passed at
both levels.
Every own check that the requirements ask for passes on the same build:
scan shift through all 4 partition and 20 top chains, the four-state reset
simulation, flat timing across the hierarchy in both modes, both levels'
clock trunks (1 of 1 and 7 of 7 nets), insertion delay and skew,
utilization, read latency and idle power. Two own checks fail, and both
stand in signoff/pending, so `make own-checks` ends with FAIL. The strict
antenna reading (`make antenna-strict`) finds no gate above a ratio of 200
in the partition's GDS, but one at the top: the input of the hold buffer
`hold4502` on the partition output net `psum_q[4]`, at 298.4 from Metal3
(release 1.3 had none). The tree stage's hold repair put the buffer between
the partition pin and the register beside which the flow had placed that
net's diode, so the diode now stands 126 um away on the far side of the
buffer's input. The diode-join probe (`make diode-joins`) finds 3 of the
partition's 50 and 3 of the top's 95 input port diodes joined from the
layer above the pin.

Release 1.4 changes one thing against release 1.3 (commit 161cb10, both
levels signed off, runs/release_1_3.rst): the partition views that the
top's flow and sign-off read now carry the grade's derates of their corner
in their setup and hold arcs, as the hand-off views do, and every stage of
the top is redone when they change. The partition's layout is that of
release 1.3, byte for byte; the top was laid out again against the new
views, and its hold slack at sign-off rose from +0.042 ns to +0.079 ns
(doc/design_review.rst, C18).

Release 1.3 followed release 1.2 (commit 4bcc941, runs/release_1_2.rst)
with these changes (doc/design_review.rst, C12 to C17):

* Each setting that a formula uses at two moments is taken once with the
  data it applies to, so that a ring write while a block plays gives every
  symbol, partial sum and phase step the old or the new value (RTL freeze,
  below).
* Each input port's diode is fixed in the row site under its pin (diode rows
  at the ends of the top's channel for the ring and scan ports), a diode
  stands beside every SRAM input and beside every gate that a partition
  output drives, and both abstracts carry antenna data.
* Spare cells, about 1% of each level (`spare_*`).
* A register that the tree builder hangs one level above the leaves gets a
  buffer of its own for each missing level.
* The ECO passes fill and hold the diode rows again after taking out the
  fill.
* Two own checks, `make diode-joins` and `make antenna-strict`.

## Targets

Measured on the clean-clone build of the stage inputs of e557a69 (runs/release_1_4.rst), whose
layout is that of the release; the partition's figures are those of
release 1.3, whose partition layout it is.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | setup +0.217 ns, hold +0.075 ns (partition); +0.115 ns, +0.079 ns (top, partitions by their views) | sign-off runs |
| flat timing across the hierarchy | no negative slack | setup +0.115 ns, hold +0.165 ns slow; hold +0.075 ns fast | `make flat-timing` |
| max transition | 0.9 ns data, 0.45 ns clock | met at both levels; top worst 0.860 ns (`input4/A`), partition 0.584 ns at an SRAM input against its own 0.595 ns | sign-off runs (electrical) |
| clock trunks | Metal4 and above, double width and spacing | met at both levels: partition 1 of 1 net, top 7 of 7 | `make clock-trunks-rake_branch clock-trunks-rake_top` |
| insertion delay | 5.1 ns | 3.513 ns (fast corner 1.461 ns) | `make clock-latency` |
| skew over all registers | 0.7 ns | 0.659 ns (fast corner 0.220 ns) | `make clock-latency` |
| idle power | 15% of full load, slow corner | 2.1% (4.971 mW against 237.675 mW in standard cells, slow corner; 2.1% typical) | `make idle-power` |
| branch-buffer read to despreader input | 13 cycles | 11 cycles | `make read-latency`; testbench run latency (1041 edges) |
| throughput | 4 cycles a chip | 4.0 | testbench run workload |
| static IR drop | 1.5% a level, 3% together | 0.11%/0.12% partition, 0.16%/0.16% top (VDD/VSS) | sign-off runs (ir) |
| partition utilization | 52% | 53.2% after routing | `make utilization` |
| die area | 1,290,000 um2 partition, 5,820,000 um2 top | 1,286,464 um2 and 5,803,224 um2 | sign-off runs (goals) |
| cells per branch | about 17,000 | 23,197 after synthesis (buffers and ties aside), 31,584 placed; 14,145 placed at the top, 140,481 over both levels with 12 SRAM macros | synthesis log, sign-off runs, `make cell-count` |

## What is open

* The diode-join probe: 3 of 50 partition and 3 of 95 top input port
  diodes are joined from the layer above the pin (signoff/pending).
* The strict antenna reading of the top's GDS finds one gate above 200,
  `hold4502/A` on `psum_q[4]` at 298.4 (signoff/pending); the sign-off's
  antenna check passes. A hold buffer that the top's repair puts on a
  partition output net after placement gets no diode of its own.
* The skew over both levels is 0.659 ns against 0.7 ns, set by the top's
  two register trees (the free tree late, the gated tree early).
* The partition abstract states each output's driver diffusion at every
  layer, since the installed OpenROAD reads the largest figure of a macro
  pin whatever its layer (doc/integration.rst, Antenna data); the top puts
  a diode beside each gate that a partition output drives for that reason.
* A trunk net lost its wire in an ECO pass of a trial before it was held,
  for a reason not found (FLW-0057); the flow then routes it with the rest.
  It did not happen in the release builds.
* The top's setup slack at sign-off is +0.115 ns and its hold slack
  +0.079 ns at the slow corner. The top's worst data transition is
  0.860 ns against 0.9 ns, at the buffer of `scan_in[0]` (`input4/A`).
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
another folder. On the build of release 1.4, `make handoff` took both
levels' `--release` reports that way, wrote both levels' views, and its
view check passed at both levels (runs/release_1_4.rst).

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
