# Grouped second trunk session of commit 065ea3c, which the flow no longer runs
# It runs at that commit in place of flow/route_trunks_again.tcl, one
# session a group, until a session lists no net:
#   SESSION=1 LEVEL=rxeq_top RESULTS=build/rxeq_top openroad -exit flow/retired/route_trunks_grouped.tcl
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/route_trunks.odb
set_layers

# Trunk nets off their own pins routed again, one group a session
# A net routed with only its own windows open cannot jog in another net's
# window, but nets routed again together can use each other's. A group
# therefore takes only nets that lie well apart: no guide of one comes
# within 2 um of a window of another. The group is routed with every other
# trunk wire held as FIXED and only its own windows open, and the keep-out
# covers only 5 um around the group's guides. Nets with a piece longer than
# 1 um below the trunk layers count as off their pins too.
proc route_away_nets_again {session} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set all_trunks [clock_trunk_nets]
    set trunk_names [lmap net $all_trunks {$net getName}]
    set away {}
    foreach net $all_trunks {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set pieces [dict get [trunk_lower_pieces $net] pieces]
        set longest [tcl::mathfunc::max 0.0 {*}[lmap piece $pieces {piece_length $piece}]]
        if {$longest > 1.0 || [llength [trunk_pieces_off_pins $net]]} {
            lappend away $net
        }
    }
    # A net that its own session left off its pins is not taken again
    set tried_file $::results/route_trunks_again.tried
    set tried {}
    if {[file exists $tried_file]} {
        set channel [open $tried_file]
        set tried [read $channel]
        close $channel
    }
    set left [lmap net $away {expr {[$net getName] in $tried ? [$net getName] : [continue]}}]
    set away [lmap net $away {expr {[$net getName] in $tried ? [continue] : $net}}]
    utl::info FLW 72 "[llength $away] trunk nets off their own pins below [join [trunk_layer_names] -] to route again: [join [lmap net $away {$net getName}]]; [llength $left] left after their own session: [join $left]"
    if {![llength $away]} {
        return 0
    }

    # Greedy grouping in the order of the list
    set gap [expr {2 * $dbu}]
    set group {}
    foreach net $away {
        set guides [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]
        }]
        set windows [lmap iterm [$net getITerms] {trunk_pin_window $iterm $trunk_names}]
        set apart 1
        foreach member $group {
            lassign $member other other_guides other_windows
            if {[boxes_meet $guides $other_windows] || [boxes_meet $other_guides $windows]} {
                set apart 0
                break
            }
        }
        if {$apart} {
            lappend group [list $net $guides $windows]
        }
    }
    set nets [lmap member $group {lindex $member 0}]

    set markers ""
    foreach report [glob -nocomplain $::reports/route_trunks*.drc.rpt] {
        set channel [open $report]
        append markers [read $channel]
        close $channel
    }
    foreach net $all_trunks {
        set wire [$net getWire]
        if {$net in $nets} {
            odb::dbWire_destroy $wire
        } elseif {$wire ne "NULL" && [string first [$net getName] $markers] < 0} {
            set_wire_type $wire FIXED
        }
    }
    route_trunks_first $nets route_trunks_again_$session 5.0
    set channel [open $tried_file a]
    puts $channel [lmap net $nets {$net getName}]
    close $channel
    set still [lmap net $nets {expr {[llength [trunk_pieces_off_pins $net]] ? [$net getName] : [continue]}}]
    utl::info FLW 73 "Routed again: [llength $nets] nets ([join [lmap net $nets {$net getName}]]), [llength $still] of them still off their own pins: [join $still]"
    return 1
}

if {[route_away_nets_again $::env(SESSION)]} {
    write_db $results/route_trunks.odb
}
