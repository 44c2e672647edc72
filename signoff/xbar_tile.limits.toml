# Stord-XBAR tile: limits from the specification (one hardened tile, eight copies in the row)
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 26,000 instances
cells = 52000

[limits]
# 3% per rail at 1.25 times the full-load power is 2.4% at the workload's power,
# shared between the levels: 1.0% in the tile and 1.4% in the row above it
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0

# outline at RTL freeze: the cell area after the scan swap fills 52% of the core,
# which with the core margins gives a die of about 92.7 um square at most
[[goal]]
figure = "die_area_um2"
max = 8600
