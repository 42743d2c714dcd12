# Detailed route on the global route's guides
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/grt.odb
set_layers

# Clock trunks first, then every net
route_trunks_first

set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -droute_end_iter $end_iteration -save_guide_updates \
    -output_drc $reports/route.drc.rpt -verbose 1
write_db $results/route.odb
