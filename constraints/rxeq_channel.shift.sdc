# rxeq_channel, scan shift at 100 MHz

# clk_smp
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# Scan flops take scan_in, and clock gates are held open, while shifting
set_case_analysis 1 [get_ports scan_en]
# The tester drives reset directly, past the synchronizer
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rxeq_channel.common.sdc]

# Reset pin
# While shifting, every scan flop takes SI, so the reset reaches no flop and
# the tester holds it. It keeps the mission mode's bound as an asynchronous
# input, with no hold check.
set_input_delay {*}$outside 0 [get_ports rst_smp_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

source [file join [file dirname [info script]] grade.sdc]
