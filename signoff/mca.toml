include = "signoff/mca.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/mca/1_synth.v"
odb = "build/mca/6_final.odb"
gds = "build/mca/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mca_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement by the flow"
