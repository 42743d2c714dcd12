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
    # The grid lists each gcell's low edge only, so the die's far edges
    # close the last row and column
    if {[lindex $grid_x end] < [$die xMax]} {
        lappend grid_x [$die xMax]
    }
    if {[lindex $grid_y end] < [$die yMax]} {
        lappend grid_y [$die yMax]
    }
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
            # A lower-layer box of one gcell keeps the route's way on both
            # trunk layers. Dropped, it left a net whose route ran through
            # such boxes alone with guides in pieces (DRT-0218).
            if {!$segment} {
                if {!$on_trunk} {
                    foreach target $trunk_layers {
                        lappend keep [list $target $coordinates]
                    }
                }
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

# Window of the trunk route around a trunk pin, half a micron around it
# A long pin gets its window at one end only, the end away from the cell's
# other trunk pins. A BUFx24's output spans 1.3 um, and with a window along
# all of it the trunk nets ran up to 1.45 um on M4 within it, or on into
# the window of the cell's input.
proc trunk_pin_window {iterm trunk_names} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {$dbu / 2}]
    set longest [expr {$dbu / 5}]
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {max($x1 - $x0, $y1 - $y0) > $longest} {
        set others {}
        foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$other ne $iterm && $net ne "NULL" && [$net getName] in $trunk_names} {
                lappend others [expr {$horizontal ? [lindex [$other getAvgXY] 1] : [lindex [$other getAvgXY] 2]}]
            }
        }
        set low [expr {$horizontal ? $x0 : $y0}]
        set high [expr {$horizontal ? $x1 : $y1}]
        set middle [expr {($low + $high) / 2}]
        set pull 0
        foreach position $others {
            incr pull [expr {$position < $middle ? 1 : -1}]
        }
        if {$pull > 0} {
            set low [expr {$high - $longest / 2}]
        } elseif {$pull < 0} {
            set high [expr {$low + $longest / 2}]
        } else {
            set low [expr {$middle - $longest / 4}]
            set high [expr {$middle + $longest / 4}]
        }
        if {$horizontal} {
            set x0 $low
            set x1 $high
        } else {
            set y0 $low
            set y1 $high
        }
    }
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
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
proc route_trunks_first {{trunks ""} {report route_trunks} {reach 0}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set all_trunks [clock_trunk_nets]
    if {$trunks eq ""} {
        set trunks $all_trunks
    }
    set lowest [tcl::mathfunc::min {*}[lmap name [trunk_layer_names] {[$tech findLayer $name] getRoutingLevel}]]

    # Other nets' guides set aside
    set trunk_names [lmap net $all_trunks {$net getName}]
    set routed_names [lmap net $trunks {$net getName}]
    set saved {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $routed_names || ![llength [$net getGuides]]} {
            continue
        }
        dict set saved [$net getName] [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        $net clearGuides
    }

    # Open spans: the trunk pins, macros and channels, and each layer's straps
    set open {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            lappend open [trunk_pin_window $iterm $trunk_names]
        }
    }
    set windows [llength $open]

    # Keep-out only within reach of the routed nets' guides and pins, when
    # a reach is given. A group routed again needs it only there, since the
    # other trunk wires are held.
    set region {}
    if {$reach > 0} {
        set grow [expr {round($reach * [$block getDbUnitsPerMicron])}]
        foreach net $trunks {
            set boxes [lmap guide [$net getGuides] {$guide getBox}]
            lappend boxes {*}[lmap iterm [$net getITerms] {$iterm getBBox}]
            foreach box $boxes {
                lappend region [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            }
        }
    }
    set clearance [expr {[$block getDbUnitsPerMicron] / 10}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend open [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }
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
    # Bands over the whole die left 29 shorts on M2 in the channel's trunk
    # route and 116 at the top, so the strip between the core and the die
    # edge stays open. Every port stays open as well.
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
                if {[llength $region]} {
                    set covered {}
                    foreach box $region {
                        lassign $box rx0 ry0 rx1 ry1
                        if {$ry0 < $y1 && $ry1 > $y0} {
                            lappend covered [list $rx0 $rx1]
                        }
                    }
                    set x [$core xMin]
                    foreach span [lsort -integer -index 0 $covered] {
                        lassign $span cx0 cx1
                        if {$cx0 > $x} {
                            lappend layer_open [list $x $cx0]
                        }
                        set x [expr {max($x, $cx1)}]
                    }
                    lappend layer_open [list $x [$core xMax]]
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
    detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::reports/$report.drc.rpt

    odb::dbNet_destroy $keepout
    dict for {name guides} $saved {
        set net [$block findNet $name]
        foreach guide $guides {
            lassign $guide layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
}

# Where a trunk net may run below its trunk layers: within half a micron of
# one of its own pins, where the distance across rows runs out to the edges
# of the rows that it reaches. For a cell pin that is the window that the
# trunk route opens. A port lies between the die edge and the core, where
# there are no rows, so its reach is widened only where it enters the rows.
# Boxes in database units.
proc trunk_pin_reach {net} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set first_row [[lindex [$block getRows] 0] getBBox]
    set origin [$first_row yMin]
    set row_height [$first_row dy]
    set core [$block getCoreArea]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set y0 [expr {$origin + int(floor(([$box yMin] - $margin - $origin) / double($row_height))) * $row_height}]
        set y1 [expr {$origin + int(ceil(([$box yMax] + $margin - $origin) / double($row_height))) * $row_height}]
        lappend boxes [list [expr {[$box xMin] - $margin}] $y0 [expr {[$box xMax] + $margin}] $y1]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x0 [expr {[$box xMin] - $margin}]
                set x1 [expr {[$box xMax] + $margin}]
                set y0 [expr {[$box yMin] - $margin}]
                set y1 [expr {[$box yMax] + $margin}]
                if {$x0 < [$core xMax] && $x1 > [$core xMin]} {
                    if {$y0 > [$core yMin] && $y0 < [$core yMax]} {
                        set y0 [expr {$origin + int(floor(($y0 - $origin) / double($row_height))) * $row_height}]
                    }
                    if {$y1 > [$core yMin] && $y1 < [$core yMax]} {
                        set y1 [expr {$origin + int(ceil(($y1 - $origin) / double($row_height))) * $row_height}]
                    }
                }
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return $boxes
}

# Whether two boxes on one routing layer break its spacing: the layer's
# spacing across its tracks, and 40 nm (end of line, end to end and corner
# spacing) along them and corner to corner
proc too_close {box other} {
    lassign $box layer bx0 by0 bx1 by1
    lassign $other - ox0 oy0 ox1 oy1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set across [$layer getSpacing]
    set along [expr {round(0.040 * $dbu)}]
    # Shapes wider than the minimum keep 72 nm on every side
    set narrow [expr {[$layer getWidth] + 1}]
    if {min($bx1 - $bx0, $by1 - $by0) > $narrow || min($ox1 - $ox0, $oy1 - $oy0) > $narrow} {
        set across [expr {round(0.072 * $dbu)}]
        set along $across
    }
    set dx [expr {max($ox0 - $bx1, $bx0 - $ox1, 0)}]
    set dy [expr {max($oy0 - $by1, $by0 - $oy1, 0)}]
    if {$dx > 0 && $dy > 0} {
        return [expr {hypot($dx, $dy) < $along}]
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [expr {$dx == 0 ? $dy < $across : $dx < $along}]
    }
    return [expr {$dy == 0 ? $dx < $across : $dy < $along}]
}

# A net's wire below its trunk layers, piece by piece
# Each piece is {layer x0 y0 x1 y1} in database units: a straight segment,
# or the landing of a via at one point. The result is a dict of the pieces
# and the length on the trunk layers in um.
proc trunk_lower_pieces {net} {
    set tech [[ord::get_db] getTech]
    set lowest [tcl::mathfunc::min {*}[lmap name [trunk_layer_names] {[$tech findLayer $name] getRoutingLevel}]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pieces {}
    set on_trunk 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [dict create pieces {} on_trunk 0.0]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set points {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set junction [$decoder getJunctionValue]
            set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            if {[$bottom getRoutingLevel] < $lowest && $last ne ""} {
                lappend pieces [list [$bottom getName] {*}$last {*}$last]
            }
            set layer [$decoder getLayer]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points [$decoder getJunctionId] $point
            set start [expr {$last eq "" ? $point : $last}]
            if {[$layer getRoutingLevel] < $lowest} {
                lappend pieces [list [$layer getName] {*}$start {*}$point]
            } else {
                set on_trunk [expr {$on_trunk + abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1])}]
            }
            set last $point
        }
    }
    return [dict create pieces $pieces on_trunk [expr {$on_trunk / double($dbu)}]]
}

# Length of a piece in um
proc piece_length {piece} {
    lassign $piece layer x0 y0 x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Whether boxes cover the whole of a straight piece
proc piece_covered {piece boxes} {
    lassign $piece layer x0 y0 x1 y1
    set vertical [expr {$x0 == $x1 && $y0 != $y1}]
    set low [expr {$vertical ? min($y0, $y1) : min($x0, $x1)}]
    set high [expr {$vertical ? max($y0, $y1) : max($x0, $x1)}]
    set spans {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$vertical && $x0 >= $bx0 && $x0 <= $bx1} {
            lappend spans [list $by0 $by1]
        } elseif {!$vertical && $y0 >= $by0 && $y0 <= $by1} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set reached $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $reached} {
            break
        }
        set reached [expr {max($reached, $to)}]
        if {$reached >= $high} {
            return 1
        }
    }
    return [expr {$reached >= $high}]
}

# Pieces of a net below its trunk layers that lie away from its own pins
proc trunk_pieces_off_pins {net} {
    set reach [trunk_pin_reach $net]
    set off {}
    foreach piece [dict get [trunk_lower_pieces $net] pieces] {
        if {![piece_covered $piece $reach]} {
            lappend off $piece
        }
    }
    return $off
}

# Trunk nets with wire below the trunk layers away from their own pins
# Every pin window is open to every trunk net in the trunk route, so a net
# can jog on the layer below its trunk layers in another net's window.
proc trunk_nets_away_from_pins {} {
    set away {}
    foreach net [clock_trunk_nets] {
        if {[llength [trunk_pieces_off_pins $net]]} {
            lappend away $net
        }
    }
    return $away
}

# Trunk nets off their own pins routed again, together in one session
# The listed nets are routed with every other trunk wire held as FIXED and
# only their own windows open, with the keep-out only within 5 um of their
# guides. They can still jog in each other's windows, and the detours left
# then go up to the trunk layers as after the first trunk route, so each
# session lists fewer nets. Nets with a piece longer than 1 um below the
# trunk layers count as off their pins too.
proc route_away_nets_again {session} {
    set all_trunks [clock_trunk_nets]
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
    utl::info FLW 72 "[llength $away] trunk nets off their own pins below [join [trunk_layer_names] -] to route again: [join [lmap net $away {$net getName}]]"
    if {![llength $away]} {
        return 0
    }

    set markers ""
    foreach report [glob -nocomplain $::reports/route_trunks*.drc.rpt] {
        set channel [open $report]
        append markers [read $channel]
        close $channel
    }
    foreach net $all_trunks {
        set wire [$net getWire]
        if {$net in $away} {
            odb::dbWire_destroy $wire
        } elseif {$wire ne "NULL" && [string first [$net getName] $markers] < 0} {
            set_wire_type $wire FIXED
        }
    }
    route_trunks_first $away route_trunks_again_$session 5.0
    set still [lmap net $away {expr {[llength [trunk_pieces_off_pins $net]] ? [$net getName] : [continue]}}]
    utl::info FLW 73 "Routed again: [llength $away] nets, [llength $still] of them still off their own pins: [join $still]"
    return 1
}

# Whether any box of one list overlaps any box of another
proc boxes_meet {first second} {
    foreach a $first {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b bx0 by0 bx1 by1
            if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

# Trunk wires fixed for the full route
# In a session of its own the full route moved trunk wires that the trunk
# route had put on their layers, because it rips up every net in a
# violation. The router leaves a net alone whose wire is FIXED and keeps
# every spacing rule against it, so the trunk wires are encoded again as
# FIXED, shape for shape. A net that the trunk route left in a violation
# stays with the router.
proc fix_trunk_wires {} {
    set markers ""
    foreach report [glob -nocomplain $::reports/route_trunks*.drc.rpt] {
        set channel [open $report]
        append markers [read $channel]
        close $channel
    }
    set fixed 0
    set skipped {}
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {[string first [$net getName] $markers] >= 0} {
            lappend skipped [$net getName]
            continue
        }
        set_wire_type $wire FIXED
        incr fixed
    }
    utl::info FLW 55 "$fixed trunk nets fixed for the full route, [llength $skipped] left to it: [join $skipped]"
}

# A wire encoded again, shape for shape, with every path of one type
proc set_wire_type {wire type} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                lappend ops [list path [$decoder getLayer] NULL]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] NULL]
            } $::odb::dbWireDecoder_SHORT {
                lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
            } $::odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
            } $::odb::dbWireDecoder_RULE {
                lset ops end 2 [$decoder getRule]
            } $::odb::dbWireDecoder_POINT {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } $::odb::dbWireDecoder_RECT {
                # The decoder's rectangle has no Tcl wrapper, so its four
                # offsets are read from the wire's data at the opcode
                set index [$decoder getJunctionId]
                lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            } $::odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } $::odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } default {
                utl::error FLW 56 "Wire of [[$wire getNet] getName]: opcode $op not handled"
            }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    foreach entry $ops {
        set args [lrange $entry 1 end]
        switch -- [lindex $entry 0] {
            path {
                lassign $args layer rule
                if {$rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            junction {
                lassign $args junction rule
                if {$rule eq "NULL"} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPath [dict get $ids $junction] $type $rule
                }
            }
            short {
                lassign $args junction layer
                $encoder newPathShort [dict get $ids $junction] $layer $type
            }
            vwire {
                lassign $args junction layer
                $encoder newPathVirtualWire [dict get $ids $junction] $layer $type
            }
            point {
                dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]]
            }
            via {
                dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]]
            }
            tech_via {
                dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                $encoder addITerm [lindex $args 0]
            }
            bterm {
                $encoder addBTerm [lindex $args 0]
            }
        }
    }
    $encoder end
}
# Trunk cells spread so that their pin windows stay apart
# The trunk route opens the layers below the trunk layers only in a window
# around each trunk pin, row band by row band. Where the windows of two
# cells meet, a trunk net can run through them on those layers, and most
# misses of the clock-layer check did so (release 1.1: 7 of 8 in the
# channel's trunk route, 36 of 45 at the top). Each cell with a pin on a
# trunk or local clock net therefore goes to the nearest free site, up to
# 40 um away, where its windows keep one free row band, or a gap across,
# from every other such cell's windows. Local nets count because a move can
# stretch one past the shortest trunk span. The cells are then locked, and
# the other cells are legalized around them. They stay locked until global
# routing is done, so that repairs legalize around them too.
#
# Cells joined by a local net, such as a clock gate and the first buffer
# that its output alone drives, move together by one offset, so that the
# net stays as short as the tree made it, and windows of one group never
# count against each other. Windows of one trunk net do: when they were let
# meet (trial top_p1), loads stood next to their driver and the trunk route
# joined them on M3 (10 of 131 top nets off their layers, against 4 of
# 185 before). Moved one by one, the request slot
# gates of the configuration link went 31 to 51 um from their first buffers
# in trial top_o4, and their outputs reached 270 ps of slew at SS. A group
# with a cell that must stay (one that clocks a RAM or a channel, or is
# fixed) stays whole. A clock gate and a buffer that its output alone
# drives form a group whatever the span of that net: the tree builder can
# put the two more than the shortest trunk span apart, and the gate cannot
# drive a longer wire.
#
# Cells that the top's clock plan placed (flow/rxeq_top/clock.tcl marks
# them) stay where the plan and its balancing put them, with their groups.
# Moved, the output stage's tap and data buffers went 9 um apart on either
# side of their gate in trial top_p3, whose output then reached 94 ps of
# slew at SS and brought that stage's registers 70 ps late.
#
# Keeping moved cells' windows inside the core's rows, since the keep-out
# ends at the core, was tried (trial top_p3) and dropped: it moved more
# cells in the north band (1,472 um against 1,293 um without it), left
# setup at -19.8 ps after global routing against -11.5 ps without it
# (top_g1), and one buffer that found no place ran 13.5 um of M4 along the
# core's north edge.
proc trunk_windows_of {inst trunk_names margin band_origin row_height group} {
    set windows {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $trunk_names [$net getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set band0 [expr {int(floor(([$box yMin] - $margin - $band_origin) / double($row_height)))}]
        set band1 [expr {int(floor(([$box yMax] + $margin - $band_origin - 1) / double($row_height)))}]
        lappend windows [list [$inst getName] $x0 $x1 $band0 $band1 [$net getName] $group]
    }
    return $windows
}

proc planned_clock_cell {inst} {
    set property [odb::dbBoolProperty_find $inst clock_plan]
    return [expr {$property ne "NULL" && [$property getValue]}]
}

# Whether a cell clocks a RAM or a channel, whose buffers stand where the
# clock plan puts them
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# Cells that spread_trunk_cells locked, free again
proc release_trunk_cells {} {
    set released 0
    set names {}
    foreach net [concat [clock_trunk_nets] $::trunk_local_nets] {
        dict set names [$net getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $names [$net getName]]} {
                $inst setPlacementStatus PLACED
                incr released
                break
            }
        }
    }
    utl::info FLW 58 "$released trunk cells released"
}

proc windows_conflict {windows settled bins bin_width gap} {
    foreach window $windows {
        lassign $window name x0 x1 band0 band1 net group
        set seen {}
        for {set bin [expr {int(floor(($x0 - $gap) / double($bin_width)))}]} {$bin <= int(floor(($x1 + $gap) / double($bin_width)))} {incr bin} {
            if {![dict exists $bins $bin]} {
                continue
            }
            foreach index [dict get $bins $bin] {
                if {[dict exists $seen $index]} {
                    continue
                }
                dict set seen $index 1
                lassign [lindex $settled $index] other ox0 ox1 oband0 oband1 onet ogroup
                if {$ogroup eq $group} {
                    continue
                }
                if {$ox0 < $x1 + $gap && $ox1 > $x0 - $gap && $oband0 <= $band1 + 1 && $oband1 >= $band0 - 1} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc settle_windows {windows settledVar binsVar bin_width} {
    upvar $settledVar settled $binsVar bins
    foreach window $windows {
        set index [llength $settled]
        lappend settled $window
        lassign $window name x0 x1
        for {set bin [expr {int(floor($x0 / double($bin_width)))}]} {$bin <= int(floor($x1 / double($bin_width)))} {incr bin} {
            dict lappend bins $bin $index
        }
    }
}

# Longest local clock net, in um
proc longest_local_net {} {
    set longest 0.0
    set name ""
    foreach net $::trunk_local_nets {
        set span [pin_span $net]
        if {$span > $longest} {
            set longest $span
            set name [$net getName]
        }
    }
    return [list $longest $name]
}

proc spread_trunk_cells {{reach_um 40}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {$dbu / 2}]
    set gap [expr {$dbu / 10}]
    set bin_width [expr {2 * $dbu}]
    set reach [expr {$reach_um * $dbu}]
    # Local nets count too, since a cell's move can make one a trunk net
    set trunk_names {}
    foreach net [clock_trunk_nets] {
        dict set trunk_names [$net getName] 1
    }
    foreach net $::trunk_local_nets {
        dict set trunk_names [$net getName] 1
    }
    lassign [longest_local_net] longest_before longest_before_net

    # Rows by height
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set first [[lindex [$block getRows] 0] getBBox]
    set row_height [$first dy]
    set band_origin [$first yMin]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Cells that carry trunk pins, and the fixed cells they must not overlap
    set movable {}
    set carriers {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        set master [$inst getMaster]
        set windows [trunk_windows_of $inst $trunk_names $margin $band_origin $row_height ""]
        if {[llength $windows]} {
            dict set carriers [$inst getName] $inst
            if {![$master isBlock] && $status ni {FIRM LOCKED COVER} && [$master getHeight] == $row_height
                    && ![drives_macro $inst] && ![planned_clock_cell $inst]} {
                dict set movable [$inst getName] $inst
            }
        }
    }

    # Groups: cells joined by local nets
    set group_of {}
    set members {}
    foreach name [dict keys $carriers] {
        dict set group_of $name $name
        dict set members $name [list $name]
    }
    set joining $::trunk_local_nets
    foreach net [clock_trunk_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]
                && [llength [$net getITerms]] == 2} {
            lappend joining $net
        }
    }
    foreach net $joining {
        set names {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $carriers $name]} {
                lappend names $name
            }
        }
        set root [dict get $group_of [lindex $names 0]]
        foreach name [lrange $names 1 end] {
            set other [dict get $group_of $name]
            if {$other eq $root} {
                continue
            }
            foreach member [dict get $members $other] {
                dict set group_of $member $root
                dict lappend members $root $member
            }
            dict unset members $other
        }
    }

    # A group moves only if all its cells may; the others stay as they are
    set taken {}
    set settled {}
    set bins {}
    set groups {}
    set fixed_conflicts {}
    foreach root [lsort [dict keys $members]] {
        set names [lsort [dict get $members $root]]
        set whole 1
        set width 0
        foreach name $names {
            if {![dict exists $movable $name]} {
                set whole 0
            }
            incr width [[[dict get $carriers $name] getMaster] getWidth]
        }
        if {$whole} {
            lappend groups [list [expr {-$width}] $root $names]
            continue
        }
        set windows {}
        foreach name $names {
            lappend windows {*}[trunk_windows_of [dict get $carriers $name] $trunk_names $margin $band_origin $row_height $root]
        }
        if {[windows_conflict $windows $settled $bins $bin_width $gap]} {
            lappend fixed_conflicts $root
        }
        settle_windows $windows settled bins $bin_width
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[dict exists $movable $name] && [dict exists $members [dict get $group_of $name]]} {
            set root [dict get $group_of $name]
            set whole 1
            foreach member [dict get $members $root] {
                if {![dict exists $movable $member]} {
                    set whole 0
                }
            }
            if {$whole} {
                continue
            }
        }
        if {$status in {FIRM LOCKED COVER} || [$master isBlock] || [$master isPad] || [dict exists $carriers $name]} {
            set box [$inst getBBox]
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Offsets nearest first
    set offsets {}
    for {set dy 0} {$dy * $row_height <= $reach} {incr dy} {
        for {set dx 0} {$dx * $site_width + $dy * $row_height <= $reach} {incr dx} {
            foreach sy [expr {$dy ? {1 -1} : {1}}] {
                foreach sx [expr {$dx ? {1 -1} : {1}}] {
                    lappend offsets [list [expr {$dx * $site_width + $dy * $row_height}] [expr {$sx * $dx * $site_width}] [expr {$sy * $dy * $row_height}]]
                }
            }
        }
    }
    set offsets [lsort -integer -index 0 $offsets]

    set moved 0
    set moved_groups 0
    set cells 0
    set stuck {}
    set distance 0
    foreach entry [lsort -index 0 -integer $groups] {
        lassign $entry unused root names
        # Each cell's place, and its windows relative to its origin for
        # either row orientation
        set info {}
        foreach name $names {
            set inst [dict get $carriers $name]
            incr cells
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
            set relative {}
            foreach candidate [list $orient $flipped] {
                $inst setOrient $candidate
                $inst setLocation $x $y
                dict set relative $candidate [lmap iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || ![dict exists $trunk_names [$net getName]]} {
                        continue
                    }
                    set box [$iterm getBBox]
                    list $name [expr {[$box xMin] - $margin - $x}] [expr {[$box xMax] + $margin - $x}] \
                        [expr {[$box yMin] - $margin - $y}] [expr {[$box yMax] + $margin - $y}] [$net getName]
                }]
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            dict set info $name [list $inst $x $y $orient $flipped [[$inst getMaster] getWidth] $relative]
        }

        set placed 0
        foreach offset $offsets {
            lassign $offset cost dx dy
            set plan {}
            set windows {}
            set fits 1
            foreach name $names {
                lassign [dict get $info $name] inst x y orient flipped width relative
                set cx [expr {$x + $dx}]
                set cy [expr {$y + $dy}]
                set row_orient ""
                if {[dict exists $rows $cy]} {
                    foreach segment [dict get $rows $cy] {
                        lassign $segment rx0 rx1 ro
                        if {$cx >= $rx0 && $cx + $width <= $rx1 && ($cx - $rx0) % $site_width == 0} {
                            set row_orient $ro
                        }
                    }
                }
                if {$row_orient eq ""} {
                    set fits 0
                    break
                }
                if {[dict exists $taken $cy]} {
                    foreach span [dict get $taken $cy] {
                        if {[lindex $span 0] < $cx + $width && [lindex $span 1] > $cx} {
                            set fits 0
                            break
                        }
                    }
                }
                if {!$fits} {
                    break
                }
                set candidate_orient [expr {$row_orient eq "R0" ? ($orient in {R0 MY} ? $orient : $flipped) : ($orient in {MX R180} ? $orient : $flipped)}]
                foreach window [dict get $relative $candidate_orient] {
                    lassign $window wname x0 x1 y0 y1 net
                    set window [list $wname [expr {$x0 + $cx}] [expr {$x1 + $cx}] \
                        [expr {int(floor(($y0 + $cy - $band_origin) / double($row_height)))}] \
                        [expr {int(floor(($y1 + $cy - $band_origin - 1) / double($row_height)))}] $net $root]
                    lappend windows $window
                }
                lappend plan [list $inst $cx $cy $candidate_orient $width [expr {$dx || $dy || $candidate_orient ne $orient}]]
            }
            if {!$fits || [windows_conflict $windows $settled $bins $bin_width $gap]} {
                continue
            }
            foreach step $plan {
                lassign $step inst cx cy candidate_orient width changed
                if {$changed} {
                    $inst setOrient $candidate_orient
                    $inst setLocation $cx $cy
                    incr moved
                    incr distance $cost
                }
                dict lappend taken $cy [list $cx [expr {$cx + $width}]]
                $inst setPlacementStatus LOCKED
            }
            if {$dx || $dy} {
                incr moved_groups
            }
            set placed 1
            break
        }
        # A group that found no place stays movable for the legalizer
        if {!$placed} {
            lappend stuck {*}$names
            set windows {}
            foreach name $names {
                lappend windows {*}[trunk_windows_of [dict get $carriers $name] $trunk_names $margin $band_origin $row_height $root]
            }
        }
        settle_windows $windows settled bins $bin_width
    }
    lassign [longest_local_net] longest_after longest_after_net
    utl::info FLW 57 [format "%d of %d trunk cells in %d groups moved (%d groups), %.1f um in all; longest local net %.1f um before (%s), %.1f um after (%s); %d left where they were: %s" \
        $moved $cells [llength $groups] $moved_groups [expr {$distance / double($dbu)}] \
        $longest_before $longest_before_net $longest_after $longest_after_net [llength $stuck] [join $stuck]]
    utl::info FLW 60 "[llength $fixed_conflicts] groups that must stay meet another's windows: [join $fixed_conflicts]"
}

# A wire as a list of shapes, each {seg LAYER RULE X0 Y0 EXT0 X1 Y1 EXT1},
# {via VIA RULE X Y} or {rect LAYER RULE X Y DX0 DY0 DX1 DY1}, where an
# extension of "" is the layer's default and a rule of NULL none. Returns
# {COMPLETE SHAPES}, where COMPLETE is 0 for a wire that also holds pin
# connections, shorts or virtual wires, which the shapes leave out.
proc wire_shapes {wire} {
    set complete 1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set junctions {}
    set layer ""
    set rule NULL
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set rule NULL
                set last ""
            } $::odb::dbWireDecoder_JUNCTION {
                lassign [dict get $junctions [$decoder getJunctionValue]] layer last
                set rule NULL
            } $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
            } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                if {$op == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set point [list $x $y ""]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 2]
                }
                if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
                    lappend shapes [list seg $layer $rule {*}$last {*}$point]
                }
                set last $point
                dict set junctions [$decoder getJunctionId] [list $layer $last]
            } $::odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend shapes [list via $via $rule {*}[lrange $last 0 1]]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [list {*}[lrange $last 0 1] ""]
                dict set junctions [$decoder getJunctionId] [list $layer $last]
            } $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend shapes [list rect $layer $rule {*}[lrange $last 0 1] \
                    {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            } default {
                set complete 0
            }
    }
    return [list $complete $shapes]
}

# A wire encoded again from its shapes, one path a shape
proc encode_wire_shapes {wire shapes type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach shape $shapes {
        set rest [lassign $shape kind what rule]
        if {$kind eq "via"} {
            set start [$what getBottomLayer]
        } else {
            set start $what
        }
        if {$rule eq "NULL"} {
            $encoder newPath $start $type
        } else {
            $encoder newPath $start $type $rule
        }
        switch -- $kind {
            seg {
                lassign $rest x0 y0 ext0 x1 y1 ext1
                $encoder addPoint $x0 $y0 {*}$ext0
                $encoder addPoint $x1 $y1 {*}$ext1
            }
            via {
                $encoder addPoint {*}$rest
                $encoder addTechVia $what
            }
            rect {
                lassign $rest x y dx0 dy0 dx1 dy1
                $encoder addPoint $x $y
                $encoder addRect $dx0 $dy0 $dx1 $dy1
            }
        }
    }
    $encoder end
}

# Boxes of a shape by layer, as a list of {layer x0 y0 x1 y1}
proc shape_boxes {shape} {
    set rest [lassign $shape kind what rule]
    switch -- $kind {
        seg {
            lassign $rest x0 y0 ext0 x1 y1 ext1
            set width [expr {$rule eq "NULL" ? [$what getWidth] : [$rule getWidth]}]
            set half [expr {$width / 2}]
            set ext0 [expr {$ext0 eq "" ? $half : $ext0}]
            set ext1 [expr {$ext1 eq "" ? $half : $ext1}]
            if {$x0 == $x1} {
                set low [expr {min($y0 - ($y0 <= $y1 ? $ext0 : -$ext0), $y1 + ($y0 <= $y1 ? $ext1 : -$ext1))}]
                set high [expr {max($y0 - ($y0 <= $y1 ? $ext0 : -$ext0), $y1 + ($y0 <= $y1 ? $ext1 : -$ext1))}]
                return [list [list $what [expr {$x0 - $half}] $low [expr {$x0 + $half}] $high]]
            }
            set low [expr {min($x0 - ($x0 <= $x1 ? $ext0 : -$ext0), $x1 + ($x0 <= $x1 ? $ext1 : -$ext1))}]
            set high [expr {max($x0 - ($x0 <= $x1 ? $ext0 : -$ext0), $x1 + ($x0 <= $x1 ? $ext1 : -$ext1))}]
            return [list [list $what $low [expr {$y0 - $half}] $high [expr {$y0 + $half}]]]
        }
        via {
            lassign $rest x y
            set boxes {}
            foreach box [$what getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            return $boxes
        }
        rect {
            lassign $rest x y dx0 dy0 dx1 dy1
            return [list [list $what [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
        }
    }
}

# Trunk detours moved onto the trunk layers
# Where a trunk wire meets another net's via or wire beside a pin window,
# the router leaves its trunk layers through the window and comes back up a
# little farther on, away from the net's own pins. Such a detour is a piece
# of wire below the trunk layers that joins them at two vias and reaches no
# pin, or a single jog on the layer below between two vias, where the via
# stays at an end from which the net goes on down to a pin. It is taken
# out, and its two ends are joined again on the trunk layers by a small
# maze route on their tracks, within a micron of the detour, keeping clear
# of every other shape on those layers. Successive vias between the trunk
# layers stand two tracks apart, for the cut spacing. A detour with no such
# route stays.
proc move_detours_to_trunks {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} \
        [lmap name [trunk_layer_names] {$tech findLayer $name}]] lower upper
    set lowest [$lower getRoutingLevel]
    foreach via [$tech getVias] {
        if {[$via getBottomLayer] eq $lower && [$via getTopLayer] eq $upper && [$via isDefault]} {
            set trunk_via $via
        }
    }

    # Shapes on the trunk layers, by owner
    set others {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        if {$layer in [list $lower $upper]} {
                            dict lappend others $net [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                } elseif {[$box getTechLayer] in [list $lower $upper]} {
                    dict lappend others $net [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            foreach layer [list $lower $upper] {
                dict lappend others $inst [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend others $bterm [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set trunks [clock_trunk_nets]
    set wires {}
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        lassign [wire_shapes [$net getWire]] complete shapes
        dict set wires $net [list $complete $shapes]
        foreach shape $shapes {
            foreach box [shape_boxes $shape] {
                if {[lindex $box 0] in [list $lower $upper]} {
                    dict lappend others $net $box
                }
            }
        }
    }

    set moved 0
    set nets 0
    set kept {}
    foreach net $trunks {
        if {![dict exists $wires $net] || ![trunk_net_misses $net]} {
            continue
        }
        lassign [dict get $wires $net] complete shapes
        if {!$complete} {
            lappend kept [$net getName]
            continue
        }
        set reach [trunk_pin_reach $net]
        set pins [lmap iterm [$net getITerms] {
            set box [$iterm getBBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }

        # Shapes below the trunk layers, with the vias up to them, in
        # connected groups
        set below {}
        foreach shape $shapes {
            lassign $shape kind what
            set level [expr {$kind eq "via" ? [[$what getBottomLayer] getRoutingLevel] : [$what getRoutingLevel]}]
            if {$level < $lowest} {
                lappend below $shape
            }
        }
        set groups [connected_shapes $below $lower]

        # Detours, each {SHAPES START GOAL}: a group off the net's pins
        # with exactly two vias up, or else a single jog on the layer below
        # between two vias up, whose via stays at an end where the net goes
        # on below, as on its way to a pin
        set detours {}
        foreach group $groups {
            set ends {}
            set off 0
            set at_pin 0
            foreach shape $group {
                lassign $shape kind what
                if {$kind eq "via" && [$what getTopLayer] eq $lower} {
                    lappend ends [lrange $shape 3 4]
                }
                foreach box [shape_boxes $shape] {
                    lassign $box layer bx0 by0 bx1 by1
                    if {[$layer getRoutingLevel] >= $lowest} {
                        continue
                    }
                    foreach pin $pins {
                        lassign $pin px0 py0 px1 py1
                        if {$bx0 <= $px1 && $px0 <= $bx1 && $by0 <= $py1 && $py0 <= $by1} {
                            set at_pin 1
                        }
                    }
                }
                if {![piece_covered [shape_piece $shape] $reach]} {
                    set off 1
                }
            }
            set long {}
            foreach shape $group {
                lassign $shape kind layer
                if {$kind eq "seg" && [$layer getRoutingLevel] == $lowest - 1 && [piece_length [shape_piece $shape]] > 1.0} {
                    lappend long $shape
                }
            }
            if {!$off && ![llength $long]} {
                continue
            }
            if {$off && !$at_pin && [llength $ends] == 2} {
                lappend detours [list $group {} {*}$ends]
                continue
            }
            foreach shape $long {
                lappend detours {*}[cut_long_jog $shape $group $lower $dbu]
            }
            foreach shape $group {
                lassign $shape kind layer - x0 y0 - x1 y1
                if {$kind ne "seg" || [$layer getRoutingLevel] != $lowest - 1 || [piece_covered [shape_piece $shape] $reach]} {
                    continue
                }
                set removed [list $shape]
                foreach point [list [list $x0 $y0] [list $x1 $y1]] {
                    set vias {}
                    set goes_on 0
                    foreach other $group {
                        if {$other eq $shape} {
                            continue
                        }
                        lassign $other other_kind what
                        if {$other_kind eq "via" && [lrange $other 3 4] eq $point} {
                            if {[$what getTopLayer] eq $lower} {
                                lappend vias $other
                            } else {
                                set goes_on 1
                            }
                        } elseif {$other_kind eq "seg"} {
                            lassign $other - - - sx0 sy0 - sx1 sy1
                            if {[list $sx0 $sy0] eq $point || [list $sx1 $sy1] eq $point} {
                                set goes_on 1
                            }
                        }
                    }
                    if {[llength $vias] != 1} {
                        set removed ""
                        break
                    }
                    if {!$goes_on} {
                        lappend removed [lindex $vias 0]
                    }
                }
                if {$removed ne ""} {
                    lappend detours [list $removed {} [list $x0 $y0] [list $x1 $y1]]
                }
            }
        }

        set changed 0
        foreach detour $detours {
            lassign $detour group added start goal
            if {[llength [lmap shape $group {expr {$shape in $shapes ? [continue] : $shape}}]]} {
                continue
            }

            # Clear of every other net's shape. The net's own shapes do not
            # count, since a run of the maze meets them only on its own
            # tracks or at its ends.
            set margin $dbu
            set window [list [expr {min([lindex $start 0], [lindex $goal 0]) - $margin}] \
                [expr {min([lindex $start 1], [lindex $goal 1]) - $margin}] \
                [expr {max([lindex $start 0], [lindex $goal 0]) + $margin}] \
                [expr {max([lindex $start 1], [lindex $goal 1]) + $margin}]]
            lassign $window wx0 wy0 wx1 wy1
            set removed {}
            foreach shape $group {
                lappend removed {*}[shape_boxes $shape]
            }
            set blocking {}
            set own_cuts {}
            dict for {owner boxes} $others {
                foreach box $boxes {
                    if {$owner eq $net && $box in $removed} {
                        continue
                    }
                    lassign $box layer bx0 by0 bx1 by1
                    if {$bx1 < $wx0 - $dbu / 10 || $bx0 > $wx1 + $dbu / 10 || $by1 < $wy0 - $dbu / 10 || $by0 > $wy1 + $dbu / 10} {
                        continue
                    }
                    lappend blocking [list {*}$box [expr {$owner eq $net}]]
                }
            }
            foreach shape $shapes {
                lassign $shape kind what - x y
                if {$kind eq "via" && $shape ni $group && [$what getBottomLayer] eq $lower} {
                    lappend own_cuts [list $x $y]
                }
            }
            set clear 1
            foreach shape $added {
                foreach box [shape_boxes $shape] {
                    foreach other $blocking {
                        if {[lindex $other 0] eq [lindex $box 0] && ![lindex $other 5] && [too_close $box $other]} {
                            set clear 0
                        }
                    }
                }
            }
            if {!$clear} {
                continue
            }
            set path [trunk_maze $lower $upper $trunk_via $start $goal $window $blocking $own_cuts]
            if {$path eq ""} {
                continue
            }

            set rule NULL
            foreach shape $group {
                if {[lindex $shape 2] ne "NULL"} {
                    set rule [[lindex $shape 2] getNonDefaultRule]
                }
            }
            set new {}
            foreach step $path {
                lassign $step kind layer x0 y0 x1 y1
                if {$kind eq "via"} {
                    # A via on one that the net already has is not doubled
                    set via [list via $trunk_via NULL $x0 $y0]
                    if {$via ni $shapes} {
                        lappend new $via
                    }
                } else {
                    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
                    lappend new [list seg $layer $layer_rule $x0 $y0 "" $x1 $y1 ""]
                }
            }
            # A via up that goes leaves its pad on the lower trunk layer as a
            # patch, so that the wire ending there keeps its area
            set pads {}
            foreach shape $group {
                lassign $shape kind what - x y
                if {$kind eq "via" && [$what getTopLayer] eq $lower} {
                    foreach box [$what getBoxes] {
                        if {[$box getTechLayer] eq $lower} {
                            lappend pads [list rect $lower NULL $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            set shapes [lmap shape $shapes {expr {$shape in $group ? [continue] : $shape}}]
            lappend shapes {*}$added {*}$pads {*}$new
            set boxes {}
            foreach shape $shapes {
                foreach box [shape_boxes $shape] {
                    if {[lindex $box 0] in [list $lower $upper]} {
                        lappend boxes $box
                    }
                }
            }
            dict set others $net $boxes
            incr moved
            set changed 1
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            encode_wire_shapes [odb::dbWire_create $net] [split_at_joins $shapes] ROUTED
            incr nets
        }
        if {[trunk_net_misses $net]} {
            lappend kept [$net getName]
        }
    }
    utl::info FLW 74 "$moved detours below [$lower getName] of $nets trunk nets moved onto [$lower getName]-[$upper getName]; [llength $kept] nets still off their own pins or with a piece over 1 um: [join $kept]"
}

# Whether a trunk net has a piece below its trunk layers away from its own
# pins or longer than 1 um
proc trunk_net_misses {net} {
    if {[llength [trunk_pieces_off_pins $net]]} {
        return 1
    }
    set pieces [dict get [trunk_lower_pieces $net] pieces]
    return [expr {[tcl::mathfunc::max 0.0 {*}[lmap piece $pieces {piece_length $piece}]] > 1.0}]
}

# A jog longer than 1 um on the layer below the trunk layers, through one of
# the net's own windows, with a via up at each end and a pin reached from
# its middle: the part beyond the pin toward one end is taken out with that
# end's via, and the maze joins that end to the other on the trunk layers.
# Returns candidates {REMOVED ADDED START GOAL}, one from each end.
proc cut_long_jog {shape group lower dbu} {
    lassign $shape - layer rule x0 y0 ext0 x1 y1 ext1
    set vertical [expr {$x0 == $x1}]
    set low [expr {$vertical ? min($y0, $y1) : min($x0, $x1)}]
    set high [expr {$vertical ? max($y0, $y1) : max($x0, $x1)}]
    set across [expr {$vertical ? $x0 : $y0}]

    # Where other shapes join the jog, along it, and what each end holds
    set joins {}
    set end_vias {}
    set goes_on {}
    foreach other $group {
        if {$other eq $shape} {
            continue
        }
        lassign $other kind what
        set points {}
        if {$kind eq "via"} {
            lappend points [lrange $other 3 4]
        } elseif {$kind eq "seg"} {
            lassign $other - - - sx0 sy0 - sx1 sy1
            lappend points [list $sx0 $sy0] [list $sx1 $sy1]
        }
        foreach point $points {
            lassign $point px py
            if {($vertical ? $px : $py) != $across} {
                continue
            }
            set along [expr {$vertical ? $py : $px}]
            if {$along > $low && $along < $high} {
                lappend joins $along
            } elseif {$along == $low || $along == $high} {
                if {$kind eq "via" && [$what getTopLayer] eq $lower} {
                    dict lappend end_vias $along $other
                } else {
                    dict set goes_on $along 1
                }
            }
        }
    }
    if {![llength $joins]} {
        return ""
    }

    set candidates {}
    foreach far [list $low $high] near [list $high $low] {
        if {[dict exists $goes_on $far] || ![dict exists $end_vias $far] || ![dict exists $end_vias $near]
            || [llength [dict get $end_vias $far]] != 1} {
            continue
        }
        set last [expr {$far == $low ? [tcl::mathfunc::min {*}$joins] : [tcl::mathfunc::max {*}$joins]}]
        if {abs($last - $near) > $dbu} {
            continue
        }
        set near_point [expr {$vertical ? [list $across $near] : [list $near $across]}]
        set far_point [expr {$vertical ? [list $across $far] : [list $far $across]}]
        set last_point [expr {$vertical ? [list $across $last] : [list $last $across]}]
        set near_ext [expr {$near == ($vertical ? $y0 : $x0) ? $ext0 : $ext1}]
        set added [list [list seg $layer $rule {*}$near_point $near_ext {*}$last_point ""]]
        lappend candidates [list [list $shape {*}[dict get $end_vias $far]] $added $far_point $near_point]
    }
    return $candidates
}

# Segments split where a via or the end of another segment on their layer
# lands between their ends. Extraction joins a wire's paths only at their
# end points, so a maze route that lands on the middle of one of the net's
# own segments would otherwise be left open there.
proc split_at_joins {shapes} {
    set points {}
    foreach shape $shapes {
        lassign $shape kind what - x0 y0 - x1 y1
        if {$kind eq "via"} {
            dict lappend points [$what getBottomLayer] [list $x0 $y0]
            dict lappend points [$what getTopLayer] [list $x0 $y0]
        } elseif {$kind eq "seg"} {
            dict lappend points $what [list $x0 $y0] [list [lindex $shape 7] [lindex $shape 8]]
        }
    }
    set result {}
    foreach shape $shapes {
        lassign $shape kind layer rule x0 y0 ext0 x1 y1 ext1
        if {$kind ne "seg" || ![dict exists $points $layer]} {
            lappend result $shape
            continue
        }
        set vertical [expr {$x0 == $x1}]
        set cuts {}
        foreach point [dict get $points $layer] {
            lassign $point px py
            if {$vertical && $px == $x0 && $py > min($y0, $y1) && $py < max($y0, $y1)} {
                lappend cuts $py
            } elseif {!$vertical && $py == $y0 && $px > min($x0, $x1) && $px < max($x0, $x1)} {
                lappend cuts $px
            }
        }
        if {![llength $cuts]} {
            lappend result $shape
            continue
        }
        set start [expr {$vertical ? $y0 : $x0}]
        set end [expr {$vertical ? $y1 : $x1}]
        set cuts [lsort -integer -unique $cuts]
        if {$end < $start} {
            set cuts [lreverse $cuts]
        }
        set from $start
        set from_ext $ext0
        foreach cut [list {*}$cuts $end] {
            set to_ext [expr {$cut == $end ? $ext1 : ""}]
            lassign [expr {$vertical ? [list $x0 $from $x0 $cut] : [list $from $y0 $cut $y0]}] ax ay bx by
            lappend result [list seg $layer $rule $ax $ay $from_ext $bx $by $to_ext]
            set from $cut
            set from_ext ""
        }
    }
    return $result
}

# A shape as a piece for piece_covered: a segment, or the point of a via
# or of a patch
proc shape_piece {shape} {
    lassign $shape kind what
    if {$kind eq "seg"} {
        lassign $shape - layer - x0 y0 - x1 y1
        return [list [$layer getName] $x0 $y0 $x1 $y1]
    }
    if {$kind eq "rect"} {
        lassign [lindex [shape_boxes $shape] 0] layer x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        return [list [$layer getName] $x $y $x $y]
    }
    lassign $shape - - - x y
    return [list [[$what getBottomLayer] getName] $x $y $x $y]
}

# Shapes in groups that touch, on the layers below a given layer and on the
# lower layer of each via
proc connected_shapes {shapes above} {
    set count [llength $shapes]
    set boxes [lmap shape $shapes {
        lmap box [shape_boxes $shape] {expr {[lindex $box 0] eq $above ? [continue] : $box}}
    }]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set meet 0
            foreach a [lindex $boxes $i] {
                lassign $a la ax0 ay0 ax1 ay1
                foreach b [lindex $boxes $j] {
                    lassign $b lb bx0 by0 bx1 by1
                    if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                        set meet 1
                        break
                    }
                }
                if {$meet} {
                    break
                }
            }
            if {$meet} {
                set root_i $i
                while {[lindex $parent $root_i] != $root_i} {
                    set root_i [lindex $parent $root_i]
                }
                set root_j $j
                while {[lindex $parent $root_j] != $root_j} {
                    set root_j [lindex $parent $root_j]
                }
                lset parent $root_j $root_i
            }
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {[lindex $parent $root] != $root} {
            set root [lindex $parent $root]
        }
        dict lappend groups $root [lindex $shapes $i]
    }
    return [dict values $groups]
}

# Shortest route between two points of the lower trunk layer on the tracks
# of both trunk layers inside a window, clear of the given boxes. Returns a
# list of {seg LAYER X0 Y0 X1 Y1} and {via - X Y X Y}, or "" where there is
# none. A run between two vias spans at least two tracks of the other layer,
# and a via keeps the cut spacing from the net's own, but where it stands on
# one of them.
proc trunk_maze {lower upper via start goal window blocking own_cuts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $window wx0 wy0 wx1 wy1
    lassign $start sx sy
    lassign $goal gx gy
    set lower_horizontal [expr {[$lower getDirection] eq "HORIZONTAL"}]

    # Track positions: across the lower layer's runs and the upper's
    set lower_grid [$block findTrackGrid $lower]
    set upper_grid [$block findTrackGrid $upper]
    lassign [expr {$lower_horizontal ? [$lower_grid getGridPatternY 0] : [$lower_grid getGridPatternX 0]}] lorigin - lstep
    lassign [expr {$lower_horizontal ? [$upper_grid getGridPatternX 0] : [$upper_grid getGridPatternY 0]}] uorigin - ustep
    # In the lower layer's frame, u runs along the lower layer and v across
    if {$lower_horizontal} {
        set u0 $wx0; set u1 $wx1; set v0 $wy0; set v1 $wy1
        set su $sx; set sv $sy; set gu $gx; set gv $gy
    } else {
        set u0 $wy0; set u1 $wy1; set v0 $wx0; set v1 $wx1
        set su $sy; set sv $sx; set gu $gy; set gv $gx
    }
    set lower_tracks {}
    for {set v [expr {$lorigin + int(ceil(($v0 - $lorigin) / double($lstep))) * $lstep}]} {$v <= $v1} {incr v $lstep} {
        lappend lower_tracks $v
    }
    set upper_tracks {}
    for {set u [expr {$uorigin + int(ceil(($u0 - $uorigin) / double($ustep))) * $ustep}]} {$u <= $u1} {incr u $ustep} {
        lappend upper_tracks $u
    }
    set us [lsort -integer -unique [list {*}$upper_tracks $su $gu]]
    set vs [lsort -integer -unique [list {*}$lower_tracks $sv $gv]]
    set nu [llength $us]
    set nv [llength $vs]

    # Boxes of a run or a via in the layout frame
    set lower_half [expr {[$lower getWidth] / 2}]
    set upper_half [expr {[$upper getWidth] / 2}]
    set cut_pitch [expr {round(0.070 * $dbu)}]

    # Dijkstra over (u index, v index, layer, run) where run counts the
    # tracks crossed since the last via, up to two
    set start_state [list [lsearch -exact -integer $us $su] [lsearch -exact -integer $vs $sv] 0 2]
    set goal_node [list [lsearch -exact -integer $us $gu] [lsearch -exact -integer $vs $gv]]
    set dist [dict create $start_state 0]
    set from [dict create]
    set queue [list [list 0 $start_state]]
    set head_index 0
    set found ""
    set via_cost [expr {$dbu / 2}]
    while {$head_index < [llength $queue]} {
        lassign [lindex $queue $head_index] cost state
        incr head_index
        if {$cost > [dict get $dist $state]} {
            continue
        }
        lassign $state iu iv layer run
        if {$layer == 0 && [list $iu $iv] eq $goal_node} {
            set found $state
            break
        }
        set moves {}
        if {$layer == 0} {
            # Along the lower layer, on a lower track or the ends' own
            if {[lindex $vs $iv] in $lower_tracks || [lindex $vs $iv] in [list $sv $gv]} {
                foreach next [list [expr {$iu - 1}] [expr {$iu + 1}]] {
                    if {$next >= 0 && $next < $nu} {
                        set crossed [expr {[lindex $us $next] in $upper_tracks ? 1 : 0}]
                        lappend moves [list $next $iv 0 [expr {min($run + $crossed, 2)}] run]
                    }
                }
            }
        } else {
            foreach next [list [expr {$iv - 1}] [expr {$iv + 1}]] {
                if {$next >= 0 && $next < $nv && [lindex $vs $next] in $lower_tracks} {
                    lappend moves [list $iu $next 1 [expr {min($run + 1, 2)}] run]
                }
            }
        }
        # A via where both tracks cross, once the run since the last spans
        # two tracks
        if {$run >= 2 && [lindex $us $iu] in $upper_tracks && [lindex $vs $iv] in $lower_tracks} {
            lappend moves [list $iu $iv [expr {1 - $layer}] 0 via]
        }
        foreach move $moves {
            lassign $move nu_ nv_ nlayer nrun kind
            set u_a [lindex $us $iu]
            set v_a [lindex $vs $iv]
            set u_b [lindex $us $nu_]
            set v_b [lindex $vs $nv_]
            if {$kind eq "via"} {
                set shapes [list [list via $via NULL {*}[maze_point $lower_horizontal $u_a $v_a]]]
                set step [expr {$via_cost}]
            } else {
                set layer_obj [expr {$layer == 0 ? $lower : $upper}]
                set shapes [list [list seg $layer_obj NULL {*}[maze_point $lower_horizontal $u_a $v_a] "" \
                    {*}[maze_point $lower_horizontal $u_b $v_b] ""]]
                set step [expr {abs($u_b - $u_a) + abs($v_b - $v_a)}]
            }
            set clear 1
            foreach shape $shapes {
                foreach box [shape_boxes $shape] {
                    foreach other $blocking {
                        if {[lindex $other 0] ne [lindex $box 0] || [lindex $other 5]} {
                            continue
                        }
                        if {[too_close $box $other]} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} {
                        break
                    }
                }
                if {$kind eq "via"} {
                    lassign [maze_point $lower_horizontal $u_a $v_a] x y
                    foreach cut $own_cuts {
                        lassign $cut cx cy
                        set distance [expr {max(abs($cx - $x), abs($cy - $y))}]
                        if {$distance > 0 && $distance < $cut_pitch} {
                            set clear 0
                        }
                    }
                }
            }
            if {!$clear} {
                continue
            }
            set next_state [list $nu_ $nv_ $nlayer $nrun]
            set next_cost [expr {$cost + $step}]
            if {![dict exists $dist $next_state] || $next_cost < [dict get $dist $next_state]} {
                dict set dist $next_state $next_cost
                dict set from $next_state $state
                set position [lsearch -bisect -integer -index 0 $queue $next_cost]
                set queue [linsert $queue [expr {max($position + 1, $head_index)}] [list $next_cost $next_state]]
            }
        }
    }
    if {$found eq ""} {
        return ""
    }

    # Back from the goal, merging steps on one layer into runs
    set states [list $found]
    while {[dict exists $from [lindex $states 0]]} {
        set states [linsert $states 0 [dict get $from [lindex $states 0]]]
    }
    set sequence [lmap state $states {
        lassign $state iu iv layer
        list [maze_point $lower_horizontal [lindex $us $iu] [lindex $vs $iv]] $layer
    }]
    set path {}
    set count [llength $sequence]
    for {set i 0} {$i < $count} {set i [expr {$last + 1}]} {
        lassign [lindex $sequence $i] first layer
        set last $i
        while {$last + 1 < $count && [lindex $sequence [expr {$last + 1}] 1] == $layer} {
            incr last
        }
        set end [lindex $sequence $last 0]
        if {$first ne $end} {
            lappend path [list seg [expr {$layer == 0 ? $lower : $upper}] {*}$first {*}$end]
        }
        if {$last + 1 < $count} {
            lappend path [list via - {*}$end {*}$end]
        }
    }
    return $path
}

# A point of the maze's frame in the layout's
proc maze_point {lower_horizontal u v} {
    return [expr {$lower_horizontal ? [list $u $v] : [list $v $u]}]
}
