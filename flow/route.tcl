# Detailed route on the global route's guides, around the trunks routed first and fixed
# This runs in a session of its own, because the detailed router keeps the
# design that it read at its first call, the trunk route's keep-out with it.
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/route_trunks.odb
set_layers
set away [trunk_nets_away_from_pins]
utl::info FLW 69 "[llength $away] trunk nets with wire below [join [trunk_layer_names] -] away from their own pins: [join [lmap net $away {$net getName}]]"
fix_trunk_wires

set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -droute_end_iter $end_iteration -save_guide_updates \
    -output_drc $reports/route.drc.rpt -verbose 1
write_db $results/route.odb
