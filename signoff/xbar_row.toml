# Stord-XBAR row: the implementation's part of its sign-off
include = "signoff/xbar_row.limits.toml"
design = "design.json"

# The four scan clocks come from one tester, 1.25 ns apart in a fixed stagger.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/xbar_row/synth.v"
def = "build/xbar_row/routed.def"
gds = "build/xbar_row/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_row_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xbar_row_capture.sdc"]

# port budgets that the specification leaves to the implementation
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# in test the functional ports keep their budgets on scan_clk0, and APB gets the scan ports' 2 ns
[[timing.port]]
name = "chan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "link_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*", "presetn"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the tile, hardened, by the views of its routed database
[[macro]]
name = "xbar_tile"
lef = "build/xbar_row/views/xbar_tile.lef"
gds = "build/xbar_tile/final.gds"
lib = { slow = "build/xbar_row/views/xbar_tile_SS.lib", typical = "build/xbar_row/views/xbar_tile_TT.lib", fast = "build/xbar_row/views/xbar_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the row top's flops for their scan twins and stitches its 16 chains after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "paddr[1:0] and pprot are ignored, as the interface specifies"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regfile.acknowledge"]
reason = "the four-phase request and acknowledge, each a level into an xbar_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_strb", "u_apb.request_write"]
reason = "the access is held from the setup phase while request is high, and captured on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.acknowledge_rdata", "u_regfile.acknowledge_error"]
reason = "the response is held while acknowledge is high, and taken on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["u_reset.stage2"]
modes = ["func"]
reason = "the core reset enters the pclk domain through xbar_sync, so that a transfer can fail while the core is in reset"

# static inputs
[[crossing]]
scheme = "static"
from = ["row_id"]
reason = "the strap is tied for each row and stable before rst_n rises"

[power]
mode = "func"
# 76 bumps on a 45 um pitch from the die's lower left corner at 22.5 um, VDD where column
# plus row is even; each bump feeds the two M9 straps of its net under its 16 um pad.
sources.VDD = [
  ["M9", 28.500, 22.500],
  ["M9", 20.500, 22.500],
  ["M9", 28.500, 112.500],
  ["M9", 20.500, 112.500],
  ["M9", 73.500, 67.500],
  ["M9", 65.500, 67.500],
  ["M9", 73.500, 157.500],
  ["M9", 65.500, 157.500],
  ["M9", 118.500, 22.500],
  ["M9", 110.500, 22.500],
  ["M9", 118.500, 112.500],
  ["M9", 110.500, 112.500],
  ["M9", 163.500, 67.500],
  ["M9", 155.500, 67.500],
  ["M9", 163.500, 157.500],
  ["M9", 155.500, 157.500],
  ["M9", 208.500, 22.500],
  ["M9", 200.500, 22.500],
  ["M9", 208.500, 112.500],
  ["M9", 200.500, 112.500],
  ["M9", 253.500, 67.500],
  ["M9", 245.500, 67.500],
  ["M9", 253.500, 157.500],
  ["M9", 245.500, 157.500],
  ["M9", 298.500, 22.500],
  ["M9", 290.500, 22.500],
  ["M9", 298.500, 112.500],
  ["M9", 290.500, 112.500],
  ["M9", 343.500, 67.500],
  ["M9", 335.500, 67.500],
  ["M9", 343.500, 157.500],
  ["M9", 335.500, 157.500],
  ["M9", 388.500, 22.500],
  ["M9", 380.500, 22.500],
  ["M9", 388.500, 112.500],
  ["M9", 380.500, 112.500],
  ["M9", 433.500, 67.500],
  ["M9", 425.500, 67.500],
  ["M9", 433.500, 157.500],
  ["M9", 425.500, 157.500],
  ["M9", 478.500, 22.500],
  ["M9", 470.500, 22.500],
  ["M9", 478.500, 112.500],
  ["M9", 470.500, 112.500],
  ["M9", 523.500, 67.500],
  ["M9", 515.500, 67.500],
  ["M9", 523.500, 157.500],
  ["M9", 515.500, 157.500],
  ["M9", 568.500, 22.500],
  ["M9", 560.500, 22.500],
  ["M9", 568.500, 112.500],
  ["M9", 560.500, 112.500],
  ["M9", 613.500, 67.500],
  ["M9", 605.500, 67.500],
  ["M9", 613.500, 157.500],
  ["M9", 605.500, 157.500],
  ["M9", 658.500, 22.500],
  ["M9", 650.500, 22.500],
  ["M9", 658.500, 112.500],
  ["M9", 650.500, 112.500],
  ["M9", 703.500, 67.500],
  ["M9", 695.500, 67.500],
  ["M9", 703.500, 157.500],
  ["M9", 695.500, 157.500],
  ["M9", 748.500, 22.500],
  ["M9", 740.500, 22.500],
  ["M9", 748.500, 112.500],
  ["M9", 740.500, 112.500],
  ["M9", 793.500, 67.500],
  ["M9", 785.500, 67.500],
  ["M9", 793.500, 157.500],
  ["M9", 785.500, 157.500],
  ["M9", 830.500, 22.500],
  ["M9", 830.500, 112.500],
]
sources.VSS = [
  ["M9", 24.500, 67.500],
  ["M9", 16.500, 67.500],
  ["M9", 24.500, 157.500],
  ["M9", 16.500, 157.500],
  ["M9", 69.500, 22.500],
  ["M9", 61.500, 22.500],
  ["M9", 69.500, 112.500],
  ["M9", 61.500, 112.500],
  ["M9", 114.500, 67.500],
  ["M9", 106.500, 67.500],
  ["M9", 114.500, 157.500],
  ["M9", 106.500, 157.500],
  ["M9", 159.500, 22.500],
  ["M9", 151.500, 22.500],
  ["M9", 159.500, 112.500],
  ["M9", 151.500, 112.500],
  ["M9", 204.500, 67.500],
  ["M9", 196.500, 67.500],
  ["M9", 204.500, 157.500],
  ["M9", 196.500, 157.500],
  ["M9", 249.500, 22.500],
  ["M9", 241.500, 22.500],
  ["M9", 249.500, 112.500],
  ["M9", 241.500, 112.500],
  ["M9", 294.500, 67.500],
  ["M9", 286.500, 67.500],
  ["M9", 294.500, 157.500],
  ["M9", 286.500, 157.500],
  ["M9", 339.500, 22.500],
  ["M9", 331.500, 22.500],
  ["M9", 339.500, 112.500],
  ["M9", 331.500, 112.500],
  ["M9", 384.500, 67.500],
  ["M9", 376.500, 67.500],
  ["M9", 384.500, 157.500],
  ["M9", 376.500, 157.500],
  ["M9", 429.500, 22.500],
  ["M9", 421.500, 22.500],
  ["M9", 429.500, 112.500],
  ["M9", 421.500, 112.500],
  ["M9", 474.500, 67.500],
  ["M9", 466.500, 67.500],
  ["M9", 474.500, 157.500],
  ["M9", 466.500, 157.500],
  ["M9", 519.500, 22.500],
  ["M9", 511.500, 22.500],
  ["M9", 519.500, 112.500],
  ["M9", 511.500, 112.500],
  ["M9", 564.500, 67.500],
  ["M9", 556.500, 67.500],
  ["M9", 564.500, 157.500],
  ["M9", 556.500, 157.500],
  ["M9", 609.500, 22.500],
  ["M9", 601.500, 22.500],
  ["M9", 609.500, 112.500],
  ["M9", 601.500, 112.500],
  ["M9", 654.500, 67.500],
  ["M9", 646.500, 67.500],
  ["M9", 654.500, 157.500],
  ["M9", 646.500, 157.500],
  ["M9", 699.500, 22.500],
  ["M9", 691.500, 22.500],
  ["M9", 699.500, 112.500],
  ["M9", 691.500, 112.500],
  ["M9", 744.500, 67.500],
  ["M9", 736.500, 67.500],
  ["M9", 744.500, 157.500],
  ["M9", 736.500, 157.500],
  ["M9", 789.500, 22.500],
  ["M9", 781.500, 22.500],
  ["M9", 789.500, 112.500],
  ["M9", 781.500, 112.500],
  ["M9", 826.500, 67.500],
  ["M9", 826.500, 157.500],
]

# scan chain ends
[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain that ends on an APB register drives its scan_out port, which the tester reads only in shift, when every register of the row top shifts on scan_clk0"
