# laypnr: the row top's repair reads plain timing. Under the sign-off aim its crosstalk terms
# put the cross-row wires 400 ps and more behind what sign-off measured on the routed row, and
# repair filled the row top with hold buffers and SLVT cells for them.
set_signoff_aim -off
set_opt_config -wide_late_nets 1
