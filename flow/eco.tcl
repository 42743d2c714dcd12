# ECO on the routed top, first step: port buffers, slew and hold
source flow/setup.tcl
source flow/eco_route.tcl

# Parasitics from flow/eco_extract.tcl, which renamed the nets and extracted
# in a session of its own, since extraction drops the router's patches
read_db $results/eco_start.odb
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $results/eco_start.spef
}
read_constraints 1
set_layers
report_check_types -max_slew -max_capacitance -violators > $reports/eco_start.electrical.rpt
report_stage eco_start

set before [instance_state]
global_route -start_incremental

# Port buffers
# Any output port still driven by a cell other than a buffer, or by a buffer
# more than 10 um away, gets one beside it. A BUFx4 45 um from its port gave
# cfg_rsp_data[7] 95.8 ps at SS (run top_g).
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffer_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_pin $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        if {abs($driver_x - [$box xMin]) + abs($driver_y - [$box yMin]) <= 10000} {
            continue
        }
    }
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    if {[$block findInst $name] ne "NULL"} {
        set name ${name}_eco
    }
    # The port keeps its net, whose name the netlist gives the port, and the
    # driver moves to a new net into the buffer. With the port moved to a new
    # net instead, the netlist joined the old net to the port by name, which
    # shorted the buffer's input to its output.
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set driver_net [odb::dbNet_create $block "${name}_in"]
    lappend port_buffer_nets "${name}_in"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $driver_pin disconnect
    $driver_pin connect $driver_net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [expr {max([$box yMin], 600)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 41 "[$bterm getName] now driven by $name"
}

# Slew and hold repairs
# Only the nets over a limit on the extracted parasitics, and the nets into
# new port buffers, are open to the slew repair. With every net open it also
# rebuffered nets that had routed within the limits, and one new net that
# found no room in the north band was routed 340 um through the south band
# (315 ps, trial run top_t2). The test controls are freed first, because
# case analysis hides the slew of scan_en and of the shift paths.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Delay cells on short scan inputs
# The hold repair below works on placement estimates, which can miss a
# scan path that the extracted parasitics show short: in run top_u nine SI
# pins of the link's request storage read -7.7 ps at FF after the ECO and
# at least 12 ps on the estimates. Each SI pin under 3 ps on the extracted
# parasitics first gets one delay cell (about 14 ps at FF) beside it.
set delay_cell [get_lib_cells */HB1xp67_ASAP7_75t_R]
set delayed 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 3] {
    set pin [get_property $path endpoint]
    if {![string match */SI [get_full_name $pin]]} {
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $delay_cell 0] -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_scan_delay$delayed -net_name eco_scan_delay_net$delayed
    incr delayed
}
utl::info FLW 68 "$delayed scan inputs under 3 ps of hold on the extracted parasitics given a delay cell"

set violators $reports/eco_repair.violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set repair_nets [dict create]
foreach name $port_buffer_nets {
    dict set repair_nets $name 1
}
set file [open $violators]
foreach line [split [read $file] \n] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        utl::error FLW 42 "unparsed line in $violators: $line"
    }
    set pattern [string map {[ \\[ ] \\]} $pin_name]
    set object [expr {[string first / $pin_name] >= 0 ? [get_pins $pattern] : [get_ports $pattern]}]
    dict set repair_nets [get_full_name [get_nets -of_objects $object]] 1
}
close $file
set held_nets [lmap net [get_nets *] {
    expr {[dict exists $repair_nets [get_full_name $net]] ? [continue] : $net}
}]
utl::info FLW 43 "[dict size $repair_nets] nets open to the slew repair, [llength $held_nets] held"

# Drivers sized on the extracted parasitics
# The repair below works on estimates, which can put a routed net under its
# limit: in top_l net8174 (a BUFx10, 30 loads, 61.8 um on M2 to M4) read
# 91.9 ps extracted, the repair left it alone, and on its extracted wire a
# BUFx16f would give 79.8 ps. So a buffer or inverter that drives an open
# net is first sized, on the extracted parasitics, to the smallest of its
# kind and Vt that brings every pin of the net 10% under the 90 ps limit.
set slew_target [expr {0.9 * 90.0}]
proc drive_rank {name} {
    regexp {x([0-9]+)(f?)_} $name -> strength fast
    return [expr {$strength + ($fast eq "f" ? 0.5 : 0.0)}]
}
set sized 0
foreach name [dict keys $repair_nets] {
    if {$name in $port_buffer_nets} {
        continue
    }
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set sizes [lsort -unique [lmap lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {get_name $lib_cell}]]
    set worst Inf
    set sizes [lsort -command {apply {{a b} {expr {[drive_rank $a] < [drive_rank $b] ? -1 : [drive_rank $a] > [drive_rank $b]}}}} $sizes]
    foreach size $sizes {
        if {[drive_rank $size] <= [drive_rank $master]} {
            continue
        }
        replace_cell $cell $size
        set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$worst <= $slew_target} {
            utl::info FLW 45 "[get_full_name $cell] sized from $master to $size for [get_full_name $net]: [format %.1f $worst] ps"
            incr sized
            break
        }
    }
    if {$worst > $slew_target && [get_property $cell ref_name] ne $master} {
        replace_cell $cell $master
    }
}
utl::info FLW 46 "$sized drivers of open nets sized on the extracted parasitics"

# The resizer has no parasitics for the nets that it makes, and with only the
# extracted ones its first ECO fell back on wire-load models, inserted 55
# buffers and lost 65 ps on the link's read pointer. It works on placement
# estimates here, as in the clock-tree stage, with the margins of the
# global-route stage.
estimate_parasitics -placement
repair_clock_nets
set_dont_touch $held_nets
repair_design -slew_margin 30 -cap_margin 10
unset_dont_touch $held_nets
set_case_analysis 0 [get_ports {scan_en scan_mode}]
allow_hold_buffers
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -setup_margin 0
set_case_analysis 0 [get_ports scan_en]
place_new_cells $before
check_placement -verbose

route_changes $before eco $results/eco_repair.odb
