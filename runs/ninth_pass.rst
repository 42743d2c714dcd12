=====================================
Ninth pass: release 1.1 from 4a8e355
=====================================

Release 1.1 comes from one clean ``make signoff`` of commit ``4a8e355``
(runs ``ch_n`` and ``top_n``). It ran from a fresh clone with an empty
build folder at the start of a session with ``JOBS=8``, from 00:17 to
03:07 UTC (2 h 50 min). Nothing was pulled into the clone while it ran and no
signature was edited. Beside it ran only single-threaded reads of its
results (the cause script, the clock-layer check on the channel's trunk
route, the layout pictures), so the stage times below are those of a
machine nearly to itself.

Both levels passed the sign-off command, and our own checks passed except
the clock-layer check. Release 1.1 is declared on this build, not signed
off, with the clock-layer item in ``signoff/pending``.

Repeatability
=============

The flow on ``4a8e355`` was expected to repeat ``ch_l`` and, at the top,
the ECO trial ``top_l4`` (*Eighth pass*). It did. The channel's
``grt.odb``, ``route_trunks.odb``, ``route.odb``, ``final.odb``,
``final.v`` and its three timing views are the same files as ``ch_l``'s.
At the top the logs of placement, clock tree, global route, trunk route and
full route agree with ``top_l``'s line by line except for run times and
memory, although the database files are not the same bytes. The ECO then
did what it did in ``top_l4``: its first step sized two drivers on the
extracted parasitics (``place8259`` to ``BUFx24``, ``place8174`` to
``BUFx16f``), inserted one slew buffer and 19 hold buffers and moved 28
cells, and its setup step swapped the Vt of 32 cells, put all 27,630 wires
back and routed nothing::

    [INFO FLW-0057] 27630 wires put back after the Vt swaps
    [INFO FLW-0055] no cell changed its place or pins: every wire kept, no route

Results
=======

``make signoff`` ended with::

    PASS build_channel (3290 s)
    PASS build_top (4565 s)
    PASS signoff_channel (573 s)
    PASS signoff_top (1152 s)
    FAIL clock_layers (5 s)
    PASS clock_slew (261 s)
    PASS layout (47 s)
    PASS flat_timing (139 s)
    PASS scan_shift (184 s)
    PASS xcheck (7 s)
    signoff: 9 passed, 1 failed

The sign-off command's verdicts in the clone, where no lock lies beside
the checkout::

    SIGNOFF PASS rxeq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_j``, ``top_j`` (release 1.0)
     - ``ch_n``, ``top_n`` (release 1.1)
   * - sign-off command, channel
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - sign-off command, top
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - channel setup at SS, hold at FF
     - +21.0 ps, +7.4 ps
     - +21.2 ps, +7.0 ps
   * - top setup at SS, hold at FF
     - +9.9 ps, +8.6 ps
     - +18.6 ps, +5.8 ps
   * - flat setup at SS (func, shift)
     - +9.9 ps, +161.6 ps
     - +18.6 ps, +177.6 ps
   * - flat hold at FF, at SS (both modes)
     - +8.6 ps, +27.1 ps
     - +5.8 ps, +26.6 ps
   * - port-register skew, worst at SS and FF (limit 30 ps)
     - -20.1 ps, +14.1 ps
     - -21.0 ps, +13.4 ps
   * - ``clk_smp`` insertion, mean at SS and FF (flat)
     - 394.6 ps, 246.4 ps
     - 395.4 ps, 247.1 ps
   * - channel insertion delay at SS, TT, FF (views)
     - 230.7, 174.8, 143.9 ps
     - 232.0, 176.1, 145.2 ps
   * - clock slew, worst clock-tree pin at SS, channel and top
     - 50.1 ps, 56.1 ps
     - 49.2 ps, 52.4 ps
   * - clock trunks off their layers, channel and top
     - 14 of 87, 60 of 130 (release 1.0's flow, today's definition)
     - 22 of 87 (2.26 um of M4), 48 of 125 (6.01 um of M2 on ``clk_cfg``)
   * - static IR drop, worse rail, channel and top
     - 0.61%, 0.95%
     - 0.61%, 0.95%
   * - power at TT
     - 121.77 mW
     - 121.68 mW
   * - cells, channel and top
     - 25,618, 27,091
     - 25,618, 26,998
   * - SLVT share, channel and top
     - 0.2%, 1.6%
     - 0.2%, 1.7%

The clock-layer check failed at both levels with the figures of ``ch_l``
and ``top_l``. In the channel 8 of the 22 nets already missed after the
trunk route, and the full route moved the other 14 off M5-M6. By
``scripts/trunk_miss_causes.tcl`` on the final databases, 9 of the
channel's 22 run through other trunk nets' pin windows and 13 lie outside
every window. At the top 35 of the 48 run through other nets' windows,
mostly the configuration link's slot gates in the north band, 2 between a
net's own pins, and 11 outside every window (``clk_cfg`` 3.94 um beyond the
windows outside the core, the rest moved by the full route). The record of
the trunk work is *Clock trunks on layers*.

The routed layouts are in ``runs/ch_n_route.png`` (the same picture as
``ch_l``'s) and ``runs/top_n_route.png``.

.. image:: top_n_route.png

Hand-off and release runs
=========================

The post-run steps ran on the rebuild's build folder, from a checkout of
``4a8e355`` beside the project's lock, so that the lock item could run.
``make handoff HANDOFF_THREADS=6`` and both release runs (``signoff run
signoff/LEVEL.toml --release``, 3 threads for the channel and 5 for the
top) ran side by side::

    PASS handoff: every view read back, logs in build/handoff_logs
    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 1,532 s, 1,472 s and 1,837 s. The model check failed every model
as written and passed every corrected model, at both levels, modes and
corners (the table is in *Hand-off timing models and the grade*). Then
``signoff run signoff/LEVEL.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 8``
renewed ``runs/signoff.csv`` from this build at both levels (8 checks passed at each, 193 s and 266 s).
The hand-off folder's copy of the integration notes and its manifest were
then written again from commit ``990c7ee``, which holds the release 1.1
notes, by the two commands of ``make handoff-manifest``, and ``make
handoff-check`` read every view back again (PASS).

The read-back times the top's netlist with the channel's corrected models
and the top's SDC, and reports -15.3 ps of setup at SS (``scan_out[1]``)
and -3.8 ps of hold at FF in ``func``. The SDC derates every cell, the
channel instances included, so the channel arcs carry the grade twice
there. A probe session that set the four channel instances' cell derates to
1.0 after reading the same views gave +18.6 ps and +5.8 ps, the figures of
sign-off and flat timing. This agreement is also a check of the corrected
channel models on every top path through them. The integration notes tell
the receiver to do the same.

Stage times
===========

From ``build/signoff_logs/stage_times.log``, in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - channel
     - top
   * - synthesis, floorplan, power grid
     - 47, 19, 31
     - 26, 20, 51
   * - placement, clock tree, global route
     - 111, 192, 174
     - 172, 381, 401
   * - trunk route, full route
     - 507, 2,072
     - 622, 1,708
   * - ECO (extraction, repair, extraction, setup)
     -
     - 26, 991, 30, 54
   * - final stage, GDS
     - 54, 8
     - 66, 15
   * - channel views (three corners)
     - 25, 26, 23
     -
   * - sign-off command
     - 573
     - 1,152
   * - own checks
     - 643 for both levels
     -

Not done
========

* The clock-layer item stays open, with the figures of ``ch_l`` and
  ``top_l``. No new attempt ran in this pass.
* The top's database files are not the same bytes as ``top_l``'s, although
  their logs agree, so the top's repeat rests on the logs and the figures.
* The probe of the doubled grade ran once at each corner in ``func`` only,
  from a session script that is not part of the flow.
