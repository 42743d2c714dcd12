include = "signoff/rxeq_top.limits.toml"
design = "design.json"
# Four channels flat in the deck and the extraction
patience = 3

[files]
synth = "build/rxeq_top/synth.v"
odb = "build/rxeq_top/final.odb"
gds = "build/rxeq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "rxeq_channel"
lef = "build/rxeq_channel/views/rxeq_channel.lef"
gds = "build/rxeq_channel/final.gds"
lib = { slow = "build/rxeq_channel/views/rxeq_channel_slow.lib", typical = "build/rxeq_channel/views/rxeq_channel_typical.lib", fast = "build/rxeq_channel/views/rxeq_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers; while shifting every scan flop takes SI and the tester holds the reset"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

# Every other port and mode: the tightest of the interface budgets, the
# locked driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
