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
