=====================================
Thirteenth pass: trunk jogs and pins
=====================================

Release 1.4 left short jogs of clock trunk nets below their trunk layers in
other nets' pin windows (FLW-0069 named 6 of 86 channel nets and 27 of 136
top nets), and the clock-layer check passed them, since it judged only the
length of each piece. This pass makes the check test the Clock plan's rule
as written, mends the trunk route in the channel, and finds that the same
mend is too slow at the top. No layout of this pass is released, and the
block is not signed off under the new check.

The check
=========

``scripts/check_clock_layers.tcl`` now walks every piece of a trunk net
below its trunk layers, segments and via landings alike, and fails the net
where a piece is not covered by the reach of one of its own pins: the pin's
box grown by 0.5 um and widened to whole rows, which is the window that the
trunk route opens for that pin. A port's reach runs on to the core's edge,
since the strip between the die edge and the first row has no rows and no
keep-out. Pieces longer than 1 um still fail. The rule is written into the
specification's Clock plan.

To run the check on release 1.4, commit ``00c9009`` (whose flow is that of
``20d088c``) was built again at 12 threads in a fresh clone (runs
``ch_w_r`` and ``top_x_r``). The channel came out as ``ch_w``: the same
FLW-0069 list of 6 nets, the same insertion views (231.43 ps at SS, 144.62
ps at FF), and a final DEF with checksum ``c3f19b9e``. At the top the trunk
route named the same 27 nets and its second session the same two long
pieces (1.02 and 0.90 um) as ``top_x``. The new check fails both::

    ch_w_r, final.odb
    FAIL  clknet_leaf_9_clk_smp                        12.8 um on M5-M6,    0.9 um below in 42 pieces, 1 away from its own pins, first on M4 from (10.668, 16.956) to (10.812, 16.956)
    ...
    FAIL  5 trunk nets off M5-M6

    top_x_r, first trunk route
    FAIL  clknet_1_1_0_clk_smp_regs                    88.5 um on M6-M7,    1.8 um below in 102 pieces, 1 away from its own pins, first on M5 from (248.988, 100.368) to (248.988, 100.624)
    ...
    FAIL  27 trunk nets off M6-M7

Each failing piece in the channel is a jog of 0.096 to 0.144 um on M4
between two M5 wires. The sixth net that FLW-0069 named,
``clk_smp``, jogs on M4 between its port and the core, which the check
accepts. At the top the check was run on the database of the first trunk
route, since ``top_x_r`` was stopped in its second trunk session (below).
Release 1.4 holds every trunk wire of that route as FIXED through the full
route and the ECO, and its second session routed only two of the 27 nets
again, so at least 25 of them fail in ``top_x``'s final database too.

Grouped second session
======================

A net routed with only its own windows open cannot jog in another net's
window (``top_w_t4``), but nets routed again together use each other's
(``top_v_t1``). The second trunk session (``route_away_nets_again``) now
takes the listed nets in groups whose members lie apart, with no route
guide of one within 2 um of a window of another, and routes one group a
session with the other trunk wires held as FIXED and only the group's
windows open. Make repeats it until a session finds no such net.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``ch_w_t1``
     - on ``ch_w_r``'s trunk route, 8 threads beside the ``ch_w_r`` route
     - first group 5 of 6 nets, 1,305 s; four left no piece off their
       pins, ``clk_smp`` kept its jog beside the port, which led to the
       port's reach above; stopped in the second session
   * - ``ch_w_t2``
     - the same with the keep-out only within 5 um of the group's guides
     - first group 4 of 5 nets, 912 s, all four clean; stopped in the
       second session
   * - ``top_x_r_t1``
     - the grouping alone, on ``top_x_r``'s first trunk route
     - 27 nets in 17 groups (5, 3, 2, 2, 2, 2, then 11 single nets); with
       0.5 um in place of 2 um, 13 groups
   * - ``ch_x_t3``
     - the first trunk route on ``ch_x``'s global route with every pass of
       the detailed router held to the guides (``-single_step_dr`` and
       ``drt::step_dr`` with its follow-guide flag set), 8 threads
     - the same 74, 4, 1 and 0 violations as the stock passes and the same
       five nets off their own pins, so the jogs lie inside the nets' own
       guides; dropped
   * - ``top_x_r_t2``
     - first top group, with every cell farther than 10 um from its
       guides and on no trunk net removed before routing, 3 threads
     - 14,868 cells removed; pin access still 16.9 CPU minutes (23.5 for
       the whole top), and the first pass reached 20% in 3 minutes, no
       faster than the full top; stopped

The limiting cost is the detailed router's: its first two passes visit
every tile of the die, however few nets it routes. In ``top_x_r``'s first
trunk route they took 51 and 60 CPU minutes and pin access 23.5, so a
session at the top takes about 14 minutes at 12 threads, and 17 sessions
would add four hours to the top's build. The flow therefore stops after
four sessions (``TRUNK_SESSIONS``), which mends every listed net in the
channel and the first groups at the top.

Channel build
=============

``make signoff JOBS=12`` of ``f1abe6b`` in a fresh clone with an empty
build folder built the channel as run ``ch_x`` (the top was stopped before
its trunk route, since it could not finish in the time left)::

    [INFO FLW-0069] 5 trunk nets with wire below M5-M6 away from their own pins: clknet_leaf_9_clk_smp delaynet_0_clk_smp clknet_0_u_fir.u_history.gated_clk clknet_3_0_0_u_fir.u_history.gated_clk clknet_0_u_coef.shadow_gen\[9\].u_shadow.gated_clk
    [INFO FLW-0073] Routed again: 4 nets (clknet_leaf_9_clk_smp delaynet_0_clk_smp clknet_0_u_fir.u_history.gated_clk clknet_0_u_coef.shadow_gen\[9\].u_shadow.gated_clk), 0 of them still off their own pins:
    [INFO FLW-0073] Routed again: 1 nets (clknet_3_0_0_u_fir.u_history.gated_clk), 0 of them still off their own pins:
    [INFO FLW-0072] 0 trunk nets off their own pins below M5-M6 to route again: ; 0 left after their own session:
    [INFO FLW-0069] 0 trunk nets with wire below M5-M6 away from their own pins:

The trunk route took 667 s, the two sessions 518 and 520 s and the third,
which found nothing, 30 s.

The full route kept every trunk wire, and the clock trunk check passes on
the final database, with no piece away from its pins and the longest piece
below M5-M6 0.53 um. The sign-off command on ``ch_x`` (its own output
folder, 4 threads) gave::

    figures: ... cell_area_um2=3442.3 ... setup_slack_ns=0.022582 hold_slack_ns=0.00589 ...
    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_w`` (release 1.4)
     - ``ch_x``
   * - trunk nets away from their own pins
     - 5 of 86
     - 0 of 86
   * - setup at SS (ps)
     - +22.5
     - +22.6
   * - hold at FF (ps)
     - +6.2
     - +5.9
   * - cell area (um2)
     - 3,442.3
     - 3,442.3

The clock slew check (``make rxeq_channel-check-clock-slew``) passes on
``ch_x`` in both modes at SS, TT and FF, worst 49.3 ps at SS (``ch_w``:
49.3 ps). The other own checks (layout, scan shift, flat timing) read both
levels and were not run.

Not done
========

* The top has no layout with the grouped sessions, and no clean rebuild of
  both levels was made, so no release follows from this pass and
  ``make handoff`` was not run.
* The top needs a cheaper way to route its listed nets again. The
  installed router has no option to route only a region of the die, and
  holding it to the guides changes nothing. At the top the first piece of
  each failing net away from its pins is an M5 jog of 0.05 to 0.64 um
  between two M6 wires (9 of the 26 are one M6 pitch, 0.128 um), so an edit
  of the wire that moves each such jog up to M7 is the next candidate. It
  was not tried.
