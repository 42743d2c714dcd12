# Incremental route of what an ECO step changed. The router keeps the old
# wires of a net whose pins moved, so those are removed and routed again.
source flow/clock_trunks.tcl

proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "" : [$net getName]}
        }]
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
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

proc route_changes {before step output} {
    global reports results
    set block [ord::get_db_block]
    set changed 0
    set repinned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "" : [$net getName]}
        }]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] location old_master old_nets
            # A Vt swap keeps every pin shape, since the kit's L, R and SL
            # cells differ only in their implant layers, so its nets need no
            # route.
            if {$location eq [$inst getLocation] && [vt_base $old_master] eq [vt_base $master]} {
                # A pin that changed nets, as in a pin swap or where a
                # buffer now drives it, needs the wires of its old and new
                # nets routed again, and only those: in trial top_o4 the
                # setup step swapped the pins of 7 cells, the wires were
                # kept, and the sign-off routing check found 14 opens and 7
                # shorts at them; in trial top_p3 all nets of such cells
                # were routed again, and four clock trunk nets of clock gates
                # whose enable got a hold buffer left their layers.
                set moved_pins 0
                foreach old $old_nets new $nets {
                    if {$old eq $new} {
                        continue
                    }
                    incr moved_pins
                    foreach net_name [list $old $new] {
                        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
                        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                            odb::dbWire_destroy [$net getWire]
                        }
                    }
                }
                if {$moved_pins} {
                    incr repinned
                    incr changed
                }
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
    utl::info FLW 59 "$repinned cells kept their place with pins on other nets"
    utl::info FLW 40 "$changed instances added, moved or resized"
    # Nothing to route when no cell changed its place or pin shapes
    if {$changed == 0} {
        utl::info FLW 55 "no cell changed its place or pins: every wire kept, no route"
        write_db $output
        return
    }
    global_route -end_incremental -congestion_report_file $reports/$step.congestion.rpt
    keep_trunks_on_layers

    # Detailed route in sessions of their own (flow/eco_detail.tcl), because
    # the router keeps the design that it read at its first call. After a
    # DRT-1231 the wires of every net on the listed pins' cells are taken up
    # here, on the design as it was before the route, and a new session
    # routes it. In run top_u a second call in the failed session, and then
    # a new session on the database that the failed one wrote, each routed
    # the whole block again (7,963 and 8,192 violations in the first
    # iteration), and the first lost every clock trunk wire.
    for {set attempt 1} {1} {incr attempt} {
        write_db $results/${step}_unrouted.odb
        file delete $results/${step}_no_access.txt
        set failed [catch {
            exec env ECO_STEP=$step ECO_OUTPUT=$output openroad -exit -no_splash flow/eco_detail.tcl >@ stdout 2>@ stderr
        } message options]
        if {!$failed} {
            break
        }
        set status [dict get $options -errorcode]
        if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 3 || $attempt >= 4} {
            utl::error FLW 67 "detailed route of step $step failed in session $attempt: $message"
        }
        set file [open $results/${step}_no_access.txt]
        set pins [split [string trim [read $file]] \n]
        close $file
        global_route -start_incremental
        foreach pin_name $pins {
            set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 66 "DRT-1231 names $pin_name, whose cell is not in the block"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            utl::info FLW 65 "DRT-1231 at $pin_name: the nets of [$inst getName] are routed again"
        }
        global_route -end_incremental -congestion_report_file $reports/$step.congestion.rpt
        keep_trunks_on_layers
    }
}
