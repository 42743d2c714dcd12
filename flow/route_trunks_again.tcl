# Trunk nets off their own pins routed again
# This runs in sessions of its own, because the detailed router keeps the
# design that it read at its first call. Make repeats it until a session
# finds no such net.
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/route_trunks.odb
set_layers
if {[route_away_nets_again $::env(SESSION)]} {
    move_detours_to_trunks
    write_db $results/route_trunks.odb
}
