include = "signoff/rxeq_channel.limits.toml"
design = "designs/rxeq_channel.json"

[files]
synth = "build/rxeq_channel/synth.v"
odb = "build/rxeq_channel/final.odb"
gds = "build/rxeq_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers; while shifting every scan flop takes SI and the tester holds the reset"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops before it acts"

# Port budgets, shares of the top's cycles (constraints/rxeq_channel.common.sdc)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "adc_*"
input_ns = [0.0, 0.55]
