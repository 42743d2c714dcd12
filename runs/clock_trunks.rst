======================
Clock trunks on layers
======================

The specification puts the clock trunks on M5 and M6 in the channel and on
M6 and M7 at the top, and ``scripts/check_clock_layers.tcl`` fails a trunk
net that leaves its layers for more than 1 um. Release 1.0 failed it at both
levels (runs ``ch_j`` and ``top_j``):

.. code-block:: text

    FAIL  26 trunk nets off M5-M6            (channel, 142 trunk nets, worst 2.79 um of M3 on delaynet_1_clk_smp)
    FAIL  93 trunk nets off M6-M7            (top, 248 trunk nets, worst 39.84 um of M5 on output_clock_riser_east_net)

Three attempts had acted on guides and layer ranges (the global router's
clock layers, the guide rewrite after global routing, a reroute of the
failing nets with only the trunk layers). This pass read the routed
databases of ``top_j`` and ``ch_j`` net by net and found three causes,
each of which got a fix of its own.

Causes
======

**Straps that fill a gcell column or row.** The east riser's output pin sits
at x = 348.78 um in the 6.05 um channel between ``channel2`` and
``channel3``. The channels obstruct M1 to M7 over their whole area, so M7
has tracks only in the gap, and the top's M7 straps (0.544 um wide, 5.4 um
pitch) put VSS at 347.26 to 347.80 um and VDD at 348.35 to 348.89 um there.
The global router gave the riser an M7 guide in the gcell column from 348.27
to 348.84 um, which the VDD strap fills but for 0.08 um. The detailed router
found no track in it and ran the net 39.84 um on M5. The west riser's column
lies between straps, and it routed on M7 (50.3 um). The same held for
horizontal runs: ``clknet_1_1__leaf_clk_smp`` ran on M4 at y = 68.5 um,
under the M6 strap at 68.41 to 68.70 um, where its guide had been moved.

**Vias saved on the lower layers.** Even routed alone, with no other net in
the design, the detailed router left 12 of the channel's 87 trunk nets off
their layers by 1.0 to 2.7 um. With routing obstructions on M2 to M4 as
well, ``clknet_3_2_0_u_fir.u_history.gated_clk`` came down M5 and ran
3.68 um on M4, through the obstruction and outside its guides, to a
buffer's input pin under its own free M6 guide, because M4 to M1 takes two
vias fewer than M6 to M1. Guides steer that router, but its cost for
leaving them is smaller than a via's.

**Nets between neighbouring cells.** Many failing nets join a clock gate to
the first buffer of its tree, a few microns away, and have no wire on the
trunk layers at all (``u_fir.u_history.gated_clk``, 1.6 um in all).

Changes
=======

1. **Definition (specification, section on clock layers).** A net whose pins
   span less than the length at which the resistance saved on the trunk
   layers equals that of two via stacks is local and may use any layer. At
   the kit's figures that is 4.7 um in the channel and 4.3 um at the top
   (two stacks of 126.8 and 150.4 ohm against 26.9 and 34.4 ohm saved per
   um on M2, the most resistive signal layer). The threshold was fixed from
   those figures before the nets that it passes were listed. The guide
   rewrite, the trunk-first route and the check read the same procedure.
   It takes 55 of 142 nets out of the channel's trunk and 118 of 248 out of
   the top's. The check still fails ``top_j`` (``final.odb``) for the east
   riser and every long net that failed before:

   .. code-block:: text

       FAIL  clk_cfg_port_buffer_repeater_net             42.4 um on M6-M7,   12.2 um elsewhere, 6.70 um in one piece on M4
       FAIL  delaynet_3_clk_cfg                            9.3 um on M6-M7,   26.0 um elsewhere, 5.62 um in one piece on M4
       FAIL  clknet_0_u_cfg_link.u_request_storage.slot\[14\].gated_clk     41.3 um on M6-M7,   23.6 um elsewhere, 9.41 um in one piece on M4
       FAIL  clknet_0_u_cfg_link.u_request_storage.slot\[0\].gated_clk     30.8 um on M6-M7,   34.8 um elsewhere, 5.26 um in one piece on M4
       FAIL  output_clock_riser_east_net                   7.7 um on M6-M7,   44.0 um elsewhere, 39.84 um in one piece on M5
       FAIL  clknet_1_1__leaf_clk_smp                     45.4 um on M6-M7,   16.7 um elsewhere, 6.12 um in one piece on M4
       FAIL  clknet_leaf_5_clk_smp                         4.5 um on M6-M7,   16.2 um elsewhere, 10.22 um in one piece on M5
       130 trunk nets checked, 118 local nets under 4.3 um and 359 leaf nets left to any layer
       FAIL  60 trunk nets off M6-M7

   On ``ch_j`` it fails 14 of 87 trunk nets.

2. **Tracks for the trunks (``keep_trunks_on_layers``).** Every trunk
   segment, whether the global router put it on a trunk layer or the
   rewrite moved it there, goes to the nearest gcell row or column, up to
   four away, where one track of its layer is free of straps and channel
   obstructions along its whole length, and the other trunk layer joins
   each end to where it came from. At the top this moved 60 segments off a
   strap (``FLW-0050``), the riser's among them (to the column from 348.84
   to 349.41 um), and 8 in the channel.

3. **Route order (``route_trunks_first``).** The trunk nets are detailed-
   routed first, alone, and the full route then runs with their wires in
   place. In a trial on the channel that ran both routes in one session,
   without a keep-out, the full route kept them: the check gave the same 12
   failing nets before and after it, and only one passing net's wire
   changed. With the keep-out, the full route needs a session of its own,
   and there it moved more of them (see the trial builds below).

4. **Lower layers kept out.** Routing obstructions made with
   ``dbObstruction_create`` on M2 to M4 did nothing: the router ran a trunk
   3.68 um on M4 straight through one, with no violation. During the trunk
   route, the layers below the trunk layers are now filled band by band by
   the shapes of a special net, open only within 0.5 um of each trunk pin
   and clear of the M2 rails, the straps, the RAMs and the channels. With
   shapes overlapping the rails, the first iteration had not finished after
   ten minutes. Smaller windows did not route: 0.1 um left 2,346 violations
   in the channel and 4,246 at the top after the first iteration, and
   0.25 um still had 16 in the channel and 94 at the top after four or five
   iterations, where 0.5 um was down to 0 to 4.

Trial routes
============

Each change was judged on a detailed route of the trunk nets of ``ch_j``
and ``top_j`` after a fresh global route with the new guides. The check was
run on each database.

.. list-table:: Trunk nets off their layers (longest piece)
   :header-rows: 1

   * - route
     - channel
     - top
   * - release 1.0 (``ch_j``, ``top_j``), old definition
     - 26 of 142 (2.79 um)
     - 93 of 248 (39.84 um)
   * - same databases, local nets taken out
     - 14 of 87 (2.79 um)
     - 60 of 130 (39.84 um)
   * - trunk nets alone, old guides, no keep-out
     - 12 of 87 (2.71 um)
     -
   * - trunk nets alone, obstructions on M2 to M4
     - 13 of 87 (3.68 um)
     -
   * - trunk nets alone, new guides, keep-out with 0.5 um windows
     - 8 of 87 (2.09 um)
     - 42 of 130 (5.18 um)

``scripts/trunk_miss_causes.tcl`` takes each remaining net's longest piece
and finds the pin windows that it runs through. In the channel 7 of the 8
run through the windows of neighbouring trunk pins of other nets (the
shadow register gates' cluster at x = 7 to 10 um, for instance) and one
between its own pins. At the top 36 of 42 run through other nets' windows,
almost all in the north band, where the configuration link's 32 slot gates
and their first buffers stand side by side, 2 between their own pins and 4
outside every window.

Trial builds
============

The flow was then run on the clock trees of release 1.0 from the global
route onward: the channel at 7 threads (run ``ch_k``) through the final
stage and its views, and the top at 8 threads (run ``top_k``) with
``ch_j``'s views, beside it. The first attempt ran the full route in the
same session as the trunk route and had to be stopped: the detailed router
keeps the design that it read at its first call, the keep-out with it, and
its first iteration stood at 154,469 violations at 70%. The route stage now
runs in two sessions (``flow/route_trunks.tcl``, then ``flow/route.tcl``).

.. list-table:: Clock-layer check on the trial builds
   :header-rows: 1

   * - database
     - channel (``ch_k``)
     - top (``top_k``)
   * - after the trunk route (``route_trunks.odb``)
     - 8 of 87 (2.09 um of M2)
     - 42 of 130 (10.69 um of M2)
   * - after the full route (``route.odb``)
     - 22 of 87 (2.16 um of M4)
     - 44 of 130 (10.69 um of M2)
   * - after the ECO and fill (``final.odb``)
     - 22 of 87
     - 45 of 130 (10.69 um of M2)

.. list-table:: The long top nets of release 1.0, longest piece off M6-M7
   :header-rows: 1

   * - net
     - ``top_j``
     - ``top_k`` (``route.odb``)
   * - ``output_clock_riser_east_net``
     - 39.84 um of M5
     - passes (51.8 um on M6-M7, 0.5 um elsewhere)
   * - ``clknet_leaf_5_clk_smp``
     - 10.22 um of M5
     - 1.58 um of M3
   * - ``clknet_0_u_cfg_link.u_request_storage.slot[14].gated_clk``
     - 9.41 um of M4
     - 1.24 um of M3
   * - ``clk_cfg_port_buffer_repeater_net``
     - 6.70 um of M4
     - 10.69 um of M2
   * - ``clknet_1_1__leaf_clk_smp``
     - 6.12 um of M4
     - passes
   * - ``delaynet_3_clk_cfg``
     - 5.62 um of M4
     - 2.54 um of M4
   * - ``clknet_0_u_cfg_link.u_request_storage.slot[0].gated_clk``
     - 5.26 um of M4
     - 3.47 um of M4

The worst top piece
(``clk_cfg_port_buffer_repeater_net``, 10.69 um of M2 at y = 104.22 um)
runs along a band edge above ``channel2``, where the band has no rows. The
keep-out was built row by row and left a 54 nm gap along every row edge
for the M2 rail, which is wide enough for one M2 wire where no rail runs.
The keep-out now follows the row grid over the whole core and closes the
gap where no row touches it. A trunk route of ``top_k``'s global route with
that change (6 threads, 1,141 s) left 45 of 130 nets off M6-M7 against 42,
with the worst piece now 6.01 um of M2 on ``clk_cfg`` itself, which runs
from its port along the die's north edge outside the core, where the
keep-out does not reach. ``scripts/trunk_miss_causes.tcl`` put 39 of the 45
through other nets' windows, 2 between their own pins and 4 outside the
windows (``clk_cfg``, and three by 0.13 to 0.32 um). The trial builds ran
before this change.

In a session of its own, the full route does not keep every trunk wire.
In the channel 14 nets that left the trunk route on their layers came out
of the full route with pieces of 1.03 to 2.16 um, against one net in the
trial that ran both routes in one session without the keep-out. At the top
two nets did.

.. list-table:: Timing and clock figures, release 1.0 against the trial
   :header-rows: 1

   * - figure
     - ``ch_j``
     - ``ch_k``
   * - setup WNS at SS (final stage report)
     - +21.0 ps
     - +20.6 ps
   * - hold WNS at FF (final stage report)
     - +8.2 ps
     - +7.0 ps
   * - slew, capacitance, fanout violations
     - 0
     - 0
   * - worst clock-tree slew at SS (``check-clock-slew``)
     - 50.1 ps
     - 49.2 ps
   * - channel insertion delay at SS and FF (views)
     - 230.7 and 143.9 ps
     - 232.0 and 143.9 ps
   * - cells, cell area
     - 25,618, 3,441.0 um2
     - 25,618, 3,441.0 um2

At the top the trial went on through the ECO and the final stage, with
every own check but the clock layers run on it (flat timing against
``ch_j``'s netlist, whose views it was built with):

.. list-table:: Timing and clock figures at the top, release 1.0 against the trial
   :header-rows: 1

   * - figure
     - ``top_j``
     - ``top_k``
   * - setup WNS at SS (final stage report)
     - +9.9 ps
     - +18.8 ps
   * - hold WNS at FF (final stage report)
     - +8.6 ps
     - +8.0 ps
   * - flat setup at SS, func and shift
     - +9.9 and +161.6 ps
     - +19.0 and +163.6 ps
   * - flat hold at FF, func and shift
     - +8.6 ps in both
     - +7.9 and +8.0 ps
   * - flat hold at SS, both modes
     - +27.1 ps
     - +27.1 ps
   * - port-register skew, worst at SS and FF (limit 30 ps)
     - -20.1 and +14.1 ps
     - -20.4 and +13.3 ps
   * - ``clk_smp`` insertion, mean at SS and FF
     - 394.6 and 246.4 ps
     - 395.0 and 246.6 ps
   * - worst clock-tree slew at SS (``check-clock-slew``)
     - 56.1 ps
     - 55.0 ps
   * - slew, capacitance, fanout violations
     - 0
     - 0
   * - cells, SLVT share
     - 27,091, 1.6%
     - 27,091, 1.5%
   * - clock layers (``final.odb``)
     - 60 of 130 (39.84 um)
     - 45 of 130 (10.69 um)

The channel trial passed the sign-off command (``signoff run
signoff/rxeq_channel.toml -j 4`` in the trial's checkout): ``SIGNOFF PASS
rxeq_channel: 28 passed``, setup +20.6 ps, hold +7.0 ps.

Clean rebuild
=============

The clean ``make signoff`` of commit ``a14a1ac`` (runs ``ch_l`` and
``top_l``, *Seventh pass*) built both levels with the trunk-first route and
the band-by-band keep-out, from synthesis:

.. list-table:: Clock-layer check on the clean rebuild
   :header-rows: 1

   * - database
     - channel (``ch_l``)
     - top (``top_l``)
   * - after the trunk route
     - 8 of 87
     - 45 of 125
   * - after the full route
     - 22 of 87
     - 48 of 125
   * - final (``make signoff``'s check)
     - 22 of 87 (2.26 um of M4)
     - 48 of 125 (6.01 um of M2 on ``clk_cfg``)

At the top the east riser runs on M6-M7 (50.4 um, 0.6 um elsewhere), and of
the seven long nets of release 1.0 the riser, ``clknet_leaf_5_clk_smp``,
``clknet_1_1__leaf_clk_smp`` and ``clk_cfg_port_buffer_repeater_net`` pass.
``slot[14]`` (3.89 um of M4), ``slot[0]`` (1.51 um of M2) and
``delaynet_3_clk_cfg`` (2.56 um of M4) still fail. By
``scripts/trunk_miss_causes.tcl`` on ``final.odb``, 35 of the 48 run
through other trunk nets' pin windows, 2 between their own pins, and 11
outside every window: ``clk_cfg`` outside the core, and pieces that the
full route moved.

Trunk wires held through the full route
=======================================

The full route moved trunk wires because it rips up and reroutes any net
near a violation, and neither wire type FIXED nor ``dont_touch`` keeps a
regular net out of that. The detailed router's reader and write-back
(OpenROAD's ``drt`` source, ``io::Parser::updateNetRouting`` and
``io::Writer::updateDb``) show what it does keep: a special net's special
wires are read as fixed shapes, the net is not routed, and nothing else is
routed into them. ``hold_trunk_wires`` (``flow/clock_trunks.tcl``, called in
``flow/route.tcl``, commit ``1ee22b4``) therefore makes each trunk net
special for the full route and copies its wire's shapes, vias included, to
special wires. Three traps were met on the way, each on the channel's trial
database:

- The write-back destroys every wire that is not FIXED, special nets'
  included, so the net's own wire is detached for the route and attached
  again after it.
- The router read a special net's guides as unconnected and stopped
  (``DRT-0218``), so the guides are set aside and put back.
- The write-back of access points crashed (signal 11 in
  ``dbITerm::setAccessPoint``) on the pins of a special net, and with the
  pins taken off the net the reader crashed on a port without a net
  (``processBTermsAboveTopLayer``). The pins leave the net for the route,
  and a net with a port (``clk_smp``'s port net in the channel) is not held.

``release_trunk_wires`` destroys the special wires, clears the special flag,
connects the pins and attaches the wire; a held net that the router routed
again would stop the run (``FLW-0053``). A hold and release with no route
between them left the clock-layer check unchanged (8 of 87 on ``ch_k``'s
trunk route).

Both trial routes ran from the trial builds' trunk routes
(``route_trunks.odb`` of ``ch_k`` and ``top_k``) at 7 threads, beside the
clean rebuild of release 1.1, with the procedures as committed. The channel's then went through the final stage (run
``ch_k2``); the top's stopped after the route (run ``top_k2``).

.. list-table:: Full route with the trunk wires held
   :header-rows: 1

   * - figure
     - ``ch_k`` (not held)
     - ``ch_k2`` (held)
     - ``top_k`` (not held)
     - ``top_k2`` (held)
   * - trunk nets held
     -
     - 86 of 87
     -
     - 129 of 130
   * - violations by iteration
     - 4,011, 436, 309, 9, 0
     - 3,784, 118, 1, 0
     - 7,682, 807, 489, 17, 3, 1, 0
     - 7,766, 855, 487, 28, 6, 1, 1, 0
   * - clock layers after the full route
     - 22 of 87 (2.16 um)
     - 8 of 87 (2.09 um)
     - 44 of 130 (10.69 um)
     - 42 of 130 (10.69 um)
   * - wire length after the full route
     - 130,930 um
     - 131,009 um
     - 150,413 um
     - 146,073 um
   * - setup WNS at SS, hold WNS at FF (final stage)
     - +20.6 ps, +7.0 ps
     - +21.0 ps, +7.8 ps
     -
     -
   * - slew, capacitance, fanout violations (final stage)
     - 0
     - 0
     -
     -

With the hold, the full route keeps every net that the trunk route put on
its layers, and the check leaves exactly the trunk route's misses: 8 in the
channel and 42 at the top. The channel's remaining 8 and the top's 42 are
the pin-window joins and ``clk_cfg`` described above. The ECO's own
incremental detailed route does not hold the trunk nets.

The clean rebuild ``ch_m``/``top_m`` (*Eighth pass*) ran with the hold. The
channel kept 8 of 87 (2.09 um of M2) and the top 44 of 127 (43 after the
full route, one more after the ECO). The router had reported no violation,
but the sign-off command failed the channel on routing and DRC: 18
end-of-line and corner spacing markers, each between a held trunk wire and
a signal wire, and two M4 spacing errors. The router keeps only the plain
spacing to a special net's fixed shapes. The top passed, most likely
because its ECO routes again with the trunk nets as ordinary nets (its
``route.odb`` was not judged by the command). A
second detailed route of the channel in its own session stood at 494
violations after two iterations and stopped with ``DRT-1231``, so the hold
was taken out of the flow (commit ``5cac225``), and the clock-layer figures
of the flow are again those of ``ch_l`` and ``top_l``.

One more way to keep the trunk wires with every rule in force was tried on
``ch_m``'s trunk route (channel, 8 threads, a trial script only): the trunk
nets stay ordinary nets and only their guides are set aside for the full
route, so that the router has nothing to route them on. The router took it
without a warning, but its violations went 4,090, 467, 247, 138 and then
stayed at 131 for four iterations, so the run was stopped before it wrote a
database. Whether it kept the trunk wires was therefore not seen.

Release 1.1
===========

The clean rebuild of ``4a8e355`` (runs ``ch_n`` and ``top_n``, *Ninth
pass*) has the route stage of ``a14a1ac`` and gave the check's figures of
``ch_l`` and ``top_l`` again: 22 of 87 in the channel (2.26 um of M4, 8 of
87 after the trunk route) and 48 of 125 at the top (6.01 um of M2 on
``clk_cfg``). By ``scripts/trunk_miss_causes.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - cause of the longest lower-layer piece
     - ``ch_n``
     - ``top_n``
   * - through the pin windows of other trunk nets
     - 9
     - 35
   * - between the net's own pins
     - 0
     - 2
   * - outside every window
     - 13
     - 11

In the channel 8 of the 22 already missed after the trunk route (6 through
other nets' windows, 2 outside them), and all of them still miss. The other
14 were on M5-M6 after the trunk route, and the full route moved them (11
of them lie outside every window, 3 run through windows). At the top the 11
outside are
``clk_cfg`` (3.94 um beyond the windows, outside the core) and pieces that
the full route moved. Clock slew (49.2 ps channel, 52.4 ps top at SS),
port-register skew (within 21.0 ps at SS and 13.4 ps at FF), the
``clk_smp`` insertion (395.4 ps mean at SS, 247.1 ps at FF, flat) and
timing pass, as they did in release 1.0 (50.1 ps, 56.1 ps, 20.1 ps, 14.1
ps, 394.6 ps and 246.4 ps).

Each failing net's longest piece and its cause, from
``scripts/trunk_miss_causes.tcl`` on ``ch_n``'s ``final.odb``. Of these,
``clknet_leaf_0_clk_smp``, ``clknet_0_u_chain.u_command.gated_clk``,
``clknet_0_u_coef.u_active.gated_clk``,
``clknet_2_2_0_u_fir.u_stage4.gated_clk``,
``clknet_2_1_0_u_fir.u_stage4.gated_clk``,
``clknet_0_u_coef.shadow_gen[0].u_shadow.gated_clk``,
``clknet_0_u_coef.shadow_gen[3].u_shadow.gated_clk``,
``clknet_0_u_coef.shadow_gen[4].u_shadow.gated_clk`` already missed after
the trunk route::

    delaynet_17_clk_smp                                         1.03 um on M3 at (40.22 46.72)-(40.22 47.74): outside the windows for 0.33 um
    clknet_leaf_0_clk_smp                                       2.09 um on M2 at (7.82 26.11)-(9.91 26.11): through the windows of 5 other trunk nets
    clknet_0_u_fir.u_stage5.gated_clk                           1.51 um on M2 at (28.56 80.27)-(30.07 80.27): through the windows of 1 other trunk nets
    clknet_0_u_fir.u_stage4.gated_clk                           2.01 um on M4 at (35.97 46.81)-(37.98 46.81): outside the windows for 1.43 um
    clknet_0_u_fir.u_history_copy.gated_clk                     1.40 um on M4 at (26.50 64.48)-(27.90 64.48): outside the windows for 1.40 um
    clknet_0_u_chain.u_command.gated_clk                        1.06 um on M4 at (19.21 7.79)-(20.28 7.79): through the windows of 1 other trunk nets
    clknet_0_u_deskew.u_stage2.gated_clk                        1.23 um on M4 at (13.90 7.60)-(15.13 7.60): outside the windows for 0.62 um
    clknet_0_u_refavg.u_add_stage.gated_clk                     2.26 um on M4 at (60.59 19.60)-(62.84 19.60): outside the windows for 2.26 um
    clknet_0_u_chain.u_read.gated_clk                           1.53 um on M3 at (73.34 17.48)-(73.34 19.02): outside the windows for 0.22 um
    clknet_0_u_refavg.u_write_stage.gated_clk                   1.26 um on M4 at (61.97 35.87)-(63.23 35.87): outside the windows for 1.04 um
    clknet_0_u_coef.u_active.gated_clk                          1.33 um on M4 at (4.51 39.08)-(5.84 39.08): outside the windows for 0.25 um
    clknet_0_u_coef.u_active_digits.gated_clk                   1.79 um on M4 at (14.16 37.60)-(15.95 37.60): through the windows of 3 other trunk nets
    clkbuf_2_2_0_u_fir.u_stage4.gated_clk_split_net             2.16 um on M4 at (27.95 80.12)-(30.11 80.12): outside the windows for 0.03 um
    clknet_2_2_0_u_fir.u_stage4.gated_clk                       1.12 um on M2 at (28.99 76.09)-(30.11 76.09): through the windows of 2 other trunk nets
    clknet_2_1_0_u_fir.u_stage4.gated_clk                       1.22 um on M4 at (52.14 30.25)-(53.36 30.25): through the windows of 1 other trunk nets
    clknet_0_clk_smp_regs                                       1.12 um on M3 at (41.73 46.72)-(41.73 47.84): outside the windows for 0.60 um
    clknet_0_u_coef.shadow_gen\[0\].u_shadow.gated_clk          1.08 um on M4 at (7.21 25.98)-(8.29 25.98): through the windows of 4 other trunk nets
    clknet_0_u_coef.shadow_gen\[3\].u_shadow.gated_clk          1.08 um on M4 at (7.64 26.36)-(8.72 26.36): through the windows of 7 other trunk nets
    clknet_0_u_capture.u_pair.gated_clk                         1.19 um on M4 at (25.46 3.52)-(26.65 3.52): outside the windows for 0.56 um
    clknet_0_u_coef.shadow_gen\[4\].u_shadow.gated_clk          1.37 um on M3 at (4.54 30.30)-(4.54 31.67): outside the windows for 0.28 um
    clknet_0_u_coef.shadow_gen\[9\].u_shadow.gated_clk          1.57 um on M4 at (5.01 30.49)-(6.59 30.49): outside the windows for 1.41 um
    clknet_0_u_coef.shadow_gen\[6\].u_shadow.gated_clk          1.05 um on M3 at (8.18 27.62)-(8.18 28.67): through the windows of 3 other trunk nets

and on ``top_n``'s ``final.odb``::

    clk_cfg                                                     6.01 um on M2 at (427.98 108.05)-(433.99 108.05): outside the windows for 3.94 um
    channel_clock_east_net                                      1.39 um on M4 at (348.20 2.65)-(349.60 2.65): through the windows of 1 other trunk nets
    clknet_1_0__leaf_clk_cfg                                    2.09 um on M4 at (311.23 104.22)-(313.32 104.22): through the windows of 3 other trunk nets
    delaynet_3_clk_cfg                                          2.56 um on M4 at (334.19 104.84)-(336.75 104.84): through the windows of 4 other trunk nets
    clknet_leaf_0_clk_cfg                                       1.15 um on M3 at (313.93 106.16)-(313.93 107.31): through the windows of 2 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[14\].gated_clk  3.89 um on M4 at (314.18 104.17)-(318.07 104.17): through the windows of 4 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[10\].gated_clk  1.62 um on M3 at (347.05 104.00)-(347.05 105.61): through the windows of 3 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[0\].gated_clk   1.51 um on M2 at (314.07 104.53)-(315.58 104.53): through the windows of 4 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[7\].gated_clk   3.77 um on M4 at (314.43 104.22)-(318.20 104.22): through the windows of 4 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[3\].gated_clk   2.59 um on M4 at (318.11 104.56)-(320.70 104.56): through the windows of 6 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[1\].gated_clk   1.22 um on M2 at (345.79 104.81)-(347.01 104.81): through the windows of 3 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[5\].gated_clk   4.66 um on M4 at (317.58 104.41)-(322.24 104.41): through the windows of 7 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[9\].gated_clk   1.40 um on M4 at (347.05 103.50)-(348.45 103.50): through the windows of 3 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[6\].gated_clk   1.22 um on M4 at (285.67 106.67)-(286.89 106.67): outside the windows for 0.15 um
    clknet_0_u_cfg_link.u_request_storage.slot\[2\].gated_clk   3.98 um on M4 at (310.43 104.65)-(314.41 104.65): through the windows of 8 other trunk nets
    clknet_0_u_cfg_link.u_request_storage.slot\[4\].gated_clk   3.84 um on M4 at (310.24 104.17)-(314.08 104.17): through the windows of 5 other trunk nets
    clknet_1_1_0_clk_cfg_regs                                   1.31 um on M3 at (248.12 104.84)-(248.12 106.16): outside the windows for 0.13 um
    clkbuf_1_1__f_clk_smp_split_net                             1.04 um on M3 at (217.74 95.53)-(217.74 96.58): through the windows of 7 other trunk nets
    clknet_leaf_4_clk_smp                                       1.39 um on M3 at (215.97 94.35)-(215.97 95.73): through the windows of 3 other trunk nets
    clknet_leaf_10_clk_smp                                      1.08 um on M2 at (211.26 57.97)-(212.34 57.97): through the windows of 1 other trunk nets
    clknet_leaf_9_clk_smp                                       2.98 um on M4 at (219.47 52.19)-(222.45 52.19): outside the windows for 2.47 um
    clknet_leaf_17_clk_smp                                      1.05 um on M4 at (180.55 26.84)-(181.60 26.84): through the windows of 1 other trunk nets
    clknet_leaf_14_clk_smp                                      1.35 um on M3 at (204.45 23.61)-(204.45 24.96): outside the windows for 0.18 um
    clknet_leaf_12_clk_smp                                      2.57 um on M5 at (225.18 13.33)-(225.18 15.90): outside the windows for 1.86 um
    clknet_leaf_0_clk_smp                                       1.08 um on M4 at (192.75 48.97)-(193.84 48.97): through the windows of 1 other trunk nets
    output_clock_stage3_net                                     1.37 um on M2 at (389.89 105.96)-(391.26 105.96): through the windows of 1 other trunk nets
    output_clock_stage0_net                                     1.87 um on M2 at (46.52 105.61)-(48.39 105.61): through the windows of 1 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[6\].gated_clk  1.78 um on M4 at (219.32 98.75)-(221.10 98.75): through the windows of 7 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[14\].gated_clk  1.97 um on M3 at (223.50 95.20)-(223.50 97.16): through the windows of 5 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[0\].gated_clk  2.24 um on M5 at (223.50 95.31)-(223.50 97.55): through the windows of 6 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[5\].gated_clk  1.59 um on M3 at (223.32 96.73)-(223.32 98.33): through the windows of 5 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[8\].gated_clk  1.11 um on M5 at (211.84 94.14)-(211.84 95.25): through the windows of 5 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[9\].gated_clk  1.16 um on M5 at (222.88 90.44)-(222.88 91.60): through the windows of 5 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[11\].gated_clk  1.82 um on M4 at (217.98 98.80)-(219.80 98.80): through the windows of 6 other trunk nets
    clknet_0_u_cfg_link.u_response_storage.slot\[10\].gated_clk  2.79 um on M5 at (223.45 93.42)-(223.45 96.21): outside the windows for 0.13 um
    clknet_0_u_decoder.header_clk                               2.20 um on M2 at (216.87 82.31)-(219.07 82.31): through the windows of 1 other trunk nets
    clknet_0_u_decoder.gather_word\[5\].gated_clk               1.07 um on M3 at (224.72 76.36)-(224.72 77.44): through the windows of 1 other trunk nets
    clknet_0_u_decoder.gather_word\[6\].gated_clk               1.51 um on M2 at (224.87 80.69)-(226.38 80.69): through the windows of 2 other trunk nets
    clknet_0_u_decoder.gather_word\[1\].gated_clk               1.62 um on M3 at (215.32 60.70)-(215.32 62.33): through the windows of 2 other trunk nets
    clknet_0_u_lms.g_lane\[2\].u_lane.ring_clock                2.74 um on M4 at (220.00 52.00)-(222.73 52.00): outside the windows for 1.94 um
    clknet_0_u_decoder.gather_word\[2\].gated_clk               1.26 um on M2 at (225.48 62.95)-(226.74 62.95): between its own pins
    clknet_0_u_decoder.gather_word\[3\].gated_clk               1.54 um on M5 at (222.73 65.68)-(222.73 67.22): outside the windows for 1.54 um
    clknet_0_u_decoder.gather_word\[4\].gated_clk               1.04 um on M2 at (225.80 70.69)-(226.84 70.69): between its own pins
    clknet_0_u_lms.g_lane\[2\].u_lane.filter_partial_clock      1.80 um on M5 at (197.44 81.04)-(197.44 82.83): outside the windows for 0.01 um
    clknet_0_u_lms.queue_clock                                  1.23 um on M4 at (183.82 30.54)-(185.05 30.54): through the windows of 1 other trunk nets
    clknet_0_u_lms.step_error_clock                             1.40 um on M2 at (185.12 26.23)-(186.53 26.23): through the windows of 2 other trunk nets
    clknet_0_u_west_master.read_clk                             1.44 um on M3 at (170.72 22.64)-(170.72 24.07): outside the windows for 0.22 um
    clknet_0_u_lms.g_lane\[1\].u_lane.ring_clock                1.20 um on M4 at (222.35 39.56)-(223.55 39.56): through the windows of 1 other trunk nets

Not done
========

A second route of the nets that still missed, with only their own pins
open, was tried on the channel's trunk route and dropped: it stood at 115
violations (metal spacing on M1 and M2) after two iterations at two
threads. No clean ``make signoff`` ran with these changes, so release 1.0's
figures stand in the README. The trials did not run the sign-off command
at the top, nor ``make handoff``, and no layout picture was made of them.
The channel's changed views were not carried into a top build.

The next steps follow from the causes above. A hold of the trunk wires
needs the router to keep every spacing rule to them, for instance by
routing them as ordinary nets that it may not rip up. We took the router
to offer no such thing, which was wrong (see `Trunk cells apart, trunk
wires fixed`_). The pin windows of different nets must not
join, for instance by spreading the configuration link's slot gates or
routing the trunks in groups whose windows stay apart, and ``clk_cfg``
needs the lower layers closed between its port and the core.

Trunk cells apart, trunk wires fixed
====================================

Release 1.1 (runs ``ch_n`` and ``top_n``) left 22 of 87 channel trunk nets
and 48 of 125 top trunk nets off their layers. Every earlier attempt acted
on guides, keep-outs, routing order or a second route. This pass acted on
where the trunk cells stand, on how the full route treats the trunk wires,
and on the ``clk_cfg`` port. Each change was judged on trial routes that
start from release 1.1's databases, with ``scripts/check_clock_layers.tcl``
and ``scripts/trunk_miss_causes.tcl`` on every database.

Trunk wires fixed for the full route
------------------------------------

The full route moved trunk wires because its repair iterations rip up
and route again every net in a violation, trunk nets included. The
detailed router's reader (``drt``, ``io::Parser``) marks a net fixed when
the first path of its wire has the wire type FIXED, and ``FlexDR::main``
then runs its rip-up-all iterations in incremental mode only. In the trial
below no fixed net was moved, and the routing check found no spacing fault
against one, so the router keeps every rule against a fixed wire, which it
did not against the special wires of ``ch_m``. Our earlier note that wire
type FIXED did not hold the trunks was wrong. ``fix_trunk_wires`` (``flow/clock_trunks.tcl``, called in
``flow/route.tcl``) now encodes every trunk wire again as FIXED, shape for
shape, after the trunk route. A net that the trunk route left in a
violation is not fixed.

The first version lost the wires' patch rectangles, because the decoder's
rectangle has no Tcl wrapper and the substitute read every patch as empty.
Its trial (run ``ch_o1``, the full route of ``ch_n``'s trunk route at 7
threads, 42 min 47 s, violations 3,807, 286, 158, 3, 0) left exactly the
trunk route's 8 of 87 nets off their layers, so the full route moved none,
but the sign-off command's routing check failed it::

    fail rules/Min_Area/M2: 282 in .../routing/violations.txt: clk_smp at 37.125 44.055 um, ...
    fail rules/Min_Area/M4: 187 in .../routing/violations.txt: ...
    fail rules/Corner_Spacing/M5: 3 in .../routing/violations.txt: ...

The rectangles are now read from the wire's own data. On ``ch_n``'s trunk
route every one of the 87 wires came back with the same data words, only
the path opcodes changed (ROUTED to FIXED), and encoding them back to
ROUTED gave the original wires exactly.

Trunk cells apart
-----------------

``spread_trunk_cells`` moves every cell with a pin on a trunk or local
clock net to the nearest free site, up to 40 um away, where its pin
windows (the trunk route's, banded on the row grid as the keep-out is)
keep one free row band, or a gap of 0.1 um across, from the windows of
every other such cell. Cells that clock a RAM or a channel stay where the
clock plan puts them. The cells are then locked, the rest is legalized
around them, and they stay locked through the repairs of global routing.

The first version ran in global routing after the first repair and kept
apart only windows of different trunk nets. On release 1.1's global
routes, with a fresh global route and a trunk route after it (approximate
trials ``ch_s1`` and ``top_s1``):

.. list-table:: Trunk route misses by cause, before and after the first spread
   :header-rows: 1

   * - trunk route
     - channel
     - top
   * - release 1.1 (``ch_n``, ``top_n``)
     - 8 of 87: 7 through other nets' windows, 1 between its own pins
     - 45 of 125: 36 through other nets' windows, 7 outside, 2 own pins
   * - cells apart, first version (``ch_s1``, ``top_s1``)
     - 3 of 87: 2 through, 1 own pins (105 of 324 cells moved, 186.4 um)
     - 41 of 151: 28 through, 5 outside, 8 own pins (266 of 522 cells, 722.4 um)

At the top most misses stayed in the configuration link's request slots.
Moving a slot gate away from its first buffer had stretched their joining
net past the shortest trunk span, and that net's pins had not been kept
apart. The flow run of this version (``ch_o2``, channel, from global
routing on with the trunk wires fixed) also left one data pin at 101.2 ps
of slew at SS (``u_fir.u_stage4.u_gate.u_icg/SE``, limit 90 ps), because
no repair followed the spread. At the top (``top_o1``, from the floorplan)
the incremental global route after the spread sent ``net8329`` 455 um round
through the south band, and the stage stopped at its gate::

    [ERROR FLW-0030] Not ready for detailed routing: setup -249.0 ps, hold 4.6 ps

The spread now runs in the tree stage, before the first global route, and
again in global routing only for the split buffers. Windows of any two
cells are kept apart, whatever their nets, and local clock nets count.

Windows at the end of long pins
-------------------------------

In the flow run of the new spread (``ch_o3``) the trunk route left 4 of 103
nets off M5-M6. Two ran 1.45 and 1.19 um of M4 within the window of their
own ``BUFx24`` output, whose M1 pin spans 1.29 um, and two ran from that
window into the window of the same cell's input. A long pin's window
(``trunk_pin_window``) now covers 0.1 um at the end of the pin away from
the cell's other trunk pins, plus the 0.5 um margin. On ``ch_o3``'s global
route the trunk route then left none of the 103 nets off (``ch_w``).

At the top a net whose route ran only through lower-layer guide boxes of
one gcell each lost its guides between its pins in the guide rewrite, and
the trunk route stopped (``top_o3``)::

    [ERROR DRT-0218] Guide is not connected to design for net u_cfg_link.u_request_storage.slot\[2\].gated_clk

Such a box now becomes a box on both trunk layers, and the gcell grid is
closed at the die's far edges, where the last row had given boxes of no
height.

The configuration clock port
----------------------------

``clk_cfg`` now enters on M6 at the east edge (``flow/rxeq_top/floorplan.tcl``),
beside the other link ports on M4. With its pin on a trunk layer the net
no longer drops to M2 between the core and the die edge, and it passes
the check in every top trial since. Extending the keep-out from the core
to the die edge was tried as well, with every port open: the trunk route
stood at 29 M2 shorts in the channel and 116 at the top for several
iterations, so it was dropped.

Trial builds
------------

Every trial starts from release 1.1's databases (``ch_n``, ``top_n``) and
runs the flow's own stages with make. The top trials time the channels
through ``ch_n``'s views.

.. list-table:: Trunk nets off their layers in the trials (worst piece)
   :header-rows: 1

   * - run
     - what it adds
     - after the trunk route
     - after the full route
     - final database
   * - ``ch_n``, ``top_n`` (release 1.1)
     -
     - 8 of 87; 45 of 125
     - 22 of 87; 48 of 125
     - 22 of 87 (2.26 um); 48 of 125 (6.01 um)
   * - ``ch_o1`` (channel, from ``ch_n``'s trunk route, 7 threads)
     - trunk wires FIXED, first encoding
     - 8 of 87
     - 8 of 87, none moved
     - not built
   * - ``ch_o2`` (channel, from global routing, 4 threads)
     - first spread, wires FIXED
     - 3 of 87
     - 3 of 87 (1.69 um of M2), none moved
     - 3 of 87
   * - ``ch_w`` (channel, trunk route of ``ch_o3``'s global route)
     - spread in the tree stage, windows at the end of long pins
     - 0 of 103
     -
     -
   * - ``top_o4`` (top, from the floorplan, 5 threads)
     - ``clk_cfg`` on M6, spread in the tree stage, long-pin windows, guide fix, wires FIXED
     - 4 of 185 (1.64 um of M4)
     - 4 of 185, none moved
     - 4 of 185 (1.64 um of M4)

More nets count as trunk nets after the spread (103 in the channel, 185 at
the top), because cells that stood side by side now stand apart and their
nets span more than the shortest trunk span. Each of them is checked. The
four top nets that still miss belong to the configuration link's request
slots in the north band. Three run 1.06 to 1.64 um along the top edge of
the core, just outside their windows (``scripts/trunk_miss_causes.tcl``:
outside by 0.12 to 0.42 um), and one 1.02 um of M5 through the window of
one other cell.

The full route of ``top_o4`` with 185 trunk nets fixed went 8,043, 984,
554, 40 and 0 violations in 43 min 32 s at 5 threads. ``ch_o2``'s went
3,874 and on to 0. The sign-off command on ``ch_o2`` (``--only
routing,drc,placement,slack,electrical,clocks``)::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_fir.u_stage4.u_gate.u_icg/SE 0.1012 ns (at most 0.09)

The slew is the first spread's, which ran after the repairs. Setup and hold
in the final stage reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_n``
     - ``ch_o2``
     - ``top_n``
     - ``top_o4``
   * - setup WNS at SS
     - +21.2 ps
     - +15.0 ps
     - +18.6 ps
     - +15.5 ps
   * - hold WNS at FF
     - +7.0 ps
     - +6.9 ps
     - +5.8 ps
     - +0.4 ps
   * - cells
     - 25,618
     - 25,628
     - 26,998
     - 27,427

The sign-off command on ``top_o4`` (``--only
routing,drc,slack,electrical,clocks``, the channels timed through
``ch_n``'s views) passed slack in every mode and corner but failed the
electrical check::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 32 pins over; worst clkbuf_0_u_cfg_link.u_request_storage.slot[4].gated_clk/A 0.2699 ns (at most 0.09), u_cfg_link.u_request_storage.slot[4].u_gate.u_icg/GCLK 0.2684 ns (at most 0.09)
    PASS  slack        36 of 36 items passed

The spread moved the request slots' clock gates 31 to 51 um away from
their first buffers (slot 4: gate at x = 355.0 um, buffer at 304.4 um), to
find free windows in the crowded north band, and an ``ICGx1`` cannot drive
that wire. The tree's own repairs leave clock nets alone, so nothing
caught it before sign-off. A gate and the buffer that it alone drives must
move together, or the gate must stay within a few microns of it. The hold
at FF also fell from +5.8 ps to +0.4 ps in the final report.

The same run passed clocks (16 of 16) and DRC (3 of 3), and failed routing::

    fail opens: 14 of 28069 signal nets open: net7914 (_25283_/A2 on M1 at 364.330 104.895 um does not reach _25644_/A), ...
    fail shorts: 7 shorts: net7399 to net8802 on V1 at 249.669 102.789 um, ...
    fail rules/Short/M1: 22 ...
    fail rules/Corner_Spacing/M5: 1 ...: clknet_0_u_cfg_link.u_request_storage.slot[11].gated_clk and net7405 at 330.324 105.899 um

The full route itself had ended with no violation, and every marker lies
in the north band (y = 100 to 106 um), where the spread and the ECO moved
cells, so the opens and shorts most likely come from the ECO's incremental
route or its put-back wires there. One marker is between a fixed trunk wire
and a signal wire. This was not diagnosed further in the trial.

Not done
--------

* No clean rebuild ran with these changes, and the current flow has two
  known faults at the top: the spread pulls the request slots' clock gates
  away from their first buffers (``top_o4``, 270 ps of slew at SS), and
  ``top_o4`` fails the routing check in the north band (14 opens, 7
  shorts). Both must be fixed, and a trial must pass the sign-off command's
  electrical and routing checks, before the clean rebuild of release 1.2.
* ``ch_o4``, the channel with the current flow, got through its trunk route
  (0 of 103) but its full route, final stage and sign-off run had not
  finished when this record was written, and it was stopped.
* The trials ran none of our own checks but the clock-layer check: no
  flat timing, port-register skew, clock slew, scan shift or four-state
  check, and no ``make handoff``. The top trials timed the channels through
  ``ch_n``'s views, not through views of a channel built with the changes.
* The four top nets that still miss run just outside the core's north
  edge or through one other cell's window. Closing the strip between the
  core and the die edge with the keep-out left M2 shorts that the trunk
  route did not clear, and no other fix was tried.
* No layout picture was made of the trials.
