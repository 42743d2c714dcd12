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

# Vt swaps only, scan flops included
# They make no new nets and move no cell, so every net keeps its extracted
# parasitics and its wires. Setup repaired on placement estimates lost 24 ps
# on the link's read pointer, and the slew repair's wire buffers on estimates
# lost another 33 ps after the sizing had brought it to +6 ps, so this step
# comes last. In trial top_t3 this step also sized 20 cells up, which moved
# 169 cells, and the incremental global route sent their nets round the
# channels (76 fF on one net, -547.7 ps at SS after the reroute).
set before [instance_state]
global_route -start_incremental

# Wires set aside for the repair
# repair_timing removes the wires of every net on a cell that it swaps, so
# in trial top_l3 the 77 nets of its 32 swapped cells were routed again, and
# two loads of one of them went from 84.0 to 90.5 ps. A Vt
# swap keeps the pin shapes, so each net gets its own wire back.
set block [ord::get_db_block]
set set_aside {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend set_aside $net $wire
    }
}
# Pin swaps are left out: they move nets from pin to pin under wires that
# this step keeps. Scan flops first get their SLVT twins where setup is
# short, which keeps the layout too; the hold repair has run by now, so a
# flop keeps its twin only with 5 ps of hold left.
swap_scan_flops_vt 20 5
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_pin_swap
foreach {net wire} $set_aside {
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 56 "[$net getName] has a new wire after the Vt swaps"
    }
    $wire attach $net
}
utl::info FLW 57 "[expr {[llength $set_aside] / 2}] wires put back after the Vt swaps"
report_stage eco_setup
place_new_cells $before
check_placement -verbose

route_changes $before eco_setup $results/eco.odb
