# Global route, repair on routed estimates, and the gate for detailed routing
source flow/setup.tcl
source flow/clock_trunks.tcl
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

# Clock nets that the tree builder loaded too heavily
# A buffer that drives a wide spread of loads gave up to 65 ps of routed
# slew at the slow corner, against 60 ps. Such a net is split in two along
# its longer side, and a copy of the buffer beside it drives the far half.
# In the channel the copy stays beside the buffer because a clock gate's
# output can't carry a longer wire: placed at the far half, it gave the gate
# 92 ps. Even beside it, the second BUFx24 took an ICGx1 to 75 ps, so a gate
# that feeds a split net becomes an ICGx2. At the top, where tree nets span
# up to 200 um and their wire sets the slew, the copy goes to the far half,
# unless a clock gate drives the buffer: placed 75 um away, a request slot's
# copy gave its gate 142 ps at SS in trial top_p3. The target leaves 10 ps
# for the detailed route. A clock gate over the target becomes an ICGx2: in
# trial top_q1 a request slot's ICGx1 read 53.0 ps here and 60.5 ps routed.
proc split_clock_nets {target} {
    set block [ord::get_db_block]
    set nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
    set split 0
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        set worst 0.0
        foreach iterm $loads {
            set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
        if {$worst <= $target} {
            continue
        }
        if {[regsub {^ICGx1_} [[$driver getMaster] getName] ICGx2_ stronger]} {
            $driver swapMaster [[ord::get_db] findMaster $stronger]
            utl::info FLW 34 [format "%s is now %s: %.1f ps at the slow corner" [$driver getName] $stronger $worst]
            continue
        }
        if {[llength $loads] < 4 || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }

        # Halves along the longer side
        set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
        set middle [expr {[llength $sorted] / 2}]
        set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
        lassign [$driver getLocation] driver_x driver_y
        set best_distance -1
        foreach half $halves {
            set cx [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex [[lindex $entry 0] getAvgXY] 1}]] / double([llength $half])}]
            set cy [expr {[tcl::mathop::+ {*}[lmap entry $half {lindex [[lindex $entry 0] getAvgXY] 2}]] / double([llength $half])}]
            set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
            if {$distance > $best_distance} {
                set best_distance $distance
                set far $half
                set far_x [expr {round($cx)}]
                set far_y [expr {round($cy)}]
            }
        }
        set gate [[[$driver findITerm A] getNet] getFirstDriverInst]
        set gated [expr {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]}]
        if {$::level ne "rxeq_top" || $gated} {
            set far_x $driver_x
            set far_y $driver_y
        }

        set name "[$driver getName]_split"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $output
        foreach entry $far {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $output
        }
        $copy setLocation $far_x $far_y
        $copy setPlacementStatus PLACED
        if {$gate ne "NULL" && [regsub {^ICGx1_} [[$gate getMaster] getName] ICGx2_ stronger]} {
            $gate swapMaster [[ord::get_db] findMaster $stronger]
            utl::info FLW 33 "[$gate getName] is now $stronger"
        }
        utl::info FLW 31 [format "%s split: %.1f ps at the slow corner, %d of %d loads to %s" \
            [$net getName] $worst [llength $far] [llength $loads] $name]
        incr split
    }
    utl::info FLW 32 "$split clock nets split"
}

# Repair on global-route parasitics
# At the top, routed slews on long wires came out up to 30% over these
# estimates, and a 10 ps setup margin covers what the routed top lost
# against its global route. Hold keeps 12 ps there, since flat timing with
# the channels' own netlists found 8 ps less hold slack than their views.
set slew_margin [expr {$level eq "rxeq_top" ? 30 : 10}]
set setup_margin [expr {$level eq "rxeq_top" ? 10 : 0}]
repair_design -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
split_clock_nets 50
detailed_placement

# The tree stage locked the trunk cells, so this spread places the split
# copies and new buffers, within 10 um. In trial top_q1 it took a copy 32 um
# further from the net that feeds it, whose input then reached 64.8 ps at
# SS once routed.
spread_trunk_cells 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# Scan flops on paths that the repair left short get their SLVT twins. Taken
# before the repair, in a trial from top_q3's tree, the step made 73 flops
# SLVT on paths from -42.5 ps. The hold repair follows, so only a flop that
# would miss hold keeps its LVT here.
swap_scan_flops_vt $setup_margin 0
estimate_parasitics -global_routing
allow_hold_buffers
set hold_margin [expr {$level eq "rxeq_top" ? 12 : 8}]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion_timing.rpt

# Setup again where the hold buffers' legalization lost it
# The trunk cells are locked here, so the legalizer moves other cells
# further to make room for the hold buffers. In trial top_p2 it moved cells
# up to 11.2 um among the configuration link's request slots, and setup at
# SS went from -5.2 ps after its repair to -26.4 ps. The step runs only on
# a setup miss, so a level that meets setup here is not changed by it. In
# trial top_g1 one round brought the worst path from -11.4 ps to +10.7 ps
# by the repair's own estimate and back to -11.5 ps once routed, so it runs
# up to three rounds.
estimate_parasitics -global_routing
for {set round 1} {$round <= 3 && [worst_slack -max] < 0} {incr round} {
    utl::info FLW 61 [format "Setup round %d from %.1f ps" $round [worst_slack -max]]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/grt.congestion_setup.rpt
    estimate_parasitics -global_routing
}
set before [worst_slack -max]
release_trunk_cells
keep_trunks_on_layers
estimate_parasitics -global_routing
utl::info FLW 62 [format "Setup %.1f ps before the trunk guides, %.1f ps after" $before [worst_slack -max]]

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
