# rxeq_top clock distribution around the tree builder's trees
#
# clk_smp enters at the center of the south edge. The tree builder clocks
# the center's registers and clock gates. The channels and the output stage
# get a trunk of our own: repeaters along the south band to a branch buffer
# in the narrow channel between each pair of channels, a buffer below each
# channel's clock pin, and from the branch buffer a riser up the narrow
# channel to the north band, where one tap buffer serves each output stage
# in channel order. Delay stages then bring the three groups of registers
# to one mean arrival at the slow corner.

set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set south_y 2430

# Our buffers carry the property clock_plan, so that the trunk spread
# leaves them where the balancing put them.

proc place_clock_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    odb::dbBoolProperty_create $inst clock_plan 1
    return $output
}

# A buffer ahead of the given input pins, fed from the net that they were on
proc insert_ahead {master name x y iterms} {
    set output [place_clock_buffer $master $name $x $y [[lindex $iterms 0] getNet]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Mean clock arrival at the slow corner over the given clock pins, midway
# between early and late as mean_clock_arrival counts
proc mean_arrival {iterms {offset 0.0}} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach iterm $iterms {
        set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals clk_smp slow]} {
            utl::error FLW 24 "No clk_smp arrival at [$iterm getName]"
        }
        set arrival [dict get $arrivals clk_smp slow]
        set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
    }
    return [expr {$sum / [llength $iterms] + $offset}]
}

# Clock pins of the registers whose names start with the given prefix.
# Database names keep the netlist's escapes (output_stage\[0\]).
proc register_clock_pins {prefix} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0 || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Channel and output-stage clock pins, held off the tree
# The tree builder would hang the channels on the register tree and delay
# the top's flops to match their insertion. The output stage stands in the
# north band up to 175 um from the center, and on the tree builder's clock
# gate tree its gates ended leaf wires of 80 to 150 um (100.9 ps at SS in
# run top_f). Both are fed by the trunk below instead.
proc hold_off_tree {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_smp] getNet]
    set channels {}
    set stages {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "rxeq_channel"} {
            dict set channels [$inst getName] $iterm
            $iterm disconnect
        } elseif {[regexp {^output_stage\[(\d)\]} [string map {\\ {}} [$inst getName]] -> stage]} {
            dict lappend stages $stage $iterm
            $iterm disconnect
        }
    }
    return [list $channels $stages]
}

# Channel trunk
# The root buffer at the port drives 65 um of M6 to a repeater, which
# drives the next 65 um to the branch buffer in the narrow channel between
# channel0 and channel1 (or channel2 and channel3). A single 130 um wire
# gave 71.7 ps of slew at the branch buffer at SS. The branch buffer feeds a
# buffer below each of its two channels' clock pins, 40 um either side, and
# the riser.
proc build_channel_trunk {channels} {
    global trunk_master south_y
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_smp] getNet]
    set port_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set root_net [place_clock_buffer $trunk_master channel_clock_root $port_x $south_y $port_net]
    set branches {}
    foreach side {west east} pair {{channel0 channel1} {channel2 channel3}} {
        set west_box [[$block findInst [lindex $pair 0]] getBBox]
        set east_box [[$block findInst [lindex $pair 1]] getBBox]
        set branch_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
        set repeater_net [place_clock_buffer $trunk_master channel_clock_${side}_repeater \
            [expr {($port_x + $branch_x) / 2}] $south_y $root_net]
        set branch_net [place_clock_buffer $trunk_master channel_clock_$side $branch_x $south_y $repeater_net]
        foreach name $pair {
            set pin [dict get $channels $name]
            set pin_net [place_clock_buffer $trunk_master channel_clock_$name \
                [lindex [$pin getAvgXY] 1] $south_y $branch_net]
            $pin connect $pin_net
        }
        dict set branches $side [list $branch_x $branch_net]
    }
    return $branches
}

# Output-stage trunk
# The riser buffer at half height in the narrow channel and a buffer at
# its top carry the clock 100 um north on M7, about 50 um a stage. The top
# buffer feeds a tap at the centroid of each of its two output stages, about
# 40 um away on M6. A tap drives the stage's clock gate and a local buffer
# for the two ungated flags. The gate's output drives one buffer at the
# centroid of the stage's 24 data flops.
proc build_output_trunk {branches stages} {
    global trunk_master
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set north_y [expr {[$die yMax] - 3510}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set flag_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set data_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set flag_pins [dict create]
    foreach side {west east} pair {{0 1} {2 3}} {
        lassign [dict get $branches $side] x branch_net
        set riser_net [place_clock_buffer $trunk_master output_clock_riser_$side $x $middle_y $branch_net]
        set north_net [place_clock_buffer $trunk_master output_clock_$side $x $north_y $riser_net]
        foreach stage $pair {
            lassign [centroid [register_clock_pins "output_stage\[$stage\]"]] tap_x tap_y
            set tap_net [place_clock_buffer $trunk_master output_clock_stage$stage $tap_x $tap_y $north_net]
            set flags {}
            foreach iterm [dict get $stages $stage] {
                if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    $iterm connect $tap_net
                    set gate [$iterm getInst]
                } else {
                    lappend flags $iterm
                }
            }
            lassign [centroid $flags] flag_x flag_y
            set flag_net [place_clock_buffer $flag_master output_clock_flags$stage $flag_x $flag_y $tap_net]
            foreach iterm $flags {
                $iterm connect $flag_net
            }
            dict set flag_pins $stage $flags

            # An ICGx1 gave its data buffer's input 59.8 ps at SS from 4 um
            # away (run top_g), so the gate is an ICGx2, as in the channel
            $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
            set data_net [[$gate findITerm GCLK] getNet]
            $data_net setSigType CLOCK
            set data_pins [lmap iterm [$data_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            lassign [centroid $data_pins] data_x data_y
            insert_ahead $data_master output_clock_data$stage $data_x $data_y $data_pins
        }
    }

    return $flag_pins
}

# Configuration clock port
# The clk_cfg tree's root stands among the link's registers, 170 um from the
# port on the east edge, and the port drove that wire alone with 125 ps of
# slew at the slow corner. A BUFx24 beside the port drives it now.
proc buffer_cfg_port {} {
    global trunk_master
    set block [ord::get_db_block]
    set bterm [$block findBTerm clk_cfg]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    insert_ahead $trunk_master clk_cfg_port_buffer [expr {[$box xMin] - 6000}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $loads
}

# Long clock nets
# The tree builder's leaves run long in the north band, where the clk_cfg
# registers spread over 180 um: one BUFx24 drove five link registers 93 um
# away with 64.7 ps of routed slew at SS, and the clk_cfg port buffer drove
# the tree's root 107 um away with 69.1 ps (trial route on the views of
# ch_f). Routed nets that reach at most 70 um from their driver stayed under
# 60 ps. A net that reaches further gets a repeater of its driver's size
# for its loads beyond 40 um, halfway to their centroid when that is over
# 60 um away, else at the centroid. Only the far loads on the side of the
# farthest one go behind it: in run top_u the loads 40 um west and 82 um east
# of clknet_1_1_0_clk_smp_regs's driver shared one repeater at their
# centroid, beside the driver, and the eastern leaf buffer, left alone with
# one western one after the split at global route, read 86.5 ps at SS.
proc repeat_long_clock_nets {} {
    set block [ord::get_db_block]
    set repeated 0
    foreach net [$block getNets] {
        set driver [$net getFirstDriverInst]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set loads {}
        set farthest 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            lappend loads [list $iterm [expr {$x - $driver_x}] [expr {$y - $driver_y}] $distance]
            if {$distance > $farthest} {
                set farthest $distance
                set far_dx [expr {$x - $driver_x}]
                set far_dy [expr {$y - $driver_y}]
            }
        }
        if {$farthest <= 80000} {
            continue
        }
        set far {}
        foreach load $loads {
            lassign $load iterm dx dy distance
            if {$distance > 40000 && double($dx) * $far_dx + double($dy) * $far_dy > 0} {
                lappend far $iterm
            }
        }
        lassign [centroid $far] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 60000} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        insert_ahead [$driver getMaster] [$driver getName]_repeater $x $y $far
        utl::info FLW 25 [format "%s reaches %.1f um: %d loads behind a repeater" \
            [$net getName] [expr {$farthest / 1000.0}] [llength $far]]
        incr repeated
    }
    return $repeated
}

# Balance at the slow corner
# The channels' registers see the trunk's delay plus the channel's own
# insertion, which its views give. The output stage sees the trunk, the
# riser and its taps, and the center's registers the tree builder's tree.
# A BUFx24 delay stage ahead of a group's own part of the tree moves it by
# about 25 ps, so a stage is added wherever it brings a group closer to the
# channels' registers, which are most of the registers, and each group ends
# within 12.5 ps of them. The output stage hangs on the channel trunk, so it
# is brought to the channels first, and a delay ahead of the channel trunk's
# root then moves both. Inside each
# output stage the two flags end within 10 ps of the gated data flops.
proc balance_clocks {channels flag_pins} {
    global trunk_master south_y
    set block [ord::get_db_block]
    set file [open build/rxeq_channel/views/rxeq_channel_slow.insertion]
    set insertion [string trim [read $file]]
    close $file
    set channel_pins [dict values $channels]
    set output_pins [register_clock_pins output_stage]
    set center_pins {}
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        if {[string match output_stage* [get_full_name $pin]] || [regexp {^(fake|rxeq_channel)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend center_pins [sta::sta_to_db_pin $pin]
    }
    set port_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

    detailed_placement
    estimate_parasitics -placement
    set flag_stages [dict create]
    for {set step 1} {$step <= 16} {incr step} {
        set moved 0
        dict for {stage flags} $flag_pins {
            set data [mean_arrival [lmap iterm [register_clock_pins "output_stage\[$stage\]"] {
                expr {$iterm in $flags ? [continue] : $iterm}}]]
            set flag [mean_arrival $flags]
            if {$data - $flag > 10} {
                set buffer [[[lindex $flags 0] getNet] getFirstDriverInst]
                lassign [[$buffer findITerm A] getAvgXY] found x y
                dict incr flag_stages $stage
                insert_ahead [$buffer getMaster] output_clock_flags${stage}_delay[dict get $flag_stages $stage] \
                    $x $y [list [$buffer findITerm A]]
                set moved 1
            }
        }
        set channel [mean_arrival $channel_pins $insertion]
        set output [mean_arrival $output_pins]
        set center [mean_arrival $center_pins]
        utl::info FLW 23 [format "Mean clock arrival at SS: channel registers %.1f ps, output stage %.1f ps, center %.1f ps" \
            $channel $output $center]
        if {$channel - $output > 12.5} {
            foreach side {west east} {
                set riser [$block findInst output_clock_riser_$side]
                lassign [[$riser findITerm A] getAvgXY] found x y
                insert_ahead $trunk_master output_clock_${side}_delay$step $x [expr {$y - 2700 * $step}] [list [$riser findITerm A]]
            }
            set moved 1
        } elseif {$output - $channel > 12.5} {
            foreach name {channel0 channel1 channel2 channel3} {
                set buffer [$block findInst channel_clock_$name]
                lassign [[$buffer findITerm A] getAvgXY] found x y
                insert_ahead $trunk_master channel_clock_${name}_delay$step $x $y [list [$buffer findITerm A]]
            }
            set moved 1
        } elseif {$channel - $center > 12.5} {
            set loads [lmap iterm [[[$block findBTerm clk_smp] getNet] getITerms] {
                expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "channel_clock_root" ? $iterm : [continue]}
            }]
            insert_ahead $trunk_master register_clock_delay_$step $port_x [expr {$south_y + 1080}] $loads
            set moved 1
        } elseif {$center - $channel > 12.5} {
            set root [$block findInst channel_clock_root]
            insert_ahead $trunk_master channel_clock_delay_$step $port_x $south_y [list [$root findITerm A]]
            set moved 1
        }
        if {!$moved} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
