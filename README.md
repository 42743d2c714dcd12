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

![rxeq_top after routing](runs/top_n_route.png)

The picture shows the routed top of release 1.1 (run `top_n`): the four
channels as hard macros (`channel2` and `channel3` mirrored), the shape
store (west) and the coefficient store (east) at the center, the top's own
cells and the M7 to M9 power straps.

**Release 1.1, not signed off.** Release 1.1 is commit `4a8e355`, rebuilt
once by `make signoff` from a fresh clone with an empty build folder (runs
`ch_n` and `top_n`, [Ninth pass](runs/ninth_pass.rst)). The
sign-off command gave `SIGNOFF PASS` at both levels, the channel with 28
checks passed and the top with 29, and `signoff run --release`, which also
compares the locked limits, passed at both levels on that build (29 and 30
checks). Our own checks pass (flat timing with
port-register skew, clock slew, layout, scan shift, four-state) except the
clock-layer check, which finds pieces of clock trunk nets off their
assigned layers at both levels. The design is signed off only when every
own check passes as well, so it is not signed off. The miss stands in
`signoff/pending` with its figures, its causes and the attempts that missed
it ([Clock trunks on layers](runs/clock_trunks.rst)). The timing models of
`make handoff` carry the grade: each is checked arc by arc against the
routed netlist with the grade and corrected, and on this build every model
passed at both levels, modes and corners
([Hand-off timing models and the grade](runs/model_check.rst)). Since release 1.1 the flow keeps the trunk
cells apart, moving a clock gate together with the buffer that it alone
drives and leaving the top's own clock buffers where their balancing put
them, fixes the trunk wires for the full route, brings `clk_cfg` in on
M6 and keeps pin swaps out of the ECO. Trials from release 1.1's
databases: the channel left none of 86 trunk nets off their layers and
passed the six sign-off checks that it ran and our clock-slew check (run
`ch_q1`); at the top, `top_q1` left none of 134 off and passed the same six
sign-off checks, but failed our clock-slew check (64.8 ps), and `top_q3`,
with that fixed, left 1 of 132 off and missed setup by 2.4 ps on the
configuration link's read pointer. So no clean rebuild has run with these
changes yet. The
hand-off models are now fitted over the receiver's range of transitions
and loads and checked at points that the fit did not use. The release, its hand-off
views and its open items are described in
[rxeq release notes](doc/release_notes.rst), and the integration notes in
[rxeq integration notes](doc/integration.rst).

## Targets and results

Every figure comes from runs `ch_n` and `top_n`, the clean rebuild of
commit `4a8e355` that is release 1.1.

| target | limit | measured | run |
|---|---|---|---|
| clk_smp setup at SS | 1.0 GHz, uncertainty 30 ps | channel +21.2 ps; top +18.6 ps; flat timing +18.6 ps | `ch_n`, `top_n` |
| clk_smp hold at FF | uncertainty 8 ps | channel +7.0 ps; top +5.8 ps; flat timing +5.8 ps in both modes (+26.6 ps at SS) | `ch_n`, `top_n` |
| clk_cfg | 500 MHz, setup uncertainty 60 ps | met (top sign-off, all corners) | `top_n` |
| port-register skew (flat) | 30 ps of the mean clock arrival | 0 of 232 over at SS (worst -21.0 ps) and at FF (worst +13.4 ps) | `top_n`, `make flat-timing` |
| ADC port to output port | at most 9 cycles, fixed | 8 cycles on every pair | top bench, `workload` |
| output samples per cycle | 8 | 8 | top bench, `workload` |
| channel samples per cycle | 2 | 2 | channel bench, `stream` |
| LMS pass | about 512 cycles, at most 576 | 553 cycles | top bench, `workload` |
| cells per partition | about 26,000 | 25,618 routed, 23,160 synthesized | `ch_n` |
| cells at the top | about 18,000 | 26,998 routed (4,210 of them hold buffers), 19,929 synthesized | `top_n` |
| channel utilization | 52% | 51.2% placed, 54.1% routed | `ch_n` |
| outline | channel at most 7,600 um2, top at most 47,124 um2 (frozen) | 7,599.8 and 47,123.7 um2 | `ch_n`, `top_n` |
| plain top-level channels | at most 12 um wide | 5.59 to 6.05 um | `top_n` |
| SLVT share | at most 35% at each level | channel 0.2%, top 1.7% | `ch_n`, `top_n` |
| max transition, data | 90 ps | met at both levels, every corner (worst 89.4 ps channel, 85.5 ps top) | `ch_n`, `top_n` |
| max transition, clock | 60 ps | every clock-tree pin under at SS, TT and FF in both modes: channel worst 49.2 ps, top worst 52.4 ps at SS | `ch_n`, `top_n` |
| clock trunks on M5-M6 (channel), M6-M7 (top) | every trunk | open: channel 22 of 87 trunk nets with pieces of 1.0 to 2.3 um off their layers; top 48 of 125, up to 6.0 um of M2 on `clk_cfg` between its port and the core (trials since: channel 0 of 86 with the six sign-off checks that it ran and our clock-slew check passing; top 0 of 134 with the six sign-off checks passing and our clock-slew check failing, and 1 of 132 with our clock-slew check passing and setup 2.4 ps short) | `ch_n`, `top_n` (`ch_q1`, `top_q1`, `top_q3`) |
| static IR drop | 1% channel, 2% top (3% per rail) | channel 0.61% (VDD), 0.55% (VSS); top 0.95% (VDD), 0.74% (VSS) | `ch_n`, `top_n` |
| block power at TT | | 121.7 mW from the workload test (an estimate, since the SRAM views are typical only) | `top_n` |
| DRC, LVS | no class of error beyond a stock block's | both levels pass, DRC on the windows that the command draws, LVS traced to the cells' pins (ASAP7 has no LVS deck) | `ch_n`, `top_n` |
| hand-off timing models | no arc more than 2 ps optimistic against the graded netlist | release 1.1's shifted models: 0.0 ps at their fitting point (ideal transitions, 10 fF) but up to 37.4 ps optimistic elsewhere in the receiver range (channel setup at a 90 ps data transition); models fitted over the range: every model passes, worst 1.8 ps at twelve check points, every model of both levels; output transitions up to 3.0 ps off, not judged | `make handoff` on `ch_n`, `top_n` |

Timing figures carry the grade (late cell derate 1.1235 at SS, 0.92 early on
data cells at FF, 1.177 and 0.87 on the RAMs) and rest on the kit's
typical-only RAM models on paths through a RAM, so those are estimates. The
top is timed by the channel's Liberty views; `make flat-timing` times both
levels flat.

RTL freeze is declared at commit `956f2f5`, the last commit that changes
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test.

The runs are recorded in [Runs](runs/runs.rst).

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
make proof                   # k-induction proof that the averager never sees a shot without valid (SBY)
make cases                   # regenerate tests/cases from the model
```

`build/` holds every result and is rebuilt by `make`.
