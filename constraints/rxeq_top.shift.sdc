# rxeq_top, scan shift at 100 MHz

# clk_smp
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Scan flops take scan_in, and clock gates are held open, while shifting
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets directly, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rxeq_top.common.sdc]

# Reset pins
# While shifting, every scan flop takes SI, so the resets reach no flop and
# the tester holds them. They are bounded as asynchronous inputs by one shift
# period, with no hold check. With scan_mode set they bypass the
# synchronizers and fan out to every flop through about 1.2 ns of buffers.
set_input_delay {*}$sample_clock 0 [get_ports rst_smp_n]
set_input_delay {*}$config_clock 0 [get_ports rst_cfg_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_smp_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_cfg_n}]

source [file join [file dirname [info script]] grade.sdc]
