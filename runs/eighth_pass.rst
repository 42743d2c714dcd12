=========================================
Eighth pass: the clean rebuild of 3b1a84f
=========================================

Release 1.1 was to come from one clean ``make signoff`` of commit
``3b1a84f`` (runs ``ch_m`` and ``top_m``), run from a fresh clone with an
empty build folder at the start of a session with ``JOBS=8``, from 19:16 to
22:17 UTC (3 h 1 min). Nothing was pulled into the clone while it ran and
no signature was edited. Beside it ran the top sign-off of trial
``top_l4`` (4 threads), one CI run (niced) and short reads of the results.

The rebuild did not give the release. The sign-off command failed the
channel on routing and DRC, at spacing errors between held trunk wires and
signal wires. The top passed every item of the command except ``levels``,
which fails because the channel failed. The README stays at release 1.0.

ECO setup step and its wires
============================

Trial ``top_l3`` had left two data pins over the 90 ps limit after the
ECO's setup step (``_25604_/B`` at 90.52 ps and ``place7731/A`` at
90.43 ps, both loads of ``net7732``). At the setup start the same pins read
84.0 and 83.9 ps on the extracted parasitics, and the step's 32 Vt swaps
moved no cell. We read the net in both databases. Its extracted resistance
rose from 3,229 to 3,388 ohm, so the net had been routed again. A bisect of
the step found that ``repair_timing`` removes the wire of every net on a
cell that it swaps, 77 nets for the 32 swaps, and the step's detailed route
(15 min 40 s) had routed them again from their guides.

A first fix at ``3423d75`` only skipped the route when no cell changed its
place or pins. The trial on it ended with 0 slew violations, but its final
SPEF held 77 fewer nets than the setup start's, because those nets had no
wire left, so that figure was empty. The clean rebuild started on that
commit was stopped in the channel's first stages, before routing. The fix at
``3b1a84f`` detaches every wire before the swaps and attaches each one
again after them (``FLW-0057``). The kit's L, R and SL cells share their
pin shapes, so the old wires stay valid, and the route is skipped.

.. list-table::
   :header-rows: 1

   * - trial, from ``top_l``'s ECO start
     - ``top_l3``
     - ``top_l4``
   * - Vt swaps in the setup step
     - 32
     - 32 (the same cells)
   * - nets routed again by the setup step
     - 77
     - 0, every wire equal to the setup start's
   * - data pins over 90 ps at the final stage
     - 2 (90.52, 90.43 ps)
     - 0
   * - setup at SS, hold at FF
     - +18.1 ps, +5.8 ps
     - +18.6 ps, +5.8 ps
   * - detailed route in the setup step
     - 15 min 40 s
     - none

The sign-off command ran on ``top_l4``'s final database with ``ch_l``'s
channel (``signoff run signoff/rxeq_top.toml -j 4``, 4 threads). It passed
28 checks, electrical, routing and timing among them, and failed two that
the trial's build folder explains: ``levels``, because no run of the
channel's own stood in that folder, and ``record``, whose block power of
17.8 mW is the recorded 121.77 mW less four times the channel's 25.96 mW::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rxeq_channel: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 17.833, recorded as 121.77 (within 2.44)
    SIGNOFF FAIL rxeq_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

It ran again at 8 threads with ``ch_l``'s own sign-off run linked into the
trial's build folder, in a checkout of ``5cac225`` beside the project's
lock, and passed every check::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +18.6 ps at SS, hold +5.8 ps at FF, the block power 121.68 mW and
the worse rail's IR drop 0.95%. This is a trial assembled from ``top_l``'s
ECO start, not a clean rebuild.

Results
=======

``make signoff`` ended with 7 passed and 3 failed::

    FAIL signoff_channel (628 s)
    FAIL signoff_top (1480 s)
    FAIL clock_layers (5 s)
    PASS clock_slew (311 s)
    PASS layout (51 s)
    PASS flat_timing (148 s)
    PASS scan_shift (213 s)
    PASS xcheck (13 s)
    signoff: 7 passed, 3 failed

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_m``
     - ``top_m``
   * - sign-off command
     - SIGNOFF FAIL, 26 passed, routing and DRC failed
     - SIGNOFF FAIL, 28 passed, levels failed (the channel's run failed)
   * - setup at SS, hold at FF (sign-off command)
     - +21.0 ps, +7.1 ps
     - +17.4 ps, +9.3 ps
   * - data pins over 90 ps
     - 0
     - 0 (electrical passed)
   * - clock slew, worst clock-tree pin at SS
     - 48.8 ps
     - 53.1 ps
   * - clock trunks off their layers
     - 8 of 87, worst 2.09 um of M2
     - 44 of 127, worst 6.01 um of M2 on ``clk_cfg``
   * - static IR drop (worse rail)
     - 0.61%
     - 0.95%
   * - power at TT
     - 25.96 mW
     - 121.70 mW
   * - cells, SLVT share
     - 25,618, 0.2%
     - 27,023, 1.4%

The channel's netlist (``final.v``) is the file of ``ch_l`` and ``ch_j``.
Flat timing of ``top_m``: setup +17.4 ps (func) and +166.6 ps (shift) at
SS, hold +8.4 ps at FF and +25.3 ps at SS in both modes, port-register skew
within 21.2 ps of the mean at SS and 15.2 ps at FF, and a ``clk_smp``
insertion mean of 395.4 ps at SS and 246.9 ps at FF. The ECO's fixes of
the seventh pass all acted in this run. Its first step added 30 cells,
sized no driver on the extracted parasitics and left no pin over a limit
at its second extraction; the setup step swapped the Vt of 34 cells, put
all 27,658 wires back and routed nothing.

Routing errors at the held trunk wires
======================================

The full route held the trunk wires of the trunk route as special wires
(commit ``1ee22b4``). That kept the channel at the trunk route's 8 of 87
nets off their layers (22 of 87 without it in ``ch_l``), but the sign-off
command found what the router had not reported::

    FAIL  routing      5 of 12 items passed, 360 s
            fail rules/Corner_Spacing/M4: 3 in .../routing/violations.txt: _15871_ and clknet_2_1_0_clk_smp_regs at 49.909 29.508 um, ...
            fail rules/Lef58EolKeepOut/M2: 6 in .../routing/violations.txt: clknet_0_u_deskew.u_stage3.gated_clk and u_fir.product_gen[4].booth1[61] at 33.417 12.456 um, ...
            fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: _14951_ and clknet_leaf_9_clk_smp at 7.296 26.913 um, ...
    FAIL  drc          3 of 4 items passed, 598 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (4.11, 32.75) in rxeq_channel, (4.13, 32.75) in rxeq_channel; stock blocks have none

Every one of the 18 routing markers lies between a trunk net and a signal
net. The router reads a special net's wires as fixed shapes and keeps only
the plain spacing to them, so end-of-line and corner rules against the
held wires went unchecked. The top passed routing and DRC although its
full route held the trunk wires too. Its ECO routes again in a session of
its own, with the trunk nets as ordinary nets, and that route's first
iteration found 172 violations and its last none, so we take the ECO to
have repaired such errors. The top's ``route.odb`` itself was not judged by
the sign-off command.

We tried the same at the channel: a second detailed route of ``ch_m``'s
``route.odb`` in its own session (6 threads). It reported 494 violations
after its first iteration and again after its second, and then stopped
with ``DRT-1231`` (``Pin u_fir.stage5_lane1[25]_reg/SI does not have
access point``). It was not converging, so commit ``5cac225`` takes the hold
out of the full route and the route stage is that of ``a14a1ac`` again,
which gave ``ch_l`` ``SIGNOFF PASS``. The held route's 8 of 87 stays the
best channel figure for the clock-layer item, from a layout that did not
pass.

Clock layers
============

By ``scripts/trunk_miss_causes.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - cause of the longest lower-layer piece
     - ``ch_m``
     - ``top_m``
   * - through the pin windows of other trunk nets
     - 7
     - 35
   * - between the net's own pins
     - 1
     - 2
   * - outside every window
     - 0
     - 7 (five by 0.13 to 0.22 um, ``clk_cfg`` by 3.94 um outside the core, a response-storage slot gate by 4.13 um)

The top's trunk route left 43 of 127, the full route 43 and the ECO one
more.

Stage times
===========

From ``build/signoff_logs/stage_times.log``, in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - channel
     - top
   * - synthesis, floorplan, power grid
     - 50, 21, 36
     - 27, 21, 53
   * - placement, clock tree, global route
     - 118, 203, 213
     - 154, 478, 412
   * - trunk route, full route
     - 627, 1,536
     - 734, 1,831
   * - ECO (extraction, repair, extraction, setup)
     -
     - 27, 1,153, 31, 59
   * - final stage, GDS
     - 75, 7
     - 75, 14
   * - channel views (three corners)
     - 30, 27, 23
     -
   * - sign-off command
     - 628
     - 1,480
   * - own checks
     - 741 for both levels
     -

The ECO's setup step took 59 s against 1,099 s in ``top_l``, because it no
longer routes.

Not done
========

* Release 1.1 was not declared. ``make handoff``, ``signoff run
  --release`` and the ``--record`` runs were not run on this build, and
  ``runs/signoff.csv`` was not renewed.
* The flow on main after ``5cac225`` has not run as a clean rebuild. Its
  channel stages are those of ``a14a1ac`` and its top ECO scripts those of
  trial ``top_l4``, so a rebuild at 8 threads is expected to repeat ``ch_l``
  (``SIGNOFF PASS``) and ``top_l4`` (``SIGNOFF PASS`` with ``ch_l``'s run).
  That is a reading of the scripts, not a run. The stages do repeat at 8
  threads: ``ch_m``'s ``grt.odb`` is the same file as ``ch_l``'s, and the
  wires of its trunk route are the same, net by net.
* The clock-layer item stays open.
