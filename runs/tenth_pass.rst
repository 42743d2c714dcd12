======================================
Tenth pass: release 1.2 from 86639c2
======================================

Release 1.2 comes from one clean ``make signoff`` of commit ``86639c2``
(runs ``ch_s`` and ``top_s``). It ran from a fresh clone with an empty
build folder with ``JOBS=8``, from 03:25 to 06:41 UTC (3 h 17 min), 25
minutes into the session. Nothing was pulled into the clone while it ran
and no signature was edited. Beside it ran the trial ``top_r1`` at 4
threads (until 06:00), one trunk-route trial at 3 threads (``top_r1k``,
17 minutes), the hand-off views of the channel at 3 threads once the
channel was built and those of the top at 4 threads once its GDS was
written, and single-threaded reads of its results (the clock-layer check
on the trunk routes, the layout pictures). So up to 15 threads ran at once,
and the stage times below are longer than on a machine to itself: the
channel build took 3,748 s against 3,290 s in release 1.1 and the top
5,921 s against 4,565 s.

Both levels passed the sign-off command, and every own check passed, the
clock-layer check included: no clock trunk net of either level leaves its
layers. Release 1.2 is declared on this build and is signed off.

Results
=======

``make signoff`` ended with::

    PASS build_channel (3748 s)
    PASS build_top (5921 s)
    PASS signoff_channel (531 s)
    PASS signoff_top (1063 s)
    PASS clock_layers (4 s)
    PASS clock_slew (228 s)
    PASS layout (37 s)
    PASS flat_timing (108 s)
    PASS scan_shift (153 s)
    PASS xcheck (7 s)
    signoff: 10 passed, 0 failed

The sign-off command's verdicts in the clone, where no lock lies beside
the checkout::

    SIGNOFF PASS rxeq_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_n``, ``top_n`` (release 1.1)
     - ``ch_s``, ``top_s`` (release 1.2)
   * - sign-off command, channel
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - sign-off command, top
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - channel setup at SS, hold at FF
     - +21.2 ps, +7.0 ps
     - +22.5 ps, +6.2 ps
   * - top setup at SS, hold at FF
     - +18.6 ps, +5.8 ps
     - +21.4 ps, +8.7 ps
   * - flat setup at SS (func, shift)
     - +18.6 ps, +177.6 ps
     - +21.4 ps, +146.6 ps
   * - flat hold at FF, at SS (both modes)
     - +5.8 ps, +26.6 ps
     - +6.5 ps, +22.0 ps
   * - port-register skew, worst at SS and FF (flat, limit 30 ps)
     - -21.0 ps, +13.4 ps
     - -19.2 ps, +14.6 ps
   * - ``clk_smp`` insertion, mean at SS and FF (flat)
     - 395.4 ps, 247.1 ps
     - 395.7 ps, 247.2 ps
   * - clock latency, skew and port-register skew (top, sign-off)
     - 398.9, 58.2, 38.2 ps
     - 402.2, 62.1, 35.4 ps
   * - clock slew, worst clock-tree pin at SS, channel and top
     - 49.2 ps, 52.4 ps
     - 49.3 ps, 52.1 ps
   * - clock trunks off their layers, channel and top
     - 22 of 87, 48 of 125
     - 0 of 86, 0 of 132
   * - static IR drop, worse rail, channel and top
     - 0.61%, 0.95%
     - 0.61%, 0.95%
   * - power at TT
     - 121.68 mW
     - 121.73 mW
   * - cells, channel and top
     - 25,618, 26,998
     - 25,630, 27,323
   * - SLVT share, channel and top
     - 0.2%, 1.7%
     - 0.2%, 1.7%

The channel's results equal trial ``ch_q1``'s (4 threads) figure for
figure: setup +22.5 ps, hold +6.2 ps, latency 258.4 ps, skew 32.9 ps, port
skew 17.6 ps, our clock-slew check 49.3 ps.

At the top, global routing left setup at +6.8 ps after the hold buffers'
legalization, so its swap of scan flops found none under its 10 ps margin.
The ECO's first step then took setup to -11.6 ps on the extracted
parasitics, and its setup step made 14 scan flops SLVT, which brought it
to +4.8 ps before the Vt swaps of the other cells; it changed no wire::

    [INFO FLW-0063] 14 of 14 scan flops on paths under 20 ps made SLVT: setup -11.6 ps before, 4.8 ps after
    [INFO FLW-0057] 27956 wires put back after the Vt swaps
    [INFO FLW-0055] no cell changed its place or pins: every wire kept, no route

The final database reads +21.4 ps at SS. Without the flops' swap this
step would have started from -11.6 ps, where in ``top_q3`` Vt swaps alone
could not repair -1.3 ps.

The clock-layer check passes on the trunk route, the full route and the
final database at both levels: 86 trunk nets in the channel (56 local nets
under 4.7 um and 220 leaf nets left to any layer) and 132 at the top (116
local, 358 leaf).

The routed layouts are in ``runs/ch_s_route.png`` and
``runs/top_s_route.png``.

.. image:: top_s_route.png

Hand-off and release runs
=========================

The hand-off views were written from the rebuild's build folder, in the
parts of ``make handoff``: ``make handoff-rxeq_channel`` (3 threads, 910 s)
once the channel was built, ``make handoff-rxeq_top`` (4 threads, 3,605 s)
once the top's GDS was written, both with their input check
(``handoff-inputs``) left out because the other level's files were not yet
there, and after ``make signoff``, ``make handoff`` with those two parts
left out, which wrote the manifest and read every view back (173 s)::

    PASS handoff: every view read back, logs in build/handoff_logs

The model check failed every model as written, up to 403.0 ps optimistic
(the top's shift model at SS, ``scan_en`` setup), and passed every fitted
model at its twelve points at both levels, modes and corners: worst 1.4 ps
in the channel (``eq_data[12]`` max delay at SS, ``read_out_data[31]`` min
delay at FF) and 1.3 ps at the top (``pd_data[44]`` min delay). Output
transitions are printed and not judged: up to 2.9 ps off.

Both release runs (``signoff run signoff/LEVEL.toml --release``, 3 threads
for the channel and 5 for the top) ran from a checkout of ``86639c2``
beside the project's lock, on the rebuild's build folder::

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 1,276 s and 1,683 s. Then ``signoff run signoff/LEVEL.toml
--record --only bench,size,placement,routing,power,slack,constrained,exceptions
-j 8`` renewed ``runs/signoff.csv`` from this build at both levels.

Stage times
===========

From ``build/signoff_logs/stage_times.log``, in seconds, with the other
runs named above beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - channel
     - top
   * - synthesis, floorplan, power grid
     - 40, 21, 34
     - 24, 20, 55
   * - placement, clock tree, global route
     - 112, 290, 238
     - 130, 378, 393
   * - trunk route, full route
     - 727, 2,129
     - 779, 2,672
   * - ECO (extraction, repair, extraction, setup)
     -
     - 26, 1,281, 26, 61
   * - final stage, GDS
     - 65, 8
     - 61, 14
   * - channel views (three corners)
     - 30, 27, 24
     -
   * - sign-off command
     - 531
     - 1,063
   * - own checks
     - 537 for both levels
     -

Not done
========

* The stage times are not those of a machine to itself (see above).
* ``make handoff`` ran in its three parts, not as one command, so that the
  views could be written while the sign-off command ran; every part is a
  target of the committed ``flow/handoff.mk`` and none rebuilds a level.
