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

# Channel clock pins
# The tree builder would hang the channels on the register tree and delay
# the top's flops to match their insertion, a little differently at each
# corner. The channels are fed by a trunk of our own instead, built below.
set channel_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxeq_channel"} {
        set iterm [$inst findITerm clk_smp]
        lappend channel_clocks $iterm
        $iterm disconnect
    }
}

# Clock tree
set root_buffer BUFx24_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cluster_size [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 16}]
set cluster_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 30}]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Channel clock trunk
# A BUFx24 at the clock port drives an M6 trunk along the south band to one
# BUFx24 between each pair of channels, which feeds a BUFx24 below each
# channel's clock pin 40 um either side. The router takes a net that ends at
# a channel's pin as a leaf and keeps it off the clock layers, so only the
# short drop from the last buffer is such a net. The channels' registers see
# the trunk's delay plus the channel's own insertion, which the views give.
# Delay buffers on the trunk or ahead of the register tree bring the two
# means within half a buffer delay at the slow corner.
if {[llength $channel_clocks]} {
    set trunk_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set port_net [[$block findBTerm clk_smp] getNet]
    set south_y 2430

    proc place_clock_buffer {master name x y input_net} {
        set block [ord::get_db_block]
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input_net
        [$inst findITerm Y] connect $output
        $inst setLocation [expr {int($x)}] $y
        $inst setPlacementStatus PLACED
        return $output
    }

    # A buffer ahead of the given input pins, fed from the net that they were on
    proc insert_ahead {master name x y iterms} {
        set output [place_clock_buffer $master $name $x $y [[lindex $iterms 0] getNet]]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
    }

    set port_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set trunk_net [place_clock_buffer $trunk_buffer channel_clock_root $port_x $south_y $port_net]
    foreach side {west east} pair {{channel0 channel1} {channel2 channel3}} {
        set xs [lmap name $pair {lindex [[[$block findInst $name] findITerm clk_smp] getAvgXY] 1}]
        set side_net [place_clock_buffer $trunk_buffer channel_clock_$side \
            [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $south_y $trunk_net]
        foreach name $pair {
            set pin [[$block findInst $name] findITerm clk_smp]
            set pin_net [place_clock_buffer $trunk_buffer channel_clock_$name \
                [lindex [$pin getAvgXY] 1] $south_y $side_net]
            $pin connect $pin_net
        }
    }

    # Balance at the slow corner
    set file [open build/rxeq_channel/views/rxeq_channel_slow.insertion]
    set channel_insertion [string trim [read $file]]
    close $file
    # Midway between early and late at the slow corner, as mean_clock_arrival counts
    proc channel_register_arrival {insertion} {
        set sum 0.0
        foreach iterm $::channel_clocks {
            set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_smp slow]
            set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
        }
        return [expr {$sum / [llength $::channel_clocks] + $insertion}]
    }
    detailed_placement
    estimate_parasitics -placement
    set step 0
    while 1 {
        set top_arrival [mean_clock_arrival clk_smp slow]
        set channel_arrival [channel_register_arrival $channel_insertion]
        utl::info FLW 23 [format "Mean clock arrival at SS: top registers %.1f ps, channel registers %.1f ps" \
            $top_arrival $channel_arrival]
        if {abs($top_arrival - $channel_arrival) < 15 || $step >= 12} {
            break
        }
        incr step
        if {$top_arrival > $channel_arrival} {
            set root_input [[$block findInst channel_clock_root] findITerm A]
            insert_ahead $trunk_buffer channel_clock_delay_$step $port_x $south_y [list $root_input]
        } else {
            set loads [lmap iterm [$port_net getITerms] {
                expr {[$iterm isInputSignal] && ![string match channel_clock_* [[$iterm getInst] getName]] ? $iterm : [continue]}
            }]
            insert_ahead $trunk_buffer register_clock_delay_$step $port_x [expr {$south_y + 1080}] $loads
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# Configuration clock port
# The clk_cfg tree's root stands among the link's registers, 170 um from the
# port on the east edge, and the port drove that wire alone with 125 ps of
# slew at the slow corner. A BUFx24 beside the port drives it now.
if {$level eq "rxeq_top"} {
    set bterm [$block findBTerm clk_cfg]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cfg_loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    insert_ahead [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clk_cfg_port_buffer \
        [expr {[$box xMin] - 6000}] [expr {([$box yMin] + [$box yMax]) / 2}] $cfg_loads
    detailed_placement
    estimate_parasitics -placement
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
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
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
