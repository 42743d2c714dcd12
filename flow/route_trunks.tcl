# Detailed route of the clock trunk nets alone, ahead of the full route
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/grt.odb
set_layers
route_trunks_first
write_db $results/route_trunks.odb
