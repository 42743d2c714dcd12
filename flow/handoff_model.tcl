# Timing model of a routed level in one mode at one corner, for chip integration
source flow/setup.tcl
read_db $results/final.odb
set_parasitics
read_spef $results/final.spef

# Constraints of the mode
# write_timing_model would count the port driving cell into every arc. The
# channel's SDC drops it under rxeq_views, and the top's SDC has no such
# switch, so set_driving_cell does nothing while it is read.
set mode $::env(MODE)
set ::rxeq_views 1
if {$level eq "rxeq_top"} {
    proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register of the shift mode without arcs. scan_en is
# freed, so the shift model has the SI, SE and D arcs of every register.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Model
set corner $::env(CORNER)
set name ${level}_${mode}_$corner
set path $::env(HANDOFF)/$name.lib
write_timing_model -library_name $name $path

# Note on the derates
# write_timing_model sets the SDC's derates aside while it times the arcs,
# so the note goes into the library's own comment, where every reader sees it.
set file [open $path]
set text [read $file]
close $file
set note "$level, $mode mode, [dict get {slow {SS 0.63 V 100 C} fast {FF 0.77 V 0 C}} $corner], from the routed database and its SPEF.\
 The arcs carry no timing derate and no clock uncertainty, because write_timing_model leaves both out."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "$path: no comment attribute to hold the note"
}
set file [open $path w]
puts -nonewline $file $text
close $file
