include = "signoff/rake_branch.limits.toml"
design = "designs/rake_branch.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/rake_branch/synth.v"
odb = "build/rake_branch/final.odb"
gds = "build/rake_branch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rake_branch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_branch_shift.sdc"]

# the gate enable ends at u_branch_gate, whose clock comes about 2.5 ns before the mean
[[timing.port]]
name = ["ctl_enable"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk_core"]
driver = "sg13g2_buf_8"

# every other partition port is register to register across the boundary, 40% inside
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added in the layout flow"

# rst_n is released by the top on clk_core and timed as a synchronous input,
# so the partition has no crossing to list.

# workload power, over the blocks with traffic
[power]
workload = "+test=workload +case=tests/cases/workload_sf8"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
mode = "func"

# partition ports through a core reset that cuts chip 0 of a delayed block
[[extra_bench]]
top = "branch_reset_tb"
files = ["tb/branch_reset_tb.sv"]
plusargs = ["+test=reset_at_first_chip"]
