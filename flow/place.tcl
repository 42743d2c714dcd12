# Global placement, scan stitching, repair and detailed placement
source flow/setup.tcl
read_db $results/pdn.odb
read_constraints

# Layers and routing estimates
set top_signal_layer [expr {$level eq "rxeq_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25

# scan_en and scan_mode are held at 0 for timing, but their nets still need
# buffers, and neither buffer_ports nor repair_design touches a constant net.
# They are freed while the nets are repaired and held again for the reports.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Port buffers
buffer_ports -inputs -outputs

# Global placement
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
write_db $results/global_place.odb

# Scan chains
source flow/scan_stitch.tcl
estimate_parasitics -placement
report_stage global_place

# Electrical and timing repair
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# The top's worst path, the configuration link's read pointer with 900 ps
# of logic at SS, left this repair at +3.2 ps with no margin (release 1.1)
# and lost 25 to 30 ps in the tree and the first global route. With the
# trunk cells spread, the global-route repair then reached only +0.3 and
# +5.5 ps (trials top_q2, top_q1), so the top keeps 20 ps here.
set setup_margin [expr {$level eq "rxeq_top" ? 20 : 0}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at the slow corner
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.electrical.rpt
check_setup -verbose > $reports/place.check_setup.rpt
write_db $results/place.odb
