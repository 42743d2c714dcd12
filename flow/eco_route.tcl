# Incremental route of what an ECO step changed. The router keeps the old
# wires of a net whose pins moved, so those are removed and routed again.
source flow/clock_trunks.tcl

proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

proc vt_base {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# Legalization of what an ECO step added, with every other cell locked
# A cell that legalization moves loses the wires of all its nets, which are
# then routed again. In the clean rebuild top_l a buffer moved one row in
# the legalization of the new cells, and its 10-pin input net, 81 um on M4
# and M6 after the route, was routed again with 55 um of M2: up to 101.5 ps
# of slew on seven loads.
proc place_new_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::info FLW 44 "[llength $locked] unchanged cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc route_changes {before step} {
    global reports
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] location old_master
            # A Vt swap keeps every pin shape, since the kit's L, R and SL
            # cells differ only in their implant layers, so its nets need no route.
            if {$location eq [$inst getLocation] && [vt_base $old_master] eq [vt_base $master]} {
                continue
            }
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    utl::info FLW 40 "$changed instances added, moved or resized"
    # Nothing to route when no cell changed its place or pin shapes
    if {$changed == 0} {
        utl::info FLW 55 "no cell changed its place or pins: every wire kept, no route"
        return
    }
    global_route -end_incremental -congestion_report_file $reports/$step.congestion.rpt
    keep_trunks_on_layers

    set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
    detailed_route -droute_end_iter $end_iteration -save_guide_updates \
        -output_drc $reports/$step.drc.rpt -verbose 1
}
