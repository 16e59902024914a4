include = "signoff/guillemot_slice.limits.toml"
name = "guillemot_slice-release_1_3"
design = "designs/guillemot_slice.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/slice/synth.v"
odb = "build/release_1_3/slice/$stage.odb"
gds = "build/release_1_3/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/guillemot_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guillemot_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Slice port budgets, one set for all eight placements
[[timing.port]]
name = ["rst_pix_n", "fill_*", "seq_*", "cfg_*", "coef_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or test multiplexer; the port is kept so that the slice's test interface matches the top's, which reads test_mode at its synchronizers"

# RELEASE 1.3
# Spare groups only: spares, their tie cells and tie nets join release 1.0's routed slice, and fill gives way
# where a spare stands. The start is the released final DEF.
[frozen]
start = "build/slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_DFFHQNx1"]
reason = "the spare flops are added cells with their clock pins tied low through the spare groups' tie cells; they join no clock net, and make check-clock-tree compares the released tree's cells, places, clock nets and sinks with the start"

# The planned spares and ties, from the grid and groups of flow/spares.tcl (17 groups of 24 spares and 6 tie
# cells), set before the ECO run of the release.
[[goal]]
figure = "cells_added"
max = 510

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Sign-off counts every net that the start lacks as rerouted, so the figure holds the 102 new tie nets, one for
# each tie cell, and no released net: the ECO route compares every other net's wiring with the released final DEF
# and stops on any difference.
[[goal]]
figure = "nets_rerouted"
max = 102
