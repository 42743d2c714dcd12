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

![rxeq_top after placement](runs/rxeq_top_place.png)

The picture shows the placed top (run `trial_place`): the four channels as hard macros (orange,
`channel2` and `channel3` mirrored), the shape store (west) and the
coefficient store (east) at the center, the top's own cells (blue) and the
M7 to M9 power straps.

**Status: not signed off.** Both levels are synthesized at full size and
placed. The channel has been routed once, to GDS, on the RTL before its last
repipelining; the top stops at global route. No whole sign-off run has been
made, and the misses known so far stand in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_smp setup at SS | 1.0 GHz, uncertainty 30 ps | channel +10.9 ps placed (final RTL), +20.9 ps routed (earlier RTL); top -47.2 ps at global route | `ci_place`, `first_route` |
| clk_smp hold at FF | uncertainty 8 ps | channel +2.9 ps routed; top -19.1 ps at global route | `first_route` |
| clk_cfg | 500 MHz, setup uncertainty 60 ps | met at placement (top) | `trial_place` |
| ADC port to output port | at most 9 cycles, fixed | 8 cycles on every pair | top bench, `workload` |
| output samples per cycle | 8 | 8 | top bench, `workload` |
| channel samples per cycle | 2 | 2 | channel bench, `stream` |
| LMS pass | about 512 cycles, at most 576 | 553 cycles | top bench, `workload` |
| cells per partition | about 26,000 | 24,193 placed, 23,162 synthesized (final RTL); 24,886 routed (earlier RTL) | `ci_place`, `first_route` |
| cells at the top | about 18,000 | 24,581 at global route (19,919 synthesized) | `first_route` |
| channel utilization | 52% | 52.0% placed, 54.3% routed | `trial_place`, `first_route` |
| plain top-level channels | at most 12 um wide | 6.05 um | `trial_place` |
| SLVT share | at most 35% at each level | channel 0.5%, top 1.0% | `first_route` |
| max transition | 90 ps data, 60 ps clock | channel: 4 misses, clock pins of the register files up to 115 ps | `first_route` |
| clock trunks on M5-M6 (channel), M6-M7 (top) | every trunk | channel: 16 of 123 trunk nets jog off their layers | `first_route` |
| static IR drop | 3% per rail (1% channel, 2% top) | not measured | |

Timing figures carry the grade (late cell derate 1.1235 at SS, 0.92 early on
data cells at FF, 1.177 and 0.87 on the RAMs) and rest on the kit's
typical-only RAM models on paths through a RAM, so those are estimates.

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
Verilog, Python 3 and KLayout, the ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

## Use

```
make ci                      # the landing checks, the test command that CI runs
make bench                   # both testbenches on the RTL
make rxeq_channel-place      # channel through placement
make channel-views           # channel abstract and timing views
make rxeq_top-place          # top through placement
make rxeq_channel-final      # channel through clock tree, routing, fill and GDS
make check-clock-slew        # clock slew at every clock-tree pin, 60 ps limit
make check-clock-layers      # clock trunks on their assigned layers
make xcheck                  # four-state check of control outputs after reset
make cases                   # regenerate tests/cases from the model
```

`build/` holds every result and is rebuilt by `make`.
