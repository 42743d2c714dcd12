# Libraries, corners and parasitics shared by every OpenROAD stage
set level   $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}

# Eight threads, or four for two runs side by side
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
suppress_message STA 1212

proc read_physical_views {} {
    global platform macros level
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    if {$level eq "rxeq_top"} {
        read_lef build/rxeq_channel/views/rxeq_channel.lef
    }
}

# Slow and fast corners, or the one named in CORNER; the macros have a
# typical view only
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach tag {LVT RVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name date
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}_${tag}_${process}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {$level eq "rxeq_top"} {
        read_liberty -corner $corner build/rxeq_channel/views/rxeq_channel_$corner.lib
    }
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # M8 and M9 have no resistance in the kit's setup, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
}

# Repair settings and the mission-mode constraints, once the design is linked.
# Once the tree is built, the port budgets count from its mean arrival, so
# the parasitics must be in place before the constraints are read.
proc read_constraints {{tree_built 0}} {
    global level
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
    set_parasitics
    set ::clock_tree_built $tree_built
    read_sdc constraints/$level.func.sdc

    # Margins at the channels' pins
    if {[file exists flow/$level/boundary.tcl]} {
        source flow/$level/boundary.tcl
    }
}

# Hold buffers
# The hold repair takes one buffer for the whole run, the one with the most
# delay per area, which is HB4xp67 (113 ps at SS, 34 ps at FF). At the top
# the ADC paths into the channels need a few picoseconds of hold at FF and
# have little setup room at SS, so the top gets HB1xp67 alone and adds as
# many as a path needs.
proc allow_hold_buffers {} {
    global level
    if {$level eq "rxeq_top"} {
        unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
    } else {
        unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
    }
}

# Signal and clock layers of the level
proc set_layers {} {
    global level
    if {$level eq "rxeq_top"} {
        set_routing_layers -signal M2-M7 -clock M6-M7
        set_wire_rc -clock -layers {M6 M7}
    } else {
        set_routing_layers -signal M2-M6 -clock M5-M6
        set_wire_rc -clock -layers {M5 M6}
    }
}

# Timing, size and Vt summary of the current database
proc report_stage {stage} {
    global reports
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set vt_count [dict create L 0 R 0 SL 0]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr vt_count $vt
        }
    }
    set file [open $reports/$stage.summary w]
    puts $file "stage $stage"
    puts $file "cells [format %d $cells]"
    puts $file "cell_area_um2 [format %.1f $area]"
    set core [$block getCoreArea]
    puts $file "utilization [format %.1f%% [expr {100.0 * $used / ([$core dx] * [$core dy] / 1e6)}]]"
    foreach vt {L R SL} {
        puts $file "vt_$vt [dict get $vt_count $vt] [format %.1f%% [expr {100.0 * [dict get $vt_count $vt] / max($cells, 1)}]]"
    }
    puts $file "wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $file "tns_slow_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    if {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
        foreach corner $::corners {
            foreach {check side} {setup max hold min} {
                puts $file "${check}_wns_${corner}_ps [format %.1f [worst_slack -$side -corner $corner]]"
                puts $file "${check}_tns_${corner}_ps [format %.1f [total_negative_slack -$side -corner $corner]]"
            }
        }
    }
    close $file
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -corner slow -format full_clock_expanded > $reports/$stage.setup.rpt
}

# Scan flops to SLVT on paths short of a setup margin
# Scan flops stay out of repair_timing (set_dont_use SDF*), so each keeps the
# LVT that scan replacement gave it. The configuration link's read pointer
# feeds itself through about 30 stages, and in trial top_q3 its routed path
# missed setup by 2.4 ps at SS after every repair; the SLVT twins of its ten
# flops, which have the same layout but for the threshold layer, took that
# database to +17.4 ps without a new wire. A flop whose own hold paths
# (scan shift included) then fall under hold_guard at FF goes back to its
# first threshold.
proc swap_scan_flops_vt {setup_margin hold_guard} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regsub {^(SDF.*_ASAP7_75t_)(L|R)$} $master {\1SL} faster]} {
                dict set candidates [get_full_name $cell] [list $master $faster]
            }
        }
    }
    set before [worst_slack -max]
    unset_case_analysis [get_ports scan_en]
    dict for {name masters} $candidates {
        replace_cell [get_cells $name] [lindex $masters 1]
    }
    set kept 0
    dict for {name masters} $candidates {
        set cell [get_cells $name]
        set hold [expr {min([worst_hold_through $cell -from], [worst_hold_through $cell -to])}]
        if {$hold < $hold_guard} {
            replace_cell $cell [lindex $masters 0]
            utl::info FLW 64 [format "%s stays %s: %.1f ps of hold at FF as %s" $name \
                [lindex $masters 0] $hold [lindex $masters 1]]
        } else {
            incr kept
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    utl::info FLW 63 [format "%d of %d scan flops on paths under %.0f ps made SLVT: setup %.1f ps before, %.1f ps after" \
        $kept [dict size $candidates] $setup_margin $before [worst_slack -max]]
}

proc worst_hold_through {cell direction} {
    set paths [find_timing_paths -path_delay min -corner fast $direction $cell]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}
