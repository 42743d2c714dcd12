# Constraints of one mode, resolved on a routed level for chip integration
source flow/setup.tcl
read_db $results/final.odb
set_parasitics
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}

# The port budgets count from the tree's mean arrival, which the SDC
# measures only with clock_tree_built set. write_sdc gives the budgets and
# their reference pins as plain SDC, which the receiver reads without the
# sign-off command's sdc.tcl.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF)/${level}_$mode.sdc
