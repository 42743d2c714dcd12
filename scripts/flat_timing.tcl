# Flat timing of rxeq_top with its four channels, one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set channel_results [expr {[info exists ::env(CHANNEL_RESULTS)] ? $::env(CHANNEL_RESULTS) : "build/rxeq_channel"}]
set top_results [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : "build/rxeq_top"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rxeq_top.$mode.sdc"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/flat/${mode}_$corner"}]
file mkdir $reports
set failures 0

proc verdict {passed name line} {
    global failures
    if {$passed} {
        puts "PASS $name $line"
    } else {
        puts "FAIL $name $line"
        incr failures
    }
}

proc give_up {name line} {
    puts "FAIL $name $line"
    exit 1
}

# Libraries of the corner, as flow/setup.tcl loads them
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
if {![dict exists {slow SS fast FF} $corner] || $mode ni {func shift}} {
    give_up flat_timing "MODE=$mode CORNER=$corner, expected func or shift at slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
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
} message]} {
    give_up libraries $message
}

# Netlists
# The channel is read as its routed netlist, not as its timing model, so that
# the top's paths run through the channel's own cells and wires.
if {[catch {
    read_verilog $channel_results/final.v
    read_verilog $top_results/final.v
    link_design rxeq_top
} message]} {
    give_up netlist $message
}
set channels [get_cells -quiet -filter "ref_name == rxeq_channel" *]
if {[llength $channels] != 4} {
    give_up netlist "[llength $channels] rxeq_channel instances in $top_results/final.v, 4 expected"
}

# Parasitics, the top's and the channel's once for each instance
if {[catch {
    read_spef $top_results/final.spef
    foreach channel $channels {
        read_spef -path [get_full_name $channel] $channel_results/final.spef
    }
} message]} {
    give_up parasitics $message
}

# Constraints
# The port budgets count from the built tree's mean arrival, which the SDC
# measures only with clock_tree_built set.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up constraints "$sdc: $message"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register of the shift mode without a clock. The
# enable is freed here, so shift timing covers the D paths as well as SI.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Annotation
# A floating output (the tree's dummy loads) has no net to extract, so only
# drivers with a load count. A net through a channel pin is annotated on both
# sides and shows as partial, which is expected. A wrong -path or a stale
# SPEF leaves thousands of drivers bare.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation [open $reports/annotation.rpt]
set unannotated 0
set section ""
foreach line [split [read $annotation] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr unannotated
        }
    }
}
close $annotation
set leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0 && ref_name !~ FILLER*" *]]
set allowed [expr {$leaf_cells / 500}]
verdict [expr {$leaf_cells > 0 && $unannotated <= $allowed}] parasitics \
    "$unannotated loaded drivers without parasitics, at most $allowed (0.2% of $leaf_cells cells)"

# Slack
# Setup is judged at the slow corner and hold at both. The channels' views
# miss more hold at SS than at FF (48 against 26 ps at the ADC inputs), more
# than the top's boundary margin allows for, so hold at SS is judged here too.
foreach {side check} [expr {$corner eq "slow" ? {max setup min hold} : {min hold}}] {
    report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/$check.rpt
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e6} {
        verdict 0 $check "no constrained path ($worst, $total)"
    } else {
        verdict [expr {$worst >= 0.0}] $check [format "%s %s WNS %.1f ps, TNS %.1f ps" $mode $corner $worst $total]
    }
}

# Clock arrival at every register
# A register's arrival is midway between its early and late arrival, as in
# the port budgets. Memories are macros, not sinks of the tree. A register
# that no clock reaches, or whose active edge does not arrive, fails.
set arrivals [dict create]
set measured [dict create]
set unmeasured [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock_pins -fall_clock $clock] {
        dict set unmeasured [get_full_name $pin] [list $clock_name "falling edge"]
    }
    set edge [sta::time_sta_ui [$clock time rise]]
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            dict set unmeasured [get_full_name $pin] [list $clock_name "no rising edge"]
            continue
        }
        dict set arrivals $clock_name [get_full_name $cell] [expr {($early + $late) / 2.0 - $edge}]
        dict set measured [get_full_name $pin] 1
    }
}
set register_cells [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    dict set register_cells [get_full_name $cell] 1
    set name [get_full_name $pin]
    if {![dict exists $measured $name] && ![dict exists $unmeasured $name]} {
        dict set unmeasured $name [list "" "no clock"]
    }
}
set arrival_report [open $reports/clock_arrival.rpt w]
puts $arrival_report "clock register arrival_ps"
dict for {clock_name registers} $arrivals {
    dict for {register arrival} $registers {
        puts $arrival_report [format "%s %s %.1f" $clock_name $register $arrival]
    }
}
close $arrival_report

# Insertion delay
set means [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $arrivals $clock_name]} {
        verdict 0 insertion_delay "$clock_name reaches no register"
        continue
    }
    set values [dict values [dict get $arrivals $clock_name]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock_name $mean
    set in_channels 0
    foreach register [dict keys [dict get $arrivals $clock_name]] {
        if {[string match channel* $register]} {
            incr in_channels
        }
    }
    set missing [llength [dict filter $unmeasured script {pin entry} {expr {[lindex $entry 0] eq $clock_name}}]]
    verdict [expr {$missing == 0}] insertion_delay [format \
        "%s min %.1f mean %.1f max %.1f ps over %d registers (%d in channels)" $clock_name \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values] $in_channels]
}
if {[dict size $unmeasured]} {
    set first [lindex [dict keys $unmeasured] 0]
    lassign [dict get $unmeasured $first] clock_name reason
    verdict 0 insertion_delay "[dict size $unmeasured] registers without a clock arrival, first $first ($clock_name $reason)"
}

# Registers on port paths
# The ADC inputs end at capture registers inside the channels, and the peak
# detector outputs start at the top's output stage. Clock gate enables end
# paths too, but a gate is no register.
set port_registers [dict create]
set adc_ports [get_ports -quiet adc_*]
set pd_ports [get_ports -quiet pd_*]
if {[llength $adc_ports] && [llength $pd_ports]} {
    foreach pin [get_fanout -from $adc_ports -endpoints_only -flat] {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_cells $register]} {
            dict set port_registers $register adc
        }
    }
    foreach pin [get_fanin -to $pd_ports -startpoints_only -flat] {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin is_register_clock] && [dict exists $register_cells $register]} {
            dict set port_registers $register pd
        }
    }
}

# Port register skew against the mean of clk_smp
# The limit is the tighter of 5% of the period and 30 ps.
set period [get_property [get_clocks clk_smp] period]
set limit [expr {min(0.05 * $period, 30.0)}]
set skew_report [open $reports/port_skew.rpt w]
puts $skew_report "register port arrival_ps offset_ps"
set counted {adc 0 pd 0}
set unclocked 0
set over 0
set worst_offset 0.0
set worst_register ""
if {[dict exists $means clk_smp]} {
    set mean [dict get $means clk_smp]
    dict for {register port} $port_registers {
        if {![dict exists $arrivals clk_smp $register]} {
            puts $skew_report "$register $port none"
            incr unclocked
            continue
        }
        dict incr counted $port
        set offset [expr {[dict get $arrivals clk_smp $register] - $mean}]
        puts $skew_report [format "%s %s %.1f %+.1f" $register $port [dict get $arrivals clk_smp $register] $offset]
        if {abs($offset) > $limit} {
            incr over
        }
        if {abs($offset) >= abs($worst_offset)} {
            set worst_offset $offset
            set worst_register $register
        }
    }
}
close $skew_report
# A port register without a clk_smp arrival can't be judged, so it fails.
set found [expr {[dict get $counted adc] > 0 && [dict get $counted pd] > 0}]
verdict [expr {$found && $over == 0 && $unclocked == 0}] port_skew [format \
    "worst %+.1f ps at %s, %d of %d registers over %.0f ps, %d without a clk_smp arrival (%d from adc_*, %d to pd_*, clk_smp mean %s ps)" \
    $worst_offset $worst_register $over [tcl::mathop::+ {*}[dict values $counted]] $limit $unclocked \
    [dict get $counted adc] [dict get $counted pd] \
    [expr {[dict exists $means clk_smp] ? [format %.1f [dict get $means clk_smp]] : "unknown"}]]

if {$failures} {
    puts "FAIL flat_timing $mode $corner: $failures item(s), reports in $reports"
    exit 1
}
puts "PASS flat_timing $mode $corner, reports in $reports"
