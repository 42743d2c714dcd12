# Second trunk session of release 1.4 (commit 20d088c), which the flow no longer runs
# It runs on that commit's trunk route, after flow/route_trunks.tcl:
#   LEVEL=rxeq_top RESULTS=build/rxeq_top openroad -exit flow/retired/route_long_pieces_again.tcl
source flow/setup.tcl
source flow/clock_trunks.tcl
read_db $results/route_trunks.odb
set_layers

# Longest piece of a net's wire below the trunk layers, in um
proc longest_piece_below {net} {
    set tech [[ord::get_db] getTech]
    set lowest [tcl::mathfunc::min {*}[lmap name [trunk_layer_names] {[$tech findLayer $name] getRoutingLevel}]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set level 0
    set last ""
    set longest 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set level [[$decoder getLayer] getRoutingLevel]
            set last ""
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set level [[$decoder getLayer] getRoutingLevel]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne "" && $level < $lowest} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                set longest [expr {max($longest, $length)}]
            }
            set last $point
        }
    }
    return [expr {$longest / double($dbu)}]
}

# Trunk nets with a long piece routed again, alone with their own windows
# A jog in another net's window can be as long as that window, up to about
# 1.6 um. Each net with a piece of 0.8 um or more below its trunk layers is
# therefore routed again in a session of its own, with every other trunk
# wire held and only its own pins' windows open.
proc route_long_pieces_again {} {
    set long {}
    foreach net [clock_trunk_nets] {
        if {[$net getWire] ne "NULL" && [longest_piece_below $net] >= 0.8} {
            lappend long $net
        }
    }
    utl::info FLW 70 "[llength $long] trunk nets with a piece of 0.8 um or more below [join [trunk_layer_names] -]: [join [lmap net $long {format {%s (%.2f um)} [$net getName] [longest_piece_below $net]}]]"
    if {![llength $long]} {
        return 0
    }
    set markers ""
    foreach report [glob -nocomplain $::reports/route_trunks*.drc.rpt] {
        set channel [open $report]
        append markers [read $channel]
        close $channel
    }
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$net in $long} {
            odb::dbWire_destroy $wire
        } elseif {$wire ne "NULL" && [string first [$net getName] $markers] < 0} {
            set_wire_type $wire FIXED
        }
    }
    route_trunks_first $long route_trunks_again
    utl::info FLW 71 "Routed again: [join [lmap net $long {format {%s (%.2f um)} [$net getName] [longest_piece_below $net]}]]"
    return 1
}

if {[route_long_pieces_again]} {
    write_db $results/route_trunks.odb
}
