include = "signoff/guillemot.limits.toml"
design = "designs/guillemot.json"
patience = 6

[vars]
stage = "final"
slice_views = "build/slice"

[files]
synth = "build/top/synth.v"
odb = "build/top/$stage.odb"
gds = "build/top/final.gds"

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
lef = "$slice_views/guillemot_slice.lef"
gds = "build/slice/final.gds"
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
