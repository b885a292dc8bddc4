include = ["signoff/upa.limits.toml", "signoff/upa_design.toml"]

# The kit-library ECO's database, timed with the kit's own standard-cell Liberty (revision
# 0.1.4) at the kit's three corners.
[vars]
results = "build/flow/results/ihp-sg13g2/upa/kitlib"
final = "6_final"
kit_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$kit_lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[frozen]
start = "build/flow/results/ihp-sg13g2/upa/base_eco/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a timing ECO for the kit's Liberty on the released database: sizes and buffers change, every cell of the release stays where it is"
