include = "signoff/guillemot.limits.toml"
name = "guillemot-release_1_4"
design = "designs/guillemot_release_1_4.json"
patience = 6

[vars]
stage = "final"
slice_views = "build/release_1_4/views/slice"

[files]
synth = "build/release_1_4/top/synth.v"
odb = "build/release_1_4/top/$stage.odb"
gds = "build/release_1_4/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/guillemot.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guillemot.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "guillemot_slice"
lef = "build/release_1_3/slice/guillemot_slice.lef"
gds = "build/release_1_3/slice/final.gds"
lib = { slow = "$slice_views/guillemot_slice_slow.lib", typical = "$slice_views/guillemot_slice_typical.lib", fast = "$slice_views/guillemot_slice_fast.lib" }

# Scan ports in function mode, where they carry no data. The pixel chains cross the block between a slice and the
# south pins with no register at the top.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# APB word addresses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word-aligned addresses, so the two byte-address bits select nothing"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_coef_transfer.acknowledge", "u_coef_transfer.request", "u_control.busy", "u_control.running", "u_registers.enable", "u_status_transfer.acknowledge", "u_status_transfer.request"]
reason = "single-bit levels and handshake phases, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_reset.u_pixel_sync.u_stage_0", "u_reset.u_pixel_sync.u_stage_1"]
reason = "asynchronous pixel reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_reset.u_apb_sync.u_stage_0", "u_reset.u_apb_sync.u_stage_1"]
reason = "asynchronous register reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.vstep", "u_registers.vstart", "u_registers.src_width", "u_registers.src_height", "u_registers.slice_width", "u_registers.slice_hstart", "u_registers.slice_first", "u_registers.out_height", "u_registers.hstep"]
reason = "configuration is copied through a clock gate opened only after the synchronized enable, and writes are refused while enable is set"

[[crossing]]
scheme = "qualified"
from = ["u_coef_transfer.hold_lane", "u_coef_transfer.hold_data", "u_coef_transfer.hold_address"]
reason = "a coefficient lane is held until the four-phase handshake acknowledges it, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_transfer.hold"]
reason = "line counts are held until the free-running handshake acknowledges them, and taken on the synchronized request"

# RELEASE 1.4
# A fix in metal on release 1.3's routed top: spares put to use and pins moved between nets, every cell where it
# stood. The start is release 1.3's final DEF, which already holds the spares.
[frozen]
start = "build/release_1_3/top/final.def"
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

# Estimate before the first ECO run on a routed top: the nets whose pins the fix moves, which were seven on the
# synthesized netlist (trial 27a), and up to three more where the released layout buffers awake. The bound is one and
# a half times that.
[[goal]]
figure = "nets_rerouted"
max = 15

# FAULTS
# Each changed line of the coefficient handshake, broken on its own in the patched copy, must fail the bench.
[[fault]]
patch = "tests/cases/coef_reset_no_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/coef_reset_ack_on_take.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/coef_reset_idle_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/coef_reset_awake_guard.patch"
fails = "bench"

# Release 1.1's faults, planted in release 1.4's copy. Their paths name release 1.1's copy, whose four leading
# folders patch strips.
[[fault]]
name = "eco_lost_any_queue"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_any_queue.patch"
fails = "bench"

[[fault]]
name = "eco_lost_hold_order"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_hold_order.patch"
fails = "bench"

[[fault]]
name = "eco_lost_no_clear"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_no_clear.patch"
fails = "bench"

[[fault]]
name = "eco_lost_no_increment"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_no_increment.patch"
fails = "bench"

[[fault]]
name = "eco_lost_no_saturation"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_no_saturation.patch"
fails = "bench"

[[fault]]
name = "eco_lost_past_frame"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_past_frame.patch"
fails = "bench"

[[fault]]
name = "eco_lost_read_mux"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_read_mux.patch"
fails = "bench"

[[fault]]
name = "eco_lost_writable"
build = "patch -d build/release_1_4/src -p4 --batch --forward < tests/cases/eco_lost_writable.patch"
fails = "bench"
