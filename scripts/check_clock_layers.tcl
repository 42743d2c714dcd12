# Fails unless every clock trunk net of a routed database lies on its level's trunk layers.
# Usage: LEVEL=rxeq_channel RESULTS=build/rxeq_channel openroad -exit scripts/check_clock_layers.tcl
# ODB may name another database, for instance a deliberately broken copy.
set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS)/final.odb"}]
read_db $database
set block [ord::get_db_block]

source flow/clock_trunks.tcl
set trunk_layers [trunk_layer_names]
# A trunk net drops through the lower layers only to reach its buffers' M1
# pins, so a wire on another layer may be no longer than a pin access.
set access_length 1.0

# Clock trunk nets as the specification defines them: from the clock ports
# through buffers and gates, every net whose loads all carry the clock on
# and whose pins span at least the shortest trunk span. A channel's own
# trunk starts at its pin and is checked in the channel's database.
set trunks [clock_trunk_nets]
set locals [llength $::trunk_local_nets]
set leaves [expr {[llength [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]] - [llength $trunks] - $locals}]

# Wire on each layer of every trunk net
set failures 0
set decoder [odb::dbWireDecoder]
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL  [$net getName] has no routing"
        incr failures
        continue
    }
    set on_trunk 0.0
    set off_trunk 0.0
    set longest_off 0.0
    set longest_layer ""
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / 1000.0}]
                if {$layer in $trunk_layers} {
                    set on_trunk [expr {$on_trunk + $length}]
                } else {
                    set off_trunk [expr {$off_trunk + $length}]
                    if {$length > $longest_off} {
                        set longest_off $length
                        set longest_layer $layer
                    }
                }
            }
            set last $point
        }
    }
    set line [format "%-40s %8.1f um on %s, %6.1f um elsewhere" [$net getName] $on_trunk [join $trunk_layers -] $off_trunk]
    if {$longest_off > $access_length} {
        puts "FAIL  $line, [format %.2f $longest_off] um in one piece on $longest_layer"
        incr failures
    } else {
        puts "ok    $line"
    }
}

puts "[llength $trunks] trunk nets checked, $locals local nets under [trunk_shortest_span] um and $leaves leaf nets left to any layer"
if {$failures || ![llength $trunks]} {
    puts "FAIL  $failures trunk nets off [join $trunk_layers -]"
    exit 1
}
puts "PASS  every clock trunk on [join $trunk_layers -]"
