# rxeq_top: shared logic, coefficient and shape stores, four rxeq_channel partitions
kind = "block"
kit = "asap7"
cells = 36000                  # twice the specification's estimate of 18,000 for the top's own logic

[timing]
max_slew_ns = 0.09             # data nets; clock paths are held to 60 ps by the project's own check

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pd_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each channel has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_output_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "bench_lms_pass_cycles"
max = 576

# Outline at RTL freeze: a 4:1 strip as tall as the channel and both bands
# (434.16 x 108.54 um), holding four channels at 52% utilization, the center
# and plain channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 47124
