# Detailed route of an ECO step's changes, started by route_changes
# The router can stop with DRT-1231 at a pin that kept its wires but has no
# access point left beside the changed cells (run top_u, the SE pin of a
# link storage flop). The wires of every net on that pin's cell are then
# taken up, and the session ends with status 3 for the next one to route.
source flow/setup.tcl
source flow/clock_trunks.tcl
set step $::env(ECO_STEP)
read_db $results/${step}_unrouted.odb
set block [ord::get_db_block]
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

set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
if {![string match *DRT-1231* $message] || $pins eq ""} {
    error $message
}
global_route -start_incremental
foreach {line pin_name} $pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 66 "DRT-1231 names $pin_name, whose cell is not in the block"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 65 "DRT-1231 at $pin_name: the nets of [$inst getName] are routed again"
}
global_route -end_incremental -congestion_report_file $reports/$step.congestion.rpt
keep_trunks_on_layers
write_db $results/${step}_unrouted.odb
exit 3
