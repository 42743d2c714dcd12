# rxeq_top power grid: rails and M5 to M7 straps wherever top cells stand,
# M8 and M9 straps over the whole die, macro grids for the channels and stores
source flow/setup.tcl
read_db $results/floorplan.odb
read_constraints

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# The M5 pitch is below the 6 um channel width, so every channel between
# partitions carries its own straps down to the rails there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Channels: their M7 straps are their supply pins, crossed by the top's M8
define_pdn_grid -name channels -voltage_domains CORE -macro -cells rxeq_channel
add_pdn_connect -grid channels -layers {M7 M8}

# Stores: their M4 supply pins are crossed by the top's M5 straps
# The top halo stops 0.99 um above a store, short of the next rail: the
# VSS rail 1.008 um above the coefficient store lost every via to the M5
# straps over the store within a 1.0 um halo, and the row on it dropped
# 3.2% (run top_u).
define_pdn_grid -name stores -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
    -halo {1.0 1.0 1.0 0.99}
add_pdn_connect -grid stores -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/pdn.odb
