include = ["signoff/upa.limits.toml", "signoff/upa_design.toml"]

# The released database is the kit-library ECO's, timed here with the flow's copy of the
# standard-cell Liberty (revision 0.1.3), which the kit's corners use by default.
[vars]
results = "build/flow/results/ihp-sg13g2/upa/kitlib"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"
