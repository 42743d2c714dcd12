# Scan chains by location, after global placement. Flops of a chain snake
# through 10 um bands from south to north. SDFH has only QN, so the chains
# invert at every stage.
set block [ord::get_db_block]

# Flops in snake order
proc snake {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / 10000}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

# Driver of a net, as an instance terminal, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port that clocks a flop, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
        set gate [$driver getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# The net that a chain starts from: the scan_in port, past its buffer
proc chain_source {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# A buffer at the given point, driven from input_net; returns its output net
proc place_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Drive a scan_out port from a chain's last net, in place of the RTL's tie.
# buffer_ports passes over a port that a tie drives, so such a port gets its
# buffer here, beside the port, or repair would leave the last wire to the
# port unbuffered.
proc chain_sink {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set driver [net_driver [$bterm getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        # The tie cell would still drive the port's name in the netlist
        set old_net [$bterm getNet]
        $bterm disconnect
        if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old_net
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set core [[ord::get_db_block] getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
        $bterm connect [place_buffer "[string map {[ _ ] {}} $port]_buffer" $x $y $net]
    }
}

# One chain from a source net through the flops; returns the last net
proc stitch {source flops} {
    set block [ord::get_db_block]
    # No chain may end on a synchronizer's first stage, so the last flop that
    # is not one moves to the end
    set last [llength $flops]
    while {$last > 0 && [string match *stage1* [[lindex $flops [expr {$last - 1}]] getName]]} {
        incr last -1
    }
    if {$last > 0 && $last < [llength $flops]} {
        set flops [concat [lrange $flops 0 $last-2] [lrange $flops $last end] [lindex $flops $last-1]]
    }
    set previous $source
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Split a list into parts of nearly equal length
proc split_even {items parts} {
    set result {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

set scan_flops [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

if {$level eq "rxeq_channel"} {
    set chain 0
    foreach flops [split_even [snake $scan_flops] 2] {
        chain_sink "scan_out\[$chain\]" [stitch [chain_source "scan_in\[$chain\]"] $flops]
        incr chain
    }
} else {
    # Chains 0 to 7 take the top's clk_smp flops in eight columns from west
    # to east, each from north to south, and end in channel k/2's chain k%2,
    # whose scan pins lie on its south edge. Its scan_out drives the port.
    # A top flop ahead of each channel keeps the scan_in ports off the
    # channels' pins, which the channels time against their own budget.
    # Chain 8 holds the clk_cfg flops.
    set sample_flops {}
    set config_flops {}
    foreach inst $scan_flops {
        if {[clock_root $inst] eq "clk_cfg"} {
            lappend config_flops $inst
        } else {
            lappend sample_flops $inst
        }
    }
    set by_x [lsort -integer -index 0 [lmap inst $sample_flops {list [lindex [$inst getLocation] 0] $inst}]]
    set chain 0
    foreach column [split_even [lmap entry $by_x {lindex $entry 1}] 8] {
        set channel [$block findInst "channel[expr {$chain / 2}]"]
        set pin_index [expr {$chain % 2}]
        set channel_in [$channel findITerm "scan_in\[$pin_index\]"]
        $channel_in disconnect
        $channel_in connect [stitch [chain_source "scan_in\[$chain\]"] [lreverse [snake $column]]]
        # A buffer below the channel's scan_out pin gives repair a cell to
        # drive the long wire to the port from
        set channel_out [odb::dbNet_create $block "scan_channel_$chain"]
        set channel_pin [$channel findITerm "scan_out\[$pin_index\]"]
        $channel_pin connect $channel_out
        lassign [$channel_pin getAvgXY] found pin_x pin_y
        chain_sink "scan_out\[$chain\]" [place_buffer scan_channel_buffer_$chain $pin_x [expr {$pin_y - 2500}] $channel_out]
        incr chain
    }
    # Chain 8 holds the clk_cfg flops, which lie along the north band east of
    # the center, while its ports lie at the middle of the south edge. The
    # chain runs out along the northern half of its flops and back along the
    # rest, so that both ends lie on the side nearer the ports. A snake from
    # the south ended at the north-east corner, and repair carried its last
    # net 300 um round through the narrow channel beside channel3 (run top_h).
    set heights [lsort -integer [lmap inst $config_flops {lindex [$inst getLocation] 1}]]
    set middle_y [lindex $heights [expr {[llength $heights] / 2}]]
    set outward {}
    set back {}
    foreach inst $config_flops {
        lassign [$inst getLocation] x y
        if {$y >= $middle_y} {
            lappend outward [list $x $inst]
        } else {
            lappend back [list $x $inst]
        }
    }
    set port_box [[lindex [[$block findBTerm "scan_out\[8\]"] getBPins] 0] getBBox]
    set xs [lmap entry [concat $outward $back] {lindex $entry 0}]
    set west_nearer [expr {abs([tcl::mathfunc::min {*}$xs] - [$port_box xMin]) \
        <= abs([tcl::mathfunc::max {*}$xs] - [$port_box xMin])}]
    set out_order [expr {$west_nearer ? "-increasing" : "-decreasing"}]
    set back_order [expr {$west_nearer ? "-decreasing" : "-increasing"}]
    set config_order [lmap entry [concat [lsort -integer $out_order -index 0 $outward] \
        [lsort -integer $back_order -index 0 $back]] {lindex $entry 1}]
    chain_sink "scan_out\[8\]" [stitch [chain_source "scan_in\[8\]"] $config_order]
}
utl::info FLW 3 "Scan chains stitched over [llength $scan_flops] flops"
