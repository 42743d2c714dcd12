# Detailed route of the clock trunk nets alone, ahead of the full route
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/grt.odb
set_layers
file delete {*}[glob -nocomplain $reports/route_trunks_again*.drc.rpt]
route_trunks_first
move_detours_to_trunks
set away [trunk_nets_away_from_pins]
utl::info FLW 69 "[llength $away] trunk nets with wire below [join [trunk_layer_names] -] away from their own pins: [join [lmap net $away {$net getName}]]"
write_db $results/route_trunks.odb
