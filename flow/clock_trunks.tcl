# Clock trunk nets and their routing layers

proc trunk_layer_names {} {
    return [expr {$::level eq "rxeq_top" ? {M6 M7} : {M5 M6}}]
}

# Cells that carry the clock on, as against the registers, RAMs and channel
# clock pins that it ends at
proc carries_clock {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# Nets from the clock ports through buffers and gates whose every load
# carries the clock on. A net that reaches a register, a RAM or a channel's
# clock pin is a leaf.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk_smp clk_cfg}} {
            lappend pending [$bterm getNet]
        }
    }
    set trunks {}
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
        if {$trunk} {
            lappend trunks $net
        }
    }
    return $trunks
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
proc keep_trunks_on_layers {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set trunk_layers [lmap name [trunk_layer_names] {$tech findLayer $name}]
    set lowest [tcl::mathfunc::min {*}[lmap layer $trunk_layers {$layer getRoutingLevel}]]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set pin_margin 250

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
            if {[$layer getRoutingLevel] >= $lowest} {
                lappend keep [list $layer $coordinates]
                continue
            }
            set changed 1
            # A lower-layer box longer than a gcell is a route segment
            lassign [gcell $grid_x $grid_y [$box xMin] [$box yMin]] x0 y0 x1 y1
            if {[$box xMax] > $x1 || [$box yMax] > $y1} {
                set horizontal [expr {[$box dx] >= [$box dy]}]
                foreach target $trunk_layers {
                    if {([$target getDirection] eq "HORIZONTAL") == $horizontal} {
                        lappend keep [list $target $coordinates]
                    }
                }
                lappend ends [list [$box xMin] [$box yMin]] [list [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]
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
    utl::info FLW 50 "$moved lower-layer segments of $nets clock trunk nets moved to [join [trunk_layer_names] -]"
}
