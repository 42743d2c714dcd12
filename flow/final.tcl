# Fill, the hand-off database, DEF and netlist, and the sign-off-like reports
source flow/setup.tcl
# The top takes its ECO's database
read_db $results/[expr {$level eq "rxeq_top" ? "eco" : "route"}].odb
set block [ord::get_db_block]

# Fill every row
# Plain fillers only, because decap placed after routing can break spacing
# to the wires. Each Vt needs its own filler beside it.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Database, DEF and netlist. They are written before extraction, which drops
# the router's patches from the database.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Wire length, before extraction reorders the wires
set decoder [odb::dbWireDecoder]
set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last ""
        }
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        set point [$decoder getPoint]
        if {$last ne ""} {
            set wire_length [expr {$wire_length + abs([lindex $point 0] - [lindex $last 0]) \
                + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
    }
}

# Parasitics
# The kit has one set of extraction rules, read back at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}
read_constraints 1

# Timing and electrical checks at both corners
report_stage final
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
report_clock_skew -setup > $reports/final.skew.rpt
report_clock_skew -hold >> $reports/final.skew.rpt

# Electrical counts, wire length and the grade in force
set summary [open $reports/final.summary a]
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "cap_violations [sta::max_capacitance_violation_count]"
puts $summary "fanout_violations [sta::max_fanout_violation_count]"
puts $summary "wire_length_um [format %.0f [expr {$wire_length / 1000.0}]]"

# How far each RAM clock runs ahead of the mean register clock arrival at the fast corner
set sum 0.0
set count 0
set ram_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "rxeq_channel"} {
        continue
    }
    if {[string match fake* $master]} {
        lappend ram_pins $pin
        continue
    }
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
}
foreach pin $ram_pins {
    set advance [expr {$sum / max($count, 1) - [get_property $pin arrival_min_rise]}]
    puts $summary "ram_clock_ahead_fast_ps [get_full_name $pin] [format %.1f $advance]"
}
set grade [open constraints/grade.sdc]
foreach line [split [read $grade] \n] {
    if {[regexp {^set_(timing_derate|max_transition)} $line]} {
        puts $summary "grade $line"
    }
}
close $grade
close $summary
