# SLVT share, utilization and top-level channel widths of a routed level
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/setup.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/final.odb"}]
if {[catch {
    read_physical_views
    read_db $database
} message]} {
    puts "FAIL read $database: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL read $database holds no design"
    exit 1
}
set failures 0

proc verdict {passed name line} {
    global failures
    if {$passed} {
        puts "PASS $name $line"
    } else {
        puts "FAIL $name $line"
        incr failures
    }
}

set dbu_per_um [$block getDbUnitsPerMicron]
proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

# Standard cells by Vt
# Fillers and decaps (CORE SPACER in the kit) and tap cells carry no logic,
# so they are left out of every count. Macros and channel instances are
# blocks, not cells of this level.
set cells 0
set cell_area 0.0
set slvt 0
set excluded 0
set unknown_vt {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr excluded
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unknown_vt $name
    } elseif {$vt eq "SL"} {
        incr slvt
    }
}

# SLVT share
if {$cells == 0} {
    verdict 0 slvt_share "no standard cells in $database"
} elseif {[llength $unknown_vt]} {
    verdict 0 slvt_share "[llength $unknown_vt] cells of no known Vt, for example [lindex [lsort -unique $unknown_vt] 0]"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    verdict [expr {$share <= 35.0}] slvt_share [format "%.1f%% (%d SLVT of %d cells, limit 35%%; %d fillers, decaps and tap cells left out)" \
        $share $slvt $cells $excluded]
}

# Utilization of the channel
# Taps are left out here as well, so the figure runs a little under the
# placement check's, which counts them.
if {$level eq "rxeq_channel"} {
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0.0 || $cells == 0} {
        verdict 0 utilization "no core area or no cells in $database"
    } else {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        verdict [expr {abs($utilization - 52.0) <= 3.0}] utilization [format \
            "%.1f%% (cells %.1f um2, %d macros %.1f um2, core %.1f um2; band 49%% to 55%%)" \
            $utilization $cell_area [llength $macros] $macro_area $core_area]
    }
}

# Top-level channels
# The channel instances are taken west to east. A gap that holds one of the
# top's own macros is the center, not a plain channel, and has no limit.
if {$level eq "rxeq_top"} {
    set channels {}
    set stores {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "rxeq_channel"} {
            lappend channels [list [[$inst getBBox] xMin] $inst]
        } else {
            lappend stores $inst
        }
    }
    set channels [lmap entry [lsort -integer -index 0 $channels] {lindex $entry 1}]
    if {[llength $channels] != 4} {
        verdict 0 channel_width "[llength $channels] rxeq_channel instances in $database, 4 expected"
    } else {
        set core [$block getCoreArea]
        set first [lindex $channels 0]
        set last [lindex $channels end]
        set gaps [list [list "west edge to [$first getName]" [$core xMin] [[$first getBBox] xMin] {}]]
        for {set index 1} {$index < [llength $channels]} {incr index} {
            set west [lindex $channels [expr {$index - 1}]]
            set east [lindex $channels $index]
            set from [[$west getBBox] xMax]
            set to [[$east getBBox] xMin]
            set inside {}
            foreach store $stores {
                if {[[$store getBBox] xMin] < $to && [[$store getBBox] xMax] > $from} {
                    lappend inside [$store getName]
                }
            }
            lappend gaps [list "[$west getName] to [$east getName]" $from $to $inside]
        }
        lappend gaps [list "[$last getName] to east edge" [[$last getBBox] xMax] [$core xMax] {}]
        foreach gap $gaps {
            lassign $gap label from to inside
            set width [um [expr {$to - $from}]]
            if {[llength $inside]} {
                puts [format "info center %s %.2f um, holds %s" $label $width [join $inside {, }]]
                continue
            }
            verdict [expr {$width >= 0.0 && $width <= 12.0}] channel_width \
                [format "%s %.2f um (limit 12 um)" $label $width]
        }
    }
}

if {$failures} {
    puts "FAIL check_layout $failures item(s) on $database"
    exit 1
}
puts "PASS check_layout $level on $database"
