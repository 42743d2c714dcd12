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

The picture shows the placed top: the four channels as hard macros (orange,
`channel2` and `channel3` mirrored), the shape store (west) and the
coefficient store (east) at the center, the top's own cells (blue) and the
M7 to M9 power straps.

**Status: not signed off.** Both levels are synthesized at full size and
placed. Clock trees, routing, GDS and the full sign-off run are not done yet,
so every timing figure below is from placement with ideal clocks.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_smp | 1.0 GHz, setup uncertainty 30 ps | channel WNS -0.5 ps, top WNS +13.2 ps at SS, placed, ideal clocks | `trial_place` |
| clk_cfg | 500 MHz, setup uncertainty 60 ps | met at placement (top) | `trial_place` |
| hold (SS and FF) | 8 ps uncertainty | not measured (no clock tree yet) | |
| ADC port to output port | at most 9 cycles, fixed | 8 cycles on every pair | top bench, `workload` |
| output samples per cycle | 8 | 8 | top bench, `workload` |
| channel samples per cycle | 2 | 2 | channel bench |
| LMS pass | about 512 cycles, at most 576 | 553 cycles | top bench, `workload` |
| cells per partition | about 26,000 | 22,496 placed (21,362 synthesized) | `trial_place` |
| cells at the top | about 18,000 | 21,198 placed (19,919 synthesized) | `trial_place` |
| channel utilization | 52% | 52.0% | `trial_place` |
| plain top-level channels | at most 12 um wide | 6.05 um | `trial_place` |
| SLVT share | at most 35% at each level | channel 0.6%, top 0.3% | `trial_place` |
| max transition | 90 ps data, 60 ps clock | channel clean at placement, top 6 misses | `trial_place` |
| static IR drop | 3% per rail (1% channel, 2% top) | not measured | |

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
make cases                   # regenerate tests/cases from the model
```

`build/` holds every result and is rebuilt by `make`.
