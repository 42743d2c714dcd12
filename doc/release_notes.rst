=======================
rxeq release notes
=======================

Release 1.0
===========

Release 1.0 is the first hand-off of ``rxeq_top``, the four-channel lidar
receive equalizer on ASAP7 at 1.0 GHz, with its channel partition
``rxeq_channel``. Its design, constraints and flow are those of commit
``ecc9738``. The figures below come from one clean rebuild, ``make signoff``
from a fresh clone with an empty build folder (runs ``ch_j`` and ``top_j``,
recorded in *Sixth pass*), and the views from ``make handoff`` on that
build. The rebuild was started at commit ``0296adf``, and the fix of the
ECO's setup step (``ecc9738``) reached its clone before that step ran, so
the top's first ECO step ran the older scripts, which differ from
``ecc9738`` only where a cell keeps its place and changes its Vt. The run
was stopped once in its own checks and resumed in the same folder, which
ran no stage again and gave the same verdicts. Later
commits up to the one that declares the release in the README change
documents, run records, the pending list and ``runs/signoff.csv`` only.

The RTL is frozen at commit ``956f2f5``.

Status
======

Release 1.0 is not signed off. The sign-off command gave ``SIGNOFF PASS``
at both levels in the clean rebuild (channel 28 checks passed, top 29), and
our own checks pass except the one that holds the clock trunks to their
layers. The design is signed off only when every own check passes as well.

.. list-table::
   :header-rows: 1

   * - check
     - channel (``ch_j``)
     - top (``top_j``)
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +21.0 ps, +7.4 ps
     - +9.9 ps, +8.6 ps
   * - flat timing of both levels
     -
     - pass: setup +9.9 ps at SS, hold +8.6 ps at FF, port-register skew
       within 20.1 ps
   * - clock slew at every clock-tree pin
     - pass, 50.1 ps at SS
     - pass, 56.1 ps at SS
   * - layout (SLVT share, utilization, channel widths)
     - pass
     - pass
   * - scan shift through every chain
     - pass
     - pass
   * - four-state check after reset
     -
     - pass
   * - clock trunks on their layers
     - fail
     - fail
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed

``signoff run --release`` applies the release bars, under which nothing may
be open, and it passed at both levels on this build. It judges the checks
of the sign-off command only. The clock-layer check is our own, so it is
not among them and stays open.

Contents of the hand-off
========================

``make handoff`` writes ``build/handoff/`` from the routed databases that
``make signoff`` leaves in ``build/``, and reads every view back in the tool
that uses it. For each of ``rxeq_channel`` and ``rxeq_top`` it holds:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout with fillers and tap cells, at the top with the four channels
       merged; the SRAMs are empty cells, because the kit has no layout for
       them
   * - ``LEVEL.lef``
     - abstract with the pins on their layers and obstructions on M1 to M7
       (channel) or M1 to M9 (top)
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model for ``func`` and ``shift`` at SS (0.63 V, 100 C) and
       FF (0.77 V, 0 C)
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - scan-inserted gate-level netlist, without and with supply pins
   * - ``LEVEL.spef``
     - extracted parasitics, one file for both corners, since the kit has
       one set of extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as the flow timed them, with the grade

``manifest.csv`` lists every file with its size, sha256 checksum and the
command and database that made it, and ``integration.rst`` is a copy of
*rxeq integration notes*.

Known limitations
=================

* The timing models carry no derates or uncertainty, because
  ``write_timing_model`` leaves them out. The receiver applies the grade on
  top of them, as *rxeq integration notes* describe.
* The kit's SRAMs have typical timing views only and no layout. Paths
  through an SRAM, the SRAM power, the block power and the IR drops are
  estimates, and DRC and LVS take the SRAMs as their LEF pins.
* The kit has no LVS deck and no antenna rules. LVS is a trace of metal and
  vias to the cells' pins, and antennas are not checked.
* DRC runs on the windows that the sign-off command draws, not the whole die.
* At the top the channels are timed through their timing views, which hold
  nominal delays. The top's flow adds margins at the channel pins for the
  OCV that the views leave out, and flat timing of both netlists judges the
  result.
* The top carries 4,221 hold buffers from its clock-tree stage, most of them
  HB1xp67 on scan paths, so it has about 27,100 cells against the 18,000 of
  the size estimate.

Open items
==========

The one open item stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - clock trunks on their layers
     - channel 26 of 142 trunk nets with pieces off M5 and M6 longer than
       1 um, the worst 2.79 um of M3 (``ch_j``); top 93 of 248 off M6 and
       M7, the worst 39.84 um of M5 on the east output-stage riser
       (``top_j``)
     - The detailed router joins pins a few microns apart on M2 to M4 and
       takes lower layers beside full trunk tracks, although every trunk
       net's route guides are moved to its layers after global routing.
       Three attempts missed it: the clock layer range, the guide rewrite,
       and a reroute restricted to the trunk layers, which could not reach
       the M1 pins.

The pieces off the layers change nothing at the pins, and clock slew and
skew pass with them.

Rebuilding
==========

The tools are those named in the README: Yosys with its built-in
``read_slang``, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, the ASAP7 platform under ``$FLOW_HOME`` and
the ``signoff`` command. From a clean checkout::

    make signoff JOBS=8
    make handoff

``make signoff`` runs every OpenROAD stage at eight threads. Stages repeat
exactly only at a fixed thread count. The wall times of the clean rebuild
were:

.. list-table::
   :header-rows: 1

   * - stage
     - channel (s)
     - top (s)
   * - synthesis
     - 41
     - 30
   * - floorplan and power grid
     - 54
     - 73
   * - placement and scan stitch
     - 107
     - 209
   * - clock tree
     - 185
     - 482
   * - global route
     - 186
     - 445
   * - detailed route
     - 1,701
     - 1,951
   * - ECO
     -
     - 2,701
   * - final, GDS and views
     - 146
     - 90
   * - sign-off command
     - 808
     - 1,640
   * - own checks
     - 789 for both levels
     -

The whole run takes about 3 hours 15 minutes.

A run that stops can be started again in the same checkout and build
folder, and it resumes from the first stage whose inputs changed by
content. ``make handoff`` takes about 11 minutes at two threads.

After release 1.0
=================

Main has moved on since release 1.0 in the ways below, which the next
release will carry. None is in the release 1.0 views or figures above.

* The clock trunk nets are routed first, on guides kept off the power
  straps and with the lower layers closed except at their pins, and a clock
  net whose pins lie closer together than the via stacks' break-even span
  is local (*Clock trunks on layers*). On trial builds from release 1.0's
  placement the clock-layer check still fails at both levels.
* ``make handoff`` checks each timing model against the routed netlist with
  the grade and corrects it, so the models carry the grade and no arc is
  more than 2 ps optimistic at the check's conditions (*Hand-off timing
  models and the grade*). On release 1.0's own models the check fails at
  every level, mode and corner, by up to 113.0 ps at the top, so a receiver
  using them must keep that margin at the block's pins.
* Each ECO step legalizes with the cells that it did not add or resize
  locked, the ECO sizes the drivers of nets over the slew limit on their
  extracted parasitics, and its setup step keeps every wire through its Vt
  swaps and routes nothing (*Seventh pass*, *Eighth pass*).

Two clean ``make signoff`` runs were meant as release 1.1, and neither gave
it:

* Commit ``a14a1ac`` (runs ``ch_l`` and ``top_l``, *Seventh pass*). The
  channel passed the sign-off command (29 checks with the lock). The top
  failed it on electrical, with nine data pins over the 90 ps limit (up to
  101.5 ps), seven on a net that the ECO had routed again on M2 and two on
  a net over the limit since the route.
* Commit ``3b1a84f`` (runs ``ch_m`` and ``top_m``, *Eighth pass*). The top
  passed every item of the command except ``levels``, which needs the
  channel signed off. The channel failed routing and DRC, at 18 spacing
  markers between signal wires and the trunk wires that the full route then
  held as special wires. The hold is out of the flow again.

In both, flat timing, clock slew, layout, scan shift and the four-state
check passed, and the clock-layer check failed at both levels (``ch_l`` 22
of 87, ``top_l`` 48 of 125, ``ch_m`` 8 of 87, ``top_m`` 44 of 127). Release
1.0 therefore remains the hand-off.
