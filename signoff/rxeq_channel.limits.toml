# rxeq_channel: one channel partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 52000                  # twice the specification's estimate of 26,000

[timing]
max_slew_ns = 0.09             # data nets; clock paths are held to 60 ps by the project's own check

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0              # the channel's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 2.0

# Outline at RTL freeze: the frozen netlist's cell area, with room for the
# buffers that placement and repair add, at the specification's 52%
# utilization in a 364-row channel (77.33 x 98.28 um)
[[goal]]
figure = "die_area_um2"
max = 7600
