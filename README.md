# rxeq

rxeq is a four-channel APD lidar receive equalizer for ASAP7 at 1.0 GHz. Each
of four identical hardened partitions (`rxeq_channel`) takes two 10-bit ADC
samples per cycle, corrects lane skew and offset, and sharpens the slow TIA
tail with a 12-tap, 2-parallel deconvolution FIR. The shared top (`rxeq_top`)
adapts each channel's taps with a six-lane LMS engine, keeps the coefficient
(256x256) and target-shape (256x64) stores, decodes configuration packets from
an in-band 32-bit link and drives the peak detector with eight samples per
cycle. The block is a 4:1 strip with the ADC on its south edge and the peak
detector on its north edge.

![rxeq_top after routing](runs/rxeq_top_route.png)

The picture shows the routed top (run `top_f`): the four channels as hard
macros (`channel2` and `channel3` mirrored), the shape store (west) and the
coefficient store (east) at the center, the top's own cells and the M7 to M9
power straps.

**Status: not signed off.** Both levels are routed to GDS on the frozen RTL
and have a full sign-off run. The channel signs off (`SIGNOFF PASS`, run
`ch_f`). The top meets setup and hold at every corner and mode and is open
on two clock-tree pins over the 90 ps slew limit at SS, and on two checks of
the command that cannot judge the channels' rewired scan inputs. Our own
clock-slew, clock-layer and port-skew checks still fail at the top, and the
channel's clock-layer check fails on short jogs. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_smp setup at SS | 1.0 GHz, uncertainty 30 ps | channel +19.4 ps; top +4.4 ps (flat timing +4.4 ps) | `ch_f`, `top_f` |
| clk_smp hold at FF | uncertainty 8 ps | channel +7.8 ps; top +9.7 ps (flat timing +0.7 ps) | `ch_f`, `top_f` |
| clk_cfg | 500 MHz, setup uncertainty 60 ps | met (top sign-off, all corners) | `top_f` |
| port-register skew (flat) | 30 ps of the mean clock arrival | 9 of 232 port registers over at SS, worst 42.7 ps; none at FF | `top_f`, `make flat-timing` |
| ADC port to output port | at most 9 cycles, fixed | 8 cycles on every pair | top bench, `workload` |
| output samples per cycle | 8 | 8 | top bench, `workload` |
| channel samples per cycle | 2 | 2 | channel bench, `stream` |
| LMS pass | about 512 cycles, at most 576 | 553 cycles | top bench, `workload` |
| cells per partition | about 26,000 | 25,618 routed, 23,160 synthesized | `ch_f` |
| cells at the top | about 18,000 | 25,386 routed, 19,929 synthesized | `top_f` |
| channel utilization | 52% | 51.2% placed, 54.1% routed (band 49% to 55%) | `ch_f` |
| plain top-level channels | at most 12 um wide | 5.59 to 6.05 um | `top_f` |
| SLVT share | at most 35% at each level | channel 0.2%, top 1.9% | `ch_f`, `top_f` |
| max transition, data | 90 ps | channel met; top met on data pins, 2 clock-tree pins over at SS (100.9 and 94.0 ps) | `ch_f`, `top_f` |
| max transition, clock | 60 ps | channel met (worst 49.2 ps at SS); top 9 of 4,629 tree pins over at SS, worst 100.9 ps | `ch_f`, `top_f` |
| clock trunks on M5-M6 (channel), M6-M7 (top) | every trunk | channel 21 of 142 trunk nets jog off their layers; top 92 of 243, the channel trunk and the clk_cfg root on M6-M7 | `ch_f`, `top_f` |
| static IR drop | 1% channel, 2% top (3% per rail) | channel 0.61% (VDD), 0.55% (VSS); top 0.95% (VDD), 0.74% (VSS) | `ch_f`, `top_f` |
| DRC, LVS | no class of error beyond a stock block's | both levels pass, DRC on the windows that the command draws, LVS traced to the cells' pins (ASAP7 has no LVS deck) | `ch_f`, `top_f` |

Timing figures carry the grade (late cell derate 1.1235 at SS, 0.92 early on
data cells at FF, 1.177 and 0.87 on the RAMs) and rest on the kit's
typical-only RAM models on paths through a RAM, so those are estimates. The
top is timed by the channel's Liberty views; `make flat-timing` times both
levels flat.

RTL freeze is declared at commit `956f2f5`, the last commit that changes
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test.

The runs are recorded in [runs/](runs/runs.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; `rtl/rxeq_defines.vh` sets `FIR_TAPS` |
| `sim/` | behavioural models of the kit's SRAM macros (never synthesized) |
| `model/` | the bit-exact Python reference model and the case generator |
| `tb/` | the self-checking testbenches and the four-state check |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode, and the generated grade |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/flow.mk` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, SBY with z3 (for `make proof` only), Python 3 and KLayout, the
ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` is signed off.

The command can't judge one part of the top. Its `equiv` and `rtl` checks
compare the channels' `scan_in` pins, which the scan stitch rewires from the
RTL's ties to top flops, and its `[[inserted]]` list takes top ports only.
Those two items stay open in `signoff/pending` as `tool:` rows, and the scan
shift simulation (`make scan-shift`), which shifts through every chain of the
routed netlists, stands in for them.

## Use

```
make ci                      # the landing checks, the test command that CI runs (about 20 minutes)
make bench                   # both testbenches on the RTL
make rxeq_channel-final      # channel through clock tree, routing, fill and GDS
make channel-views           # channel abstract and timing views, one corner a session
make rxeq_top-final          # top through routing, its ECO, fill and GDS
make signoff                 # both levels, the sign-off command and the own checks (hours)
make check-clock-slew        # clock slew at every clock-tree pin, 60 ps limit
make check-clock-layers      # clock trunks on their assigned layers
make check-layout            # SLVT share, channel utilization, top-level channel widths
make flat-timing             # both levels flat in sta, with port-register skew
make scan-shift              # shift through every scan chain of the routed netlists
make xcheck                  # four-state check of control outputs after reset
make proof                   # k-induction proof that the averager never sees a shot without valid (SBY)
make cases                   # regenerate tests/cases from the model
```

`build/` holds every result and is rebuilt by `make`.
