=======================
rxeq integration notes
=======================

rxeq is a hard block of 434.16 x 108.54 um that equalizes four lidar channels. The
16-channel receiver places four of them. Each block sits in a strip with the
ADC on its south long edge and the peak detector on its north long edge, and
takes its configuration link on the east edge. The behaviour at the pins is
given in *rxeq interface* and the design in *rxeq specification*. This page
lists what the receiver gets from us and what it must provide.

Views
=====

``make`` builds every view from a clean checkout. Each level has its own
folder under ``build/``, and the top's views include the channel as a hard
macro.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - content
   * - GDS
     - ``rxeq_top``
     - full layout, channels and SRAM abstracts merged from the kit
   * - LEF abstract
     - ``rxeq_top``
     - outline, pins with their layers, obstructions on M1 to M9
   * - Liberty, slow and fast
     - ``rxeq_top``
     - timing models at the slow corner (SS, 0.63 V, 100 C) and at the fast
       corner
   * - netlist
     - ``rxeq_top``, ``rxeq_channel``
     - scan-inserted, with the nine chains stitched
   * - SPEF
     - ``rxeq_top``, ``rxeq_channel``
     - extracted parasitics of the routed database
   * - SDC
     - ``rxeq_top``
     - ``func`` and ``shift`` modes, as used for sign-off

Figures on paths through the SRAMs rest on the kit's typical-only RAM models
with a 10% derate. They are estimates, and the Liberty views carry them as
such.

Pins
====

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - clock
     - budget outside the block
   * - ADC
     - ``adc_valid[3:0]``, ``adc_shot[3:0]``, ``adc_data[79:0]``
     - south, under each channel in channel order
     - ``clk_smp``
     - data valid at most 450 ps and at least 0 ps after the clock edge at
       the pin
   * - peak detector
     - ``pd_valid[3:0]``, ``pd_shot[3:0]``, ``pd_data[95:0]``
     - north, above each channel in channel order
     - ``clk_smp``
     - 400 ps required before the next edge, 0 ps hold
   * - configuration
     - ``cfg_*`` (34 in, 34 out)
     - east
     - ``clk_cfg``
     - 1.0 ns each way
   * - clocks
     - ``clk_smp``, ``clk_cfg``
     - south center, east
     -
     - see below
   * - resets
     - ``rst_smp_n``, ``rst_cfg_n``
     - south center, east
     - async
     - see below
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south center, beside the clock
     -
     - ``shift`` mode only

Channel k of the ADC bus is bits 20k+19 to 20k, earlier sample low, and
channel k of the peak-detector bus is bits 24k+23 to 24k. Sign-off assumes a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. A stronger
load or weaker driver than that must be checked again against the Liberty
views.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - at the pin
   * - ``clk_smp``
     - 1.0 GHz, setup uncertainty 30 ps
     - 100 MHz
     - south center, transition at most 60 ps
   * - ``clk_cfg``
     - 500 MHz, asynchronous, setup uncertainty 60 ps
     - 100 MHz
     - east edge, transition at most 60 ps

The block builds its own trees from these pins. The insertion delay of
``clk_smp`` to the port flops is in the Liberty views, and the receiver
balances the ``clk_smp`` of the ADC and the peak detector against it. Hold
uncertainty is 8 ps on both clocks.

Resets and start-up
===================

Both resets are active low and may be asserted and released at any time. The
block synchronizes them. At power-up both must be asserted. ``rst_smp_n``
must be held for at least 32 ``clk_smp`` cycles and ``rst_cfg_n`` for at
least 16 ``clk_cfg`` cycles, with the clocks running. After scan the block is
reset before functional use.

The host sees the link open when ``cfg_ready`` rises. A channel's output stays
invalid after ``rst_smp_n`` until the host has loaded a tap set and armed its
swap and the next shot has arrived. Each channel must receive ``adc_shot`` on
the first valid pair of each laser shot, or its swap never happens. In
functional use ``scan_en`` and ``scan_mode`` must be 0.

Power
=====

The block's power pins are the ``VDD`` and ``VSS`` straps on M8 and M9, which
carry power only. The receiver's grid connects to them. The static drop
inside the block is held to 3% of the rail (1% in each channel, 2% at the
top), counted from those straps. The drop in the receiver's grid down to
the straps comes on top of that and must be budgeted by the receiver.

The SRAMs are counted at 2 mW for each of the eight register files, 3 mW for
the shape store and 6 mW for the coefficient store, 25 mW in all. The logic's
power comes from the activity of the sustained-workload testbench run and is
reported with the sign-off results. On that run the block draws 121.8 mW at
TT, of which each channel takes 26.0 mW with its register files (runs
``ch_h`` and ``top_h``).

Placement
=========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 434.16 x 108.54 um, 4:1, long edges south and north
   * - orientation
     - R0 with the ADC to the south. A mirrored placement also mirrors the
       channel order of the pins
   * - signal layers inside
     - M1 to M7, no routing over the block
   * - power layers
     - M8 and M9, straps only
   * - neighbours
     - ADC along the south edge, peak detector along the north edge,
       configuration link from the east

The coefficient store (84 um tall) sets the height of the block, so the strip
cannot be made lower than 98 um without changing the design.

What the receiver provides
==========================

* The clocks ``clk_smp`` and ``clk_cfg`` at their pins within the transitions above, with
  the ADC and peak detector timed to the ``clk_smp`` budgets above.
* Both resets asserted at power-up, each for at least its minimum length.
* A shot mark (``adc_shot``) on the first valid pair of each shot, and no backpressure
  expected from the block.
* A configuration host that follows the packet rules of *rxeq interface*
  and stops LMS adaptation before it writes new Wiener seeds to an entry.
* The power grid down to the M8 and M9 straps, with its share of the drop budgeted
  separately.
* Test controls (``scan_en``, ``scan_mode``) tied low in functional mode, and the nine
  chains connected to the tester in ``shift`` mode.
