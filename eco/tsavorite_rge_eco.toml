# Tsavorite-RGE sign-off configuration, the transmit-epoch ECO (release 1.2).
# It runs at commit 31ee2d7 (tag release-1.2), whose Makefile builds its
# inputs; later layouts hold the change in their RTL.
include = ["signoff/tsavorite_rge.limits.toml", "signoff/tsavorite_rge_common.toml"]
name = "tsavorite_rge-eco"
design = "build/eco/design.json"
patience = 4

[vars]
start = "build/flow/results/sky130hd/tsavorite_rge/base"
results = "build/flow/results/sky130hd/tsavorite_rge/eco"

# The patched RTL synthesized by the flow's own script (make eco-synth)
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 1.1's final database, which make checks against its checksum
# (eco/start.sha256) before the ECO script runs. The two new cells stand in
# the places of five filler cells beside the epoch register; the check
# counts no filler cell as a start cell, so nothing is excepted.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Hand-off views of the ECO's layout (make views-eco)
[[rebuilt]]
committed = "views/release-1.2/tsavorite_rge.lef"
built = "build/handoff-eco/tsavorite_rge.lef"

[[rebuilt]]
committed = "views/release-1.2/tsavorite_rge_*.lib"
built = "build/handoff-eco/tsavorite_rge_*.lib"

# Targets of the ECO, set before its release run: the epoch register's
# last-level flop and the edge gate added, nothing removed, resized or
# moved, the six nets that the change touches rerouted (epoch_q, the two
# new nets, and the clock leaf, reset and scan enable nets that gain a pin)
# and at most the 15 clock trunks besides (the bound was set when the ECO
# laid them again from their guides; it now keeps their wires,
# runs/eco-ch3-12), and setup and hold no worse than release 1.1's at ss
# and ff in both modes (its release run, runs/release-1.1)
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 2.013829

[[goal]]
figure = "setup_slack_func_ff_n40C_1v95_ns"
min = 4.80085

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 20.27673

[[goal]]
figure = "setup_slack_shift_ff_n40C_1v95_ns"
min = 22.064656

[[goal]]
figure = "hold_slack_func_ss_100C_1v60_ns"
min = 0.189302

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.040653

[[goal]]
figure = "hold_slack_shift_ss_100C_1v60_ns"
min = 0.249889

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.040654
