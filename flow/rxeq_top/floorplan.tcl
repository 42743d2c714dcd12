# rxeq_top floorplan: the strip, four channels, two stores, pins, taps and scan flops
source flow/setup.tcl
read_physical_views
read_verilog $results/synth.v
link_design $level
read_constraints

# Synthesis buffers are left to repair_design
remove_buffers
source flow/scan_replace.tcl

# Outline
# The die is a 4:1 strip. Its height is the channel's plus a band of 19
# rows (5.13 um) on each side, and from west to east it holds a 6 um
# channel, channel0, another 6 um channel, channel1, the center, channel2,
# a 6 um channel, channel3 and a last 6 um channel. The center takes the
# width that the strip leaves.
set db [ord::get_db]
set block [ord::get_db_block]
set channel_master [$db findMaster rxeq_channel]
set channel_width [expr {[$channel_master getWidth] / 1000.0}]
set channel_height [expr {[$channel_master getHeight] / 1000.0}]
set band 5.13
set gap 6.048
set die_height [expr {$channel_height + 2 * $band}]
set die_width [expr {round(4 * $die_height / 0.432) * 0.432}]
set center_west [expr {2 * $gap + 2 * $channel_width}]
set center_east [expr {$die_width - 2 * $gap - 2 * $channel_width}]
utl::info FLW 4 [format "Die %.2f x %.2f um, channel %.2f x %.2f um, center %.2f um wide" \
    $die_width $die_height $channel_width $channel_height [expr {$center_east - $center_west}]]

# Rows start 0.54 um inside the die, so that the outer rails keep their vias
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# Channels
# channel0 and channel1 stand in R0 with their inner edge east, channel2 and
# channel3 are mirrored so that their inner edge faces the center.
set channel_x [list $gap [expr {2 * $gap + $channel_width}] $center_east \
    [expr {$center_east + $channel_width + $gap}]]
foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "rxeq_channel" ? [$inst getName] : [continue]}
}]] x $channel_x {
    set orientation [expr {$inst in {channel2 channel3} ? "MY" : "R0"}]
    place_macro -macro_name $inst -location [list $x $band] -orientation $orientation
}

# Stores
# The coefficient store stands upright in R0 at the east side of the center,
# so that its pin edge faces west into the logic. The shape store is
# mirrored at the west side, its pins facing east.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / 1000.0}]
    set y [expr {round(($die_height - $height) / 2 / 0.27) * 0.27}]
    switch [$master getName] {
        fakeram7_256x256 {
            set x [expr {$center_east - 2.0 - [$master getWidth] / 1000.0}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        }
        fakeram_256x64 {
            place_macro -macro_name [$inst getName] -location [list [expr {$center_west + 2.0}] $y] -orientation MY
        }
    }
}

# Pins
proc place_port {name layer x y} {
    set size [dict get {M4 {0.192 0.024} M5 {0.024 0.192} M6 {0.192 0.032}} $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# x of a channel pin, in the die
proc channel_pin_x {channel pin} {
    set box [[[ord::get_db_block] findInst $channel] findITerm $pin]
    set shape [$box getBBox]
    return [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
}

# ADC ports below their channel's pins and peak-detector ports above its
# equalizer pins, so that each channel's interface stays in its own column
for {set channel 0} {$channel < 4} {incr channel} {
    set inst channel$channel
    place_port "adc_valid\[$channel\]" M5 [channel_pin_x $inst adc_valid] 0
    place_port "adc_shot\[$channel\]" M5 [channel_pin_x $inst adc_shot] 0
    for {set bit 0} {$bit < 20} {incr bit} {
        place_port "adc_data\[[expr {20 * $channel + $bit}]\]" M5 [channel_pin_x $inst "adc_data\[$bit\]"] 0
    }
    place_port "pd_valid\[$channel\]" M5 [channel_pin_x $inst eq_valid] $die_height
    place_port "pd_shot\[$channel\]" M5 [channel_pin_x $inst eq_shot] $die_height
    for {set bit 0} {$bit < 24} {incr bit} {
        place_port "pd_data\[[expr {24 * $channel + $bit}]\]" M5 [channel_pin_x $inst "eq_data\[$bit\]"] $die_height
    }
}

# Sample clock at the center of the south edge, test and reset ports beside it
set middle [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_port clk_smp M5 $middle 0
set x [expr {$middle + 2.4}]
foreach name [concat rst_smp_n scan_en scan_mode \
        [lmap bit {0 1 2 3 4 5 6 7 8} {string cat "scan_in\[$bit\]"}] \
        [lmap bit {0 1 2 3 4 5 6 7 8} {string cat "scan_out\[$bit\]"}]] {
    place_port $name M5 $x 0
    set x [expr {$x + 0.96}]
}

# Configuration link on the east edge, from the north band down
# Its clock comes in on M6, a trunk layer, because from an M4 pin the trunk
# route ran 6 um of M2 between the core and the die edge, where its
# keep-out does not reach.
set y [expr {$die_height - 0.6}]
place_port clk_cfg M6 $die_width $y
set y [expr {$y - 0.144}]
foreach name [concat rst_cfg_n cfg_valid cfg_ready \
        [lmap bit [lsort -integer [lmap port [get_ports cfg_data*] {scan [get_full_name $port] {cfg_data[%d]}}]] {string cat "cfg_data\[$bit\]"}] \
        cfg_rsp_valid cfg_rsp_ready \
        [lmap bit [lsort -integer [lmap port [get_ports cfg_rsp_data*] {scan [get_full_name $port] {cfg_rsp_data[%d]}}]] {string cat "cfg_rsp_data\[$bit\]"}]] {
    place_port $name M4 $die_width $y
    set y [expr {$y - 0.144}]
}

# Rows, taps and keep-outs
# Rows are cut 1 um around every macro, which leaves 4 um of rows in each
# 6 um channel for port buffers, chain repeaters and ties.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1 -halo_width_y 1

report_stage floorplan
write_db $results/floorplan.odb
