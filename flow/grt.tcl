# Global route, repair on routed estimates, and the gate for detailed routing
source flow/setup.tcl
read_db $results/cts.odb
set_parasitics
estimate_parasitics -placement
read_constraints 1
set_layers
set top_signal_layer [expr {$level eq "rxeq_top" ? "M7" : "M6"}]
# The top uses 12% of its tracks, but its east-west traffic squeezes into
# the 5 um bands, where M6 and M7 overflowed at 0.25 and at 0.15
set adjustment [expr {$level eq "rxeq_top" ? 0.10 : 0.25}]
set_global_routing_layer_adjustment M2-$top_signal_layer $adjustment

# The top's clock nets lose the tree's double-spacing rule. With it, global
# routing counted one LMS gate's net 200 times over a gcell of capacity 22
# at the south edge and never cleared the overflow.
if {$level eq "rxeq_top"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}

# Global route
pin_access
global_route -congestion_iterations [expr {$level eq "rxeq_top" ? 30 : 10}] -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# Repair on global-route parasitics
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
set hold_margin [expr {$level eq "rxeq_top" ? 4 : 8}]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion_timing.rpt

# Antennas
# The kit has no antenna rules, so this normally changes nothing
repair_antennas
check_antennas -report_file $reports/grt.antenna.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_stage grt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $reports/grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt.electrical.rpt

# Detailed routing starts only with timing nearly met. global_route itself
# stops on overflow that it can't resolve.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < -25 || $hold < -5} {
    write_db $results/grt_failed.odb
    utl::error FLW 30 [format "Not ready for detailed routing: setup %.1f ps, hold %.1f ps" $setup $hold]
}
write_db $results/grt.odb
