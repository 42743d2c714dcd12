# Detailed route of an ECO step's changes, started by route_changes
# The router can stop with DRT-1231 at a pin that kept its wires but has no
# access point left beside the changed cells (run top_u, the SE pin of a
# link storage flop). The session then lists those pins and ends with
# status 3.
source flow/setup.tcl
source flow/clock_trunks.tcl
set step $::env(ECO_STEP)
read_db $results/${step}_unrouted.odb
set_layers

set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
utl::teeStringBegin
set failed [catch {
    detailed_route -droute_end_iter $end_iteration -save_guide_updates \
        -output_drc $reports/$step.drc.rpt -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {!$failed} {
    write_db $::env(ECO_OUTPUT)
    exit 0
}

# Only the pins are handed back, since this session's design is no longer
# the one before the route
set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
if {![string match *DRT-1231* $message] || $pins eq ""} {
    error $message
}
set file [open $results/${step}_no_access.txt w]
foreach {line pin_name} $pins {
    puts $file $pin_name
}
close $file
exit 3
