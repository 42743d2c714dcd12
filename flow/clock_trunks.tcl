# Clock trunk nets and their routing layers

proc trunk_layer_names {} {
    return [expr {$::level eq "rxeq_top" ? {M6 M7} : {M5 M6}}]
}

# Cells that carry the clock on, as against the registers, RAMs and channel
# clock pins that it ends at
proc carries_clock {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# Shortest trunk net, from the kit's figures: below this span the wire that
# the trunk layers save on M2 (46.2 ohm/um against 19.3 on M5 and 11.9 on
# M6) is worth less than the two via stacks up to them and down again
# (126.8 ohm to M5, 150.4 ohm to M6), so such a net stays local
proc trunk_shortest_span {} {
    return [expr {$::level eq "rxeq_top" ? 4.3 : 4.7}]
}

# Half perimeter of the box around a net's pins, in um
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Nets from the clock ports through buffers and gates whose every load
# carries the clock on. A net that reaches a register, a RAM or a channel's
# clock pin is a leaf, and a net whose pins lie closer together than the
# shortest trunk span is local.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk_smp clk_cfg}} {
            lappend pending [$bterm getNet]
        }
    }
    set trunks {}
    set ::trunk_local_nets {}
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set inst [$iterm getInst]
            if {![carries_clock [$inst getMaster]]} {
                set trunk 0
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$trunk && [pin_span $net] < [trunk_shortest_span]} {
            lappend ::trunk_local_nets $net
        } elseif {$trunk} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Shapes that take a layer's tracks: supply straps and the obstructions of
# the hardened channels. Each box grows by one track pitch, since the wide
# straps need more than the minimum spacing, so that a track whose center
# falls inside it is taken.
proc blocked_boxes {layer} {
    set block [ord::get_db_block]
    set margin [$layer getPitch]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                set box [$inst getBBox]
                lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                break
            }
        }
    }
    return $boxes
}

# Whether one track of a layer runs free along a whole box
proc free_track {layer blocked x0 y0 x1 y1} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
        set low $x0
        set high $x1
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set low $y0
        set high $y1
    }
    set near {}
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            lappend near $box
        }
    }
    for {set track [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]} {$track <= $high} {incr track $step} {
        set free 1
        foreach box $near {
            lassign $box bx0 by0 bx1 by1
            if {($vertical && $track > $bx0 && $track < $bx1) || (!$vertical && $track > $by0 && $track < $by1)} {
                set free 0
                break
            }
        }
        if {$free} {
            return 1
        }
    }
    return 0
}

# Route guides of the trunk nets on the trunk layers
# The global router gives the clock layers only to nets that reach no
# register clock pin, and a clock gate's CLK pin counts as one, so a net
# that feeds gates is routed on the signal layers. A few other trunk nets
# also came back with segments on M4. Each trunk net's guides are therefore
# rewritten after global routing. A segment on a lower layer moves to the
# trunk layer of its direction, and below the trunk layers a net keeps only
# a small box around each of its pins, so that the detailed router drops
# to the lower layers only to reach a pin.
# A strap can fill most of a gcell row or column on a trunk layer. The
# global router then either took a lower layer there or counted the few
# tracks left beside the strap, which the detailed router could not use,
# so the east riser ran 40 um on M5. Each trunk segment therefore goes to
# the nearest row or column, up to four gcells away, where a track of its
# layer is free along its whole length, with a guide on the other trunk
# layer at each end to reach it.
proc keep_trunks_on_layers {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set trunk_layers [lmap name [trunk_layer_names] {$tech findLayer $name}]
    set lowest [tcl::mathfunc::min {*}[lmap layer $trunk_layers {$layer getRoutingLevel}]]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set pin_margin 250
    set die [$block getDieArea]
    foreach layer $trunk_layers {
        dict set blocked [$layer getName] [blocked_boxes $layer]
    }

    # The gcell that holds a point
    proc gcell {grid_x grid_y x y} {
        set x0 [lindex $grid_x 0]
        foreach gx $grid_x {
            if {$gx > $x} {
                break
            }
            set x0 $gx
        }
        set x1 [lindex $grid_x [expr {min([lsearch $grid_x $x0] + 1, [llength $grid_x] - 1)}]]
        set y0 [lindex $grid_y 0]
        foreach gy $grid_y {
            if {$gy > $y} {
                break
            }
            set y0 $gy
        }
        set y1 [lindex $grid_y [expr {min([lsearch $grid_y $y0] + 1, [llength $grid_y] - 1)}]]
        return [list $x0 $y0 $x1 $y1]
    }

    set moved 0
    set shifted 0
    set nets 0
    foreach net [clock_trunk_nets] {
        set guides [$net getGuides]
        if {![llength $guides]} {
            continue
        }
        set keep {}
        set ends {}
        set changed 0
        foreach guide $guides {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            # A box longer than a gcell is a route segment
            lassign [gcell $grid_x $grid_y [$box xMin] [$box yMin]] x0 y0 x1 y1
            set segment [expr {[$box xMax] > $x1 || [$box yMax] > $y1}]
            set on_trunk [expr {[$layer getRoutingLevel] >= $lowest}]
            if {$on_trunk && !$segment} {
                lappend keep [list $layer $coordinates]
                continue
            }
            if {!$on_trunk} {
                set changed 1
            }
            if {!$segment} {
                continue
            }
            set horizontal [expr {[$box dx] >= [$box dy]}]
            if {$on_trunk} {
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            }
            foreach candidate $trunk_layers {
                if {([$candidate getDirection] eq "HORIZONTAL") == $horizontal} {
                    set target $candidate
                } else {
                    set across $candidate
                }
            }
            set pitch [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
            set place $coordinates
            foreach step {0 1 -1 2 -2 3 -3 4 -4} {
                set offset [expr {$step * $pitch}]
                lassign $coordinates bx0 by0 bx1 by1
                if {$horizontal} {
                    set candidate [list $bx0 [expr {$by0 + $offset}] $bx1 [expr {$by1 + $offset}]]
                } else {
                    set candidate [list [expr {$bx0 + $offset}] $by0 [expr {$bx1 + $offset}] $by1]
                }
                lassign $candidate cx0 cy0 cx1 cy1
                if {$cx0 < [$die xMin] || $cy0 < [$die yMin] || $cx1 > [$die xMax] || $cy1 > [$die yMax]} {
                    continue
                }
                if {[free_track $target [dict get $blocked [$target getName]] {*}$candidate]} {
                    set place $candidate
                    break
                }
            }
            lappend keep [list $target $place]
            if {$on_trunk && $place eq $coordinates} {
                continue
            }
            set changed 1
            lassign $coordinates bx0 by0 bx1 by1
            lassign $place px0 py0 px1 py1
            lappend ends [list $bx0 $by0] [list [expr {$bx1 - 1}] [expr {$by1 - 1}]] \
                [list $px0 $py0] [list [expr {$px1 - 1}] [expr {$py1 - 1}]]
            if {$place ne $coordinates} {
                # The other trunk layer joins each end to its moved copy
                foreach end {0 1} {
                    set from [expr {$end ? [gcell $grid_x $grid_y [expr {$bx1 - 1}] [expr {$by1 - 1}]] : [gcell $grid_x $grid_y $bx0 $by0]}]
                    set to [expr {$end ? [gcell $grid_x $grid_y [expr {$px1 - 1}] [expr {$py1 - 1}]] : [gcell $grid_x $grid_y $px0 $py0]}]
                    lappend keep [list $across [list [expr {min([lindex $from 0], [lindex $to 0])}] [expr {min([lindex $from 1], [lindex $to 1])}] \
                        [expr {max([lindex $from 2], [lindex $to 2])}] [expr {max([lindex $from 3], [lindex $to 3])}]]]
                }
                incr shifted
            }
            if {!$on_trunk} {
                incr moved
            }
        }
        if {!$changed} {
            continue
        }
        incr nets

        # Every trunk layer at each pin and at both ends of a moved segment
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach point $ends {
            set cell [gcell $grid_x $grid_y {*}$point]
            foreach target $trunk_layers {
                lappend keep [list $target $cell]
            }
        }

        # Below the trunk layers, a box around each pin
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set around [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
            for {set level 1} {$level < $lowest} {incr level} {
                lappend keep [list [$tech findRoutingLayer $level] $around]
            }
        }

        $net clearGuides
        foreach entry [lsort -unique $keep] {
            lassign $entry layer coordinates
            odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$coordinates] 0
        }
    }
    utl::info FLW 50 "$moved lower-layer segments of $nets clock trunk nets moved to [join [trunk_layer_names] -], $shifted segments moved off a strap"
}

# Detailed route of the trunk nets alone
# Even routed alone, the detailed router joined trunk pins a few microns
# apart on M2 to M4, outside the guides, since that saves vias, and it
# routed through obstructions made with dbObstruction_create. The trunk nets
# are therefore routed first with the lower layers taken by the shapes of a
# keep-out net, open only within half a micron of their pins. The full route
# then keeps their wires. The keep-out stays a rail's spacing clear of the
# M2 rails and clear of straps and macros, since overlapping fixed shapes
# made the router crawl.
proc route_trunks_first {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set trunks [clock_trunk_nets]
    set lowest [tcl::mathfunc::min {*}[lmap name [trunk_layer_names] {[$tech findLayer $name] getRoutingLevel}]]

    # Other nets' guides set aside
    set trunk_names [lmap net $trunks {$net getName}]
    set saved {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $trunk_names || ![llength [$net getGuides]]} {
            continue
        }
        dict set saved [$net getName] [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        $net clearGuides
    }

    # Open spans: the trunk pins, macros and channels, and each layer's straps
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set open {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend open [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set windows [llength $open]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend open [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    for {set level 2} {$level < $lowest} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set spacing [expr {[$layer getSpacing] + [$layer getWidth]}]
        dict set straps $level {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] < [$box getDY]} {
                        dict lappend straps $level [list [expr {[$box xMin] - $spacing}] [$box yMin] \
                            [expr {[$box xMax] + $spacing}] [$box yMax]]
                    }
                }
            }
        }
    }

    # Keep-out shapes band by band on the row grid
    # The bands cover the whole core, since at the top the strips between
    # the channels and the first rows of the bands have no rows. On M2 they
    # stay a spacing clear of the rails, and along a band edge without rows,
    # where a trunk net ran 10.7 um of M2 in that gap, a strip closes it.
    set keepout [odb::dbNet_create $block trunk_keepout]
    $keepout setSpecial
    set swire [odb::dbSWire_create $keepout ROUTED]
    set rail_clearance [expr {round(0.027 * [$block getDbUnitsPerMicron])}]
    set shapes 0
    set core [$block getCoreArea]
    set first_row [[lindex [$block getRows] 0] getBBox]
    set row_height [$first_row dy]
    set rails {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rails [$box yMin] [list [$box xMin] [$box xMax]]
        dict lappend rails [$box yMax] [list [$box xMin] [$box xMax]]
    }
    set band [expr {[$first_row yMin] - (([$first_row yMin] - [$core yMin]) / $row_height) * $row_height}]
    if {$band > [$core yMin]} {
        incr band -$row_height
    }
    for {} {$band < [$core yMax]} {incr band $row_height} {
        set band_top [expr {min($band + $row_height, [$core yMax])}]
        set band_bottom [expr {max($band, [$core yMin])}]
        for {set level 2} {$level < $lowest} {incr level} {
            set layer [$tech findRoutingLayer $level]
            set pieces [list [list $band_bottom $band_top {}]]
            if {$level == 2} {
                set gap {}
                foreach span [expr {[dict exists $rails $band] ? [dict get $rails $band] : {}}] {
                    lappend gap $span
                }
                set pieces [list [list [expr {$band_bottom + $rail_clearance}] [expr {$band_top - $rail_clearance}] {}] \
                    [list [expr {$band - $rail_clearance}] [expr {$band + $rail_clearance}] $gap]]
            }
            foreach piece $pieces {
                lassign $piece y0 y1 closed_by_rows
                set y0 [expr {max($y0, [$core yMin])}]
                set y1 [expr {min($y1, [$core yMax])}]
                if {$y1 <= $y0} {
                    continue
                }
                set layer_open $closed_by_rows
                foreach span $open {
                    lassign $span ox0 oy0 ox1 oy1
                    if {$oy0 < $y1 && $oy1 > $y0} {
                        lappend layer_open [list $ox0 $ox1]
                    }
                }
                foreach span [dict get $straps $level] {
                    lassign $span ox0 oy0 ox1 oy1
                    if {$oy0 < $y1 && $oy1 > $y0} {
                        lappend layer_open [list $ox0 $ox1]
                    }
                }
                set x [$core xMin]
                foreach span [lsort -integer -index 0 $layer_open] {
                    lassign $span ox0 ox1
                    if {$ox0 > $x} {
                        odb::dbSBox_create $swire $layer $x $y0 $ox0 $y1 NONE
                        incr shapes
                    }
                    set x [expr {max($x, $ox1)}]
                }
                if {$x < [$core xMax]} {
                    odb::dbSBox_create $swire $layer $x $y0 [$core xMax] $y1 NONE
                    incr shapes
                }
            }
        }
    }
    utl::info FLW 51 "[llength $trunks] trunk nets routed first, lower layers open in $windows pin windows ($shapes keep-out shapes)"

    # A few stubborn violations can stay beside the keep-out. The full route
    # clears them, so this route stops earlier.
    detailed_route -droute_end_iter 20 -verbose 1

    odb::dbNet_destroy $keepout
    dict for {name guides} $saved {
        set net [$block findNet $name]
        foreach guide $guides {
            lassign $guide layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
}
