# Net names, then extracted parasitics, ahead of each ECO step on the routed top
source flow/setup.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco_start"}]
read_db $results/$from.odb
set block [ord::get_db_block]

# Names
# A net that shares its name with an instance can't be written as Verilog, and
# the clock-tree stage named the channel trunk's nets after their buffers.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::info FLW 42 "net [$net getName] renamed [$net getName]_net"
        $net rename "[$net getName]_net"
    }
}
write_db $results/$to.odb

# Extraction, which leaves the database unusable for routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$to.spef
