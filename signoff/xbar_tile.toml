# Stord-XBAR tile: the implementation's part of its sign-off
include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/synth.v"
def = "build/xbar_tile/routed.def"
gds = "build/xbar_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xbar_tile_capture.sdc"]

# ports: the row's driver and load everywhere, and budgets from the row floorplan; inputs
# from the row's registers arrive at least 20 ps after the clock
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "chan_tx_credit*"
input_ns = [0.020, 0.525]

[[timing.port]]
name = "chan_*"
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["rowbus_*", "rbcredit_*"]
input_ns = [0.020, 0.575]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["cfg_*", "rst_n"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "row_id"
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 4.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains after placement"
