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

![rake_branch placed](doc/images/rake_branch.png)

The partition after placement (`make place-rake_branch`): the two ping-pong
SRAMs along the north edge, the estimate SRAM turned in the north-west corner,
the ports on the south edge at the east end.

## Targets

Figures come from the runs named; the runs are listed in [runs/](runs/).
The design is **not signed off**: the levels are placed, not yet routed.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, slow corner with aging and OCV | 7.5 ns | +0.313 ns worst setup (partition), +0.813 ns (top), placed, ideal clocks | runs/place_first.rst |
| trial timing at placement | no worse than -0.375 ns | met at both levels | runs/place_first.rst |
| throughput | 4 cycles a chip | 4.0 cycles a chip | testbench run workload |
| branch-buffer read to despreader input | 13 cycles | 11 cycles (first symbol 1041 edges after its newest sample, bound 1043) | testbench run latency |
| cells per branch | about 17,000 | 23,004 after synthesis at 12 taps (buffers and ties aside) | runs/synth_first.rst |
| partition utilization | 52% | 51.8% planned, 47.0% placed | runs/place_first.rst |
| max transition | 0.9 ns data, 0.45 ns clock | set by the grade set-up; not yet measured | |
| clock trunks | Metal4 and above, double width and spacing | not built yet | |
| skew, insertion | 0.7 ns, 5.1 ns | not built yet | |
| idle power | 15% of full load | not measured yet | |
| static IR drop | 3% per rail (1.5% a level) | not measured yet | |

The testbench passes all ten runs at both levels, and the mutants check
catches 28 of 30 drawn over all modules (bar 26) and 16 of 20 in control
logic (bar 14) at the top, and passes at the partition.

## What is open

Clock trees, routing, GDS, the hand-off views and a full sign-off run of each
level are the next stage, with the project's own scripts for scan shift,
four-state reset, flat timing, clock trunks, skew, insertion and idle power.
The cell count per branch stays above the plan's estimate at every accepted
`TAPS`; the smallest, 12, is used.

## Tools

The project needs the `signoff` command (the sign-off: only SIGNOFF PASS is
signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy, with the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow's platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

The test command, which CI runs on every landing:

    make check

It runs the model's self-checks, `signoff run --only lock,design,bench,mutants`
for both levels, synthesis and placement of `rake_branch` (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on both levels, and the
floorplan check with its deliberate failure.

Other targets:

| target | does |
| --- | --- |
| `make synth` | synthesizes both levels into `build/<level>/synth.v` |
| `make place-rake_branch`, `make place-rake_top` | floorplan, scan replacement, grid and placement |
| `make abstract-rake_branch` | the partition's LEF and timing views for the top |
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
