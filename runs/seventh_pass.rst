=================================================
Seventh pass: the clean rebuild for release 1.1
=================================================

Release 1.1 was to come from one clean ``make signoff`` of one commit. It
ran from a fresh clone of commit ``a14a1ac`` with an empty build folder
(runs ``ch_l`` and ``top_l``), started at 13:07 UTC at the beginning of a
session, with ``JOBS=8``. Nothing was pulled into the clone while it ran and
no signature was edited. Beside it ran, at 4 to 7 threads, the trials of
the held trunk route (*Clock trunks on layers*), the channel's release and
record runs, and the ECO trial below, so the stage times are longer than a
machine to itself gives (the channel's full route took 2,693 s here against
1,701 s in ``ch_k``).

The rebuild did not give the release: the top's final database has nine
data pins over the 90 ps slew limit, seven of them on one net that the ECO
routed again onto M2. Release 1.1 is therefore not declared, and the README stays
at release 1.0.

Stage times
===========

From ``build/signoff_logs/stage_times.log`` of the rebuild:

.. list-table::
   :header-rows: 1

   * - stage
     - channel (s)
     - top (s)
   * - synthesis
     - 54
     - 30
   * - floorplan, power grid
     - 21, 35
     - 20, 65
   * - placement
     - 154
     - 358
   * - clock tree
     - 227
     - 981
   * - global route
     - 220
     - 652
   * - trunk route
     - 685
     - 915
   * - full route
     - 2,693
     - 2,380
   * - ECO (extraction, repair, extraction, setup)
     -
     - 26, 1,161, 26, 1,099
   * - final stage, GDS
     - 92, 7
     - 84, 16
   * - channel views (three corners)
     - 28, 28, 31
     -
   * - ``build_channel``, ``build_top`` (make's steps)
     - 4,278
     - 7,816

The sign-off command took 691 s on the channel and 1,442 s on the top, and
the own checks 584 s. The whole run took 4 h 7 min, from 13:07 to 17:14 UTC.

The channel
===========

``ch_l`` has the netlist of ``ch_j`` (``final.v`` is the same file, and the
pin positions in ``final.def`` are the same), routed by the trunk-first
route.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_j`` (release 1.0)
     - ``ch_l``
   * - setup WNS at SS, hold WNS at FF (final stage)
     - +21.0 ps, +8.2 ps
     - +21.2 ps, +7.0 ps
   * - setup, hold (sign-off command)
     - +21.0 ps, +7.4 ps
     - +21.2 ps, +7.0 ps
   * - slew, capacitance, fanout violations
     - 0
     - 0
   * - insertion delay at SS, TT, FF (views)
     - 230.7, 174.8, 143.9 ps
     - 232.0, 176.1, 145.2 ps
   * - wire length
     - 131,330 um
     - 130,933 um
   * - power at TT (sign-off command)
     - 25.97 mW
     - 25.96 mW
   * - clock layers, trunk route / final
     - 14 of 87 (old flow)
     - 8 of 87 / 22 of 87 (2.26 um of M4)
   * - sign-off command
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed in the clone; 29 passed with the lock (release run)

The channel's release run (``signoff run signoff/rxeq_channel.toml
--release -j 6``, in a checkout of ``a14a1ac`` beside the project's lock,
on the rebuild's folder)::

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_j`` (release 1.0)
     - ``top_l``
   * - setup WNS at SS, hold WNS at FF (sign-off command)
     - +9.9 ps, +8.6 ps
     - +18.0 ps, +5.8 ps
   * - flat setup at SS (func, shift)
     - +9.9 ps, +161.6 ps
     - +18.0 ps, +177.7 ps
   * - flat hold at FF (both modes), at SS (both modes)
     - +8.6 ps, +27.1 ps
     - +5.8 ps, +26.6 ps
   * - port-register skew, worst at SS and FF (limit 30 ps)
     - -20.1 ps, +14.1 ps
     - -21.0 ps, +13.4 ps
   * - ``clk_smp`` insertion, mean at SS and FF (flat)
     - 394.6 ps, 246.4 ps
     - 395.4 ps, 247.1 ps
   * - clock slew, worst clock-tree pin at SS (``check-clock-slew``)
     - 56.1 ps (channel 50.1 ps)
     - 52.4 ps (channel 49.2 ps)
   * - data slew over 90 ps (sign-off command, electrical)
     - none
     - 9 pins at SS, 5 at TT, 7 at FF, worst 101.5 ps at FF: seven loads of ``net7867``, two clock gates' ``SE`` pins on ``net8174``
   * - static IR drop (VDD, VSS)
     - 0.95%, 0.74%
     - 0.95%, 0.74%
   * - power at TT
     - 121.77 mW
     - 121.68 mW
   * - cells, cell area, SLVT share
     - 27,091, 3,546.8 um2, 1.6%
     - 26,999, 3,537.5 um2, 1.7%
   * - wire length
     - 150,910 um
     - 150,689 um
   * - clock layers, trunk route / full route / final
     - 60 of 130 (old flow)
     - 45 / 48 / 48 of 125 (6.01 um of M2 on ``clk_cfg``)
   * - sign-off command
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 28 passed, failed: electrical

The top's clock tree has 125 trunk nets here against 130 in ``top_k``: the
top was built from its synthesis with ``ch_l``'s views, whose insertion
delay is 1.3 ps longer than ``ch_j``'s, and the clock-tree stage made a
slightly different tree. In the clock-layer check the east output-stage
riser runs on M6-M7 (50.4 um, 0.6 um elsewhere), and four of the seven long
nets of release 1.0 pass (the riser, ``clknet_leaf_5_clk_smp``,
``clknet_1_1__leaf_clk_smp``, ``clk_cfg_port_buffer_repeater_net``); three
still fail (``slot[14]`` 3.89 um of M4, ``slot[0]`` 1.51 um of M2,
``delaynet_3_clk_cfg`` 2.56 um of M4). ``scripts/trunk_miss_causes.tcl`` on
``final.odb`` puts 35 of the 48 through other trunk nets' pin windows, 2
between their own pins and 11 outside every window (``clk_cfg`` 3.94 um
beyond the windows, the rest the full route's moves).

``make signoff``'s own checks on this build::

    PASS signoff_channel (691 s)
    FAIL signoff_top (1442 s)
    FAIL clock_layers (5 s)
    PASS clock_slew (257 s)
    PASS layout (45 s)
    PASS flat_timing (107 s)
    PASS scan_shift (164 s)
    PASS xcheck (6 s)
    signoff: 8 passed, 2 failed

The command's run at the top::

    FAIL  electrical   7 of 13 items passed, 209 s
            fail slew/func/SS: 9 pins over; worst place7866/A 0.1003 ns (at most 0.09), _25262_/C 0.1003 ns (at most 0.09)
    SIGNOFF FAIL rxeq_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The routed layouts of the rebuild are in ``runs/ch_l_route.png`` and
``runs/top_l_route.png``.

.. image:: top_l_route.png

Slew on the ECO's rerouted net
==============================

``final.summary`` of ``top_l`` lists nine slew violations, and
``final.electrical.rpt`` names them: five loads of ``net7867`` at
97.7 to 101.5 ps (``place7864/A`` to ``place7866/A``, ``_25262_/C``,
``_25281_/A``), two more of its loads at 91.0 ps, and two clock gates'
``SE`` pins on ``net8174`` at 90.6 and 91.9 ps, which the next section
reads. ``net7867`` is driven by a BUFx24 at
x = 289.9 um in the north band and has ten loads up to x = 363.0 um
(half perimeter 73.6 um). Read in each database of the ECO:

.. list-table:: ``net7867`` through the ECO
   :header-rows: 1

   * - database
     - wire
   * - ``route.odb``, ``eco_start.odb``
     - 81.3 um: 2.8 of M2, 6.9 of M3, 44.2 of M4, 2.4 of M5, 24.9 of M6
   * - ``eco_repair.odb`` and ``final.odb``
     - 94.9 um: 55.4 of M2, 19.5 of M3, 15.6 of M4, 1.0 of M5, 3.6 of M6

Its pins in ``eco_start.odb`` and ``eco_repair.odb`` differ in one place:
the load ``place7862`` stood one row lower (y = 105.03 to 104.76 um), moved
by the ECO's legalization of the cells that it had added (19 hold buffers,
2 slew buffers and 6 port buffers). The ECO destroys
the wires of every net of a moved cell, since the router keeps the old
wires of a net whose pins moved, and the incremental route sent this one
55 um along M2 (46.2 ohm/um). The ECO's slew repair had run before this
reroute, on the extracted parasitics of ``eco_start``, and the setup step
after it swaps Vt only, so nothing looked at the net again.

Fix (``flow/eco_route.tcl``, ``place_new_cells``): each ECO step legalizes
with every cell that it did not add or resize locked, and sets them placed
again after it, so that only new and resized cells move and no net of an
untouched cell is routed again.

The fix was tried on the rebuild's own ECO start (run ``top_l2``, 7
threads, ``eco_start.odb`` and its parasitics copied from ``top_l``, the
ECO's three steps and the final stage run with the changed scripts):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_l``
     - ``top_l2``
   * - cells added, moved or resized by the ECO's first step
     - 52
     - 28 (26,971 locked)
   * - ``net7867`` after the ECO
     - 94.9 um, 55.4 of M2
     - 81.3 um, its route kept
   * - slew violations (final stage report)
     - 9
     - 2
   * - setup WNS at SS, hold WNS at FF (final stage)
     - +18.0 ps, +5.8 ps
     - +17.5 ps, +5.8 ps
   * - cells, cell area
     - 26,999, 3,537.5 um2
     - 26,999, 3,537.5 um2

The two pins left are the ``SE`` pins of the gates ``u_lms.g_lane[0]`` and
``[1]`` ``.u_lane.u_gate_ring.u_icg`` at 91.9 and 90.6 ps, on ``net8174``
(a BUFx10 with 30 loads, 61.8 um: 15.9 of M2, 39.0 of M3, 7.0 of M4). That
net has the same wire in ``route.odb`` and after the ECO, so it was over
the limit before the ECO started. The ECO opened it to the slew repair,
since it is over the limit on the extracted parasitics, but the repair
works on placement estimates (for the reasons in ``flow/eco.tcl``), which
put it under its margin, so nothing changed it. This is the next cause to
fix: a net that the extracted parasitics put over the limit and that the
estimate-based repair leaves alone needs a repair of its own, for instance
a stronger driver, judged again on extracted parasitics. ``top_l2`` did
not run the sign-off command, flat timing or the other own checks.

On ``top_l2``'s final database, with its extracted parasitics, replacing
the BUFx10 in the timer alone gave 87.2 ps with a BUFx12, 79.8 ps with a
BUFx16f and 76.4 ps with a BUFx24 at the worse ``SE`` pin. The ECO's first
step now sizes, on the extracted parasitics and before the estimate-based
repair, each buffer or inverter that drives an open net to the smallest of
its kind and Vt that puts every pin of the net 10% under the limit
(``flow/eco.tcl``, ``FLW-0045``). Trial ``top_l3`` (8 threads, again from
``top_l``'s ECO start, with both fixes) sized two drivers::

    [INFO FLW-0045] place8259 sized from BUFx5_ASAP7_75t_L to BUFx24_ASAP7_75t_L for net8259: 80.5 ps
    [INFO FLW-0045] place8174 sized from BUFx10_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for net8174: 79.8 ps

(``net8259`` feeds the ``SE`` pins of 24 of the configuration link's slot
gates, which read up to 122.9 ps on the extracted parasitics at the start
of ``top_l``'s ECO.) At the ECO's second extraction (``eco_setup_start``, before the
setup step) ``report_check_types -max_slew -max_capacitance -violators``
lists no pin in ``top_l3``, against the two ``SE`` pins in ``top_l2``;
setup is +8.5 ps and hold +5.8 ps in both, before the setup step's Vt
swaps. After the setup step and the final stage, though, ``top_l3``'s
final report lists two new pins just over the limit, ``_25604_/B`` at
90.5 ps and ``place7731/A`` at 90.4 ps, with setup +18.1 ps at SS and hold
+5.8 ps at FF (26,998 cells, 3,537.9 um2). The setup step's Vt swaps and
its reroute come after the last slew check, so the next step is to size
on the extracted parasitics of ``eco.odb`` as well, or to keep a slew
margin in the setup step. The causes of those two pins were not read.

Hand-off views and the model check
==================================

``make handoff HANDOFF_THREADS=6`` ran in the rebuild's clone on its build
after ``make signoff`` had ended (17:18 to 17:44 UTC, 26 minutes, beside
CI and the ECO trial). Every raw model failed the model check and every
corrected model passed, at both levels, both modes and both corners, and
every view was read back::

    FAIL model_check rxeq_channel_func_slow, .../handoff_raw/...: 954 arcs, 954 optimistic by more than 2 ps, worst 84.6 ps at cmd_out_addr[4] min_delay
    PASS model_check rxeq_channel_func_slow, .../handoff/...: 954 arcs, 0 optimistic by more than 2 ps, worst 0.0 ps
    FAIL model_check rxeq_top_func_slow, .../handoff_raw/...: 1118 arcs, 1118 optimistic by more than 2 ps, worst 113.2 ps at scan_out[0] min_delay
    PASS model_check rxeq_top_func_slow, .../handoff/...: 1118 arcs, 0 optimistic by more than 2 ps, worst 0.0 ps
    FAIL model_check rxeq_top_shift_slow, .../handoff_raw/...: 1126 arcs, 1126 optimistic by more than 2 ps, worst 410.0 ps at scan_en setup clk_cfg rise
    PASS model_check rxeq_top_shift_slow, .../handoff/...: 1126 arcs, 0 optimistic by more than 2 ps, worst 0.0 ps
    PASS handoff: every view read back, logs in build/handoff_logs

.. list-table:: Worst optimism of the raw models of ``ch_l`` and ``top_l`` (ps); every corrected model 0.0
   :header-rows: 1

   * - model
     - channel
     - top
   * - func SS
     - 84.6 (``cmd_out_addr[4]`` min delay)
     - 113.2 (``scan_out[0]`` min delay)
   * - func FF
     - 42.6 (``cmd_out_addr[4]`` min delay)
     - 60.2 (``scan_out[0]`` min delay)
   * - shift SS
     - 105.3 (``scan_en`` setup)
     - 410.0 (``scan_en`` setup to ``clk_cfg``)
   * - shift FF
     - 58.8 (``scan_en`` setup)
     - 227.1 (``scan_en`` setup to ``clk_cfg``)

These views are of a build that did not pass, so they are not a release.

Not done
========

- Release 1.1 was not declared: the top failed the sign-off command's
  electrical item in the clean rebuild, and the clock-layer check fails at
  both levels. The README's figures remain those of release 1.0.
- The three fixes that came after ``a14a1ac`` (the held trunk wires, commit
  ``1ee22b4``, the locked legalization of the ECO, ``c9e3e9a``, and its
  driver sizing on extracted parasitics) have run on trials only
  (``ch_k2``, ``top_k2``, ``top_l2``, ``top_l3``), not in a clean
  ``make signoff``.
- The driver sizing of the ECO (trial ``top_l3``) clears the pins over
  the limit at the ECO's second extraction, but its final database still
  has two pins at 90.4 and 90.5 ps from the setup step; no trial ran the
  sign-off command on it.
- ``runs/signoff.csv`` was not renewed. ``--record`` ran on the channel
  (14 figures written in a scratch checkout, not carried over), and the
  top's release run was stopped once the top's sign-off had failed.
- The boundary margins of the top were not shrunk.
