=========================================
Second pass: both levels routed, sign-off
=========================================

Both levels went through every stage of ``make`` on the frozen RTL (commit
``956f2f5``), the channel first, then its views, then the top. The channel
was rebuilt three times in this pass and the top's global route failed twice
before it routed. Each build ran at a fixed thread count (channel 4, top 8).

Channel
=======

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - register file clock lead at FF (ps)
     - result
   * - ``ch_a``
     - the current RTL through the previous flow
     - +6.3
     - +4.9
     - 27.2, 25.2
     - leads short of 30 ps; sign-off failed ``structure``, ``slack``, ``ir``
   * - ``ch_b``
     - RAM clock buffers fed from tree nets 70 to 120 ps ahead (was 55 to 100)
     - +21.6
     - +5.6
     - 41.0, 80.9
     - views for the top's first two global-route attempts
   * - ``ch_c``
     - register-file M5 straps every 1.08 um, M7 pins every 5.4 um, tie
       cells removed from the stitched ``scan_out`` ports, resets
       asynchronous in ``shift``
     - +19.6
     - +6.3
     - 40.9, 80.0
     - sign-off: only ``ir`` fails

``ch_c`` is the channel that the top uses: 25,616 cells (23,160
synthesized), 3,440 um\ :sup:`2` of cells, 54.6% utilization, 0.2% SLVT,
0 overflow at global route, 0 violations after detailed routing (54 min on 4
threads), GDS written.

The sign-off run on ``ch_a`` (21 minutes) failed three checks::

    FAIL  structure    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
    FAIL  slack        fail hold/shift/SS: -0.059408 ns (at least 0), rst_smp_n to u_reset_sync.stage1_reg/D
    FAIL  ir           fail drop/VSS: 2.6599 % (at most 1), 18.6 mV at u_refavg.u_bank0.u_macro (72.068, 77.136)

* The scan stitch moved each ``scan_out`` port onto its chain's last net
  but left the RTL's tie cell on a net that still carried the port's name,
  so the written netlist drove the port twice. The stitch now deletes the
  tie cell and its net.
* In ``shift`` the reset pin was timed as a synchronous input with a minimum
  delay of 0, and missed hold at the synchronizer's first stage. While
  shifting, every scan flop takes SI, so the reset reaches no flop. It now
  keeps the mission mode's bound as an asynchronous input in both modes, and
  the sign-off configuration names the crossing for ``shift`` as well.
* Each register file draws 2 mW through eight M4 pin rows per supply, which
  only one or two core M5 straps crossed. The register files now get their
  own M5 straps every 1.08 um, and the M7 pins run every 5.4 um (was 10.8).

The sign-off run on ``ch_c`` (``signoff run signoff/rxeq_channel.toml -j 4
--record``, 19 minutes) passes 27 checks and fails one::

    FAIL  ir           fail drop/VSS: 1.0046 % (at most 1), 7.03 mV at u_refavg.u_bank1.u_macro_clock_buffer (64.962, 58.86)
                       fail drop/VDD: 1.0077 % (at most 1), 7.05 mV at u_refavg.u_bank0.u_macro_clock_buffer (64.962, 88.83)
    SIGNOFF FAIL rxeq_channel (not signed off): 27 passed; failed: ir

The worst points are the register files' clock buffers, which sit in a
7.4 um gap between the last core M5 straps (60.97 um) and the register
file's own straps (68.38 um), where the 2 um halo removed one core strap. A
smaller halo or a core strap kept beside the halo is the next change; it
needs another channel build and top build, which did not fit this pass. The
miss stands in ``signoff/pending``.

Own checks on ``ch_c``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (``scripts/check_layout.tcl``)
     - PASS: SLVT 0.2% (56 of 25,616), utilization 54.1% (band 49% to 55%)
   * - scan shift (``scripts/scan_shift.sh``)
     - PASS: 2 chains of 1,014 flops, 52 s
   * - clock slew (``scripts/check_clock_slew.tcl``)
     - FAIL: 4 of 2,869 pins over 60 ps, worst 65.3 ps at SS and 62.6 ps at
       FF, at the inputs of four level-4 buffers of the
       ``u_coef.u_active_digits`` gate, where one BUFx24 drives sixteen
       BUFx16f over 30 um. The register-file clock pins, 115 ps in the first
       route, are now under the limit.
   * - clock trunk layers (``scripts/check_clock_layers.tcl``)
     - FAIL: 23 of 140 trunk nets have pieces off M5-M6 longer than 1 um,
       worst 12.0 um of M4 on ``clknet_1_0__leaf_clk_smp``

Top
===

The top now feeds the channels' clock pins from a trunk of its own and
balances it against the channels' measured insertion (232.6 ps at SS in
``ch_c``'s views)::

    [INFO FLW-0023] Mean clock arrival at SS: top registers 330.2 ps, channel registers 392.1 ps
    [INFO FLW-0023] Mean clock arrival at SS: top registers 331.7 ps, channel registers 362.0 ps
    [INFO FLW-0023] Mean clock arrival at SS: top registers 356.4 ps, channel registers 361.9 ps

The first line is before legalization. Two delay stages ahead of the
register tree brought the means within 6 ps, against 143 ps apart in the
first route, where the tree builder balanced the channels as macros.

Global route failed three times before it passed:

.. list-table::
   :header-rows: 1

   * - attempt
     - cause read from the congestion report
     - fix
   * - 1
     - A net of scan chain 6 ran from a flop in the north of the center to
       ``channel3/scan_in[0]`` on the south edge, over ``channel2``, where
       the top has no horizontal track: 20 wire buffers, overflow in every
       gcell it crossed. The top's chains took their flops in latitude
       bands, so a chain could end anywhere.
     - Chains take the top's ``clk_smp`` flops in eight columns from west to
       east, north to south, and end in their channel, whose ``scan_out``
       drives the port.
   * - 2
     - One LMS clock-gate net counted 200 times over a gcell of capacity 22
       at the south edge while its double-spacing rule was in force. The
       router dropped such rules one net a round (40 rounds) without
       clearing the overflow.
     - The top's clock nets lose the tree's non-default rule before global
       route. 0 overflow, -6.0 ps setup, +4.0 ps hold at FF (on the previous
       channel views).
   * - 3
     - With ``ch_c``'s views (M7 pins every 5.4 um), 242 overflows on M6 and
       M7 in the north band above ``channel2``, where the configuration
       link's storage lies.
     - Layer adjustment 0.10 at the top (0.25 in the channel), 30 congestion
       iterations: 0 overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - cell area (um2)
   * - place
     - +15.7 / 0
     -
     - 21,289
     - 2,989
   * - clock tree
     - -7.0 / -7.0
     - -1.7
     - 23,901
     - 3,410
   * - global route
     - -0.7 / -0.7
     - +4.0
     - 24,145
     - 3,435

The routed top (run ``top_route``, 0 violations after detailed routing in
33 minutes on 8 threads) read -14.0 ps of setup and -16.2 ps of hold in the
final report, but the clock-tree stage had named the channel trunk's nets
after their buffers, so the written netlist and SPEF could not tell them
apart. The sign-off run found it::

    ERROR rtl   yosys: Cannot add cell `\channel_clock_east' because a signal with the same name was already created
    FAIL  parasitics  5 of 24775 loaded nets have no or partial parasitics: channel_clock_root, channel_clock_west, ...

With those nets annotated, the same layout reads -4.5 ps of setup and
+2.4 ps of hold, 136 slew misses (the ``scan_out`` ports, which the
channels' pins drove with no buffer, and ``scan_en``), and crossings that
the configuration had never listed.

ECO
---

``flow/eco_extract.tcl`` renames each net that shares an instance's name and
extracts the routed top in a session of its own. ``flow/eco.tcl`` then gives
each unbuffered output port a buffer, repairs slew with the test controls
free, repairs setup and hold, and routes the changed nets. Three variants
were routed:

.. list-table::
   :header-rows: 1

   * - run
     - repair parasitics
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - slew misses at SS
   * - ``top_eco_a``
     - extracted in the same session
     - stopped: 420,654 violations in the first routing pass; extraction
       had dropped the router's patches
     -
     -
   * - ``top_eco_b``
     - extracted ones only; new nets fell back on wire-load models
       (EST-0027), 55 buffers
     - -69.5 / -616.4
     - +2.9
     - 46
   * - ``top_eco`` (committed)
     - placement estimates for every net, 21 buffers
     - -28.2 / -119.5
     - +2.6
     - 53

Sign-off
--------

``signoff run signoff/rxeq_top.toml -j 8 --record`` on ``top_eco``, after the
configuration listed the link's crossings (Gray pointers and clear levels as
synchronizers, FIFO words as qualified by them) and ``rst_smp_n`` into the
channels::

    FAIL  electrical   slew/func/SS: 53 pins over; worst scan_out[8] 0.1581 ns (at most 0.09), clkbuf_0_clk_cfg/A 0.1252 ns
    FAIL  slack        setup/func/SS: -0.028246 ns, u_cfg_link.u_smp_side.read_position[2]_reg/QN to u_cfg_link.u_smp_side.read_committed[4]_reg/D; 10 of 7120 endpoints miss
    FAIL  clocks       slew/func/TT: 99.356 ps (at most 60), u_cfg_link.u_cfg_side.words_left[3]_reg/CLK; 5 of 3177 pins over
    FAIL  equiv        macros: 8 of 834 macro inputs differ from the synthesised netlist: channel3/scan_in[0], ...

The run ended ``SIGNOFF FAIL rxeq_top (not signed off): 23 passed; failed:
equiv, rtl, slack, clocks, electrical, levels``. Each of those stands in
``signoff/pending``, which was written while the run went on, so the run
counted them as failures and not as open items. Its ``levels`` item read the
channel's run folder while the channel's rerun had emptied it; run alone
afterwards (``--only levels``) it reads ``OPEN``, open on the channel's IR
drop. DRC (on 97 of the die's 484 windows, which the command draws), LVS, routing, grid, IR
drop, power, gate-level simulation and mutants pass.

``rtl`` fails like ``equiv``: the scan stitch rewires the channels' scan_in
pins from the RTL's ties to top flops, and ``[[inserted]]`` takes top ports
only. The scan shift simulation covers those pins instead. The channel's
rerun reads ``SIGNOFF OPEN (not signed off): 28 passed; open: ir``.

Own checks on ``top_eco``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout
     - PASS: SLVT 1.4% (335 of 24,175); channels 5.62, 6.05, 6.05 and
       5.59 um wide
   * - scan shift
     - PASS: 9 chains through the top and the four channels, 2 min 14 s
   * - clock slew
     - FAIL: 16 of 4,616 pins over 60 ps at SS, worst 125.2 ps at
       ``clkbuf_0_clk_cfg/A``; 9 over at FF, worst 112.9 ps
   * - clock trunk layers
     - FAIL: 96 of 240 trunk nets off M6-M7. The channel trunk's two branch
       nets lie wholly on M4 (83.4 um on ``channel_clock_west_net``): the
       router takes the nets that the clock-tree stage adds as signal nets.
   * - flat timing, func at SS
     - FAIL: setup -28.2 ps (the top's own path); clk_smp insertion 316.6 to
       373.6 ps, mean 351.1 ps, over 10,670 registers (8,112 in channels);
       port skew worst -31.9 ps, 24 of 232 port registers over 30 ps
   * - flat timing, func and shift at FF
     - FAIL: hold -5.5 ps, TNS -211 ps, from ``channel1``'s read_out_data
       flops into ``u_west_master.read_data``, which the top's own run
       (timed through the channel's view) meets
   * - flat timing, shift at SS
     - setup +123.8 ps; port skew as in func

The mutants check passes at both levels. Two top mutants survive and have
no better test yet: ``rtl/rxeq_decoder.v`` line 468, the condition of the
``reads_outstanding`` decrement inverted, and ``rtl/rxeq_ch_refavg.v`` line
64, ``pair_valid`` stuck at 1 in ``shot_arrives`` of ``channel2``.

What was not done
=================

No second ECO round: the link's read-pointer path, the scan-output and
clk_cfg slews, and the channel trunk's layers need the next pass. The
channel's IR drop needs a smaller register-file halo or a core strap beside
it, with a rebuild of both levels. Flat timing and the own checks ran by
hand on this layout, with the same scripts that ``make signoff`` calls;
``make signoff`` itself was not run from a clean checkout.

.. image:: rxeq_top_route.png
