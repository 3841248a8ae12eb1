# Tsavorite-RGE sign-off configuration, release 1.1's layout
include = ["signoff/tsavorite_rge.limits.toml", "signoff/tsavorite_rge_common.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/sky130hd/tsavorite_rge/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Hand-off views, committed in views/ from the final layout (make views)
[[rebuilt]]
committed = "views/tsavorite_rge.lef"
built = "build/handoff/tsavorite_rge.lef"

[[rebuilt]]
committed = "views/tsavorite_rge_*.lib"
built = "build/handoff/tsavorite_rge_*.lib"
