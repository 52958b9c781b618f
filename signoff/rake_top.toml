include = "signoff/rake_top.limits.toml"
design = "designs/rake_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/rake_top/synth.v"

[[macro]]
name = "rake_branch"
lef = "build/rake_branch/abstract/rake_branch.lef"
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
