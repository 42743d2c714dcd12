# Links a hand-off netlist at one corner, then reads its SPEF and the SDC of one mode onto it
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)

# Liberty of the cells, the macros and, at the top, the channel's model
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach tag {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] name date
        read_liberty $lib_dir/asap7sc7p5t_${name}_${tag}_${process}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "rxeq_top"} {
    set file $handoff/rxeq_channel/rxeq_channel_${mode}_$corner.lib
    puts "reading $file"
    read_liberty $file
}

# Netlist
set file $handoff/$level/$netlist
puts "reading $file"
read_verilog $file
link_design $level
puts "PASS $file: linked at $corner, [llength [get_cells *]] cells"

# The netlist with supplies is for layout and power, so it stops here
if {[string match *_pg.v $netlist]} {
    exit
}

# Parasitics
# The kit has one extraction rule set, so the same SPEF serves both corners.
set file $handoff/$level/$level.spef
puts "reading $file"
read_spef $file

# Every driver with a load must be annotated. The clock tree's dummy loads,
# unused tie cells and the channels' unused chain outputs drive no load,
# so they have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    puts "FAIL $file: no annotation report"
    exit 1
}
set bare {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
    if {![string match */* $name]} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
puts "[expr {[llength $bare] ? "FAIL" : "PASS"}] $file: read at $corner, $unannotated drivers without\
    parasitics, [llength $bare] of them with a load [lrange $bare 0 9]"

# Constraints
set file $handoff/$level/${level}_$mode.sdc
puts "reading $file"
read_sdc $file
set side [dict get {slow max fast min} $corner]
puts "PASS $file: read, worst $side slack at $corner [format %.1f [worst_slack -$side]] ps"
