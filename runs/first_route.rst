=========================================
Clock tree and routing, first pass
=========================================

The channel went through clock tree, global and detailed route, fill and
GDS on the RTL of the trial netlist before the channel's repipelining (the
deskew and FIR changes of the same day came after this run). The stages were
run with the flow's own scripts, not through make, because the channel RTL
changed twice during the run. The top was run on the views of this routed
channel and stopped at global route.

Channel
=======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF / SS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - place
     - -4.3 / -38.1
     -
     -
     -
     - 23,651
     - 3,081.3
   * - clock tree
     - +1.6 / 0
     - -1.0 / +23.2
     -
     -
     - 24,771
     - 3,277.6
   * - global route
     - -1.5 / -7.6
     - +8.1 / +23.7
     - 0
     -
     - 24,886
     - 3,289.1
   * - detailed route, fill, extraction
     - +20.9 / 0
     - +2.9 / +22.7
     - 0
     - 0
     - 24,886
     - 3,289.1

Detailed routing took 31 min 37 s on 8 threads and 9.6 GB, and reached no
violation after five iterations::

    [INFO DRT-0199]   Number of violations = 0.

The first clock-tree test hung the register files on a gated clock and
missed hold by 454 ps at SS; they now hang on the ungated register tree. The
channel ends at 54.3% utilization with 0.5% SLVT and 24,886 cells, against the
26,000 of the estimate, so ``FIR_TAPS`` = 12 stands.

Two of our own checks fail on this layout:

* Clock slew (``scripts/check_clock_slew.tcl``): 115.0 ps at
  ``u_refavg.u_bank1.u_macro/wclk``, 12 pins over 60 ps at SS and 5 at FF, in
  both modes. Each register file clock pin loads 25 fF and hung straight on a
  leaf net about 30 um away. The clock-tree stage now drives each register
  file from its own BUFx24, which clears the pins in the placement estimate;
  it has not been routed yet. The check passes at a limit of 120 ps, which
  shows that it reads every pin.
* Clock trunk layers (``scripts/check_clock_layers.tcl``): 16 of 123 trunk
  nets have pieces off M5-M6 longer than the 1 um pin-access allowance, the
  worst 3.55 um of M4 on ``clknet_2_2_0_clk_smp_regs``. The router jogs on
  lower layers near pins, and very short nets never get the clock layer range.

The register file clock leads at FF are 31.4 ps (bank 0) and 21.6 ps (bank 1),
so bank 1 misses the 30 ps lead. Four slew misses remain, the worst the
register file clock pins above.

Top
===

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF / SS (ps)
     - overflow
     - cells
     - cell area (um2)
   * - place
     - +0.2 / 0
     -
     -
     - 21,289
     - 2,991.3
   * - clock tree
     - -5.2 / -10.5
     - -2.6 / +4.7
     -
     - 24,247
     - 3,472.1
   * - global route (10 congestion iterations)
     - -47.2 / -68.4
     - -19.1 / +13.2
     - 0
     - 24,581
     - 3,505.5

A first top clock tree on views of the placed (not routed) channel gave
-1,576 ps with 408 delay buffers, because those views lacked the channel's
real insertion delay; the routed views (270 ps rise, 309 ps fall at SS) fixed
that. Global route with 100 congestion iterations a round was still running
after 20 minutes and was stopped; 10 iterations reached no overflow in 7
minutes. The stage then refused detailed routing, since setup and hold were
past its gate (-25 ps, -5 ps)::

    [ERROR FLW-0030] Not ready for detailed routing: setup -47.2 ps, hold -19.1 ps

The worst hold path is ``adc_valid[3]`` into ``channel3``, an input that the
flat channel view times with the channel's own hold requirement.

What was not run
================

No DRC or LVS deck, no IR drop, no full sign-off run. The top has no detailed
route, GDS or clock checks. The next ``make`` rebuilds both levels from the
current RTL, which differs from the routed channel.

.. image:: rxeq_channel_route.png
