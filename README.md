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

![rake_branch routed](doc/images/rake_branch.png)

The partition after routing (`make final-rake_branch`, picture by `make images-final`): the two ping-pong
SRAMs along the north edge, the estimate SRAM turned in the north-west corner,
the ports on the south edge at the east end.

## Targets

Figures come from the runs named, on the final databases of both levels built
by this commit's scripts (commit cca611c onwards; later commits change
records, documents and pending rows only); the runs are recorded in
[runs/](runs/) (runs/backend_second.rst, runs/signoff_second.rst), and the own
checks in doc/verification.rst (Own checks). **`rake_branch` is signed off**
(SIGNOFF PASS). `rake_top` is **not**: its full run is SIGNOFF OPEN (30 passed, gatesim
open on a `tool:` row), and two own checks miss their targets; every miss
stands in signoff/pending.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | setup +0.184 ns, hold +0.068 ns (partition); +0.288 ns, +0.090 ns (top, partitions by their views) | full signoff runs, runs/signoff_second.rst |
| flat timing across the hierarchy | no negative slack | setup +0.254 ns, hold +0.138 ns slow; hold +0.074 ns fast | `make flat-timing` |
| max transition | 0.9 ns data, 0.45 ns clock | met at both levels (electrical) | full signoff runs |
| clock trunks | Metal4 and above, double width and spacing | partition met; **top missed**: 1 of 7 trunk nets clean, `clk_core` 209 um on Metal3 after antenna diodes, short Metal2/3 joins at the root gate, 0.2 um taper into each partition pin | `make clock-trunks-rake_branch clock-trunks-rake_top` |
| insertion delay | 5.1 ns | 3.124 ns | `make clock-latency` |
| skew over all registers | 0.7 ns | **0.755 ns**, partition SRAM clock pins early | `make clock-latency` |
| idle power | 15% of full load | 2.1% (5.72 mW against 273.07 mW, typical corner) | `make idle-power` |
| branch-buffer read to despreader input | 13 cycles | 11 cycles | `make read-latency`; testbench run latency (1041 edges) |
| throughput | 4 cycles a chip | 4.0 | testbench run workload |
| static IR drop | 1.5% a level | passed at both levels | full signoff runs (ir) |
| partition utilization | 52% | 52.0% after routing | `make utilization` |
| cells per branch | about 17,000 | 23,004 after synthesis at 12 taps (buffers and ties aside), 30,527 placed | runs/synth_first.rst, runs/backend_second.rst |

In the second full sign-off runs the testbench passes all ten runs at both
levels, coverage is 99.5% of lines and 98.8% of branches in the partition and
99.0% and 98.5% at the top, and the mutants check catches 28 of 30 drawn over
all modules at both levels.

## What is open

* The trunk rule is met in the partition and missed at the top, where trunk
  nets that take a diode in an antenna round lose their Metal4 guides, pins
  within one routing cell are joined on Metal2 and Metal3, and the router
  narrows the trunk into each partition pin (runs/backend_second.rst).
* The skew is 55 ps over its limit: the partition's SRAM clock pins sit on a
  macro tree of their own, about 0.6 ns ahead of its latest flops.
* The ECO's antenna rounds do not always converge. `make signoff` from a
  clean checkout (runs/signoff_clean.rst) built a top with one net over the
  antenna ratio (`scan_in[7]`, 263.59 against 200) that the working build does
  not have: the builds part at the partition's ECO, whose extraction gave
  0.255 ns for 0.254 ns on the same routed database, so builds at a fixed
  thread count do not repeat exactly from that stage on.
* Gate-level simulation of the top fails from random starts inside the
  partition RTL copies that gatesim runs in the netlist (signoff/pending gives
  the cause, a `tool:` row); every run passes from the all-ones start and the
  partition's own gatesim passes whole. The four-state reset simulation
  (`make reset-x reset-x-synth`, Icarus, RTL and synthesized netlists) stands
  in for the reset behaviour that this leaves unjudged: no control output is
  unknown after reset.

## RTL freeze

The RTL is frozen at the commit that declares it here. No sign-off run or own
check called for an RTL change: timing is met at both levels and flat, and
the misses above are physical. A later RTL change needs a reason from a
report, a review or a failing test.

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
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks |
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
