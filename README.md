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

The top after routing (picture by `make images-final` on the build of release 1.6): the four partitions
in a 2x2 array, the spine of the top's own cells between the rows, and the
plain channel between the columns through which the ring and scan ports
enter. The partition alone is in doc/images/rake_branch.png.

## Release 1.6

Release 1.6 is the commit that carries this README. Its layout was built in
a clone in /work (runs/release_1_6.rst, Build of release 1.6): the
partition by the back end of 3cbf660 from its tree stage on, with synthesis
and floorplan taken from an earlier build whose inputs to those stages are
the same, and the top from its floorplan on at 7f61197 and from its tree
stage on at 87d84f9, the last change to its stage inputs. Every stage input
of both levels is unchanged since. Its sign-off runs read that build in the
same checkout, beside the lock: `signoff run --release` for both levels,
and `make handoff` with both levels' release reports (runs/release_1_6.rst,
Release runs). The record is that of release 1.4, which both levels
passed.

**Both levels are signed off by the sign-off command and by every own
check that the requirements ask for.** `signoff run --release` gives SIGNOFF PASS
for `rake_branch` (30 checks passed) and for `rake_top` (31 checks
passed), the lock and the record among them, and every own check that the
requirements ask for passes on the same build: scan shift through all 4
partition and 20 top chains, the four-state reset simulation, flat timing
across the hierarchy in both modes, both levels' clock trunks (1 of 1 and
7 of 7 nets), insertion delay (3.657 ns) and skew over all registers
(0.685 ns against 0.7 ns), utilization, read latency and idle power.
`make handoff` on the same build with both levels' release reports passed
its views check at both levels and wrote the manifest. `make own-checks`
still ends with FAIL, on two of the project's own antenna probes, which go
beyond the requirements and the sign-off's antenna check (both stand in
signoff/pending and under What is open): the strict antenna reading (`make
antenna-strict`), which counts each driver and diode only from the metal
that joins it, finds one gate above the ratio of 200 in the partition,
`u_estimates.u_est.u_macro/A_ADDR[5]` at 222.5 from Metal3, where release
1.5 found none; and the diode-join probe finds 4 of the partition's 50 and
2 of the top's 95 input port diodes joined from a layer above the pin (3
and 3 in release 1.4).

Release 1.6 changes the tree stage and the top's ports against release 1.5
(commit 6edbf42, runs/release_1_5.rst; doc/design_review.rst, C12, C14 and
C21):

* The tree stage of both levels estimates clock wires with the values of
  Metal4, the lowest clock layer, in place of the platform's clock wire
  values, which have four times its resistance and put the top's trees
  0.37 ns late against their extraction in release 1.5.
* The top's free register tree hangs on the trunk at the root gate, in
  place of the tree builder's chain of delay buffers from the port, so that
  its registers share the trunk with the partitions'. Each of the top's
  register trees is brought level with the partitions' registers by
  buffers ahead of its root, measured one at a time (FLW-0110), in place of
  the fixed planned delay of one buffer.
* `ring_clk` drives a `sg13g2_buf_16` beside its pin, and each input of
  the top whose first cell stands over 300 um from its pin (the ring and
  scan inputs) a `sg13g2_buf_4` there, so that the SDC's port driver sees
  a short net in both the flat netlist and the Liberty view. The top's
  channel has twelve diode rows at each end to hold them. `clk_core`, a
  trunk pin, drives its trunk directly, as before.

Both levels were laid out again. The partition's sign-off setup slack is
+0.201 ns (+0.155 ns in release 1.5) and its hold slack +0.064 ns (+0.064);
the top's are +0.115 ns (+0.161) and +0.070 ns (+0.081).

## Targets

Measured on the build of release 1.6 (runs/release_1_6.rst), whose layout
is that of the release.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | setup +0.201 ns, hold +0.064 ns (partition); +0.115 ns, +0.070 ns (top, partitions by their views) | sign-off runs |
| flat timing across the hierarchy | no negative slack | setup +0.115 ns, hold +0.184 ns slow; hold +0.064 ns fast | `make flat-timing` |
| max transition | 0.9 ns data, 0.45 ns clock | met at both levels; top worst 0.861 ns (`_14284_/A0`), partition 0.569 ns at an SRAM input against its own 0.595 ns | sign-off runs (electrical) |
| clock trunks | Metal4 and above, double width and spacing | met at both levels: partition 1 of 1 net, top 7 of 7 | `make clock-trunks-rake_branch clock-trunks-rake_top` |
| insertion delay | 5.1 ns | 3.657 ns (fast corner 1.548 ns) | `make clock-latency` |
| skew over all registers | 0.7 ns | 0.685 ns (fast corner 0.263 ns) | `make clock-latency` |
| idle power | 15% of full load, slow corner | 2.1% (4.892 mW against 237.639 mW in standard cells, slow corner; 2.1% typical) | `make idle-power` |
| branch-buffer read to despreader input | 13 cycles | 11 cycles | `make read-latency`; testbench run latency (1041 edges) |
| throughput | 4 cycles a chip | 4.0 | testbench run workload |
| static IR drop | 1.5% a level, 3% together | 0.11%/0.12% partition, 0.15%/0.16% top (VDD/VSS) | sign-off runs (ir) |
| partition utilization | 52% | 53.2% after routing | `make utilization` |
| die area | 1,290,000 um2 partition, 5,820,000 um2 top | 1,286,464 um2 and 5,803,224 um2 | sign-off runs (goals) |
| cells per branch | about 17,000 | 23,197 after synthesis (buffers and ties aside), 31,592 placed; 14,315 placed at the top, 140,683 over both levels with 12 SRAM macros | synthesis log, sign-off runs, `make cell-count` |

## What is open

* The strict antenna reading finds the estimate SRAM's `A_ADDR[5]` at
  222.5 from Metal3 in the partition (every copy at the top), over the
  ratio of 200 and the allowance of 220; the sign-off's antenna check
  passes. The partition was laid out again in release 1.6 for the tree
  stage's new clock wire values, and its routing changed; the same pin
  read 246.1 in release 1.3, releases 1.4 and 1.5 found none, and the
  cause has not been read. No attempt was made on this build.
* The diode-join probe (`make diode-joins`) finds 4 of the partition's 50
  and 2 of the top's 95 input port diodes joined from a layer above the
  pin, against 3 and 3 in release 1.4, so `make own-checks` ends with FAIL
  on it. The partition's four are `clk_core`'s trunk diode (Metal5) and
  `ctl_ref_tap[0]`, `ctl_ref_tap[2]` and `ctl_ref_tap[3]` (Metal3 and
  Metal4); the detailed router reaches these diodes' anodes from the pin
  over the next layer. Three attempts missed it (signoff/pending), the
  last one, a pin drawn over its diode with a via onto it, because the
  drawn pins broke LVS, DRC and extraction (runs/release_1_6.rst). The
  strict antenna reading finds none of these pins' gates above 200, and
  the sign-off's antenna check passes.
* The skew over both levels is 0.685 ns against 0.7 ns, set by two of the
  top's registers: `est_addr[5]_reg` (late, 3.657 ns) and
  `u_dll_controller.update_scaled[11]_reg` (early, 2.909 ns). The trials of
  release 1.6 read 0.594 to 0.605 ns with the first balance buffer of the
  free tree beside the tree's root; a change to the top's trees must be
  checked against the limit again.
* The partition's inputs take no buffer beside the pin: four of them
  (`ctl_weight_shift[1]`, `ctl_weight_shift[2]`, `est_addr[7]`,
  `smp_first`) reach their first cell 455 to 645 um from the pin, and the
  views check reads up to 21.5 ps more hold slack from the partition's
  view than flat there with the SDC's drivers (limit 50 ps). `clk_core`
  at the top drives its trunk without a port buffer, so the ports that it
  clocks read up to 33.3 ps more slack from the top's view than flat with
  the SDC's drivers (limit 50 ps): a buffer there broke the trunk rule.
* 29 of the 539 gates that partition outputs drive at the top have their
  diode over 20 um from the gate's input pin, the farthest 49.9 um
  (`_14191_`), where legalization finds no nearer free site (FLW-0029 in the
  top's logs). The strict antenna reading finds none of those gates above
  200.
* The partition abstract states each output's driver diffusion at every
  layer, since the installed OpenROAD reads the largest figure of a macro
  pin whatever its layer (doc/integration.rst, Antenna data); the top puts
  a diode beside each gate that a partition output drives for that reason.
* The top's setup slack at sign-off is +0.115 ns and its hold slack
  +0.070 ns at the slow corner; the partition's are +0.201 ns and
  +0.064 ns. The top's worst data transition is 0.861 ns against 0.9 ns,
  at `_14284_/A0`.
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
another folder. On the build of release 1.6, `make handoff` took both
levels' `--release` reports and the own checks' log that way, its views
check passed both levels, and it wrote the manifest
(runs/release_1_6.rst, Release runs).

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
