# Where each clock trunk net of a routed database leaves its layers, and whose pin windows the piece runs through
# Usage: LEVEL=rxeq_top ODB=build/rxeq_top/final.odb openroad -exit scripts/trunk_miss_causes.tcl
set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
source flow/clock_trunks.tcl
set trunk_layers [trunk_layer_names]
set trunks [clock_trunk_nets]
set dbu [$block getDbUnitsPerMicron]

# Pin windows of the trunk-first route
set trunk_names [lmap net $trunks {$net getName}]
set windows {}
foreach net $trunks {
    foreach iterm [$net getITerms] {
        lappend windows [list [$net getName] {*}[trunk_pin_window $iterm $trunk_names]]
    }
}

# Longest piece off the trunk layers
proc longest_off {net} {
    global trunk_layers
    set decoder [odb::dbWireDecoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $decoder begin $wire
    set layer ""
    set last ""
    set best {}
    set best_length 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne "" && $layer ni $trunk_layers} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                if {$length > $best_length} {
                    set best_length $length
                    set best [list $layer {*}$last {*}$point]
                }
            }
            set last $point
        }
    }
    return [list $best_length {*}$best]
}

# Each miss with the nets whose windows its piece crosses
set misses 0
foreach net $trunks {
    set piece [longest_off $net]
    if {![llength $piece] || [lindex $piece 0] <= 1.0 * $dbu} {
        continue
    }
    incr misses
    lassign $piece length layer ax ay bx by
    set x0 [expr {min($ax, $bx)}]
    set x1 [expr {max($ax, $bx)}]
    set y0 [expr {min($ay, $by)}]
    set y1 [expr {max($ay, $by)}]

    # Share of the piece inside any window, and the other nets among them
    set others {}
    set covered {}
    foreach window $windows {
        lassign $window owner wx0 wy0 wx1 wy1
        if {$wx1 < $x0 || $wx0 > $x1 || $wy1 < $y0 || $wy0 > $y1} {
            continue
        }
        if {$owner ne [$net getName]} {
            lappend others $owner
        }
        lappend covered [list [expr {max($wx0, $x0)}] [expr {min($wx1, $x1)}] [expr {max($wy0, $y0)}] [expr {min($wy1, $y1)}]]
    }
    set horizontal [expr {$y0 == $y1}]
    set spans [lsort -integer -index 0 [lmap span $covered {
        expr {$horizontal ? [list [lindex $span 0] [lindex $span 1]] : [list [lindex $span 2] [lindex $span 3]]}
    }]]
    set inside 0
    set reach [expr {$horizontal ? $x0 : $y0}]
    foreach span $spans {
        lassign $span low high
        set low [expr {max($low, $reach)}]
        if {$high > $low} {
            incr inside [expr {$high - $low}]
            set reach $high
        }
    }
    set others [lsort -unique $others]
    if {$inside < $length} {
        set cause "outside the windows for [format %.2f [expr {($length - $inside) / double($dbu)}]] um"
    } elseif {[llength $others]} {
        set cause "through the windows of [llength $others] other trunk nets"
    } else {
        set cause "between its own pins"
    }
    puts [format "%-58s %5.2f um on %s at (%.2f %.2f)-(%.2f %.2f): %s" [$net getName] [expr {$length / double($dbu)}] \
        $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $cause]
}
puts "$misses of [llength $trunks] trunk nets leave their layers for more than 1 um"
