# Fails if any pin of the clock tree has a slew over the limit, in one mode at one corner.
# Usage: LEVEL=rxeq_channel RESULTS=build/rxeq_channel MODE=func CORNER=slow openroad -exit scripts/check_clock_slew.tcl
# LIMIT overrides the 60 ps of the grade, and ODB and SPEF name other inputs.
source flow/setup.tcl
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/final.odb"}]
set_parasitics
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/final.spef"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 60.0}]
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set block [ord::get_db_block]

# Cells that carry the clock on, as against the registers and RAMs it ends at
proc carries_clock {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# Every pin of the tree: the ports, the buffers' and gates' pins, and the
# clock pins of registers, RAMs and channels
set pins {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_smp clk_cfg}} {
        lappend pins [get_ports [$bterm getName]]
        lappend pending [$bterm getNet]
    }
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        lappend pins [get_pins [$iterm getName]]
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![carries_clock [$inst getMaster]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Slew at each pin
set worst 0.0
set worst_pin ""
set over 0
set unmeasured 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew <= 0.0} {
        puts "unmeasured  [get_full_name $pin]"
        incr unmeasured
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        puts [format "over  %-60s %6.1f ps" [get_full_name $pin] $slew]
        incr over
    }
}

set line [format "%s %s %s: %d clock pins, worst %.1f ps at %s, limit %.1f ps" \
    $level $mode $corner [llength $pins] $worst $worst_pin $limit]
if {$over || $unmeasured || ![llength $pins]} {
    puts "FAIL  $line, $over over, $unmeasured without a slew"
    exit 1
}
puts "PASS  $line"
