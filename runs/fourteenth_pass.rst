========================================
Fourteenth pass: trunk detours on layers
========================================

The trunk route left clock trunk nets below their trunk layers away from
their own pins (FLW-0069: 6 of 86 channel nets and 27 of 136 top nets in
this pass's build), and the grouped second session of the *Thirteenth
pass* needed 17 sessions at the top. This pass finds the cause of each
piece, moves it onto the trunk layers by an edit of the wire, and routes
the few nets that are left again together. It also gives a port the reach
that the Clock plan states. The clean rebuild that followed passes the
clock trunk check at both levels, but the sign-off command fails its top
on one net that the edit left open, so no release follows from it.

Cause
=====

Every piece that the check flags is a detour. Where a trunk wire on the
lower trunk layer meets another net's via or wire beside a pin window, the
router drops through the window, where the keep-out is open, and comes
back up a few tracks on. In the channel each of the six is an M4 jog of
0.096 to 0.144 um between two M5 wires. At the top most are M5 jogs of
0.128 to 1.024 um between two M6 wires, and some are M5 stubs with an M4
piece under an M6 obstacle. 21 of the top's 27 nets lie wholly in the north
band beside the configuration link's slot gates, where the windows of many
gates overlap::

    first trunk route, channel (check on this database)
    FAIL  clk_smp                                      45.1 um on M5-M6,    0.7 um below in 36 pieces, 1 away from its own pins, first on M4 from (38.652, 0.972) to (38.748, 0.972)
    FAIL  clknet_leaf_9_clk_smp                        12.8 um on M5-M6,    0.9 um below in 42 pieces, 1 away from its own pins, first on M4 from (10.668, 16.956) to (10.812, 16.956)
    ...
    FAIL  6 trunk nets off M5-M6

    first trunk route, top
    FAIL  clknet_1_1__leaf_clk_cfg                     54.1 um on M6-M7,    1.9 um below in 98 pieces, 3 away from its own pins, first on M5 from (305.964, 107.856) to (305.964, 107.868)
    ...
    FAIL  27 trunk nets off M6-M7

The channel's six jogs lie at the same coordinates as in release 1.4.
``clk_smp``'s M4 jog between its port and the core now fails, because a
port's reach is its pin box grown by 0.5 um (widened to rows only where it
enters them) and no longer runs on to the core's edge. The databases of
``ch_w_r`` and ``top_x_r`` were not kept, so commit ``00c9009`` was built
again at 12 threads in a fresh clone, at the lowest priority beside the
other runs. Its channel (``ch_w_r2``) has the same final DEF as ``ch_w``
(checksum ``c3f19b9e``), and the check now fails it on 6 of 86 nets,
``clk_smp`` among them. Its top (``top_x_r2``), built through the trunk
route and the second session of that commit, lists the same 27 nets and
routes the same two long pieces again as ``top_x``, and the check fails 26
of 136 nets on the trunk wiring that the full route holds.

Fix
===

``move_detours_to_trunks`` takes each detour out and joins its two ends
again by a small maze route on the tracks of both trunk layers, within
1 um of the detour. The route keeps the layer's spacing across tracks
(24 nm on M5, 32 nm on M6 and M7, 72 nm from wide straps) and 40 nm
along them from every other net's shape, and keeps successive vias between
the trunk layers two tracks apart, since V5 and V6 cuts need 34 nm. A jog whose end goes on down to a
pin keeps its via there. The second session now routes every listed net
again in one session, with only their windows open, and moves their
detours after it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``ch_y_t1``
     - channel, each jog lifted straight to M6 on the next M6 track, with
       40 nm kept from every other shape, then the full route, 12 threads
     - 6 of 6 jogs lifted; full route 0 violations; check passes (longest
       piece 0.53 um); ``signoff run --only
       routing,drc,lvs,slack,clocks,electrical,parasitics`` passes all 7,
       setup +22.6 ps, hold +6.2 ps
   * - ``top_y_t1``
     - top, the same lift on the first trunk route
     - 7 jogs of 5 nets; most were stopped by a neighbour one track away
   * - ``top_y_t2``
     - spacing by direction: the layer's spacing across tracks, 40 nm
       along them
     - 28 jogs of 19 nets; 24 nets left, many of them with an M4 piece
       or hemmed in by an M7 strap
   * - ``top_y_t3``
     - the maze route in place of the straight lift, the net's own shapes
       blocking where the route does not join them
     - 38 detours of 23 nets in 32 s; 12 nets left, whose detours have no
       route on the trunk layers within 1 um (2 um changed nothing)
   * - ``top_y_t4``
     - the 12 nets routed again together, then the maze, 12 threads
     - 5 nets off their pins after the route, 3 after the maze; about
       6 min
   * - ``top_y_t5``
     - a second such session on the 3
     - 0 nets off their pins; the check still fails
       ``clknet_1_0__leaf_clk_cfg`` for an M5 piece of 1.09 um inside its
       own window
   * - ``top_y_t6``
     - full route of ``top_y_t5``, 3 threads beside other runs
     - 0 violations after the last iteration, every trunk wire kept
   * - ``ch_y0``, ``top_y0``
     - ``make signoff JOBS=12`` of ``f07abde`` in a fresh clone
     - channel: 6 detours moved, none listed, full route 0 violations.
       Top: 38 detours of 23 nets moved, then sessions of 12, 4, 1 and
       1 nets; the last two list ``clknet_1_0__leaf_clk_cfg`` alone for
       the same 1.09 um piece. Stopped in the top's full route.
   * - ``top_y_t7``
     - the long jog cut at its pin, on ``top_y_t5``'s database; the net's
       own shapes no longer block the maze, which may land on one of the
       net's own vias
     - the piece goes, the check passes (longest piece of that net
       0.47 um); on the first trunk route 40 detours of 24 nets move and
       9 nets are left; the channel's six move as before

The piece of ``clknet_1_0__leaf_clk_cfg`` runs on M5 from an M6 wire at
y = 106.000 um to another at y = 107.088 um, and the buffer pin that it
reaches at y = 106.62 um lies in the 96 nm gap between two M6 straps
(y = 106.209 to 106.497 and 106.593 to 106.881 um). No M6 via fits
between the straps, so the router must cross one of them on M5. The cut
keeps the M5 piece from the lower wire to the pin (0.62 um) and joins the
upper wire to the lower one over M7, which crosses the straps freely.

Clean rebuild
=============

``make signoff JOBS=12`` of ``7e81a03`` in a fresh clone with an empty
build folder built runs ``ch_y`` and ``top_y`` from 01:20 to 03:06 UTC.
The channel's trunk route moved its six detours and listed none, and its
final DEF equals ``ch_y0``'s. At the top::

    [INFO FLW-0074] 40 detours below M6 of 24 trunk nets moved onto M6-M7; 9 nets still off their own pins or with a piece over 1 um: ...
    [INFO FLW-0073] Routed again: 9 nets, 3 of them still off their own pins: ...
    [INFO FLW-0074] 4 detours below M6 of 3 trunk nets moved onto M6-M7; 1 nets still off their own pins or with a piece over 1 um: ...
    [INFO FLW-0073] Routed again: 1 nets, 0 of them still off their own pins:
    [INFO FLW-0072] 0 trunk nets off their own pins below M6-M7 to route again:

.. image:: top_y_route.png
   :alt: rxeq_top of run top_y after routing

The trunk route took 333 s and the sessions 331, 291 and 12 s. Both full
routes ended with 0 violations and kept every trunk wire (FLW-0055).
``make signoff`` ended with::

    PASS build_channel (1884 s)
    PASS build_top (3195 s)
    PASS signoff_channel (285 s)
    FAIL signoff_top (708 s)
    PASS clock_layers (4 s)
    PASS clock_slew (189 s)
    PASS layout (33 s)
    PASS flat_timing (88 s)
    PASS scan_shift (123 s)
    PASS xcheck (5 s)
    PASS powerup (8 s)
    signoff: 10 passed, 1 failed

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rxeq_top (not signed off): 28 passed; failed: routing, parasitics; not applicable: frozen, antenna, rebuilt, faults

The two failures are one net's::

    fail rules/Min_Area/M6 | 1 in .../routing/violations.txt: clknet_0_u_cfg_link.u_request_storage.slot[9].gated_clk at 349.005 105.296 um
    fail SS | 1 of 28514 loaded nets have no or partial parasitics (unrouted or open?): clknet_0_u_cfg_link.u_request_storage.slot\[9\].gated_clk

The router had wired this net with an M7 riser at x = 349.008 um and two
M6 stubs of 12 nm to an M5 jog at x = 349.020 um. The maze took out the jog
and its two VIA56, whose M6 pads had given the stub at y = 105.296 um its
area, and routed round over M7 at x = 349.264 um, landing a via on the
middle of the net's own M7 riser. The detailed router splits a segment
wherever another shape lands on it, and extraction joins a wire's paths
only at their end points, so the net came out of extraction in two parts
(5 pins in 2 parts in ``final.spef``). Commit ``00a29e0`` leaves each
removed via's pad on the lower trunk layer as a patch and splits every
segment of an edited wire where a via or another segment lands on it. On
``top_y``'s global route its trunk route moves the same 40 detours, and
all 136 trunk nets come out of extraction whole (``top_y_f1``, before the
sessions). Carried on from there in a copy of ``top_y``'s build folder
(``top_y_f2``: sessions of 9 and 1 nets, full route 0 violations, the ECO
and the final stage, 12 threads, not a clean rebuild), the top passes the
clock trunk check (0 of 136, longest piece 0.90 um), every trunk net is
whole in ``final.spef``, and the sign-off command's routing and parasitics
checks pass::

    PASS  parasitics   3 of 3 items passed, 62 s
    PASS  routing      6 of 6 items passed, 151 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_w``, ``top_x`` (release 1.4)
     - ``ch_y``, ``top_y``
   * - trunk nets away from their own pins, channel and top
     - 6 of 86, 26 of 136
     - 0 of 86, 0 of 136
   * - longest trunk piece below the trunk layers, channel and top
     - 0.53 um, 0.72 um
     - 0.53 um, 0.90 um (``clknet_0_u_decoder.gather_word[7].gated_clk``,
       inside its own window)
   * - sign-off command, channel and top
     - PASS (29), PASS (30)
     - PASS (29), FAIL (routing, parasitics, one net)
   * - setup at SS, channel and top (ps)
     - +22.5, +22.0
     - +22.6, +21.2
   * - hold at FF, channel and top (ps)
     - +6.2, +6.6
     - +6.2, +3.7
   * - flat timing, hold at FF (ps)
     - +6.5
     - +3.7
   * - ``clk_smp`` insertion, mean at SS and FF (flat, ps)
     - 395.7, 247.1
     - 395.5, 247.0
   * - port-register offsets at SS (flat, ps)
     - -20.2 to +16.1
     - -20.2 to +16.3
   * - cells routed, channel and top
     - 25,630, 27,875
     - 25,630, 27,874
   * - clock slew, worst at SS, channel and top (ps)
     - 49.3, 56.6
     - 49.3, 54.9
   * - static IR drop VDD, channel and top
     - 0.61%, 0.95%
     - 0.61%, 0.95%

The channel's layout differs from release 1.4 only in its trunk wiring, and
its insertion views are the same (231.43 ps at SS, 144.62 ps at FF).

Not done
========

* The top of ``7e81a03`` is not signed off, so no release follows from
  this pass, and release 1.4 stays the last hand-off. ``00a29e0`` was not
  rebuilt from a fresh clone. On ``top_y_f2`` only the routing and
  parasitics checks of the sign-off command ran, and the own checks but
  the clock trunk check did not.
* ``make handoff`` ran on ``ch_y`` and ``top_y`` beside the own checks;
  its views are not released.
