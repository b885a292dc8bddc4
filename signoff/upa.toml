include = "signoff/upa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/upa/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/upa/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/upa/base/6_final.gds"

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
