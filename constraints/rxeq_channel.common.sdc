# rxeq_channel ports, shared by both modes

# Drivers and loads. The timing views are written without the driving cell,
# because write_timing_model would add its delay to every arc.
if {![info exists ::rxeq_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_smp]

# Budgets are shares of the top's cycles. A register-to-register hop through
# a channel pin has 1000 - 30 = 970 ps. The sending channel keeps 400 ps up
# to its pin, the top 70 ps for the wire and buffer across a 6 um channel or
# a 5 um band, and the receiving channel the other 500 ps. So every output
# carries 970 - 400 = 570 ps and every chain input 400 + 70 = 470 ps. The
# ADC pins add 100 ps for the top's port buffer and the south band to the
# top's 450 ps port budget, so 550 ps, and the capture flops keep 420 ps.

# ADC interface
set adc_inputs [get_ports {adc_valid adc_shot adc_data[*]}]
set_input_delay {*}$outside -max 550 $adc_inputs
set_input_delay {*}$outside -min 0 $adc_inputs

# Equalizer output toward the output stage in the north band
set eq_outputs [get_ports {eq_valid eq_shot eq_data[*]}]
set_output_delay {*}$outside -max 570 $eq_outputs
set_output_delay {*}$outside -min 0 $eq_outputs

# Command and read chains
set chain_inputs [get_ports {cmd_in_* read_in_*}]
set_input_delay {*}$outside -max 470 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set chain_outputs [get_ports {cmd_out_* read_out_*}]
set_output_delay {*}$outside -max 570 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Scan chains, which continue into the top's flops
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
