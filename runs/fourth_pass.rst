==================================================
Fourth pass: closure of the top by violation class
==================================================

The third pass signed off the channel (run ``ch_f``) and left the top open
on clock-tree slew and on the ``equiv`` and ``rtl`` rows, with three of our
own checks failing. This pass worked through those classes one at a time.
The RTL is still the frozen RTL of commit ``956f2f5``. Every build ran
through ``make`` at 8 threads, trial runs of single stages at 4.

Locked limits
=============

The locked limits now carry the outline frozen at RTL freeze as a goal on
``die_area_um2``: at most 7,600 um\ :sup:`2` for the channel and 47,124 um\
:sup:`2` for the top. Both files were copied from the lock unchanged. The
outlines were kept (7,599.8 and 47,123.7 um\ :sup:`2`), and the ``goals``
item passes at both levels.

equiv and rtl at the top
========================

Both checks compared the channels' ``scan_in`` pins, which the scan stitch
rewires from the RTL's ties to the last flop of a top chain segment, and
failed on eight points::

    differs macros channel3/scan_in[0]
    ...
    differs macros channel0/scan_in[1]

The ``[[inserted]]`` table's ``hold`` also takes ``INSTANCE/PIN``. The top's
table now holds ``channel*/scan_in*`` at 0 for the functional comparison,
which is the RTL's value, and a channel reads ``scan_in`` only while
``scan_en`` is high. Run alone on the routed ``top_f``
(``--only equiv,rtl``)::

    PASS  equiv        6 of 6 items passed, 31 s
            note: compared only with scan_en = 0, scan_mode = 0, channel*/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 97 s

Both ``tool:`` rows left ``signoff/pending``. The scan shift simulation
still checks the chains themselves in shift mode.

Decoder start latency
=====================

The interface gave no bound from a packet's commit to its start, so the
surviving mutant (``rtl/rxeq_decoder.v``, the decrement of
``reads_outstanding`` inverted, which only delays a start) had nothing to
fail against. The interface specification now states the bound (section
"Configuration link"): with edge 0 the ``clk_cfg`` edge that accepts a
packet's last word and S the first ``clk_smp`` edge after ``clk_cfg`` edge
W, the decoder takes the header at ``clk_smp`` edge S + 3, and a read of L
top registers shows its first reply word by ``clk_cfg`` edge C + 3, where C
is the first ``clk_cfg`` edge after ``clk_smp`` edge S + 7 + L. Either
crossing may take one edge more where the two edges that fix it lie within
50 ps.

The top bench times every top-register read that is accepted while every
earlier packet is known to be done, from the ports only, and prints the
count. Over the 10 runs 305 reads are timed, all at 8 or 9 ``clk_cfg``
edges. The check was seen to fail three ways: on a copy of the RTL with the
mutant (7 of 10 runs fail, for example ``first reply word after 10 clk_cfg
edges, 9 allowed``), with the allowed latency cut by one edge (all runs
fail), and on a run in which no read could be timed. The mutants check now
catches the mutant (30 of 30 caught over the design, 19 of 20 in control
logic). The one survivor is ``rtl/rxeq_ch_refavg.v`` line 64
(``pair_valid`` stuck at 1), which ``make proof`` shows to be redundant.

Weak points: a packet counts as done only once a later read's reply is
back, so reads queued right behind writes are not timed (three runs time
two reads each), the start of a write can't be seen at the ports, store and
channel reads are not timed, and every run uses one clock ratio.

Clock trunks on their layers
============================

``scripts/check_clock_layers.tcl`` failed on 21 of 142 trunk nets in
``ch_f`` (worst piece 12.0 um on M4) and 92 of 243 in ``top_f`` (39.9 um on
M5). Reading the route guides and wires of the failing nets showed three
causes.

* The global router gives the clock layers only to clock nets that reach no
  register clock pin, and a clock gate's CLK pin counts as one. Nets that
  feed clock gates were routed on the signal layers (``clknet_leaf_1_clk_smp``
  to four gates of the coefficient shadows, ``delaynet_8_clk_smp``).
* Seven channel nets that feed buffers only came back from the first
  global route with segments on M4 (``clknet_1_0__leaf_clk_smp`` 12.5 um,
  ``delaynet_4_clk_smp`` and ``clknet_3_3_0_u_fir.u_history.gated_clk``
  8.0 um). The router's log gives no reason.
* The detailed router joins pins that lie a few microns apart on M2 to M4,
  outside the net's guides (``clknet_0_u_regs.u_deskew_k0.gated_clk``: three
  BUFx24 within 2.5 um, routed on M2 only).

The fix rewrites the route guides of every trunk net after the last global
route (``keep_trunks_on_layers`` in ``flow/clock_trunks.tcl``): segments on
lower layers move to the trunk layer of their direction, and below the trunk
layers only a box 0.25 um around each pin is left. The check and the flow
now share the definition of a trunk net. A second attempt rerouted the
failing nets alone with the signal layers set to the trunk layers; the
detailed router could not reach the M1 pins (``DRT-0255 Maze Route cannot
find path``). A third was the plain clock layer range of the earlier passes.

.. list-table::
   :header-rows: 1

   * - run
     - trunk nets off their layers
     - longest piece off
   * - ``ch_f``
     - 21 of 142
     - 12.0 um on M4
   * - ``ch_g`` (guides rewritten)
     - 26 of 142
     - 2.79 um on M3 (``delaynet_1_clk_smp``)
   * - ``top_f``
     - 92 of 243
     - 39.9 um on M5
   * - ``top_t1`` (trial route, guides rewritten)
     - 98 of 247
     - 7.86 um on M4

The long segments are gone, but the detailed router still leaves pieces of
1 to 3 um in the channel and up to 8 um in the crowded north band of the
top, where it takes M4 beside full M6 tracks. The check stays failing. The
definition (a trunk net leaves its layers only to reach a pin, in pieces of
at most 1 um) was kept.

Channel
=======

The channel was rebuilt from its clock tree (``ch_g``), since the clock-tree
stage's script changed (for the top only; the channel's tree came out
identical) and the guides changed its routing. ``signoff run
signoff/rxeq_channel.toml -j 4``::

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +21.0 ps at SS, hold +7.4 ps at FF, IR drop 0.61% (VDD) and 0.55%
(VSS), 25,618 cells, 0.2% SLVT, worst clock pin 50.1 ps at SS and 42.0 ps at
FF in both modes, 0 routing violations. The mean register clock arrival
from the pin is 230.7 ps at SS (231.9 ps in ``ch_f``).

Top clock tree
==============

In ``top_f`` two clock-tree pins were over the command's 90 ps at SS and
nine over our 60 ps, all on long wires: the output stage's clock gates at
the end of leaf wires of the tree builder's gate tree (it clusters gates up
to 197 um apart by default), the channel trunk's branch buffers 130 um from
their root, and five ``clk_cfg`` link registers 93 um from their leaf
buffer. The tree is now designed to the limit at SS
(``flow/rxeq_top/clock.tcl``):

* The channel trunk gets a repeater halfway along the south band.
* The output stage leaves the tree builder's trees. A riser up each narrow
  channel (two BUFx24 about 50 um apart) feeds one tap per output stage in
  channel order, and each tap drives its stage's clock gate and a buffer
  for the two flags, each gate a buffer for its 24 data flops.
* The tree builder clusters clock gates like registers (4 within 30 um).
* A clock net that reaches more than 80 um from its driver gets a repeater
  for its far loads. In ``top_g`` that caught exactly the two ``clk_cfg``
  nets (108.4 and 92.8 um). Every routed net that reached at most 70 um
  stayed under 60 ps.
* The three register groups are balanced at SS with BUFx24 delay stages::

    [INFO FLW-0023] Mean clock arrival at SS: channel registers 429.9 ps, output stage 340.1 ps, center 254.7 ps
    ...
    [INFO FLW-0023] Mean clock arrival at SS: channel registers 397.5 ps, output stage 387.3 ps, center 403.5 ps

  This took three stages at the foot of each riser, two ahead of each
  stage's flags and seven ahead of the tree builder's tree.

The split of heavily loaded clock nets after global route stays as it was,
and still splits four nets of the tree builder's first levels (estimated
53.8 to 80.3 ps), so the tree is not yet built to the limit by
construction everywhere.

``top_g`` was built from its clock tree on the views of ``ch_g`` (its
placement is that of ``top_f``, made on the views of ``ch_f``, because the
placement stage's signature does not list the channel's timing views; see
below).

.. list-table::
   :header-rows: 1

   * - check (own scripts on the routed top)
     - ``top_f``
     - ``top_g``
   * - clock slew at SS, func and shift (60 ps)
     - 9 of 4,629 over, worst 100.9 ps
     - 0 of 4,644, worst 59.2 ps at ``output_clock_data2/A``
   * - clock slew at TT and FF
     - 4 over at FF
     - 0, worst 53.6 ps (TT) and 52.1 ps (FF)
   * - port-register skew, flat (30 ps)
     - 9 of 232 over at SS, worst +42.7 ps
     - 0 of 232 at SS (worst -27.5 ps) and at FF (worst -20.0 ps)
   * - clock trunk layers
     - 92 of 243 nets off, worst piece 39.9 um
     - 105 of 249 nets off, worst piece 8.0 um on M4
   * - flat setup at SS / hold at FF
     - +4.4 / +0.7 ps
     - -16.6 / -0.5 ps

The 59.2 ps pin is the input of an output stage's data buffer, 4 um from an
ICGx1. The output-stage gates are now ICGx2, as the channel's gates that
drive split nets are.

``signoff run signoff/rxeq_top.toml -j 8`` on ``top_g`` passed ``clocks``,
``electrical`` on every clock pin, ``equiv``, ``rtl``, ``ir``, ``lvs`` and
``routing``, and failed on data paths that the ECO left::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst cfg_rsp_data[7] 0.09584 ns (at most 0.09)
            fail slew/func/FF: 1 pins over; worst place7868/A 0.09005 ns (at most 0.09)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.016622 ns (at least 0), u_cfg_link.u_smp_side.read_position[2]_reg/QN to u_cfg_link.u_smp_side.read_committed[3]_reg/D; 5 of 7120 endpoints miss

The ECO's setup step had brought the link's read pointer to +2.6 ps on its
own extraction, and the reroute of the 53 resized and moved cells' nets lost
19.3 ps. It now repairs to a 20 ps margin. ``cfg_rsp_data[7]`` was driven by
a BUFx4 45 um from its port, and the ECO's port rule now puts a buffer
beside any output port whose driver stands more than 10 um away (six ports
in ``top_g``). Both changes are in the clean rebuild below. The flat hold
miss of 0.5 ps is on ``adc_data[46]`` into ``channel2``'s capture register,
whose clock arrives 60 ps after the register at the mean that the port
budget counts from.

Clean rebuild
=============

``make signoff`` (``JOBS=8``) was started from a fresh clone of commit
``74538fd`` with an empty build folder. Three later commits reached the
clone before the stages that they change ran: the output-stage gates as
ICGx2 (``cea9801``) before the top's clock tree, the ECO's port rule and
setup margin (``de5e7f0``) before the top's ECO, and the pending list before
the sign-off command. The first part built both levels (channel 2,657 s, top
5,375 s) and signed off the channel::

    SIGNOFF PASS rxeq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The channel of the clean run (``ch_h``) is identical to ``ch_g``: the same
synthesized netlist and the same final figures. The top's sign-off run then
showed that the new port rule wrote a broken netlist::

    FAIL  structure    4 of 6 items passed
            fail loop: 6 combinational loops not listed under [[allow]] what = "loop": (cfg_ready_buffer), ...
    FAIL  equiv        5 of 7 items passed
            fail outputs: 6 of 138 outputs differ from the synthesised netlist: cfg_ready, cfg_rsp_data[1], ...

The rule moved the port to a new net and left the driver on the old one,
which kept the port's name, so the written netlist joined the old net to
the port and shorted each new buffer. The port now keeps its net and the
driver moves to a new one (commit ``f87fb68``). The run was stopped and
``make signoff`` started again in the same clone and build folder after the
fix reached it. It resumed: the channel and the top up to detailed routing
were not run again, and the top was rebuilt from its ECO.

Results of the clean rebuild (channel ``ch_h``, top ``top_h``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_h``
     - ``top_h``
   * - setup WNS at SS, sign-off
     - +21.0 ps
     - +13.8 ps
   * - hold WNS at FF, sign-off
     - +7.4 ps
     - +10.6 ps
   * - flat timing, setup at SS / hold at FF
     - top only
     - +13.8 / -2.2 ps
   * - worst clock-tree pin at SS (60 ps)
     - 50.1 ps
     - 56.6 ps (``u_cfg_link.u_cfg_side.u_response_data_gate.u_icg/CLK``)
   * - port-register skew, flat (30 ps)
     - top only
     - 0 of 232 over; worst +20.9 ps at SS, +14.9 ps at FF
   * - trunk nets off their layers
     - 26 of 142, worst 2.79 um
     - 100 of 249, worst 9.94 um on M4
   * - cells (routed)
     - 25,618
     - 25,111
   * - SLVT share
     - 0.2%
     - 1.9%

The three register groups of the top balanced as in ``top_g``, and the
output stage now sits 3 ps after the channel registers::

    [INFO FLW-0023] Mean clock arrival at SS: channel registers 397.5 ps, output stage 400.6 ps, center 402.8 ps

The top's sign-off run passed ``structure``, ``equiv``, ``rtl``, ``slack``,
``clocks``, ``ir`` and ``lvs`` and left ``electrical`` open on one data net::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst wire8877/A 0.3382 ns (at most 0.09)

The ECO's slew repair put a wire buffer (``wire8877``) in the narrow channel
between ``channel2`` and ``channel3``, 19 um below the north band. Global
routing found no room at the channel's north end and routed the net from
``wire11869`` 321 um round ``channel3``, through the east channel and the
south band (180 um of M3 and 141 um of M2). The repair works on placement
estimates and does not see that detour. ``top_g`` did not have it. The fix
(keeping repair buffers out of the narrow channels, or a slew repair on the
extracted parasitics after the ECO's reroute) was not made in this pass.

Flat hold misses by 2.2 ps at FF on ``channel2``'s ``read_out_data[19]``
into the top's ``east_read_data[19]`` and by up to 1.2 ps on four ADC inputs
into channel capture registers. The channel's own sign-off meets hold on
both with its views, and flat timing costs 4 to 6 ps inside a block, as the
closing notes of the command warn; the channel's 8 ps hold margin did not
cover it here.

Not done in this pass: the data net detour above, the clock trunk layers,
flat hold, and the dependency of the top's placement and later stages on
the channel's timing views (the top's signatures list only its floorplan
as depending on them; see the flow notes). The split of clock nets after
global route still acts on four nets of the tree builder's first levels.

The resumed run ended ``signoff: 7 passed, 2 failed``: both builds, both
sign-off runs (``SIGNOFF PASS rxeq_channel: 28 passed``; ``SIGNOFF OPEN
rxeq_top (not signed off): 28 passed; open: electrical``), clock slew at
both levels (every mode and corner), the layout check and the scan shift
passed; the clock-layer check and flat timing failed. ``make
check-clock-layers`` stops at the channel's failure, so the top's layers
were read with the same script outside the run (100 of 249). ``lock`` is not
applicable in a clone outside the project tree. The four-state check was not
part of ``make signoff`` (CI runs it and it passes); it is now. The
wall time of every tool run, from the run's logs (the first part, then the
resumed part; sign-off and own checks not listed)::

    2026-12-26T14:16:54Z    49 s  rxeq_channel yosys flow/synth.tcl
    2026-12-26T14:17:15Z    20 s  rxeq_channel openroad flow/rxeq_channel/floorplan.tcl
    2026-12-26T14:17:49Z    34 s  rxeq_channel openroad flow/rxeq_channel/pdn.tcl
    2026-12-26T14:19:59Z   130 s  rxeq_channel openroad flow/place.tcl
    2026-12-26T14:23:25Z   206 s  rxeq_channel openroad flow/cts.tcl
    2026-12-26T14:26:52Z   207 s  rxeq_channel openroad flow/grt.tcl
    2026-12-26T14:57:30Z  1838 s  rxeq_channel openroad flow/route.tcl
    2026-12-26T14:58:44Z    74 s  rxeq_channel openroad flow/final.tcl
    2026-12-26T14:58:51Z     7 s  klayout flow/stream_gds.py
    2026-12-26T14:59:22Z    31 s  rxeq_channel openroad flow/views.tcl
    2026-12-26T14:59:50Z    28 s  rxeq_channel openroad flow/views.tcl
    2026-12-26T15:00:22Z    32 s  rxeq_channel openroad flow/views.tcl
    2026-12-26T15:01:00Z    38 s  rxeq_top yosys flow/synth.tcl
    2026-12-26T15:01:33Z    31 s  rxeq_top openroad flow/rxeq_top/floorplan.tcl
    2026-12-26T15:02:46Z    73 s  rxeq_top openroad flow/rxeq_top/pdn.tcl
    2026-12-26T15:06:48Z   242 s  rxeq_top openroad flow/place.tcl
    2026-12-26T15:12:42Z   354 s  rxeq_top openroad flow/cts.tcl
    2026-12-26T15:18:50Z   368 s  rxeq_top openroad flow/grt.tcl
    2026-12-26T15:50:58Z  1928 s  rxeq_top openroad flow/route.tcl
    2026-12-26T15:51:25Z    27 s  rxeq_top openroad flow/eco_extract.tcl
    2026-12-26T16:10:30Z  1145 s  rxeq_top openroad flow/eco.tcl
    2026-12-26T16:10:59Z    29 s  rxeq_top openroad flow/eco_extract.tcl
    2026-12-26T16:28:27Z  1048 s  rxeq_top openroad flow/eco_setup.tcl
    2026-12-26T16:29:37Z    69 s  rxeq_top openroad flow/final.tcl
    2026-12-26T16:29:57Z    19 s  klayout flow/stream_gds.py
    2026-12-26T16:52:40Z    25 s  rxeq_top openroad flow/eco_extract.tcl
    2026-12-26T17:11:08Z  1108 s  rxeq_top openroad flow/eco.tcl
    2026-12-26T17:11:36Z    28 s  rxeq_top openroad flow/eco_extract.tcl
    2026-12-26T17:30:59Z  1163 s  rxeq_top openroad flow/eco_setup.tcl
    2026-12-26T17:32:06Z    67 s  rxeq_top openroad flow/final.tcl
    2026-12-26T17:32:20Z    14 s  klayout flow/stream_gds.py
