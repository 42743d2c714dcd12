# ECO on the routed top, second step: setup on extracted parasitics
source flow/setup.tcl
source flow/eco_route.tcl

# Parasitics of the repaired layout, extracted in a session of their own
read_db $results/eco_setup_start.odb
foreach corner $corners {
    read_spef -corner $corner $results/eco_setup_start.spef
}
read_constraints 1
set_layers
report_stage eco_setup_start

# Vt swaps only
# They make no new nets and move no cell, so every net keeps its extracted
# parasitics and its wires. Setup repaired on placement estimates lost 24 ps
# on the link's read pointer, and the slew repair's wire buffers on estimates
# lost another 33 ps after the sizing had brought it to +6 ps, so this step
# comes last. In trial top_t3 this step also sized 20 cells up, which moved
# 169 cells, and the incremental global route sent their nets round the
# channels (76 fF on one net, -547.7 ps at SS after the reroute).
set before [instance_state]
global_route -start_incremental
repair_timing -setup -setup_margin 20 -sequence vt_swap
report_stage eco_setup
place_new_cells $before
check_placement -verbose

route_changes $before eco_setup
write_db $results/eco.odb
