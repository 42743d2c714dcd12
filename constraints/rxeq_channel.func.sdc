# rxeq_channel, mission mode

# clk_smp
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# Test controls are off in mission mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use only with scan_mode low
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rxeq_channel.common.sdc]

# Reset pin
set_input_delay {*}$outside 0 [get_ports rst_smp_n]
# rst_smp_n is asynchronous and reaches only its synchronizer's first stage.
# It is bounded by one clk_smp period, as a crossing, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

source [file join [file dirname [info script]] grade.sdc]
