# Holds a placed database to the floorplan and scan targets of its level.
# Usage: LEVEL=rxeq_channel RESULTS=build/rxeq_channel openroad -exit scripts/check_floorplan.tcl
# ODB may name another database, for instance a deliberately broken copy.
set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "rxeq_channel"} {
    # 52% at placement, within 3 points either way
    check {abs($utilization - 52.0) <= 3.0} [format "utilization %.1f%% (52 +- 3)" $utilization]
} else {
    puts [format "info  utilization %.1f%%" $utilization]
    check {abs($die_width / $die_height - 4.0) < 0.05} [format "outline %.2f x %.2f um is a 4:1 strip" $die_width $die_height]
}

# Macros: orientation, place and keep-out
set expected_orientation [dict create \
    fakeregfile_64x64 R0 fakeram7_256x256 R0 fakeram_256x64 MY \
    channel0 R0 channel1 R0 channel2 MY channel3 MY]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set key [expr {$master eq "rxeq_channel" ? $name : $master}]
    check {[dict exists $expected_orientation $key] && [$inst getOrient] eq [dict get $expected_orientation $key]} \
        "$name ($master) stands in [$inst getOrient]"
    check {[$inst getPlacementStatus] in {LOCKED FIRM}} "$name is fixed"
    set box [$inst getBBox]
    set halo [expr {$master eq "fakeregfile_64x64" ? 2000 : 1000}]
    set blocked 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMax] > [$box xMin] - $halo + 1 && [$r xMin] < [$box xMax] + $halo - 1 &&
            [$r yMax] > [$box yMin] - $halo + 1 && [$r yMin] < [$box yMax] + $halo - 1} {
            incr blocked
        }
    }
    check {$blocked == 0} "$name keeps [um $halo] um free of rows"
}
if {$level eq "rxeq_channel"} {
    foreach inst $macros {
        check {abs([[$inst getBBox] xMax] - [$core xMax]) <= 10} "[$inst getName] stands on the inner (east) edge"
    }
} else {
    set x_of [dict create]
    foreach inst $macros {
        dict set x_of [[$inst getMaster] getName],[$inst getName] [um [[$inst getBBox] xMin]]
    }
    set channels [lmap name [lsort [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "rxeq_channel" ? [$inst getName] : [continue]}
    }]] {$block findInst $name}]
    set lefts [lmap inst $channels {um [[$inst getBBox] xMin]}]
    set rights [lmap inst $channels {um [[$inst getBBox] xMax]}]
    check {[lindex $lefts 0] <= 12 && $die_width - [lindex $rights 3] <= 12} "west and east channels at most 12 um"
    check {[lindex $lefts 1] - [lindex $rights 0] <= 12 && [lindex $lefts 3] - [lindex $rights 2] <= 12} \
        "channels between channel0/1 and channel2/3 at most 12 um"
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "fakeram7_256x256"} {
            check {[um [$box xMax]] > [lindex $rights 1] + ([lindex $lefts 2] - [lindex $rights 1]) / 2} \
                "coefficient store at the east side of the center"
        }
        if {$master eq "fakeram_256x64"} {
            check {[um [$box xMin]] < [lindex $rights 1] + ([lindex $lefts 2] - [lindex $rights 1]) / 2} \
                "shape store at the west side of the center"
        }
    }
}

# Pins on their edges
proc pin_side {bterm} {
    global die_width die_height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < 0.5} { return south }
    if {$y > $die_height - 0.5} { return north }
    if {$x < 0.5} { return west }
    if {$x > $die_width - 0.5} { return east }
    return inside
}

if {$level eq "rxeq_channel"} {
    set sides {
        adc_* south eq_* north cmd_in_* east read_out_* east cmd_out_* west read_in_* west
        clk_smp south rst_smp_n south scan_* south
    }
} else {
    set sides {
        adc_* south pd_* north cfg_* east clk_cfg east rst_cfg_n east
        clk_smp south rst_smp_n south scan_* south
    }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {[llength [$bterm getBPins]] == 0 || $wanted ne [pin_side $bterm]} {
        lappend misplaced $name
    }
}
check {[llength $misplaced] == 0} "every pin on its edge [lrange $misplaced 0 5]"
set clock_box [[[$block findBTerm clk_smp] getBPins] getBoxes]
set clock_x [um [expr {([[lindex $clock_box 0] xMin] + [[lindex $clock_box 0] xMax]) / 2}]]
check {abs($clock_x - $die_width / 2) < 1.0} "clk_smp enters at the middle of the south edge"

# Scan flops and chains
set plain {}
set open {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDFL* $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        foreach pin {SI SE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend open "[$inst getName]/$pin"
            }
        }
    }
}
check {[llength $plain] == 0} "every flop is a scan flop ([llength $scan_flops] SDFH) [lrange $plain 0 3]"
check {[llength $open] == 0} "every scan flop has SI and SE connected [lrange $open 0 3]"

# Chains: from each scan_in port, through buffers, scan flops and channel
# chains, to its own scan_out port
proc next_stage {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9])\]$} $pin -> index]} {
                return [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

set chains [expr {$level eq "rxeq_top" ? 9 : 2}]
set on_chain 0
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        lassign [next_stage $net] kind object
        if {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "block"} {
            set net $object
        } else {
            break
        }
        if {$length > [llength $scan_flops]} {
            break
        }
    }
    if {$kind ne "port" || $object ne "scan_out\[$chain\]"} {
        lappend broken $chain
    }
    puts "info  chain $chain: $length top-level flops"
    incr on_chain $length
}
check {[llength $broken] == 0} "every chain runs from its scan_in to its scan_out [lrange $broken 0 5]"
check {$on_chain == [llength $scan_flops]} "chains hold every scan flop once ($on_chain of [llength $scan_flops])"

# Routing layers
set top_layer [expr {$level eq "rxeq_top" ? 7 : 6}]
check {[$block getMaxRoutingLayer] == $top_layer} "signals end at M$top_layer (database: M[$block getMaxRoutingLayer])"

if {$failures} {
    puts "FAIL $failures check(s) on $database"
    exit 1
}
puts "PASS floorplan and scan targets on $database"
