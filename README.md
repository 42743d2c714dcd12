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

![rxeq_top after routing](runs/top_x_route.png)

The picture shows the routed top of release 1.4 (run `top_x`): the four
channels as hard macros (`channel2` and `channel3` mirrored), the shape
store (west) and the coefficient store (east) at the center, the top's own
cells and the M7 to M9 power straps.

**The block is not signed off.** Release 1.4 is still the last hand-off.
It is one clean rebuild of commit `20d088c` (runs `ch_w` and `top_x`,
[Twelfth pass](runs/twelfth_pass.rst)), and the sign-off command gave
`SIGNOFF PASS` at both levels there, but it fails the clock trunk check as
the specification states it: 6 of 86 channel trunk nets and 26 of 136 top
trunk nets run below their trunk layers away from their own pins (rebuilds
`ch_w_r2` and `top_x_r2`). The last finished layout is the clean rebuild of
commit `7e81a03` (runs `ch_y` and `top_y`,
[Fourteenth pass](runs/fourteenth_pass.rst)), whose trunk route moves each
such detour onto the trunk layers. It passes the clock trunk check at both
levels (0 of 86 and 0 of 136) and every own check, and the channel gives
`SIGNOFF PASS`, but the top gives `SIGNOFF FAIL` on one trunk net that the
move left with a small M6 end (a minimum-area violation) and in two parts
for extraction. Commit `00a29e0` mends that step; carried on from `top_y`'s global route
(trial `top_y_f2`, not a clean rebuild) it passes the sign-off command's
routing and parasitics checks, and it has not been rebuilt from a fresh
clone.
The items stand in `signoff/pending`. The RTL is that of release 1.3. The
timing models of `make handoff` carry the grade and are fitted over the
receiver's range of transitions and loads
([Hand-off timing models and the grade](runs/model_check.rst)); their
output transitions are printed and not judged. Release 1.4, its hand-off
views and its limitations are described in
[rxeq release notes](doc/release_notes.rst), and the integration notes in
[rxeq integration notes](doc/integration.rst).

## Targets and results

Every figure comes from runs `ch_w` and `top_x`, the clean rebuild of
release 1.4, but those of the clock trunk check.

| target | limit | measured | run |
|---|---|---|---|
| clk_smp setup at SS | 1.0 GHz, uncertainty 30 ps | channel +22.5 ps; top +22.0 ps; flat timing +22.0 ps | `ch_w`, `top_x` |
| clk_smp hold at FF | uncertainty 8 ps | channel +6.2 ps; top +6.6 ps; flat timing +6.5 ps in both modes (+22.0 ps at SS) | `ch_w`, `top_x` |
| clk_cfg | 500 MHz, setup uncertainty 60 ps | met (top sign-off, all corners) | `top_x` |
| port-register skew (flat) | 30 ps of the mean clock arrival | 0 of 232 over at SS (worst -20.2 ps) and at FF (worst +14.8 ps) | `top_x`, `make flat-timing` |
| ADC port to output port | at most 9 cycles, fixed | 8 cycles on every pair | top bench, `workload` |
| output samples per cycle | 8 | 8 | top bench, `workload` |
| channel samples per cycle | 2 | 2 | channel bench, `stream` |
| LMS pass | about 512 cycles, at most 576 | 553 cycles | top bench, `workload` |
| cells per partition | about 26,000 | 25,630 routed, 23,160 synthesized | `ch_w` |
| cells at the top | about 18,000 | 27,875 routed, 19,997 synthesized | `top_x` |
| channel utilization | 52% | 51.2% placed, 54.1% routed (cells and macros over the core, `make check-layout`) | `ch_w` |
| outline | channel at most 7,600 um2, top at most 47,124 um2 (frozen) | 7,599.8 and 47,123.7 um2 | `ch_w`, `top_x` |
| plain top-level channels | at most 12 um wide | 5.59 to 6.05 um | `top_x` |
| SLVT share | at most 35% at each level | channel 0.2%, top 1.4% | `ch_w`, `top_x` |
| max transition, data | 90 ps | met at both levels, every corner (worst 88.8 ps channel, 87.1 ps top) | `ch_w`, `top_x` |
| max transition, clock | 60 ps | every clock-tree pin under at SS, TT and FF in both modes: channel worst 49.3 ps, top worst 56.6 ps at SS | `ch_w`, `top_x` |
| clock trunks on M5-M6 (channel), M6-M7 (top) | every trunk, below its layers only at its own pins, in pieces of at most 1 um | release 1.4 fails: channel 6 of 86 and top 26 of 136 trunk nets away from their own pins; the build of `7e81a03` passes at both levels (longest piece 0.53 um in the channel, 0.90 um at the top), and its top fails the sign-off command on one of those nets | `ch_w_r2`, `top_x_r2`, `ch_y`, `top_y` |
| static IR drop | 1% channel, 2% top (3% per rail) | channel 0.61% (VDD), 0.55% (VSS); top 0.95% (VDD), 0.74% (VSS) | `ch_w`, `top_x` |
| block power at TT | | 121.8 mW from the workload test (an estimate, since the SRAM views are typical only) | `top_x` |
| DRC, LVS | no class of error beyond a stock block's | both levels pass, DRC on the windows that the command draws, LVS traced to the cells' pins (ASAP7 has no LVS deck) | `ch_w`, `top_x` |
| hand-off timing models | no arc more than 2 ps optimistic against the graded netlist | every fitted model of both levels, modes and corners passes at twelve points of the receiver range that the fit did not use: worst 1.4 ps at both levels; as written, before the fit, up to 389.9 ps optimistic; output transitions up to 2.9 ps off, printed and not judged; every view read back | `make handoff` on `ch_w`, `top_x` |

Timing figures carry the grade (late cell derate 1.1235 at SS, 0.92 early on
data cells at FF, 1.177 and 0.87 on the RAMs) and rest on the kit's
typical-only RAM models on paths through a RAM, so those are estimates. The
top is timed by the channel's Liberty views; `make flat-timing` times both
levels flat.

RTL freeze is declared at commit `956f2f5`. Three later commits change
`rtl/`, each for a failing test: `03ca7f2` and `deabb58` (the configuration
reset, the `LMS_CTRL` hold, the cross-channel `READ` and `STATUS`) and
`42da8a9` (the power-up pointer check), described in
[Eleventh pass](runs/eleventh_pass.rst). Later RTL changes need a reason
from a report, a review or a failing test.

The runs are recorded in [Runs](runs/runs.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; `rtl/rxeq_defines.vh` sets `FIR_TAPS` |
| `sim/` | behavioural models of the kit's SRAM macros (never synthesized) |
| `model/` | the bit-exact Python reference model and the case generator |
| `tb/` | the self-checking testbenches and the four-state and power-up checks |
| `tests/cases/` | case files written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode, and the generated grade |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/flow.mk` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
| `flow/retired/` | trunk-route steps that the flow no longer runs: the second trunk session of release 1.4 (`route_long_pieces_again.tcl`, runs at commit `20d088c`) and the grouped second session (`route_trunks_grouped.tcl`, runs at commit `065ea3c`) |

## Tools

The project needs the installed Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, SBY with z3 (for `make proof` only), Python 3 and KLayout, the
ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` is signed off.

`make signoff` builds both levels, runs the command at each level and then
our own scripts, and ends with the wall time of every tool run that it
started. It resumes: a stage whose inputs are unchanged by content since
the last run is not run again, so a run that a session's end cut short is
continued by starting `make signoff` again in the same checkout and build
folder. Each start appends a marked section to
`build/signoff_logs/stage_times.log`.

## Use

```
make ci                      # the landing checks, the test command that CI runs (about 20 minutes)
make bench                   # both testbenches on the RTL
make rxeq_channel-final      # channel through clock tree, routing, fill and GDS
make channel-views           # channel abstract and timing views, one corner a session
make rxeq_top-final          # top through routing, its ECO, fill and GDS
make signoff                 # both levels, the sign-off command and the own checks (hours)
make handoff                 # GDS, LEF, graded Liberty, netlists, SPEF and SDC of both levels in build/handoff, each model checked, read back
make check-clock-slew        # clock slew at every clock-tree pin, 60 ps limit
make check-clock-layers      # clock trunks on their assigned layers
make check-layout            # SLVT share, channel utilization, top-level channel widths
make flat-timing             # both levels flat in sta, with port-register skew
make scan-shift              # shift through every scan chain of the routed netlists
make xcheck                  # four-state check of control outputs after reset
make powerup                 # configuration link from a power-up state with stale FIFO words
make proof                   # k-induction proof that the averager never sees a shot without valid (SBY)
make cases                   # regenerate tests/cases from the model
```

`make powerup` starts the top from a power-up state that the resets alone
must clear. At time 0 the testbench holds the link's configuration half as
after a completed clear, with every pointer of both halves at 0 except the
exported request write pointer, which stands at position 1 against a
committed pointer of 0. The words of both link FIFOs hold seeded random
values and a few legal packets. Both resets last their minimum length. The
decoder must stay idle until the host's first packet (no request word read
or committed, no chain command, register or store write, no `packet_error`),
`cfg_ready` must rise at the third `clk_cfg` edge after `rst_cfg_n`, and a
`READ` of `STATUS` must return exactly 0x00000001 within the reply bound of
*rxeq interface* (section Configuration link). It runs with `clk_cfg` at 500 MHz and at 125 MHz.
`POWERUP_CFG_SIDE=file make powerup` builds with another copy of
`rtl/rxeq_link_cfg_side.v`.

`build/` holds every result and is rebuilt by `make`.
