# rxeq_top ports and clock crossings, shared by both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_smp]
set config_clock [at_mean_arrival clk_cfg]

# ADC interface
set adc_inputs [get_ports {adc_valid[*] adc_shot[*] adc_data[*]}]
set_input_delay {*}$sample_clock -max 450 $adc_inputs
set_input_delay {*}$sample_clock -min 0 $adc_inputs

# Peak detector
set pd_outputs [get_ports {pd_valid[*] pd_shot[*] pd_data[*]}]
set_output_delay {*}$sample_clock -max 400 $pd_outputs
set_output_delay {*}$sample_clock -min 0 $pd_outputs

# Configuration link
set cfg_inputs [get_ports {cfg_valid cfg_data[*] cfg_rsp_ready}]
set_input_delay {*}$config_clock -max 1000 $cfg_inputs
set_input_delay {*}$config_clock -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_output_delay {*}$config_clock -max 1000 $cfg_outputs
set_output_delay {*}$config_clock -min 0 $cfg_outputs

# Scan chains: 0 to 7 run on clk_smp, chain 8 on clk_cfg
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_clock -max 450 $sample_scan_in
set_input_delay {*}$sample_clock -min 0 $sample_scan_in
set_output_delay {*}$sample_clock -max 400 $sample_scan_out
set_output_delay {*}$sample_clock -min 0 $sample_scan_out
set_input_delay {*}$config_clock -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config_clock -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[8]}]

# Crossings between clk_smp and clk_cfg
# Only Gray pointers, two-flop synchronized levels and the FIFO words that
# the pointers guard pass between the clocks. Each path is held to one
# clk_smp period, the shorter one, so that a word settles before its pointer
# can be seen on the far side. Hold is not checked across.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
