# Abstract and netlists of a routed level for chip integration
source flow/setup.tcl
read_db $results/final.odb
set handoff $::env(HANDOFF)

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

# Netlists
# Fillers and tap cells have no Liberty view, so they are kept in the
# netlist with supplies and left out of the one for timing.
write_verilog -include_pwr_gnd $handoff/${level}_pg.v
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $handoff/$level.v
