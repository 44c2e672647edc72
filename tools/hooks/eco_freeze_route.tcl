# laypnr: the ECO route stage's router settings: a time limit, within which the router makes
# new starts while they gain (without one it rests once the count falls slowly), and wires
# allowed between tracks where that makes room
set ::eco_route_args {-spread_off_track -droute_time_limit 2400}
