# rxeq_top, mission mode

# clk_smp
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# clk_cfg
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Test controls are off in mission mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use only with scan_mode low
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rxeq_top.common.sdc]

# Reset pins
set_input_delay {*}$sample_clock 0 [get_ports rst_smp_n]
set_input_delay {*}$config_clock 0 [get_ports rst_cfg_n]
# Both pins are asynchronous and reach only the first stage of their own
# synchronizers. Each is bounded by one clk_smp period, as a crossing, and
# has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_smp_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}]

source [file join [file dirname [info script]] grade.sdc]
