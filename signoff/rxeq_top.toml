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
hold = { scan_en = 0, scan_mode = 0, "channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and each channel's scan_in low, and a channel reads scan_in only with scan_en high"

[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
to = ["channel*"]
modes = ["func"]
reason = "each channel synchronizes rst_smp_n with two flops of its own; the channel's run checks them"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_link.request_read_gray[*]_reg", "u_cfg_link.request_write_gray[*]_reg", "u_cfg_link.response_read_gray[*]_reg", "u_cfg_link.response_write_gray[*]_reg", "u_cfg_link.u_cfg_side.u_acknowledge_sync.data_in[0]_reg", "u_cfg_link.u_smp_side.u_clear_sync.data_in[0]_reg"]
reason = "Gray pointers of the two link FIFOs, stepping one bit a clock, and the clear request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_link.u_response_storage.slot[*].value[*]_reg"]
to = ["cfg_rsp_data[*]_reg"]
reason = "response FIFO words, read only at slots that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_link.u_request_storage.slot[*].value[*]_reg"]
reason = "request FIFO words, read only at slots that the synchronized write pointer has passed"
