# Slice top, with the four lanes and the merge as hardened blocks
include = ["signoff/grd_slice.limits.toml", "signoff/grd_slice.sources.toml"]
design = "design.json"
patience = 4.0

[files]
synth = "build/grd_slice/synth.v"
odb = "build/grd_slice/final.odb"
gds = "build/grd_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "grd_lane"
lef = "build/grd_lane/views/grd_lane.lef"
gds = "build/grd_lane/final.gds"
lib = { slow = "build/grd_lane/views/grd_lane_slow.lib", fast = "build/grd_lane/views/grd_lane_fast.lib", typical = "build/grd_lane/views/grd_lane_typical.lib" }

[[macro]]
name = "grd_merge"
lef = "build/grd_merge/views/grd_merge.lef"
gds = "build/grd_merge/final.gds"
lib = { slow = "build/grd_merge/views/grd_merge_slow.lib", fast = "build/grd_merge/views/grd_merge_fast.lib", typical = "build/grd_merge/views/grd_merge_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, in the floorplan and placement stages"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings of the APB bridge (interface, Registers and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "request"]
reason = "four-phase handshake between pclk and clk, each direction through a two-stage grd_sync2 whose stages have no reset, so that a level held across either reset is seen as it is"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "access_data"]
reason = "held in pclk from the request's rise until its acknowledge returns, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "held in clk while acknowledge is high, and taken in pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset.stage1", "u_apb_bridge.u_core_reset.stage2", "u_reset_ctrl.u_sync.stage1", "u_reset_ctrl.u_sync.stage2"]
reason = "asserts at once into grd_reset_sync in each clock and releases two edges later; in pclk the bridge's state takes the synchronizer's output only through u_apb_bridge.u_core_sync, a grd_sync2, since the assertion is asynchronous to pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_bridge_reset.stage1", "u_apb_bridge.u_bridge_reset.stage2"]
reason = "asserts at once and releases through grd_reset_sync in pclk"

# Inputs that the interface leaves unread (interface, Visibility word and Registers)
[[allow]]
what = "unread_input"
names = ["vis_data[51]", "vis_data[52]", "vis_data[53]", "vis_data[54]", "vis_data[55]", "vis_data[56]", "vis_data[57]",
  "vis_data[58]", "vis_data[59]", "vis_data[60]", "vis_data[61]", "vis_data[62]", "vis_data[63]"]
reason = "bits 63:51 of the visibility word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are word-wide, so the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a bit above 23 (unlisted bits ignore writes), so write data bits 31:24 are unread"
