# Stord-XBAR row: limits from the specification (the row top with eight hardened tiles)
kind = "block"
kit = "asap7"

# planned size ceiling of the row's own logic: twice the estimate of 14,000 instances
cells = 28000

[limits]
# 3% per rail at 1.25 times the full-load power is 2.4% at the workload's power,
# shared between the levels: 1.4% in the row and 1.0% in each tile
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: uncertainty in every mode, then each clock's period in its modes
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 5.0

# ports: one driver and load for every input and output in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# column channels and their credits, at the spine
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# input and output links
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# APB, its reset included
[[timing.port]]
name = ["apb_*", "presetn"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan data ports and the scan enable
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every output link sustains 0.9 flits per cycle under uniform random full load
[[goal]]
figure = "bench_output_link_rate_min"
min = 0.9

# outline at RTL freeze: eight tiles at their 52% outline, channels of about 10 um
# between them, and the north, south and west strips of the floorplan
[[goal]]
figure = "die_area_um2"
max = 153200
