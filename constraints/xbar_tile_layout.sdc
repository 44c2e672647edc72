# xbar_tile layout: the functional mode with the scan enable timed, times in ps

source [file join [file dirname [info script]] xbar_tile_func.sdc]

# scan enable
# The row registers scan_en on scan_clk3, and the first stagger group captures it
# 1.25 ns later, so the tile's own share is 600 ps in capture. The layout builds
# its tree against that share on the functional clock, where sign-off holds the pin constant.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 330 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
