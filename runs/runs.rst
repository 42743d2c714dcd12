====
Runs
====

Every run that decided something, failed ones too. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the grade in force (late cell derate 1.1235,
late net 1.05, 10% on the RAMs' typical views), scan flops, clock gates and
30 ps setup uncertainty, with ideal clocks until a clock tree is built. Hold,
overflow and DRC columns stay empty until the stages that measure them run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - ``gp_routability``
     - channel
     - placement
     - -115.8
     -
     -
     -
     -
     - 22,406
     -
   * - ``place_vtswap``
     - channel
     - placement
     - +0.7
     - 0
     -
     -
     -
     - 22,583
     - 2,947
   * - ``place_margin10``
     - channel
     - placement
     - -1.1
     - -1.9
     -
     -
     -
     - 22,636
     -
   * - ``trial_place``
     - channel
     - placement
     - -0.5
     - -0.8
     -
     -
     -
     - 22,496
     - 2,935
   * - ``top_early_views``
     - top
     - placement
     - -11.3
     - -19.9
     -
     -
     -
     - 21,452
     - 2,995
   * - ``top_new_views``
     - top
     - placement
     - -2.1
     - -6.1
     -
     -
     -
     - 21,472
     -
   * - ``trial_place``
     - top
     - placement
     - +13.2
     - 0
     -
     -
     -
     - 21,198
     - 2,981
   * - ``first_route``
     - channel
     - final (routed, filled, GDS)
     - +20.9
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 24,886
     - 3,289
   * - ``first_route``
     - top
     - global route
     - -47.2
     - -68.4
     - -19.1 (FF)
     - 0
     -
     - 24,581
     - 3,506
   * - ``ci_place``
     - channel
     - placement (repipelined RTL, clean CI run)
     - +10.9
     - 0
     -
     -
     -
     - 24,193
     - 3,198

   * - ``ch_a``
     - channel
     - final (routed, filled, GDS)
     - +6.3
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 25,664
     - 3,445
   * - ``ch_b``
     - channel
     - final (routed, filled, GDS)
     - +21.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     -
     -
   * - ``ch_c``
     - channel
     - final, sign-off run (only ``ir`` fails)
     - +19.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 25,616
     - 3,440
   * - ``top_grt1``
     - top
     - global route failed (congestion)
     -
     -
     -
     - failed
     -
     -
     -
   * - ``top_grt2``
     - top
     - global route (views of ``ch_b``)
     - -6.0
     - -6.0
     - +4.0 (FF)
     - 0
     -
     - 24,170
     - 3,437
   * - ``top_route``
     - top
     - final (routed, filled, GDS), before the ECO
     - -14.0
     - -61.5
     - -16.2 (FF)
     - 0
     - 0
     - 24,145
     - 3,435
   * - ``top_eco``
     - top
     - ECO, final, GDS, sign-off run
     - -28.2
     - -119.5
     - +2.6 (FF)
     - 0
     - 0
     - 24,175
     - 3,438
   * - ``ch_d``
     - channel
     - final (routed, filled, GDS)
     - +18.1
     - 0
     - +3.6 (FF)
     - 0
     - 0
     -
     -
   * - ``ch_e``
     - channel
     - final, sign-off run (only ``ir`` open)
     - +21.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     -
     -
   * - ``ch_f``
     - channel
     - final, sign-off run: SIGNOFF PASS
     - +19.4
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_e``
     - top
     - final on the views of ``ch_e`` (one-step ECO)
     - -26.5
     -
     - +10.9 (FF)
     - 0
     - 0
     - 25,424
     -
   * - ``top_f``
     - top
     - two-step ECO, final, GDS, sign-off run
     - +4.4
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 25,386
     - 3,562
   * - ``ch_g``
     - channel
     - rebuilt from its clock tree with trunk guides rewritten, sign-off run: SIGNOFF PASS
     - +21.0
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_t1``
     - top
     - trial of the designed clock tree, from the placement of ``top_f``, routed, no ECO
     -
     -
     -
     - 0
     - 0
     -
     -
   * - ``top_g``
     - top
     - designed clock tree on the views of ``ch_g``, ECO, final, GDS, sign-off run
     - -16.6
     - -35.5
     - +10.8 (FF)
     - 0
     - 0
     - 25,045
     - 3,527
   * - ``ch_h``
     - channel
     - clean rebuild (``make signoff``), sign-off run: SIGNOFF PASS
     - +21.0
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_h``
     - top
     - clean rebuild (``make signoff``), resumed at the ECO, sign-off run: open on one data slew
     - +13.8
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 25,111
     - 3,534
   * - ``top_t2``
     - top
     - trial of the boundary hold margins and chain 8's order, 6 threads, routed; ECO stopped at its setup step (-513.7 ps, a rebuffered net detoured)
     - -0.3 (global route)
     - -0.3
     - +12.0 (FF, global route)
     - 0
     - 0
     - 25,008
     - 3,521
   * - ``ch_i``
     - channel
     - clean rebuild (``make signoff``) of the fifth pass, sign-off run: SIGNOFF PASS (identical to ``ch_h``)
     - +21.0
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_i``
     - top
     - clean rebuild (``make signoff``) of the fifth pass, resumed at the detailed route, sign-off run: SIGNOFF PASS (29 passed) once the stale slew row left pending
     - +16.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 25,125
     - 3,533
   * - ``top_t3``
     - top
     - trial of the setup margin at the channel pins and HB1xp67 hold buffers, 7 threads, routed; the ECO's setup step sized 20 cells up and the reroute detoured their nets (-547.7 ps); rerun with Vt swaps only
     - +9.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 27,091
     - 3,547
   * - ``ch_j``
     - channel
     - clean rebuild (``make signoff``) of the sixth pass, sign-off run: SIGNOFF PASS, 28 passed (identical to ``ch_i``)
     - +21.0
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_j``
     - top
     - clean rebuild (``make signoff``) of the sixth pass, sign-off run: SIGNOFF PASS, 29 passed; flat timing passes; clock layers open
     - +9.9
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 27,091
     - 3,547
   * - ``ch_k``
     - channel
     - trial of the trunk-first route on ``ch_j``'s clock tree (global route onward), 7 threads: routed, final and views, sign-off run: SIGNOFF PASS, 28 passed; clock layers 8 of 87 trunk nets off after the trunk route, 22 after the full route
     - +20.6
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_k``
     - top
     - trial of the trunk-first route on ``top_j``'s clock tree (global route onward) with ``ch_j``'s views, 8 threads: through ECO and final; flat timing, skew and clock slew pass; clock layers 42 of 130 after the trunk route, 45 at final, east riser on M7
     - +18.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 27,091
     - 3,547
   * - ``ch_k2``
     - channel
     - trial of the full route with the trunk wires held, from ``ch_k``'s trunk route, 7 threads, through the final stage: clock layers 8 of 87 (22 in ``ch_k``), 0 violations
     - +21.0
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_k2``
     - top
     - trial of the full route with the trunk wires held, from ``top_k``'s trunk route, 7 threads, route only: clock layers 42 of 130 (44 in ``top_k``), 0 violations
     -
     -
     -
     - 0
     - 0
     -
     -
   * - ``ch_l``
     - channel
     - clean ``make signoff`` of ``a14a1ac``, 8 threads: SIGNOFF PASS, 28 passed (29 with the lock in the release run); clock layers 22 of 87
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_l``
     - top
     - same run, through ECO, final and own checks: SIGNOFF FAIL, 28 passed, failed electrical (9 data pins up to 101.5 ps, 7 on a net that the ECO routed again on M2); flat timing, skew, clock slew pass; clock layers 48 of 125, east riser on M7
     - +18.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 26,999
     - 3,538
   * - ``top_l2``
     - top
     - trial of the ECO with untouched cells locked for legalization, from ``top_l``'s ECO start, 7 threads, through the final stage: 2 slew violations left (9 in ``top_l``), on a net over the limit since the route
     - +17.5
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 26,999
     - 3,538
   * - ``top_l3``
     - top
     - trial of the ECO with the locked legalization and drivers of open nets sized on extracted parasitics, from ``top_l``'s ECO start, 8 threads: no slew or capacitance violation at the ECO's second extraction (2 in ``top_l2``); through the final stage, where 2 new pins stand at 90.4 and 90.5 ps after the setup step
     - +18.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 26,998
     - 3,538
   * - ``top_l4``
     - top
     - trial of the ECO setup step with every wire detached during the Vt swaps and put back after them, and no route when no cell changed its place or pins, from ``top_l3``'s setup start, 8 threads: the same 32 swaps, every wire of the final database equal to the setup start's, 0 slew violations at the final stage (2 in ``top_l3``); the sign-off command on it, with ``ch_l``'s channel and that channel's sign-off run in the same build folder: SIGNOFF PASS rxeq_top, 30 passed (a first run without the channel's run there failed levels and record only)
     - +18.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 26,998
     - 3,538
   * - ``ch_m``
     - channel
     - clean ``make signoff`` of ``3b1a84f``, 8 threads, with the trunk wires held through the full route: SIGNOFF FAIL, 26 passed, routing (18 spacing markers between held trunk wires and signal wires) and DRC (2 M4 spacing errors) failed; clock layers 8 of 87
     - +21.0
     - 0
     - +7.1 (FF)
     - 0
     - 0 by the router, 18 by the sign-off command
     - 25,618
     - 3,441
   * - ``top_m``
     - top
     - same run, through ECO, final and own checks: SIGNOFF FAIL, 28 passed, failed levels only (the channel's run failed); electrical, routing and DRC pass; flat timing, skew, clock slew, scan shift, four-state pass; clock layers 44 of 127
     - +17.4
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 27,023
     - 3,541
   * - ``ch_n``
     - channel
     - clean ``make signoff`` of ``4a8e355``, release 1.1, 8 threads: SIGNOFF PASS, 28 passed (29 with the lock in the release run); global route, trunk route, route, final database, netlist and views the same files as ``ch_l``'s; clock layers 22 of 87
     - +21.2
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 25,618
     - 3,441
   * - ``top_n``
     - top
     - same run, through ECO, final and own checks: SIGNOFF PASS, 29 passed (30 with the lock in the release run); the ECO as in ``top_l4`` (19 hold buffers, 32 Vt swaps, no route in the setup step); flat timing, skew, clock slew, layout, scan shift, four-state pass; clock layers 48 of 125; ``make handoff``: every corrected model passes the model check, every view read back
     - +18.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 26,998
     - 3,538
   * - ``ch_s1``
     - channel
     - first spread on ``ch_n``'s global route, global route again and trunk route, 2 to 3 threads: 105 of 324 trunk cells moved (186.4 um), clock layers 3 of 87 after the trunk route
     -
     -
     -
     -
     -
     -
     -
   * - ``top_s1``
     - top
     - the same on ``top_n``'s global route with ``clk_cfg`` on M6: 266 of 522 trunk cells moved (722.4 um), clock layers 41 of 151 after the trunk route, ``clk_cfg`` passes
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_o3``
     - channel
     - ``make`` from the tree stage with the spread there, 4 threads: 169 of 362 trunk cells moved (319.0 um), global route setup +1.9 ps, hold +8.1 ps; trunk route 4 of 103; stopped in the full route for ``ch_o4``
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_o1``
     - channel
     - full route of ``ch_n``'s trunk route with the trunk wires FIXED (first encoding), 7 threads: no trunk wire moved, clock layers 8 of 87; sign-off routing check failed (597 minimum-area and 4 corner-spacing markers on trunk wires whose patch rectangles the encoding had lost)
     -
     -
     -
     -
     - 0 by the router
     -
     -
   * - ``ch_o2``
     - channel
     - ``make`` from global routing on ``ch_n``'s tree, first spread of the trunk cells, trunk wires FIXED, 4 threads: clock layers 3 of 87 after the trunk route and in the final database; sign-off routing, DRC, slack, placement, clocks pass, electrical fails (1 pin at 101.2 ps)
     - +15.0
     -
     - +6.9 (FF)
     - 0
     - 0
     - 25,628
     -
   * - ``top_o1``
     - top
     - ``make`` from the floorplan with ``clk_cfg`` on M6 and the first spread in global routing: stopped at the global-route gate, setup -249.0 ps (one net 455 um round the south band)
     - -249.0
     - -5,827
     -
     - 0
     -
     -
     -
   * - ``top_o3``
     - top
     - spread in the tree stage, 5 threads: global route setup -5.4 ps, hold +10.7 ps; trunk route stopped with DRT-0218 (guides in pieces)
     - -5.4
     -
     - +10.7 (FF)
     - 0
     -
     - 27,385
     -
   * - ``ch_w``
     - channel
     - trunk route of ``ch_o3``'s global route with windows at the far end of long pins, 2 threads: clock layers 0 of 103
     -
     -
     -
     -
     - 0 by the router
     -
     -
   * - ``top_o4``
     - top
     - ``top_o3``'s tree with the guide fix and long-pin windows, through route, ECO and final, 5 threads: clock layers 4 of 185 after the trunk route, the full route and in the final database; full route 43 min 32 s; sign-off slack, clocks, DRC pass, electrical fails (32 pins over 90 ps at the request slot gates, worst 270 ps) and routing fails (14 opens, 7 shorts in the north band)
     - +15.5
     - 0
     - +0.4 (FF)
     - 0
     - 0
     - 27,427
     -
   * - ``ch_o4``
     - channel
     - current flow from ``ch_o3``'s tree and the fixed guide rewrite, 7 threads: trunk route 0 of 103 trunk nets off M5-M6, 103 fixed for the full route; the full route finished after the session's record (45 min 11 s); final database 0 of 103; sign-off placement, slack, electrical, clocks, routing, DRC pass; own clock-slew check fails at SS (62.4 ps at a shadow gate's first buffer)
     - +21.7
     - 0
     - +5.8 (FF)
     - 0
     - 0
     -
     -
   * - ``ch_p1``
     - channel
     - trunk cells moved in groups, windows of one trunk net allowed to meet, 4 threads: trunk route 0 of 85; stopped in the full route
     -
     -
     -
     -
     -
     -
     -
   * - ``top_p1``
     - top
     - the same from the floorplan, 8 threads: trunk route 10 of 131 (six of them between a ``BUFx24`` output and a load beside it); stopped in the full route
     -
     -
     -
     -
     -
     -
     -
   * - ``top_p2``
     - top
     - groups, windows of one trunk net kept apart, moved windows kept inside the core, 8 threads: stopped at the global-route gate (setup -26.4 ps after the hold buffers' legalization)
     - -26.4
     - -131.6
     - +12.0 (FF)
     - 0
     -
     - 27,271
     -
   * - ``top_p3``
     - top
     - ``top_p2`` with setup repaired again in global routing (-19.8 ps at the gate), ECO without pin swaps, 8 threads: clock layers 3 of 135 after the trunk and full route, 7 of 135 after the ECO; full route 32 min 33 s; sign-off placement, routing, DRC pass; slack (setup -24.5 ps, hold -0.2 ps), clocks (port-register skew 71.1 ps on ``clk_smp``, 110.3 ps on ``clk_cfg``) and electrical (7 pins, worst 219.7 ps at slot 15's gate) fail
     - -24.5
     - -112.2
     - -0.2 (FF)
     - 0
     - 0
     - 27,328
     - 3,565.6
   * - ``ch_p2``
     - channel
     - as ``top_p3`` (setup met in global routing), 4 threads: clock layers 0 of 86 after the trunk route, the full route and in the final database; full route 65 min 10 s; sign-off placement, slack, electrical, clocks, routing, DRC pass; own clock-slew check passes (49.3 ps at SS)
     - +22.4
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 25,632
     - 3,442.5
   * - ``top_p3e``
     - top
     - ECO and final stages again on ``top_p3``'s full route, only the nets of changed pins routed again, 4 threads: clock layers 3 of 135 in the final database; sign-off routing passes; slack (setup -21.4 ps, hold -4.4 ps), clocks (port-register skew 71.1 ps on ``clk_smp``, 120.4 ps on ``clk_cfg``) and electrical (240.2 ps at slot 15's gate) fail
     - -21.4
     - -90.8
     - -4.4 (FF)
     - 0
     - 0
     - 27,328
     -
   * - ``top_g1``
     - top
     - ``top_p3``'s flow without the core rule, tree stage and global route only, 4 threads: 1,293 um of trunk-cell moves (1,472 um with the rule), setup -11.5 ps after global routing
     - -11.5
     -
     - +10.7 (FF)
     - 0
     -
     -
     -
   * - ``ch_q1``
     - channel
     - the flow of ``ch_p2`` without the core rule, a clock gate and the buffer it alone drives moved together, 4 threads beside ``top_q1``: clock layers 0 of 86 after the trunk route, the full route and in the final database; full route 84 min 25 s; sign-off placement, slack, electrical, clocks, routing, DRC pass; own clock-slew check passes (49.3 ps at SS)
     - +22.5
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 25,630
     - 3,442.3
   * - ``top_q1``
     - top
     - as ``ch_q1``, with the clock plan's buffers left in place by the spread, split copies of gate-driven buffers beside them and up to three setup rounds in global routing (+1.6 ps after them), 8 threads from the placement of ``top_g1``: clock layers 0 of 134 after the trunk route, the full route and in the final database; full route 39 min 11 s; sign-off placement, slack, electrical, clocks, routing, DRC pass; own clock-slew check fails (64.8 ps at a split copy's input, 60.5 ps at slot 15's gate)
     - +4.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 27,222
     - 3,557.2
   * - ``top_q2``
     - top
     - ``top_q1``'s tree, global routing again with gates over 50 ps made ``ICGx2`` and the spread there held to 10 um, 8 threads: setup -11.6 ps after three repair rounds; stopped at the start of the trunk route
     - -11.6
     - -31.7
     - +10.7 (FF)
     - 0
     -
     - 27,163
     -
   * - ``top_q3``
     - top
     - ``top_q2``'s flow with 20 ps kept in the placement repair, from the placement, 8 threads: setup -3.4 ps after global routing; clock layers 1 of 132 after the trunk route, the full route and in the final database (1.02 um of M5); full route 34 min 30 s; sign-off placement, electrical, clocks, routing, DRC pass, slack fails (setup -2.4 ps at SS, 2 endpoints); own clock-slew check passes (54.1 ps at SS)
     - -2.4
     - -4.0
     - +8.9 (FF)
     - 0
     - 0
     - 27,216
     - 3,557.0
   * - ``top_q3s``
     - top
     - ``top_q3``'s ECO setup step and final stage again with scan flops made SLVT on paths under 20 ps, on ``top_q3``'s extracted databases, 4 threads: 12 of 12 flops swapped, setup -1.4 to +18.3 ps by the step's estimate, no wire or place changed; sign-off slack, electrical, clocks pass (setup +18.3 ps at SS, hold +8.9 ps at FF, port skew 33.2 ps); own clock-slew check passes (54.1 ps at SS); clock layers 1 of 132 (``top_q3``'s wires); routing and DRC not run
     - +18.3
     - 0.0
     - +8.9 (FF)
     - 0
     -
     - 27,216
     - 3,556.9
   * - ``top_r1k``
     - top
     - trunk route only, from ``top_r1``'s global route, 3 threads, with pin windows at most 1 um across and the keep-out on M3 to M5 cut at every window edge in place of whole rows (114,272 keep-out shapes against 38,817): the router stood at 20% of its first pass after 17 min (``top_r1``'s whole trunk route took 27 min at 4 threads); stopped, change dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``top_r1``
     - top
     - committed flow from ``top_q3``'s tree, global routing on, 4 threads: 2 scan flops made SLVT in global routing (+8.2 to +14.8 ps), setup +2.6 ps after the hold legalization; clock layers 1 of 132 after the trunk route, the full route and in the final database (the same 1.02 um of M5 as ``top_q3``); the ECO's setup step made 4 flops SLVT and changed no wire; sign-off slack, electrical, clocks, routing pass (setup +20.6 ps, hold +9.0 ps, port skew 32.7 ps); own clock-slew check passes (54.6 ps at SS); DRC and placement not run
     - +20.6
     - 0.0
     - +9.0 (FF)
     - 0
     -
     - 27,204
     - 3,555.5
   * - ``ch_s``
     - channel
     - clean ``make signoff`` of ``86639c2``, release 1.2, 8 threads: SIGNOFF PASS, 28 passed (29 with the lock in the release run); figures equal to ``ch_q1``'s; clock layers 0 of 86
     - +22.5
     - 0.0
     - +6.2 (FF)
     - 0
     - 0
     - 25,630
     - 3,442.3
   * - ``top_s``
     - top
     - same run: SIGNOFF PASS, 29 passed (30 with the lock in the release run); the ECO's setup step made 14 scan flops SLVT (-11.6 to +4.8 ps) and changed no wire; clock layers 0 of 132 at the trunk route, the full route and the final database; flat timing, clock slew (52.1 ps), layout, scan shift, four-state pass; ``make handoff``: every fitted model passes at its twelve points (worst 1.4 ps), every view read back
     - +21.4
     - 0.0
     - +8.7 (FF)
     - 0
     - 0
     - 27,323
     - 3,560.9
   * - ``ch_u``
     - channel
     - ``make signoff`` in a fresh clone, 8 threads, ``86639c2``, kept at every later commit (same netlist): SIGNOFF PASS, 28 passed (29 with the lock in the release run); figures equal to ``ch_s``'s
     - +22.5
     - 0.0
     - +6.2 (FF)
     - 0
     - 0
     - 25,630
     - 3,442.3
   * - ``top_u``
     - top
     - ``deabb58`` on ``ch_u``: first ECO stopped at DRT-1231 (three ways of routing again, *Eleventh pass*), then -7.7 ps hold at FF and 3.17% VSS drop, mended by the grid halo and ECO delay cells; final: sign-off passed but ``record``, clock slew failed (86.5 ps), trunk check failed (1 of 130)
     - +26.5
     - 0.0
     - +3.1 (FF)
     - 0
     - 0
     -
     - 3,561.6
   * - ``top_v``
     - top
     - ``42da8a9`` on ``ch_u``, release 1.3: SIGNOFF PASS in the release run (30 passed); DRT-1231 in the ECO handled in its second session; clock slew 56.6 ps; trunk check fails (1 of 136, 1.02 um on M5); flat timing, layout, scan shift, four-state and power-up pass; ``make handoff`` passes (worst 1.4 ps)
     - +23.1
     - 0.0
     - +6.7 (FF)
     - 0
     - 0
     - 27,875
     - 3,594.8
   * - ``top_v_t1``
     - top
     - trunk route only, from ``top_v``'s trunk route, 8 threads: the nets that FLW-0069 names (27) routed again with only their own windows open and the other trunk wires FIXED, three passes (27, 13, 8, then 5 left); clock-layer check fails 4 nets, worst 31.82 um on M4; dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``top_v_t2``
     - top
     - trunk route only, from ``top_v``'s global route, 8 threads, with M5 windows 0.15 um beside the pin and within its own rows: 1,658, 901, 832 and 705 violations in the first four iterations (516 M5 shorts into the keep-out); stopped, dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_u_t2``
     - channel
     - as ``top_v_t2`` on ``ch_u``'s global route (M4 windows), 6 threads: 934, 743 and 744 violations; stopped, dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``top_v_t3``
     - top
     - as ``top_v_t2`` with M5 windows a quarter micron from the pin along the layer and half a micron across: 774, 105, 68, 54, 54 violations, then the stubborn-tiles iteration reached 33 GB and the kernel's out-of-memory killer ended it; dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_u_t3``
     - channel
     - as ``top_v_t3`` on ``ch_u``'s global route: 147 to 31 violations after five iterations; stopped, dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_v``
     - channel
     - ``make signoff JOBS=12`` in a fresh clone, ``11a6a00`` (release 1.3 with the FLW-0069 report): DEF equal to ``ch_u``'s to the byte; SIGNOFF PASS, 29 passed
     - +22.5
     - 0.0
     - +6.2 (FF)
     - 0
     - 0
     - 25,630
     - 3,442.3
   * - ``top_w``
     - top
     - same build on ``ch_v``: SIGNOFF PASS, 30 passed, sign-off figures equal to ``top_v``'s (record 18 of 18); own checks pass but the trunk check (``clknet_leaf_2_clk_cfg``, 1.02 um on M5, as ``top_v``); FLW-0069 names 27 of 136 trunk nets; superseded by ``top_x``
     - +23.1
     - 0.0
     - +6.7 (FF)
     - 0
     - 0
     - 27,875
     - 3,594.8
   * - ``top_w_t4``
     - top
     - trunk route only, from ``top_w``'s trunk route, 3 threads: the two nets with a piece of 0.8 um or more routed again alone with their own windows and the other trunk wires FIXED: 0 violations after the third iteration, pieces 1.02 to 0.52 um and 0.90 to 0.37 um, clock-layer check passes; taken into the flow (``20d088c``)
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_w``
     - channel
     - ``make signoff JOBS=12`` in a fresh clone, ``20d088c``, release 1.4: DEF equal to ``ch_u``'s; no trunk net routed again; SIGNOFF PASS, 29 passed (lock compared); trunk check 0 of 86, longest piece 0.53 um
     - +22.5
     - 0.0
     - +6.2 (FF)
     - 0
     - 0
     - 25,630
     - 3,442.3
   * - ``top_x``
     - top
     - same build on ``ch_w``, release 1.4: the trunk route's second session routed 2 nets again (1.02 to 0.52 um, 0.90 to 0.37 um); DRT-1231 in the ECO handled in its second session; SIGNOFF PASS, 30 passed (lock compared); every own check passes: trunk check 0 of 136 (longest piece 0.72 um), clock slew 56.6 ps, flat timing, layout, scan shift, four-state, power-up
     - +22.0
     - 0.0
     - +6.6 (FF)
     - 0
     - 0
     - 27,875
     - 3,594.9

   * - ``ch_w_r``
     - channel
     - ``00c9009`` (flow of ``20d088c``) rebuilt at 12 threads in a fresh clone, to check release 1.4: FLW-0069 names the same 6 nets and the insertion views equal ``ch_w``'s (231.43 ps at SS, 144.62 ps at FF); the clock trunk check as changed fails 5 of 86 nets (jogs of 0.096 to 0.144 um on M4 in other nets' windows)
     -
     -
     -
     -
     -
     -
     -
   * - ``top_x_r``
     - top
     - same build on ``ch_w_r``: FLW-0069 names the same 27 nets as ``top_x`` and the second session routes the same two nets again (1.02 to 0.52 um, 0.90 to 0.37 um); the clock trunk check as changed fails 27 of 136 nets on the first trunk route and 26 on the trunk wiring that the full route holds; stopped in the full route
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_w_t1``
     - channel
     - ``ch_w_r``'s trunk route, first grouped session with the keep-out over the whole core, 8 threads beside other runs: 5 of 6 nets in the group, 1,305 s; 4 clean, ``clk_smp`` kept its jog between its port and the core; stopped
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_w_t2``
     - channel
     - the same with the keep-out within 5 um of the group's guides and the port's reach to the core's edge: 4 of 5 nets, 912 s, all clean; stopped
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_x_t3``
     - channel
     - first trunk route of ``ch_x``'s global route with every router pass held to the guides (``drt::step_dr`` with follow-guide set), 8 threads: the same violations by pass (74, 4, 1, 0) and the same 5 nets off their own pins; dropped
     -
     -
     -
     -
     -
     -
     -
   * - ``top_x_r_t1``
     - top
     - grouping alone on ``top_x_r``'s first trunk route: 27 nets in 17 groups at 2 um (5, 3, 2, 2, 2, 2, then 11 single nets), 13 groups at 0.5 um
     -
     -
     -
     -
     -
     -
     -
   * - ``top_x_r_t2``
     - top
     - first group routed with the 14,868 cells that lie farther than 10 um from its guides and on no trunk net removed, 3 threads: pin access 16.9 CPU minutes against 23.5 for the whole top, first pass no faster; stopped
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_x``
     - channel
     - ``make signoff JOBS=12`` in a fresh clone, ``f1abe6b``, channel only (the top stopped before its trunk route): grouped trunk sessions route 4 and then 1 net again, FLW-0069 names none before the full route; clock trunk check passes (0 of 86, longest piece 0.53 um); clock slew 49.3 ps at SS; SIGNOFF PASS, 29 passed (lock compared)
     - +22.6
     - 0.0
     - +5.9 (FF)
     - 0
     - 0
     -
     - 3,442.3

   * - ``ch_w_r2``
     - channel
     - ``00c9009`` rebuilt again at 12 threads in a fresh clone, at the lowest priority beside other runs: final DEF checksum ``c3f19b9e``, as ``ch_w`` and ``ch_w_r``; the clock trunk check with a port's reach of 0.5 um fails 6 of 86 nets, ``clk_smp``'s M4 jog at (38.652, 0.972) beside its port among them
     -
     -
     -
     -
     -
     -
     -
   * - ``top_x_r2``
     - top
     - same build on ``ch_w_r2`` through the trunk route and its second session, which list the same 27 nets and route the same two long pieces again as ``top_x``: the check fails 26 of 136 nets on that trunk wiring, which the full route holds
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_y_t1``
     - channel
     - first trunk route of ``065ea3c``'s flow with each M4 jog lifted straight to M6: 6 of 6 lifted, full route 0 violations, check passes; ``signoff run --only routing,drc,lvs,slack,clocks,electrical,parasitics`` passes all 7
     - +22.6
     - 0.0
     - +6.2 (FF)
     - 0
     - 0
     -
     -
   * - ``top_y_t1`` to ``top_y_t7``
     - top
     - trunk route trials on one global route: straight lift 7, then 28 jogs; maze 38 detours of 23 nets, 12 left; two sessions of the listed nets together leave none off their pins, but one 1.09 um piece; full route of that 0 violations (3 threads); the long jog cut at its pin passes the check
     -
     -
     -
     -
     - 0
     -
     -
   * - ``ch_y0``, ``top_y0``
     - both
     - ``make signoff JOBS=12`` of ``f07abde`` in a fresh clone: channel as ``ch_y`` (same DEF); top sessions list ``clknet_1_0__leaf_clk_cfg`` for its 1.09 um piece until the fourth; stopped in the top's full route
     -
     -
     -
     -
     -
     -
     -
   * - ``ch_y``
     - channel
     - ``make signoff JOBS=12`` of ``7e81a03`` in a fresh clone: 6 detours moved onto M5-M6, none listed; full route 0 violations, every trunk wire kept; clock trunk check passes (0 of 86, longest piece 0.53 um); clock slew 49.3 ps; SIGNOFF PASS, 29 passed (lock compared)
     - +22.6
     - 0.0
     - +6.2 (FF)
     - 0
     - 0
     - 25,630
     - 3,442.3
   * - ``top_y``
     - top
     - same build on ``ch_y``: 40 detours of 24 nets moved, sessions of 9 and 1 nets, then none listed; full route 0 violations; clock trunk check passes (0 of 136, longest piece 0.90 um); every own check passes; SIGNOFF FAIL, 28 passed, routing (one Min_Area on M6) and parasitics (one net in two parts), both on ``clknet_0_u_cfg_link.u_request_storage.slot[9].gated_clk``
     - +21.2
     - 0.0
     - +3.7 (FF)
     - 0
     - 1
     - 27,874
     - 3,594.4
   * - ``top_y_f1``
     - top
     - trunk route of ``00a29e0`` on ``top_y``'s global route, 12 threads: the same 40 detours of 24 nets moved and 9 nets listed; extracted, all 136 trunk nets whole (``top_y``'s ``final.spef``: ``slot[9]``'s net in 2 parts)
     -
     -
     -
     -
     -
     -
     -
   * - ``top_y_f2``
     - top
     - ``top_y_f1`` carried on in a copy of ``top_y``'s build folder (not a clean rebuild), 12 threads: sessions of 9 and 1 nets, full route 0 violations, ECO and final stage; clock trunk check passes (0 of 136, longest piece 0.90 um); every trunk net whole in ``final.spef``; ``signoff run --only routing,parasitics`` passes both
     -
     -
     -
     -
     - 0
     -
     -

The ``ci_place`` row comes from ``.ci/run`` on a clean clone (``make ci-flow``,
253 s): the channel on its final RTL, 23,162 cells synthesized, 51.2%
utilization, 0.0% SLVT.

Records:

.. toctree::

   trial_place
   first_route
   second_pass
   third_pass
   fourth_pass
   fifth_pass
   sixth_pass
   seventh_pass
   eighth_pass
   ninth_pass
   tenth_pass
   eleventh_pass
   twelfth_pass
   thirteenth_pass
   fourteenth_pass
   clock_trunks
   model_check
   own_checks
   scan_shift
