include = ["signoff/upa.limits.toml", "signoff/upa_design.toml"]

# The kit-library ECO's database, timed with the kit's own standard-cell Liberty (revision
# 0.1.4) at the kit's three corners.
[vars]
results = "build/flow/results/ihp-sg13g2/upa/kitlib"
final = "6_final"
kit_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
start_results = "build/flow/results/ihp-sg13g2/upa/base_eco"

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
start = "$start_results/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a timing ECO for the kit's Liberty on the released database: sizes and buffers change, every cell of the release stays where it is"

# The ECO's size, from the paths that the kit's revision leaves below the repair's margins on
# the database of this machine's rebuild: 28 setup endpoints (below 0.1 ns, or below the stage
# boundary floor) and 14 hold endpoints (below 0.05 ns). Each may take two larger cells and one
# new cell, and each changed cell four rerouted nets, its own and the neighbours the router
# moves (runs/kitlib_eco.rst).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 56

[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "nets_rerouted"
max = 392
