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

# Sizing and Vt swaps only
# They make no new nets, so every net keeps its extracted parasitics. Setup
# repaired on placement estimates lost 24 ps on the link's read pointer, and
# the slew repair's wire buffers on estimates lost another 33 ps after the
# sizing had brought it to +6 ps, so this step comes last.
# The margin covers what the reroute of the resized cells' nets costs: the
# link's read pointer went from +2.6 ps on these parasitics to -16.6 ps
# after the reroute (run top_g).
set before [instance_state]
global_route -start_incremental
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
report_stage eco_setup
detailed_placement
check_placement -verbose

route_changes $before eco_setup
write_db $results/eco.odb
