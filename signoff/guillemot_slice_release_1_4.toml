include = "signoff/guillemot_slice.limits.toml"
name = "guillemot_slice-release_1_4"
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

# RELEASE 1.4
# The fix is made in the top alone, so release 1.4's slice is release 1.3's, signed off again under this name.
# The start is release 1.3's final DEF, and nothing in it may change.
[frozen]
start = "build/release_1_3/slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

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
max = 0
