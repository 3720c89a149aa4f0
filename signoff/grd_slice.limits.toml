# Slice top (grd_slice)
kind = "block"
kit = "asap7"
cells = 22000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "vis_valid"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "vis_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "vis_ready"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "drain_ready"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "drain_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0

[[goal]]
figure = "bench_vis_per_kcycle"
min = 111.11

# Strip of 135 um height, its length set by the partitions' outlines (710.208 um at RTL freeze), with 1%
[[goal]]
figure = "die_area_um2"
max = 96840
