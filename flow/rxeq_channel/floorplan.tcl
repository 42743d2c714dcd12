# rxeq_channel floorplan: outline, register files, pins, taps and scan flops
source flow/setup.tcl
read_physical_views
read_verilog $results/synth.v
link_design $level
read_constraints

# Synthesis buffers are left to repair_design
remove_buffers
source flow/scan_replace.tcl

# Outline
# The channel stands 364 rows tall (98.28 um): the die is a 4:1 strip of
# about 436 x 109 um, less a 5 um band on each side. The width follows from
# the measured cell area at the target utilization, with room for the
# buffers that placement adds.
set utilization 0.52
set repair_growth [expr {[info exists ::env(REPAIR_GROWTH)] ? $::env(REPAIR_GROWTH) : 0.10}]
set row_height 0.27
set margin 1.08
set core_height [expr {364 * $row_height - 2 * $margin}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1 + $repair_growth) + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 2 [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Register files
# Both stand on the inner (east) edge in R0, so that their pins, which lie on
# the west side of the macro, face the core. They sit high on the edge and
# leave its lower part to the chain pins.
set core [$block getCoreArea]
set east [expr {[$core xMax] / 1000.0}]
set top [expr {[$core yMax] / 1000.0}]
set banks [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
}]]
set bank_y [expr {$top - 6.0}]
foreach name $banks {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set bank_y [expr {$bank_y - $height}]
    place_macro -macro_name $name -location [list [expr {$east - $width}] $bank_y] -orientation R0
    set bank_y [expr {$bank_y - 2.0}]
}

# Pins
proc place_pin_row {names layer edge start pitch} {
    global die_width die_height
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
        }
        set size [expr {$edge in {south north} ? {0.024 0.192} : {0.192 0.024}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc bus_bits {pattern} {
    set bits {}
    foreach port [lsort -dictionary [get_ports $pattern]] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}

# Clock at the middle of the south edge, ADC pins west of it and the test
# and reset pins east of it, each on M5 tracks
set middle [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_smp -layer M5 -location [list $middle 0] -pin_size {0.024 0.192} -force_to_die_boundary
set adc [concat adc_valid adc_shot [bus_bits adc_data*]]
place_pin_row $adc M5 south [expr {$middle - 2.4 - 0.96 * [llength $adc]}] 0.96
set test [concat rst_smp_n scan_en scan_mode [bus_bits scan_in*] [bus_bits scan_out*]]
place_pin_row $test M5 south [expr {$middle + 2.4}] 0.96

# Equalizer outputs along the north edge, centred
set eq [concat eq_valid eq_shot [bus_bits eq_data*]]
place_pin_row $eq M5 north [expr {$middle - 0.96 * [llength $eq] / 2}] 0.96

# Chains below the register files. Each inner pin has its outer partner at
# the same height, so that a hop across a 6 um channel is a straight wire.
set inner [concat cmd_in_valid [bus_bits cmd_in_hop*] cmd_in_write [bus_bits cmd_in_addr*] \
    [bus_bits cmd_in_data*] read_out_valid [bus_bits read_out_data*]]
set outer [concat cmd_out_valid [bus_bits cmd_out_hop*] cmd_out_write [bus_bits cmd_out_addr*] \
    [bus_bits cmd_out_data*] read_in_valid [bus_bits read_in_data*]]
place_pin_row $inner M4 east 4.008 0.24
place_pin_row $outer M4 west 4.008 0.24

# Rows, taps and keep-outs
# Rows are cut 2 um around each register file, which keeps cells clear of
# its pins and of its power straps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_stage floorplan
write_db $results/floorplan.odb
