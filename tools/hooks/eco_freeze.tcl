# laypnr: repair of the counter freeze ECO's cells, with timing plain as in the row's route
# stage and area priced as there (cheap against period in the west end); every other cell is
# held by its dont-touch mark. Repair rebuilds no logic and swaps no pins (-keep_logic 1):
# with cones rebuilt from nets nearby (-keep_cones 0), an ECO row failed sign-off's equiv on
# 165 counter registers, and the first wrong gates were the repair's own (an AND2 in place of
# an OR2 whose inverting load stayed)
set_signoff_aim -off
set_signoff_parts -noise_cures 0 -block_copies 0
set_opt_config -area_per_period 20 -close_reachable 1 -effort high -keep_cones 1 -keep_logic 1
# laypnr: repair makes no cell moves (off sagging rails, along late paths), which may shift
# held start cells
set ::eco_repair_args {-skip_cell_moves}
