# Lane partition, placed four times in the slice
include = ["signoff/grd_lane.limits.toml", "signoff/grd_lane.sources.toml"]
design = "designs/grd_lane.json"
patience = 3.0

[files]
synth = "build/grd_lane/synth.v"
odb = "build/grd_lane/final.odb"
gds = "build/grd_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, in the floorplan and placement stages"

[[macro]]
name = "fakeram7_256x256"

[[timing.port]]
name = "vin_credit"
modes = ["func"]
output_ns = [-0.05, 0.5]

[[timing.port]]
name = "vin_release*"
modes = ["func"]
output_ns = [-0.035, 0.52]

[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.025, 0.635]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.025, 0.635]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.615]

[[timing.port]]
name = "flush_grant"
modes = ["func"]
input_ns = [0.02, 0.595]

[[timing.port]]
name = "flush_*"
modes = ["func"]
output_ns = [-0.08, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.01, 0.62]
output_ns = [-0.005, 0.48]

[[timing.port]]
name = "vin_credit"
modes = ["shift"]
output_ns = [-0.05, 5.1]

[[timing.port]]
name = "vin_release*"
modes = ["shift"]
output_ns = [-0.035, 5.105]

[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [0.025, 5.195]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.025, 5.195]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.025, 5.195]

[[timing.port]]
name = "flush_grant"
modes = ["shift"]
input_ns = [0.02, 5.195]

[[timing.port]]
name = "flush_*"
modes = ["shift"]
output_ns = [-0.08, 4.95]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.015, 6.44]
output_ns = [-0.015, 6.37]
