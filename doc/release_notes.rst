=======================
rxeq release notes
=======================

Release 1.4
===========

Release 1.4 is the fifth hand-off of ``rxeq_top`` and ``rxeq_channel``.
It was signed off with the checks of its commit, but the clock trunk check
as it now stands fails it (see Known limitations). Its RTL is that of release 1.3. Its flow differs in
the trunk route alone: every clock trunk net with a piece of 0.8 um or more
below its trunk layers is routed again in a session of its own, alone,
with the other trunk wires held and only its own pins' windows open
(*Twelfth pass*). Every figure below comes from one clean rebuild of commit
``20d088c``, ``make signoff JOBS=12`` from a fresh clone with an empty
build folder (runs ``ch_w`` and ``top_x``), and the views from ``make
handoff`` on that build. Nothing was pulled into the clone while it ran and
no signature was edited. Later commits change documents, run records and
pictures only.

Nothing changes at the pins. The channel's layout is the same as release
1.3's to the byte. At the top two clock trunk nets are wired differently
(``clknet_leaf_2_clk_cfg`` and ``clknet_0_u_decoder.gather_word[7].gated_clk``),
with the changes that the detailed route and the ECO then made.

Status
------

The sign-off command gave ``SIGNOFF PASS`` at both levels in the clean
rebuild and in the release runs (``signoff run --release``), with the
locked limits compared (29 checks for the channel, 30 for the top), and
every own check of commit ``20d088c`` passed. The clock trunk check as it
now stands fails at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_w``
     - ``top_x``
   * - setup at SS
     - +22.5 ps
     - +22.0 ps (flat +22.0 ps)
   * - hold at FF
     - +6.2 ps
     - +6.6 ps (flat +6.5 ps)
   * - cells routed
     - 25,630
     - 27,875
   * - clock slew at SS
     - 49.3 ps
     - 56.6 ps
   * - clock trunk nets off their layers (check of ``20d088c``)
     - 0 of 86
     - 0 of 136
   * - clock trunk nets away from their own pins (check as it now stands)
     - 6 of 86
     - 26 of 136
   * - longest trunk piece below the trunk layers
     - 0.53 um
     - 0.72 um
   * - static IR drop (VDD)
     - 0.61%
     - 0.95%

Known limitations
-----------------

* Trunk nets leave their trunk layers away from their own pins, in pieces
  under 1 um: 6 of 86 in the channel and 26 of 136 at the top (rebuilds
  ``ch_w_r2`` and ``top_x_r2``). The clock trunk check, which tests the
  Clock plan's rule as written, fails them, so the release is not signed
  off under it. The flow now moves such pieces onto the trunk layers; its
  clean rebuild (``7e81a03``) passes the check at both levels but fails
  the sign-off command on one top net, and no later release has been
  made. The items stand in ``signoff/pending`` (*Fourteenth pass*).
* The timing models pass at their twelve check points (worst 1.4 ps at both
  levels), but their output transitions are printed and not judged (up to
  2.9 ps off), an item in ``signoff/pending``.
* The limitations of release 1.2 on the SRAM views, LVS, antennas, DRC
  windows, the double grade on channel arcs and the hold buffers still
  apply.

Rebuilding
----------

``make signoff JOBS=12``, then ``make handoff``. The clean rebuild took
from 02:33 to 04:14 UTC: channel build 1,617 s, top build 2,937 s,
sign-off command 292 s and 682 s, own checks 415 s.

Release 1.3
===========

Release 1.3 is the fourth hand-off of ``rxeq_top`` and ``rxeq_channel``. It
repairs five faults of the configuration link and its decoder, found by
tests after release 1.2, in three commits that change ``rtl/`` after the
freeze at ``956f2f5``: ``03ca7f2``, ``deabb58`` and ``42da8a9``
(*Eleventh pass*). Only top modules changed. The channel's layout is run
``ch_u``, built from a fresh clone with an empty build folder, and the top
was laid out on it as run ``top_v``, with the flow as of ``4ee2197``. That
build was resumed in the same folder after the RTL and flow commits, as
``make`` allows by content signatures, and is not a single clean rebuild.

Changes seen at the pins:

* ``rst_cfg_n`` must last at least 64 ``clk_smp`` and 32 ``clk_cfg``
  cycles, whichever is longer (release 1.2: 32 and 16). ``cfg_ready`` rises
  at the third ``clk_cfg`` edge after a reset of that length.
* A packet is carried out whole or not at all across ``rst_cfg_n``.
* A ``WRITE`` that reaches ``LMS_CTRL`` while a pass runs waits whole, with
  the packets behind it, until the pass ends.
* A ``READ`` that ends in another channel is dropped and sets
  ``packet_error``.
* ``STATUS`` bit 3 also reads the done pulse, so a poll sees busy or done in
  every cycle of a pass's end.

Status
------

The sign-off command gave ``SIGNOFF PASS`` at both levels in the release
runs (``signoff run --release``, the locked limits compared; 29 checks for
the channel, 30 for the top). The own checks pass but one: the clock trunk
check fails at the top on ``clknet_leaf_2_clk_cfg``, one of 136 trunk nets,
which leaves M6-M7 in a piece of 1.02 um on M5 where 1 um is allowed. The
cause lies in the trunk route's pin windows, and the mend needs both
levels laid out again (*Eleventh pass*, section "Clock trunk pieces off
their layers"). It is open.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ch_u``
     - ``top_v``
   * - setup at SS
     - +22.5 ps
     - +23.1 ps
   * - hold at FF
     - +6.2 ps
     - +6.7 ps (flat +6.5 ps)
   * - cells routed
     - 25,630
     - 27,875
   * - clock slew at SS
     - 49.3 ps
     - 56.6 ps
   * - static IR drop (VDD)
     - 0.61%
     - 0.95%
   * - hand-off models, worst at twelve points
     - 1.4 ps
     - 1.4 ps

Open items: the trunk piece above, and the hand-off models' output
transitions, which are printed and not judged (up to 2.9 ps off).

Release 1.2
===========

Release 1.2 is the third hand-off of ``rxeq_top``, the four-channel lidar
receive equalizer on ASAP7 at 1.0 GHz, with its channel partition
``rxeq_channel``, and the first that is signed off. Its design, constraints
and flow are those of commit ``86639c2``. Every figure below comes from one
clean rebuild of that commit, ``make signoff JOBS=8`` from a fresh clone
with an empty build folder (runs ``ch_s`` and ``top_s``, recorded in
*Tenth pass*), and the views from ``make handoff`` on that build. Nothing
was pulled into the clone while it ran, no signature was edited, and the
run was not stopped. Later commits up to the one that declares the release
in the README change documents, run records, pictures and
``runs/signoff.csv`` only.

The RTL is frozen at commit ``956f2f5``, as in releases 1.0 and 1.1.

Status
------

Release 1.2 is signed off: the sign-off command gave ``SIGNOFF PASS`` at
both levels, in the clean rebuild and in the release runs, and every own
check passes.

.. list-table::
   :header-rows: 1

   * - check
     - channel (``ch_s``)
     - top (``top_s``)
   * - sign-off command
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, hold at FF
     - +22.5 ps, +6.2 ps
     - +21.4 ps, +8.7 ps
   * - flat timing of both levels
     -
     - pass: setup +21.4 ps at SS, hold +6.5 ps at FF and +22.0 ps at
       SS, port-register skew within 19.2 ps
   * - clock slew at every clock-tree pin
     - pass, 49.3 ps at SS
     - pass, 52.1 ps at SS
   * - clock trunks on their layers
     - pass, 0 of 86 trunk nets off M5-M6
     - pass, 0 of 132 trunk nets off M6-M7
   * - layout (SLVT share, utilization, channel widths)
     - pass
     - pass
   * - scan shift through every chain
     - pass
     - pass
   * - four-state check after reset
     -
     - pass
   * - timing model check of ``make handoff``, twelve points each
     - pass at SS and FF in both modes, worst 1.4 ps (as written, up to
       140.6 ps optimistic)
     - pass at SS and FF in both modes, worst 1.3 ps (as written, up to
       403.0 ps optimistic)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

Changes since release 1.1
-------------------------

* The clock tree stage spreads the trunk cells so that the trunk route's
  pin windows of two cells never meet, and a long pin's window covers only
  its far end. Cells joined by a local clock net, and a clock gate with the
  buffer that it alone drives, move together. At the top the buffers that
  the clock plan places keep their place.
* The full route keeps every trunk wire of the trunk route, which is
  encoded with the wire type FIXED before it. ``clk_cfg`` enters the top
  on M6 at the same place on the east edge.
* In global routing a clock gate over 50 ps becomes an ``ICGx2``, a split
  copy of a buffer that a clock gate drives stays beside it, the spread
  moves cells 10 um at most, and setup is repaired in up to three more
  rounds when the legalization of the hold buffers loses it. The top's
  placement repair keeps 20 ps of setup.
* Scan flops, which the flow keeps out of ``repair_timing``, get their
  SLVT twins (same outline and pins) where a path is still short of setup
  after the global-route repair and in the ECO's setup step. In this build
  the ECO's step made 14 scan flops SLVT, and setup went from -11.6 to
  +4.8 ps before the other cells' Vt swaps; the configuration link's read
  pointer had ended every earlier top trial within 10 ps of zero.
* The ECO's setup step makes no pin swaps, and a pin that changed nets has
  the wires of its old and new nets routed again.
* The hand-off models are fitted over the receiver range (clock pin 0 to
  60 ps, data pin 0 to 90 ps, 2 to 40 fF) and checked at twelve points
  that the fit did not use (*Hand-off timing models and the grade*,
  section "Across the receiver range"). ``make handoff`` takes about three
  times as long as in release 1.1.

The hand-off holds the files listed under release 1.1 below.

Known limitations
-----------------

* The timing models pass at the twelve check points, but their output
  transitions are printed and not judged: up to 2.9 ps off at 40 fF. This
  is the item in ``signoff/pending``. The clock-tree arcs are not graded.
* The top's SDC derates every cell, the channel instances included. Timing
  the top's netlist with the channel's graded models and that SDC counts
  the grade twice on the channel arcs; set the channel instances' cell
  derates to 1.0 (*rxeq integration notes*, section "Timing models").
* The kit's SRAMs have typical timing views only and no layout. Paths
  through an SRAM, the SRAM power, the block power and the IR drops are
  estimates, and DRC and LVS take the SRAMs as their LEF pins.
* The kit has no LVS deck and no antenna rules. LVS is a trace of metal and
  vias to the cells' pins, and antennas are not checked.
* DRC runs on the windows that the sign-off command draws, not the whole die.
* The top carries 4,519 hold buffers (HB1xp67), so it has 27,323 cells
  against the 18,000 of the size estimate.
* The pin windows of the trunk route and its row-wise keep-out still allow
  a piece off the trunk layers longer than 1 um: trials ``top_q3`` and
  ``top_r1``, built on another tree, left one 1.02 um piece of M5 at a
  request slot's buffer. A rebuild whose tree puts a trunk pin so can fail
  the clock-layer check (*Clock trunks on layers*, section "Scan flops on
  the read pointer").

Rebuilding
----------

As for release 1.1 below: ``make signoff JOBS=8``, then ``make handoff
HANDOFF_THREADS=6``. The clean rebuild took 3 hours 17 minutes, from 03:25
to 06:41 UTC, with other runs beside it (up to 15 threads at once), so its
stage times (*Tenth pass*) are longer than on a machine to itself: channel
build 3,748 s, top build 5,921 s, sign-off command 531 s and 1,063 s, own
checks 537 s. ``make handoff`` ran in its parts while the build and the
sign-off command ran: 910 s for the channel at 3 threads, 3,605 s for the
top at 4 threads, and 173 s for the manifest and the read-back.

Release 1.1
===========

Release 1.1 is the second hand-off of ``rxeq_top``, the four-channel lidar
receive equalizer on ASAP7 at 1.0 GHz, with its channel partition
``rxeq_channel``. Its design, constraints and flow are those of commit
``4a8e355``. Every figure below comes from one clean rebuild of that
commit, ``make signoff JOBS=8`` from a fresh clone with an empty build
folder (runs ``ch_n`` and ``top_n``, recorded in *Ninth pass*), and the
views from ``make handoff`` on that build. Nothing was pulled into the
clone while it ran, no signature was edited, and the run was not stopped.
Later commits up to the one that declares the release in the README change
documents, run records, pictures and ``runs/signoff.csv`` only.

The RTL is frozen at commit ``956f2f5``, as in release 1.0.

Status
------

Release 1.1 is not signed off. The sign-off command gave ``SIGNOFF PASS``
at both levels in the clean rebuild, and our own checks pass except the one
that holds the clock trunks to their layers. The design is signed off only
when every own check passes as well.

.. list-table::
   :header-rows: 1

   * - check
     - channel (``ch_n``)
     - top (``top_n``)
   * - sign-off command
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, hold at FF
     - +21.2 ps, +7.0 ps
     - +18.6 ps, +5.8 ps
   * - flat timing of both levels
     -
     - pass: setup +18.6 ps at SS, hold +5.8 ps at FF and +26.6 ps at
       SS, port-register skew within 21.0 ps
   * - clock slew at every clock-tree pin
     - pass, 49.2 ps at SS
     - pass, 52.4 ps at SS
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
     - fail, 22 of 87 trunk nets
     - fail, 48 of 125 trunk nets
   * - timing model check of ``make handoff``
     - pass at SS and FF in both modes (as written, up to 105.3 ps
       optimistic)
     - pass at SS and FF in both modes (as written, up to 406.4 ps
       optimistic)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

``signoff run --release`` applies the release bars, under which nothing may
be open. It judges the checks of the sign-off command only. The clock-layer
check is our own, so it is not among them and stays open.

Changes since release 1.0
-------------------------

* The clock trunk nets are routed before the signal nets, on guides kept
  off the power straps and with the lower layers closed except at their
  pins. A clock net whose pins lie closer together than the via stacks'
  break-even span (4.7 um in the channel, 4.3 um at the top) counts as
  local (*Clock trunks on layers*). At the top the east output-stage riser
  now runs on M6-M7, and the trunk nets off their layers fell from 60 of
  130 (release 1.0's layout, by today's definition) to 48 of 125.
  In the channel they rose from 14 to 22 of 87. The trunk route leaves 8 of
  87 there, and the full route then moves trunk wires while it repairs the
  signal nets beside them.
* The Liberty models of ``make handoff`` carry the grade. Each model is
  timed arc by arc against the routed netlist and SPEF with the grade,
  corrected by the difference, and checked again: no arc may be more than
  2 ps optimistic (*Hand-off timing models and the grade*). Release 1.0's
  models are up to 113.0 ps optimistic against the graded netlist.
* Flat timing judges hold at SS as well as at FF.
* The top's ECO legalizes with the cells that it did not add or resize
  locked, sizes the drivers of nets over the slew limit on their extracted
  parasitics, and keeps every wire through the Vt swaps of its setup step,
  which therefore routes nothing (*Seventh pass*, *Eighth pass*).

Contents of the hand-off
------------------------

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
       FF (0.77 V, 0 C), with the grade, checked arc by arc against the
       routed netlist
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
-----------------

* The timing models are exact at ideal input transitions and a 10 fF
  output load, where the check measures them. At 40 fF a max delay can be
  up to 3.9 ps optimistic, and at a 30 ps input transition a setup or hold
  arc up to 4.8 ps and a max delay up to 9.9 ps (measured on release 1.0's
  build, *Hand-off timing models and the grade*). Setup and hold arcs are
  single values, and the clock-tree arcs are not graded.
* The top's SDC derates every cell, the channel instances included. Timing
  the top's netlist with the channel's graded models and that SDC counts
  the grade twice on the channel arcs (-15.3 ps setup at SS and -3.8 ps
  hold at FF in ``func``); with the channel instances' cell derates set to
  1.0 the same session gives sign-off's +18.6 ps and +5.8 ps (*rxeq
  integration notes*, section "Timing models").
* The kit's SRAMs have typical timing views only and no layout. Paths
  through an SRAM, the SRAM power, the block power and the IR drops are
  estimates, and DRC and LVS take the SRAMs as their LEF pins.
* The kit has no LVS deck and no antenna rules. LVS is a trace of metal and
  vias to the cells' pins, and antennas are not checked.
* DRC runs on the windows that the sign-off command draws, not the whole die.
* At the top the flow times the channels through the channel's own views,
  which hold nominal delays, with margins at the channel pins for the
  missing grade. Flat timing of both netlists judges the result.
* The top carries 4,210 hold buffers (HB1xp67, 4,058 of them from its
  clock-tree stage), so it has 26,998 cells against the 18,000 of the size
  estimate.

Open items
----------

The one open item stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - clock trunks on their layers
     - channel 22 of 87 trunk nets with pieces off M5 and M6 longer than
       1 um, the worst 2.26 um of M4 (``ch_n``); top 48 of 125 off M6 and M7, the worst 6.01 um of M2 on ``clk_cfg``
       between its port and the core
       (``top_n``)
     - In the channel 8 nets already miss after the trunk route, mostly
       through the pin windows of neighbouring trunk cells of other nets,
       and the full route moves 14 more off their layers while it repairs
       the signal nets beside them. At the top 35 run through other nets'
       pin windows, 2 between their own pins and 11 outside every window,
       ``clk_cfg`` among them outside the core. The attempts that missed
       are listed in ``signoff/pending`` and *Clock trunks on layers*.

The pieces off the layers change nothing at the pins, and clock slew, skew
and timing pass with them.

Rebuilding
----------

The tools are those named in the README: Yosys with its built-in
``read_slang``, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, the ASAP7 platform under ``$FLOW_HOME``
and the ``signoff`` command. From a clean checkout::

    make signoff JOBS=8
    make handoff HANDOFF_THREADS=6

``make signoff`` runs every OpenROAD stage at eight threads. Stages repeat
exactly only at a fixed thread count: the channel of this release is the
same, file by file, as that of run ``ch_l``. The wall times of the clean
rebuild, on a machine that carried little else, were:

.. list-table::
   :header-rows: 1

   * - stage
     - channel (s)
     - top (s)
   * - synthesis
     - 47
     - 26
   * - floorplan and power grid
     - 50
     - 71
   * - placement and scan stitch
     - 111
     - 172
   * - clock tree
     - 192
     - 381
   * - global route
     - 174
     - 401
   * - trunk route, full route
     - 507, 2,072
     - 622, 1,708
   * - ECO
     -
     - 1,101
   * - final, GDS and views
     - 136
     - 81
   * - sign-off command
     - 573
     - 1,152
   * - own checks
     - 643 for both levels
     -

The whole run took 2 hours 50 minutes, from 00:17 to 03:07 UTC.

A run that stops can be started again in the same checkout and build
folder, and it resumes from the first stage whose inputs changed by
content. ``make handoff`` took 1,532 s at six threads, beside the two
release runs of the sign-off command. The hand-off folder's copy of the
integration notes and its manifest were written again once the notes held
release 1.1's figures, and every view was read back again.

Release 1.0
===========

Release 1.0 (commit ``ecc9738``, runs ``ch_j`` and ``top_j``, *Sixth
pass*) was the first hand-off. The sign-off command passed at both levels
(28 and 29 checks), and our own checks passed except the clock-layer check
(channel 26 of 142 trunk nets, top 93 of 248, by the definition of that
time, with 39.84 um of M5 on the east output-stage riser). Its timing
models carry no grade and are up to 113.0 ps optimistic, so they should be
replaced by release 1.1's.

Two clean ``make signoff`` runs were meant as release 1.1 before this one,
and neither gave it:

* Commit ``a14a1ac`` (runs ``ch_l`` and ``top_l``, *Seventh pass*). The
  channel passed the sign-off command. The top failed it on electrical,
  with nine data pins over the 90 ps limit (up to 101.5 ps), seven on a net
  that the ECO had routed again on M2.
* Commit ``3b1a84f`` (runs ``ch_m`` and ``top_m``, *Eighth pass*). The
  channel failed routing and DRC, at 18 spacing markers between signal
  wires and the trunk wires that the full route then held as special
  wires. The top passed every item except ``levels``, which needs the
  channel signed off.
