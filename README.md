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

The top after routing (picture by `make images-final` on the release 1.1 build): the four partitions
in a 2x2 array, the spine of the top's own cells between the rows, and the
plain channel between the columns through which the ring and scan ports
enter. The partition alone is in doc/images/rake_branch.png.

## Release 1.1

Release 1.1 is commit c77e1ce. Its figures come from `make signoff` run in
a clean checkout of that commit with an empty `build/` and an empty HOME,
followed in the same checkout by `signoff run --record` and
`signoff run --release` at both levels and `make handoff`
(runs/release_1_1.rst). It follows release 1.0 (commit 9907171,
runs/release.rst) with one change to the flow: the top's tree stage puts a
planned delay of one buffer ahead of each of the top's two register trees,
which brings the skew over both levels within its limit. The partition is
byte for byte that of release 1.0. Later commits change the flow (see
"Since release 1.1" below); the latest commit has not yet been built from a
clean checkout.

**Both levels are signed off**: SIGNOFF PASS for `rake_branch` (29 checks
passed) and for `rake_top` (30) from `make signoff`, and again from
`signoff run --release` at both levels. One target that the sign-off does
not measure is still missed, at the top, found by the project's own checks:
the clock trunk rule (4 of 7 top trunk nets). Every other own check passes,
the skew over both levels among them (0.677 ns against 0.7 ns). The open
items are listed below and in signoff/pending.

## Since release 1.1

The flow changed at the causes of the findings of release 1.1
(runs/release_1_2.rst): the trunk nets are taken in name order, each port
diode goes back on its port's net after every repair, the ECO passes read
the scan port buffers' nets (5bbaeac), and every timing session of the flow
and of the own checks reads each corner's parasitics with the capacitance
scaled as the sign-off scales it, 1.12 at the slow corner and 0.88 at the
fast one (960f8ba). Clean-checkout builds of both commits passed sign-off
for `rake_branch` and each failed it for `rake_top` on one item: 5bbaeac on
setup (-0.012 ns, which the flow, timing nominal wires, had seen as
+0.258 ns), 960f8ba on slew (0.927 ns against 0.9 ns on the scan enable's
long net, changed by the last ECO pass and judged by none). Neither is a
release. Later flow changes are tried only in part, on copies of those
builds, and not yet built from a clean checkout: the ECO passes go on
until one changes nothing, and a pass changes nothing once its input meets
every limit with a small margin (f71d3a9, 77fed88); the top's clock trunk
nets are routed alone and then held through the rest of routing (5251b96).
Release 1.1 stays the signed-off release.

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | setup +0.221 ns, hold +0.051 ns (partition); +0.227 ns, +0.083 ns (top, partitions by their views) | sign-off runs |
| flat timing across the hierarchy | no negative slack | setup +0.275 ns, hold +0.104 ns slow; hold +0.060 ns fast | `make flat-timing` |
| max transition | 0.9 ns data, 0.45 ns clock | met at both levels; top worst 0.866 ns (a scan port buffer's input), partition 0.547 ns at an SRAM input against its own 0.595 ns | sign-off runs (electrical) |
| clock trunks | Metal4 and above, double width and spacing | partition met; **top 4 of 7 nets**, Metal2 and Metal3 runs of up to 13.2 um beside the root gate and the tree's buffers | `make clock-trunks-rake_branch clock-trunks-rake_top` |
| insertion delay | 5.1 ns | 3.470 ns (fast corner 1.529 ns) | `make clock-latency` |
| skew over all registers | 0.7 ns | 0.677 ns (fast corner 0.289 ns) | `make clock-latency` |
| idle power | 15% of full load, slow corner | 2.1% (4.875 mW against 234.170 mW in standard cells, slow corner; 2.1% typical) | `make idle-power` |
| branch-buffer read to despreader input | 13 cycles | 11 cycles | `make read-latency`; testbench run latency (1041 edges) |
| throughput | 4 cycles a chip | 4.0 | testbench run workload |
| static IR drop | 1.5% a level, 3% together | 0.11%/0.12% partition, 0.17%/0.16% top (VDD/VSS) | sign-off runs (ir) |
| partition utilization | 52% | 52.5% after routing | `make utilization` |
| die area | 1,290,000 um2 partition, 5,820,000 um2 top | 1,286,500 um2 and 5,803,200 um2 | sign-off runs (goals) |
| cells per branch | about 17,000 | 23,047 after synthesis (buffers and ties aside), 26,972 counted by sign-off | runs/synth_first.rst, sign-off runs |

The own checks of the release 1.1 build read the nominal parasitics at
every corner. Read again as they do now, with the capacitance scaled as in
sign-off (runs/release_1_2.rst), the same build gives flat timing setup
+0.221 ns and hold +0.095 ns at the slow corner and hold +0.051 ns at the
fast one, insertion 3.549 ns and skew 0.692 ns; every one of them still
meets its limit.

## What is open

* The top's clock trunks meet the rule on 4 of 7 nets in release 1.1 (5
  of 7 in the build of 960f8ba). The full router joins the root gate and
  the tree's buffers on Metal2 and Metal3 beside their pins; three
  attempts are recorded in runs/backend_second.rst and runs/closure.rst.
  A fourth, the trunk nets routed alone with Metal2 and Metal3 closed
  outside their pins and then held through the rest of routing, is in the
  flow of the latest commit and was tried on a copy of one build's top
  (runs/release_1_2.rst); it has not been built from a clean checkout.
* The latest commit's flow, with the ECO passes that go on until one
  changes nothing, has not been built from a clean checkout; the build of
  960f8ba failed the top's sign-off on a slew that its last ECO pass made.
* The skew over both levels passes narrowly (0.698 ns against 0.7 ns in the
  build of 960f8ba): each tree, the partitions' included, spans about
  0.7 ns by itself, set by a few sinks that the tree builder hangs nearer
  the root. Planned delays on those sinks are the next step.
* The ECO's log line FLW-0080 still says "nominal extraction" in the
  builds of 960f8ba; its figures are on the scaled extraction (the words
  are corrected in the latest commit).

## Hand-off

`make handoff` builds, from the final databases, the views that the modem top
needs for `rake_top` and `rake_branch` into `build/handoff/<level>/`: GDS,
LEF abstract, netlists with and without supply pins, Liberty at the slow
aged, typical and fast unaged corners (one session each), SPEF, SDC for the
`func` and `shift` modes with the clock latency figures written in, the
sign-off reports and the own checks' lines, and a manifest that names each
file, its corner or mode and the commit. `make handoff-check` compares the
ports of the LEF, the Liberty views and the netlists and the LEF size against
the GDS outline. doc/integration.rst is written for the engineer who places
`rake_top`, and doc/grade.rst gives the grade set-up's limits. On the
release 1.1 build, `make handoff` wrote both levels' views and its view
check passed at both levels (runs/release_1_1.rst).

## RTL freeze

The RTL was frozen after the second pass. Two changes were made since, each
for a failing check: the root gate and the partition gates are held open
while the core reset is asserted (gate-level simulation of the top from
random starts never reset the partitions), and the weight interpolator's
hazard assertions are qualified by the reset (they judged random start
values at the edge that applies the reset). The synthesized partition is
unchanged by the second.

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
| `make own-checks` | the project's own checks (scan shift, four-state reset, flat timing, trunks, insertion and skew, utilization, read latency, idle power) |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks (the partition's sign-off beside the top's layout, the own checks beside the top's sign-off) |
| `make handoff` | the hand-off views of both levels into `build/handoff`, checked against each other (`make handoff-check`) |
| `make own-checks-refuse`, `make handoff-check-refuses` | each own check on its bad input from tests/cases, which it must fail |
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
