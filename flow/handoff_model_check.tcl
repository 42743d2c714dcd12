# Boundary timing of one level, mode and corner, through its model or its routed netlist
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set table $::env(TABLE)

proc give_up {line} {
    puts "FAIL model_check $::level $::mode $::corner $::side: $line"
    exit 1
}

if {![dict exists {slow SS fast FF} $corner] || $mode ni {func shift} || $side ni {netlist model}} {
    give_up "MODE=$mode CORNER=$corner SIDE=$side, expected func or shift, slow or fast, netlist or model"
}

# Points as clock transition/data transition/output load, in ps and fF
set points {}
foreach point $::env(POINTS) {
    set values [split $point /]
    if {[llength $values] != 3 || [llength [lsearch -all -not -regexp $values {^[0-9]+([.][0-9]+)?$}]]} {
        give_up "point $point, expected clock_ps/data_ps/load_fF"
    }
    lappend points $values
}
if {![llength $points]} {
    give_up "no point given in POINTS"
}
suppress_msg 1212

# Netlist with the kit's Liberty and SPEF
# At the top the channels are read as their routed netlists, as in
# scripts/flat_timing.tcl, so that the top's paths run through their cells.
if {$side eq "netlist"} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set process [dict get {slow SS fast FF} $corner]
    set results $::env(RESULTS)
    set channel_results $::env(CHANNEL_RESULTS)
    if {[catch {
        foreach tag {LVT RVT SLVT} {
            foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
                lassign [split $group _] name date
                read_liberty $lib_dir/asap7sc7p5t_${name}_${tag}_${process}_nldm_$date.lib.gz
            }
            read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
        }
        foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
            read_liberty $lib_dir/$macro.lib
        }
        if {$level eq "rxeq_top"} {
            read_verilog $channel_results/final.v
        }
        read_verilog $results/final.v
        link_design $level
        read_spef $results/final.spef
        if {$level eq "rxeq_top"} {
            set channels [get_cells -filter "ref_name == rxeq_channel" *]
            if {[llength $channels] != 4} {
                error "[llength $channels] rxeq_channel instances, 4 expected"
            }
            foreach channel $channels {
                read_spef -path [get_full_name $channel] $channel_results/final.spef
            }
        }
    } message]} {
        give_up $message
    }
}

# Model in a wrapper of its own, whose ports carry the model's port names
if {$side eq "model"} {
    if {[catch {
        read_liberty $::env(MODEL)
        read_verilog $::env(WRAPPER)
        link_design ${level}_check
    } message]} {
        give_up $message
    }
}

# Constraints of the mode
# The models are written with ideal port transitions, so the driving cell is
# left out here as well. The SDC is read as before the tree, which gives
# plain input delays without reference pins that the loop below replaces.
set ::rxeq_views 1
proc set_driving_cell {args} {}
set ::clock_tree_built 0
if {[catch {read_sdc constraints/$level.$mode.sdc} message]} {
    give_up "constraints/$level.$mode.sdc: $message"
}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
if {$side eq "model"} {
    unset_timing_derate
}

# Conditions shared by both sides
# No clock uncertainty and the clock propagated from its port. The port
# transitions and the output load are set per point below.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni [concat $clock_ports VDD VSS]} {
        lappend inputs $port
    }
}
set outputs [get_ports -filter "direction == output"]
set input_names [lmap port $inputs {get_full_name $port}]
if {![llength $inputs] || ![llength $outputs] || ![llength $clock_ports]} {
    give_up "[llength $inputs] inputs, [llength $outputs] outputs, clocks on {$clock_ports}"
}

set file [open $table w]
puts $file "# port arc clock edge clock_ps data_ps load_fF value_ps"
foreach port [concat $inputs $outputs] {
    puts $file "# [get_property $port direction] [get_full_name $port]"
}

# Points, each retimed in the same session
# OpenSTA folds the port load into the reduced model of an output net when
# it first times that net, and keeps it when set_load changes. The output
# nets' parasitics are therefore read again whenever the load changes, and
# the points are taken in order of load to do that as seldom as possible.
set previous_load ""
foreach point [lsort -real -index 2 [lsort -real -index 0 $points]] {
    lassign $point clock_slew data_slew load
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_input_transition $data_slew $inputs
    set_load $load $outputs
    if {$side eq "netlist" && $load != $previous_load && [catch {read_spef $::env(PORT_SPEF)} message]} {
        give_up "$::env(PORT_SPEF): $message"
    }
    set previous_load $load
    set start [clock milliseconds]
    set rows 0

    # Paths, one clock at a time
    # Every port is timed against one clock, with input and output delays of
    # 0 on its rising edge, so that no crossing exception of the SDC applies.
    # Paths launched or captured by another clock are left out. The reset
    # pins reach registers of both clocks, and their set_max_delay puts both
    # kinds of path into one group, so every query names its capture clock.
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        set prefix [format "%s %s %s" $clock_slew $data_slew $load]

        # Registers that can be worst for each input
        # A query to a clock visits every endpoint of the design, which
        # takes half a second at the top. At the first point the ten worst
        # registers of every input, edge and check are found that way, and
        # later queries go to those registers only. The port transitions
        # move every path of one port by nearly the same amount, so the
        # worst register stays among them.
        foreach port $inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                if {[info exists registers($clock_name,$name,$edge)]} {
                    continue
                }
                set pins {}
                foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max \
                    -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {![$end is_output_delay]} {
                        lappend pins [get_full_name [$end pin]]
                    }
                }
                set registers($clock_name,$name,$edge) [lsort -unique $pins]
            }
        }

        # Setup and hold at the registers behind every input
        # The constraint is formed as write_timing_model forms it, from the
        # data arrival, the capture clock's latency and the check's own
        # margin. With no uncertainty and no common clock path that is the
        # period less the setup slack, or the negative hold slack. Unlike the
        # slack, it is also right for the reset pins, whose set_max_delay
        # ignores clock latency.
        foreach port $inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                # A model pin carries the checks of both clocks, and the reset
                # pins' paths to both share a group, so more than one path
                # is asked for and the worst of this clock is kept.
                set pins $registers($clock_name,$name,$edge)
                set worst [dict create]
                if {[llength $pins]} {
                    foreach end [find_timing_paths -${edge}_from $port -to [get_pins $pins] -path_delay min_max \
                        -group_path_count 20 -endpoint_path_count 2] {
                        set capture [$end target_clk]
                        if {[$end is_output_delay] || $capture eq "NULL" || [get_name $capture] ne $clock_name} {
                            continue
                        }
                        set min_max [$end min_max]
                        if {![dict exists $worst $min_max] || [$end slack] < [[dict get $worst $min_max] slack]} {
                            dict set worst $min_max $end
                        }
                    }
                }
                foreach end [dict values $worst] {
                    set data [expr {[$end data_arrival_time] * 1e12}]
                    set latency [expr {[$end target_clk_delay] * 1e12}]
                    set margin [expr {[$end margin] * 1e12}]
                    if {[$end min_max] eq "max"} {
                        set arc setup
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set arc hold
                        set value [expr {$latency - $data + $margin}]
                    }
                    puts $file [format "%s %s %s %s %s %.3f" $name $arc $clock_name $edge $prefix $value]
                    incr rows
                }

                # Combinational paths to the outputs
                foreach end [find_timing_paths -${edge}_from $port -to $outputs -path_delay min_max \
                    -group_path_count 10000 -endpoint_path_count 2 -unique_paths_to_endpoint] {
                    set output [get_property $end endpoint]
                    set output_name [get_full_name $output]
                    set min_max [$end min_max]
                    set output_edge [dict get {^ rise v fall} [$end end_transition]]
                    set delay [expr {[$end data_arrival_time] * 1e12}]
                    set slew [get_property $output slew_${min_max}_$output_edge]
                    puts $file [format "%s>%s combinational_%s %s %s %s %.3f" $name $output_name $min_max \
                        $clock_name $output_edge $prefix $delay]
                    puts $file [format "%s>%s combinational_%s_slew %s %s %s %.3f" $name $output_name $min_max \
                        $clock_name $output_edge $prefix $slew]
                    incr rows
                }
            }
        }

        # Clock to output, from the registers of this clock
        # The output transition goes with each delay, for the fit of the
        # model's transition tables.
        foreach port $outputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1 \
                    -endpoint_path_count 1] {
                    set launch [get_property $end startpoint_clock]
                    set start_pin [get_full_name [get_property $end startpoint]]
                    if {$launch eq "" || [get_name $launch] ne $clock_name || $start_pin in $input_names} {
                        continue
                    }
                    set delay [expr {[$end data_arrival_time] * 1e12}]
                    set min_max [$end min_max]
                    set slew [get_property $port slew_${min_max}_$edge]
                    puts $file [format "%s %s %s %s %s %.3f" $name [dict get {max max_delay min min_delay} $min_max] \
                        $clock_name $edge $prefix $delay]
                    puts $file [format "%s %s %s %s %s %.3f" $name [dict get {max max_slew min min_slew} $min_max] \
                        $clock_name $edge $prefix $slew]
                    incr rows
                }
            }
        }
    }
    if {!$rows} {
        give_up "no boundary path found at $clock_slew ps on the clocks, $data_slew ps on the data inputs and $load fF"
    }
    puts [format "point %s ps clock, %s ps data, %s fF: %d arcs in %.1f s" $clock_slew $data_slew $load $rows \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
}
close $file
puts "PASS model_check $level $mode $corner $side: [llength $points] points timed into $table"
