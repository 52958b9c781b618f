include = "signoff/rake_top.limits.toml"
design = "designs/rake_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/rake_top/synth.v"
odb = "build/rake_top/final.odb"
gds = "build/rake_top/final.gds"

[[macro]]
name = "rake_branch"
lef = "build/rake_branch/abstract/rake_branch.lef"
gds = "build/rake_branch/final.gds"
lib = { slow = "build/rake_branch/abstract/rake_branch_slow.lib", typical = "build/rake_branch/abstract/rake_branch_typ.lib", fast = "build/rake_branch/abstract/rake_branch_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rake_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's own scan flops and chains are added in the layout flow"

# clock-domain crossings
# Shift mode holds both reset pins by case analysis and is not searched, so
# the reset entry has no twin for it.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through cell_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_reg", "u_ring_bridge.core_down_seen_reg"]
reason = "bridge request and the ring side's copy of the core-reset flag, each through cell_sync into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge_reg", "u_ring_bridge.core_up_reg"]
reason = "bridge acknowledge and the core-reset flag, each through cell_sync into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["access_address[*]_reg", "access_wdata[*]_reg", "access_write_reg"]
gated_by = ["u_ring_bridge.u_request_sync.q_reg"]
reason = "ring-side holding registers load at the edge that raises the request and hold until the acknowledge returns, so the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring_rdata[*]_reg", "u_ring_bridge.result_error_reg"]
gated_by = ["u_ring_bridge.u_acknowledge_sync.q_reg", "u_ring_bridge.u_core_up_sync.q_reg"]
reason = "core-side read data and error load with the acknowledge and hold until the next request, so the ring reads them only after its synchronized acknowledge or core-reset flag"

# workload power, over the blocks with traffic
[power]
workload = "+test=workload +case=tests/cases/workload_sf8"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
mode = "func"
