# ECO on the routed top: names, port buffers, slew, setup and hold on extracted parasitics
source flow/setup.tcl

# Parasitics from flow/eco_extract.tcl, which renamed the nets and extracted
# in a session of its own, since extraction drops the router's patches
read_db $results/eco_start.odb
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $results/eco_start.spef
}
read_constraints 1
set_layers
report_check_types -max_slew -max_capacitance -violators > $reports/eco_start.electrical.rpt
report_stage eco_start

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Setup on the extracted parasitics
# Only sizing and Vt swaps, which make no new nets, so every net keeps its
# extracted parasitics. The first ECO repaired setup on placement estimates
# and lost 24 ps on the link's read pointer.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
report_stage eco_setup

# Port buffers
# Any output port still driven by a cell other than a buffer gets one
# beside it.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set port_net [odb::dbNet_create $block "${name}_out"]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], 600)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 41 "[$bterm getName] now driven by $name"
}

# Slew and hold repairs
# The resizer has no parasitics for the nets that it makes, and with only the
# extracted ones its first ECO fell back on wire-load models, inserted 55
# buffers and lost 65 ps on the link's read pointer. It works on placement
# estimates for every net here, as in the clock-tree stage, with the margins
# of the global-route stage. The test controls are freed for the slew
# repair, because case analysis hides the slew of scan_en and of the shift
# paths.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_clock_nets
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net whose pins moved, so those are
# removed and routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
utl::info FLW 40 "$changed instances added, moved or resized"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# Detailed route of the changed nets
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -droute_end_iter $end_iteration -save_guide_updates \
    -output_drc $reports/eco.drc.rpt -verbose 1
write_db $results/eco.odb
