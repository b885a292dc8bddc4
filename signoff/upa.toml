include = "signoff/upa.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/upa/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/upa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upa.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "the flow stitches the scan chains after global placement and adds their ports"
