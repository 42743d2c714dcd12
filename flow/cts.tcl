# Clock tree, port budgets against the built tree, setup and hold repair
source flow/setup.tcl
read_db $results/place.odb
read_constraints
set_layers
set block [ord::get_db_block]

# RAM clock pins
# The kit's RAM pins want 50 ps of hold. The tree builder would put the RAMs
# on the macro tree with the channels, so their clock pins are taken off the
# net here and hung on an early branch of the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend ram_clocks [list $iterm [$net getName]]
                $iterm disconnect
            }
        }
    }
}
utl::info FLW 20 "[llength $ram_clocks] RAM clock pins held off the tree"

# Channel and output-stage clock pins
if {$level eq "rxeq_top"} {
    source flow/rxeq_top/clock.tcl
    lassign [hold_off_tree] channel_clocks output_clocks
}

# Clock tree
set root_buffer BUFx24_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cluster_size [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 16}]
set cluster_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 30}]
# The tree builder puts the clock gates on a tree of their own and by
# default clusters them up to 200 um apart. At the top, where they spread
# over the center and the north band, a leaf wire that long gave a gate's
# clock pin 100 ps at SS, so they are clustered like the registers there.
set gate_clusters [expr {$level eq "rxeq_top" ? [list -macro_clustering_size 4 -macro_clustering_max_diameter $cluster_diameter] : {}}]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter {*}$gate_clusters \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunks of our own, and balance against the channels
if {$level eq "rxeq_top"} {
    set branches [build_channel_trunk $channel_clocks]
    set flag_pins [build_output_trunk $branches $output_clocks]
    buffer_cfg_port
    repeat_long_clock_nets
    balance_clocks $channel_clocks $flag_pins
}

# RAM clocks on the register tree
# Each RAM gets its own BUFx24 beside its clock pins, which load 25 fF each.
# It is fed from the nearest tree net that repeats the RAM's own clock and
# is ahead of the mean register clock arrival by 70 to 120 ps at the fast corner.
# The buffer, its wire and routing took about 30 ps of that in the routed
# channel (55 ps chosen, 25 ps left), so 70 ps leaves the 30 ps lead that the
# RAM hold needs. Hung straight on a leaf net 30 um away, a register file saw
# 115 ps of clock slew.
proc fast_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}

# The net that a clock net repeats, through the tree's buffers: the port's
# net or a clock gate's output. A RAM must stay on its own clock.
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {[regexp {^(fake|rxeq_channel)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set sum [expr {$sum + [fast_arrival $pin]}]
    incr count
}
set mean_arrival [expr {$sum / max($count, 1)}]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins [$iterm getName]]
            set advance [expr {$mean_arrival - [fast_arrival $driver]}]
            if {$advance >= 70 && $advance <= 120} {
                lappend candidates [list $net [$iterm getAvgXY] $advance [clock_source $net]]
            }
        }
    }
}

set ram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set rams [lsort -unique [lmap entry $ram_clocks {[[lindex $entry 0] getInst] getName}]]
foreach name $rams {
    set inst [$block findInst $name]
    set pins [lmap entry $ram_clocks {expr {[[[lindex $entry 0] getInst] getName] eq $name ? $entry : [continue]}}]
    lassign [lindex $pins 0] iterm old_net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach candidate $candidates {
        lassign $candidate net location advance source
        if {$source ne $old_net} {
            continue
        }
        lassign $location found cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 21 "No tree net runs ahead of the registers by 70 to 120 ps for $name"
    }
    lassign $best net location advance

    set buffer [odb::dbInst_create $block $ram_buffer ${name}_clock_buffer]
    set ram_net [odb::dbNet_create $block ${name}_clock]
    $ram_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $ram_net
    foreach entry $pins {
        [lindex $entry 0] connect $ram_net
    }
    # The buffer stands 7 um out from the pin edge, which in the channel is
    # on the core's last M5 strap before the keep-out. At 2 um it sat at the
    # end of a row that the keep-out cuts, fed from one side only, and a
    # register file's buffer dropped 1.008% of the supply against 1%.
    set box [$inst getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * 7000}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 22 [format "%s on %s through %s, %.1f ps ahead at the fast corner, %.1f um away" \
        $name [$net getName] [$buffer getName] $advance [expr {$best_distance / 1000.0}]]
}
detailed_placement

# Trunk cells apart
source flow/clock_trunks.tcl
spread_trunk_cells
detailed_placement
estimate_parasitics -placement

# Port budgets against the tree
read_constraints 1
estimate_parasitics -placement
report_stage cts_tree
report_clock_skew -setup > $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt

# Repair after the tree
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_pin_swap

# Hold at both corners
# scan_en is freed so that the shift paths into SI are repaired too. A flat
# timing run costs 4 to 6 ps inside a block, which the channel's margin
# covers, and 8 ps at the top's paths from the channels.
allow_hold_buffers
set hold_margin [expr {$level eq "rxeq_top" ? 12 : 8}]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports at both corners
report_stage cts
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $reports/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.electrical.rpt
report_clock_skew -setup >> $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt
write_db $results/cts.odb
