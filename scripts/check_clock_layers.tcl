# Fails unless every clock trunk net of a routed database lies on its level's trunk layers.
# Usage: LEVEL=rxeq_channel RESULTS=build/rxeq_channel openroad -exit scripts/check_clock_layers.tcl
# ODB may name another database, for instance a deliberately broken copy.
set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS)/final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_trunks.tcl
set trunk_layers [trunk_layer_names]

# A trunk net may leave its layers only to reach one of its own pins, so
# every piece below them must lie within half a micron of such a pin
# (widened to whole rows) and be no longer than 1 um.
set access_length 1.0

# Clock trunk nets as the specification defines them: from the clock ports
# through buffers and gates, every net whose loads all carry the clock on
# and whose pins span at least the shortest trunk span. A channel's own
# trunk starts at its pin and is checked in the channel's database.
set trunks [clock_trunk_nets]
set locals [llength $::trunk_local_nets]
set leaves [expr {[llength [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]] - [llength $trunks] - $locals}]

set failures 0
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        puts "FAIL  [$net getName] has no routing"
        incr failures
        continue
    }
    set wire [trunk_lower_pieces $net]
    set pieces [dict get $wire pieces]
    set below 0.0
    set longest {0.0 ""}
    foreach piece $pieces {
        set length [piece_length $piece]
        set below [expr {$below + $length}]
        if {$length > [lindex $longest 0]} {
            set longest [list $length [lindex $piece 0]]
        }
    }
    set off [trunk_pieces_off_pins $net]
    set line [format "%-40s %8.1f um on %s, %6.1f um below in %d pieces" \
        [$net getName] [dict get $wire on_trunk] [join $trunk_layers -] $below [llength $pieces]]
    if {[llength $off]} {
        lassign [lindex $off 0] layer x0 y0 x1 y1
        puts [format "FAIL  %s, %d away from its own pins, first on %s from (%.3f, %.3f) to (%.3f, %.3f)" \
            $line [llength $off] $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        incr failures
    } elseif {[lindex $longest 0] > $access_length} {
        puts [format "FAIL  %s, %.2f um in one piece on %s" $line {*}$longest]
        incr failures
    } else {
        puts [format "ok    %s, longest %.2f um" $line [lindex $longest 0]]
    }
}

puts "[llength $trunks] trunk nets checked, $locals local nets under [trunk_shortest_span] um and $leaves leaf nets left to any layer"
if {$failures || ![llength $trunks]} {
    puts "FAIL  $failures trunk nets off [join $trunk_layers -]"
    exit 1
}
puts "PASS  every clock trunk on [join $trunk_layers -], below them only at its own pins"
