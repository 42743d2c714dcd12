# Channel pin margins for the top's repairs
#
# A channel's timing view holds one delay for each arc, its slowest nominal
# path, and write_timing_model leaves the derates out. The top's derates act
# on that arc alone, so the view misses the OCV and aging on the channel's own
# tree and cells. Flat timing of run top_h found hold across a channel pin up
# to 15 ps worse than the view out of a channel and 22 ps worse into one.
# Flat timing of run top_i found setup into a channel 37.5 ps worse than the
# view (channel3/adc_data[7]: 280.5 ps of derated data path and 219.1 ps of
# capture clock inside the channel, against a 43.2 ps setup arc).
#
# The channels' arcs are therefore derated early to 0.85, and the checks
# inside a channel, at its clk_smp pin, carry 25 ps more hold uncertainty and
# 40 ps more setup uncertainty than clk_smp. The setup figure is the grade's
# late derate (1.07 x 1.05) on about 250 ps of the channel's input path plus
# the 5% early derate on its 230 ps of capture clock. It matters at the ADC
# pins, where the hold repair must not spend the setup that the view hides.
# Every other channel input has more than 100 ps of setup slack.
#
# The SDC leaves this out, because the sign-off command reads a pin's
# uncertainty against every clock.
set channels [get_cells {channel0 channel1 channel2 channel3}]
set clock_pins [get_pins -of_objects $channels -filter "name == clk_smp"]
set_timing_derate -early -cell_delay 0.85 $channels
set_clock_uncertainty -setup 70 $clock_pins
set_clock_uncertainty -hold 33 $clock_pins
