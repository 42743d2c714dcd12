# Reads back the hand-off abstracts (OpenROAD only) and the timing models of one mode
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set failures 0

proc verdict {passed file line} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $file: $line"
    if {!$passed} {
        incr failures
    }
}

# Abstracts
# Every metal of the level is obstructed, M1 to M7 in the channel and M1
# to M9 at the top, and every pin has a shape.
if {[info commands read_lef] ne ""} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    foreach {level top_metal} {rxeq_channel 7 rxeq_top 9} {
        set file $handoff/$level/$level.lef
        puts "reading $file"
        read_lef $file
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            verdict 0 $file "no macro $level"
            continue
        }
        set obstructed {}
        foreach box [$master getObstructions] {
            lappend obstructed [[$box getTechLayer] getName]
        }
        set unobstructed {}
        for {set metal 1} {$metal <= $top_metal} {incr metal} {
            if {"M$metal" ni $obstructed} {
                lappend unobstructed M$metal
            }
        }
        set pin_layers {}
        set bare {}
        foreach mterm [$master getMTerms] {
            set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
            if {![llength $boxes]} {
                lappend bare [$mterm getName]
            }
            foreach box $boxes {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
        verdict [expr {[$master getType] eq "BLOCK" && ![llength $unobstructed] && ![llength $bare]}] $file \
            "[$master getType] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
            [llength [$master getMTerms]] pins, pin shapes by layer {$pin_layers},\
            obstructions on [lsort -unique $obstructed], [llength $unobstructed] metals without $unobstructed,\
            [llength $bare] pins without a shape [lrange $bare 0 9]"
    }
}

# Timing models
# Both corners of the mode are read into one session, so that a slow and
# a fast model whose arcs differ are reported too. Every port has an arc
# to or from a clock, except the supplies and the test controls that the
# mode holds constant.
define_corners slow fast
set held [dict get {func {scan_en scan_mode} shift {scan_mode}} $mode]
foreach level {rxeq_channel rxeq_top} {
    foreach corner {slow fast} {
        set name ${level}_${mode}_$corner
        set file $handoff/$level/$name.lib
        puts "reading $file"
        read_liberty -corner $corner $file
        set cell [get_lib_cells -quiet $name/$level]
        if {$cell eq ""} {
            verdict 0 $file "no cell $level in library $name"
            continue
        }
        set ported [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set from] ne "NULL"} {
                dict incr ported [get_name [$arc_set from]]
                dict incr ported [get_name [$arc_set to]]
            }
        }
        set checked 0
        set without {}
        foreach port [get_lib_pins $name/$level/*] {
            if {[$port is_bus] || [get_name $port] in [concat VDD VSS $held]} {
                continue
            }
            incr checked
            if {![dict exists $ported [get_name $port]]} {
                lappend without [get_name $port]
            }
        }
        verdict [expr {$checked > 0 && ![llength $without]}] $file \
            "[llength [$cell timing_arc_sets]] arc sets, $checked ports checked, [llength $without] without\
            an arc [lrange $without 0 9]"
    }
}

if {$failures} {
    exit 1
}
