==============================================
Fifth pass: boundary hold and the scan_out net
==============================================

The clean rebuild of the fourth pass (runs ``ch_h`` and ``top_h``) signed
off the channel and left two misses at the top besides the clock layers:
one data net over the slew limit and hold in flat timing. Both were traced
to their causes in ``top_h``'s databases, fixed in the flow, tried in a
trial run of the top (``top_t2``) and then rebuilt from a fresh clone
(``ch_i``, ``top_i``). The RTL is still that of commit ``956f2f5``.

Hold across the channel pins
============================

Flat timing of ``top_h`` (both netlists and all five SPEFs in one STA
session) failed hold at FF in both modes::

    FAIL hold func fast WNS -2.2 ps, TNS -5.0 ps

The worst path runs from ``channel2/read_out_data[19]_reg`` through the
channel's output buffer into the top's ``east_read_data[19]_reg``, and four
more go from ADC ports into channel capture registers (-1.2 to -0.2 ps). In
the top's own view, with the channel as its timing view, the same paths had
+12.8 and +20.8 ps.

The channel's timing view holds one delay for each arc. The fast view gives
203.2 ps from ``clk_smp`` to ``read_out_data[19]`` at that pin's load, which
is the channel's slowest nominal path (197.6 ps at 10 fF alone, against
187.2 ps for the fastest). Writing the view with the grade's derates set to
1.0 gave the same file, so ``write_timing_model`` ignores them. The top then
derates the arc early by 0.92 and gets 186.9 ps, while flat timing derates
the channel's own clock cells by 0.95 and data cells by 0.92 on the fastest
path and gets 172.9 ps. On the way in, the view's hold arc at ``adc_data[6]``
is 89.5 ps, and flat timing, with the channel's capture clock derated late
and its data path early, needs the equivalent of 114.6 ps. So a view is
15 ps optimistic for hold out of a channel and 22 ps into one.

The fix gives the top's repairs the OCV that a view can't carry. In every
top stage (``read_constraints`` in ``flow/setup.tcl``) the channels' arcs
are derated early to 0.85 (203.2 x 0.85 = 172.7 ps, the flat figure) and the
checks inside a channel, at its ``clk_smp`` pin, carry 33 ps of hold
uncertainty in place of 8. Replayed on ``top_h``'s routed database, the
top's view then showed -1.4 ps on the read chain path and -4.2 ps on the ADC
input, against -2.2 and -1.2 ps flat, with 18 endpoints below zero. A pin's
uncertainty replaces its clock's, so the setup figure is given on the pin
too.

The SDC does not carry this. With the pin uncertainty in
``constraints/rxeq_top.common.sdc``, the sign-off command's early run failed
its ``sdc`` item::

    fail uncertainty/func: clk_cfg setup: 0.03 ns (above 0 and at least 0.06)

It judged the pin's 30 ps against ``clk_cfg``'s limit, though only
``clk_smp`` reaches a channel's clock pin. The margins therefore stay in the flow, and
flat timing judges the result.

The scan_out net round channel3
===============================

``top_h``'s sign-off failed ``electrical`` on one data net::

    net11869  wire8877/A  338 ps at SS

Tracing the net through its repair buffers showed the end of scan chain 8,
which holds the ``clk_cfg`` flops: from ``cfg_rsp_data[6]_reg`` at the
north-east corner, west along the north band, down the narrow channel
between ``channel2`` and ``channel3``, and west along the south band to the
``scan_out[8]`` port at the middle of the south edge. The chain was a snake
from south to north, so it ended at the north-east corner. The ECO's slew
repair placed its buffers on placement estimates, and the reroute then found
no room at the north end of the narrow channel and took 321 um round
``channel3``.

The ``clk_cfg`` flops lie along the north band east of the center (in the
trial placement 533 of 619 above y = 100 um, the rest below it and 14 in
that narrow channel), and both chain 8 ports lie at the middle of the south edge. A snake from either
end leaves one end of the chain 100 to 200 um east. Chain 8 now runs east
along the northern half of its flops and back west along the rest, so that
both ends lie at the west end of the band, beside the center. A trial
placement put the last flop at x = 228.8 um, and the net to ``scan_out[8]``
runs straight down the center through nine repair buffers. The stitch also
had to learn to skip more than one synchronizer first stage at a chain's
end, which the new order met on the response pointer's synchronizer.

The ECO's slew repair
=====================

The trial run ``top_t2`` routed clean, but its ECO's setup step started from
-513.7 ps at SS on the crossing paths from the link's request storage into
``u_cfg_link.u_smp_side``::

    wire11947/Y (BUFx6f_ASAP7_75t_L)   77.45 fF  83.79 ps
    wire11946/Y (BUFx6f_ASAP7_75t_L)            315.21 ps

Both buffers were new. The ECO's slew repair, which works on placement
estimates with a 30% margin, had rebuffered ``net6468``, a 97 um net along
the north band that was routed on M6 within every limit. The new net
between the two buffers, 46 um apart in the north band, found no room there
in the incremental global route and was routed 340 um down through the
narrow channel and along the south band. The extracted parasitics at the
start of the ECO showed one net over a limit (``scan_en``'s branch to the
link's clock gates, 26 pins up to 123.8 ps).

The slew repair is now open only to the nets that are over a limit on the
extracted parasitics, with the test controls freed, and to the nets into new
port buffers. Every other net is held with ``set_dont_touch`` while it runs.
On ``top_t2``'s database that opens two nets and holds 25,754.

Clean rebuild
=============

``make signoff`` (``JOBS=8``, 8 threads a stage) ran from a fresh clone of
commit ``61743f5`` with an empty build folder. It was stopped once, during
the top's detailed route, when the trial showed the ECO's churn, and resumed
in the same folder at commit ``d2e3279`` (the ECO fix), which reran the
top's detailed route and everything after it. The channel came out
identical to ``ch_h`` (same netlist, views and summary), as the channel's
flow did not change.

.. list-table::
   :header-rows: 1

   * - stage
     - channel (s)
     - top (s)
   * - synthesis
     - about 40
     - 27
   * - floorplan, power grid
     - 58
     - 88
   * - placement and scan stitch
     - 150
     - 179
   * - clock tree
     - 234
     - 401
   * - global route and repair
     - 239
     - 421
   * - detailed route
     - about 2,000
     - 2,077 (after the resume)
   * - ECO (extraction, repairs, reroute, setup step)
     -
     - 2,314
   * - fill, GDS, views
     - about 170
     - 77
   * - sign-off run
     - 559
     - 1,276

Every tool run's wall time is in ``build/signoff_logs/stage_times.log``. The
resume rewrote that file, so the channel's and the top's first stages above
are from the first invocation's lines as they were printed. ``make signoff``
now appends to the file after a line that marks each start.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_h``
     - ``top_i``
   * - setup at SS, top's view
     - +13.8 ps
     - +16.9 ps
   * - hold at FF, top's view
     - +10.6 ps
     - +11.3 ps
   * - ECO setup step start (SS)
     - -130.6 ps
     - -0.2 ps
   * - data slew over 90 ps
     - 1 pin (338 ps)
     - none
   * - flat setup at SS
     - +13.8 ps
     - -8.4 ps
   * - flat hold at FF (func, shift)
     - -2.2 ps, -2.2 ps
     - +8.6 ps, +8.6 ps
   * - port-register skew, worst
     - +20.9 ps
     - +20.6 ps
   * - clock slew, worst clock-tree pin
     - 56.6 ps
     - 50.8 ps
   * - clock trunk nets off their layers
     - 100 of 249, 9.94 um
     - 95 of 248, 39.84 um
   * - cells
     - 25,111
     - 25,125

The top's sign-off run failed only its ``electrical`` item, on the pending
row of the old detour::

    fail pending/slew/*: nothing fails under the pending row rxeq_top:electrical:slew/*: remove the row

The row was removed and the top's sign-off run repeated on the same build,
with the same command that ``make signoff`` uses::

    PASS  electrical   13 of 13 items passed, 131 s
    SIGNOFF PASS rxeq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The channel's run gave ``SIGNOFF PASS rxeq_channel: 28 passed``. Both
``record`` items passed, so ``runs/signoff.csv`` was not renewed. Static IR
drop is 0.95% (VDD) and 0.74% (VSS) at the top, 0.61% and 0.55% in the
channel, and the top draws 121.74 mW.

Our own checks: clock slew, layout, scan shift and the four-state check
pass. Flat timing fails at SS on setup::

    FAIL setup func slow WNS -8.4 ps, TNS -85.1 ps

Every failing endpoint is a ``sample0`` capture register behind an ADC pin
(``channel3/sample0[7]_reg`` worst). The top's hold repair gave these inputs
an HB4xp67 (113 ps at SS) for the boundary hold margin, on top of the
channel's own two on the same path, and the top's view didn't see the setup
cost, because the channel view's setup arc leaves out the late derate on the
channel's 254 ps of internal path (about 30 ps). The same margin is needed
on the setup side of the checks inside a channel, with a smaller delay cell
for the hold fix. Not done in this pass.

The clock-layer check now runs at both levels even when the channel fails
(``make -k``). The channel's 26 nets are the same as ``ch_h``'s. At the top
the east output-stage riser came out on M5 for 39.8 um of the narrow channel
between ``channel2`` and ``channel3``. The three attempts of the fourth pass
stand, and this pass made no new one.

CI (``.ci/run`` on a clean clone of ``a017d8d`` with an empty ``HOME``, run
beside the top's repeated sign-off run): 8 passed, 0 failed, 1,262 s of
steps. The later commits change documents and ``scripts/signoff.sh`` only.
