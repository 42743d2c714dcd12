# Trunk nets with a long piece below their layers, routed again alone
# This runs in a session of its own, because the detailed router keeps the
# design that it read at its first call.
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/route_trunks.odb
set_layers
if {[route_long_pieces_again]} {
    write_db $results/route_trunks.odb
}
