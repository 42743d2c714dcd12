=======================
rxeq integration notes
=======================

``rxeq_top`` is a hard block of 434.16 x 108.54 um on ASAP7 that equalizes
four APD lidar receive channels at 1.0 GHz. The 16-channel receiver places
four of them. Each block takes two 10-bit samples per cycle for each channel
from the ADC along its south edge and hands two 12-bit samples per cycle for
each channel to the peak detector along its north edge, exactly 8 cycles
later. It is configured over a 32-bit valid/ready link on its east edge. The
behaviour at the pins is given in *rxeq interface* and the design in *rxeq
specification*.

The figures on this page are those of release 1.4, the clean rebuild of
commit ``20d088c``: run ``ch_w`` for the channel and run ``top_x`` for the
top. The channel's layout is identical to that of release 1.3 (run
``ch_u``, the DEF has the same checksum). The top differs from release
1.3 (run ``top_v``) only in the wiring of two clock trunk nets, which the
trunk route routes a second time, and in what the ECO then changed. Flat
figures time the routed netlists and parasitics of both runs in one session
and are marked ``top_x`` (flat). The sign-off command passed at both
levels. The clock trunk check, which tests the specification's Clock plan
rule as written, fails both levels, so the block is not signed off (see
`Checks`_ and `Open items`_). Runs ``ch_w_r2`` and ``top_x_r2`` rebuild
release 1.4's layouts with the same flow for that check.

Outline and orientation
=======================

The block is a 4:1 strip. From west to east it holds a narrow channel,
``channel0``, a narrow channel, ``channel1``, the center with the two stores,
``channel2``, a narrow channel, ``channel3`` and a last narrow channel. A band
of 5.13 um runs along the south and the north edge for the port buffers, the
clock trunks and the output stage.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - outline
     - 434.16 x 108.54 um, origin at the south-west corner
     - ``top_x``
   * - channel partitions
     - ``rxeq_channel``, 77.33 x 98.28 um each, lower-left corners at
       x = 6.048, 89.424, 267.432 and 350.808 um, y = 5.136 um
     - ``ch_w``, ``top_x``
   * - channel orientation
     - ``channel0`` and ``channel1`` in R0, ``channel2`` and ``channel3`` in
       MY, so that every channel's chain edge faces the center
     - ``top_x``
   * - center
     - 100.68 um wide, full height
     - ``top_x``
   * - narrow channels
     - 5.62, 6.05, 6.05 and 5.59 um from west to east (limit 12 um)
     - ``top_x``
   * - layers
     - signals on M1 to M7, power straps on M8 and M9 over the whole area
     - ``top_x``

.. list-table::
   :header-rows: 1

   * - edge
     - faces
     - pins
   * - south
     - ADC
     - ADC inputs under their channels in channel order, and ``clk_smp``,
       ``rst_smp_n`` and the test ports at the middle
   * - north
     - peak detector
     - peak-detector outputs above their channels in channel order
   * - east
     - configuration link
     - the link, ``clk_cfg`` and ``rst_cfg_n`` at the north end
   * - west
     -
     - none

The block was built and checked in R0 only, with the ADC to the south. Our
documents state no rule for flipping it in the receiver. A flip takes the
edges with it. MX puts the ADC pins on the north edge and the peak-detector
pins on the south edge, and MY puts the configuration link on the west edge
and reverses the channel order along both long edges. In every orientation
a channel's ADC and peak-detector pins stay in one column.

The block uses every layer from M1 to M9 over its whole area, so the
receiver routes nothing over it. The coefficient store stands upright
(84 um) in the center and sets the height, which cannot drop below 98 um
without a change of the design.

Pins
====

All positions are pin centres in the routed DEF of run ``top_x``, in um from
the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - position
     - pitch
   * - south
     - ``adc_valid[k]``, ``adc_shot[k]``, ``adc_data[20k+19:20k]`` of
       channel k
     - 22 a channel, 88
     - M5
     - under channel k (table below)
     - 0.96
   * - south
     - ``clk_smp``
     - 1
     - M5
     - x = 217.116
     -
   * - south
     - ``rst_smp_n``, ``scan_en``, ``scan_mode``, ``scan_in[0:8]``,
       ``scan_out[0:8]``, in that order from the west
     - 21
     - M5
     - x = 219.516 to 238.716
     - 0.96
   * - north
     - ``pd_valid[k]``, ``pd_shot[k]``, ``pd_data[24k+23:24k]`` of
       channel k
     - 26 a channel, 104
     - M5
     - above channel k (table below)
     - 0.96
   * - east
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_valid``, ``cfg_ready``,
       ``cfg_data[0:31]``, ``cfg_rsp_valid``, ``cfg_rsp_ready``,
       ``cfg_rsp_data[0:31]``, in that order from the north
     - 70
     - M4, ``clk_cfg`` on M6
     - ``clk_cfg`` at y = 107.920, the others from y = 107.820 down to
       98.028
     - 0.144
   * - top face
     - ``VDD``, ``VSS``
     - 2
     - M9
     - see `Power`_
     - 21.6

.. list-table::
   :header-rows: 1

   * - channel
     - ADC pins, x
     - peak-detector pins, x
   * - 0
     - 21.180 to 41.340
     - 32.220 to 56.220
   * - 1
     - 104.556 to 124.716
     - 115.596 to 139.596
   * - 2
     - 309.468 to 329.628
     - 294.588 to 318.588
   * - 3
     - 392.844 to 413.004
     - 377.964 to 401.964

Signal pins are 0.024 x 0.192 um on M5 and 0.192 x 0.024 um on M4.
``clk_cfg`` is 0.192 x 0.032 um on M6, so that its net stays on the clock
trunk layers up to the port, and a receiver joins it there on M6. Each
channel's ports stand directly under or over the channel's own pins. In
``channel0`` and ``channel1`` a group therefore runs from west to east as
valid, shot and data bit 0 upward, and in the mirrored ``channel2`` and
``channel3`` it runs the other way, with valid at the east end. The bit
assignment of the buses is given in *rxeq interface*, section "Top ports".

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (max)
     - external delay (min)
   * - ``adc_valid``, ``adc_shot``, ``adc_data`` (in)
     - ``clk_smp``
     - 450 ps
     - 0 ps
   * - ``pd_valid``, ``pd_shot``, ``pd_data`` (out)
     - ``clk_smp``
     - 400 ps
     - 0 ps
   * - ``cfg_valid``, ``cfg_data``, ``cfg_rsp_ready`` (in)
     - ``clk_cfg``
     - 1.0 ns
     - 0 ns
   * - ``cfg_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data`` (out)
     - ``clk_cfg``
     - 1.0 ns
     - 0 ns
   * - ``scan_in[0:7]`` (in), ``scan_out[0:7]`` (out)
     - ``clk_smp``
     - 450 ps in, 400 ps out
     - 0 ps
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``clk_cfg``
     - 1.0 ns
     - 0 ns
   * - ``rst_smp_n``, ``rst_cfg_n``
     - asynchronous
     -
     -
   * - ``scan_en``, ``scan_mode``
     - constant in each mode
     -
     -

The delays count from the clock's mean arrival at the block's registers, not
from the edge at the clock pin. The ADC, the peak detector and the
configuration host must therefore be clocked so that their edges line up
with that mean arrival, which is given under `Clocks`_. Sign-off assumes a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, and a
weaker driver or a larger load must be checked again against the Liberty
views. The share of each budget that is left inside the block is derived in
*rxeq specification*, section "Port budgets".

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - enters
     - uncertainty
   * - ``clk_smp``
     - 1.0 GHz
     - 100 MHz
     - south edge, middle
     - setup 30 ps, hold 8 ps
   * - ``clk_cfg``
     - 500 MHz, asynchronous to ``clk_smp``
     - 100 MHz
     - east edge, north end
     - setup 60 ps, hold 8 ps

The transition at either clock pin must stay within the grade's clock limit
of 60 ps. The block builds its own trees from the pins. ``clk_smp`` runs on
M6 along the south band to each channel's clock pin, and on M7 up the center
and the narrow channels to the output stage in the north band. ``clk_cfg``
runs from the east edge along the north band to the link.

The insertion delay is the clock arrival at every register, counted from the
pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - registers
     - run
   * - ``clk_smp``
     - SS
     - 375.5
     - 395.7
     - 440.6
     - 10,671 (8,112 in the channels)
     - ``top_x`` (flat)
   * - ``clk_smp``
     - FF
     - 234.3
     - 247.1
     - 280.4
     - 10,671
     - ``top_x`` (flat)
   * - ``clk_cfg``
     - SS
     - 263.6
     - 302.8
     - 346.1
     - 618
     - ``top_x`` (flat)
   * - ``clk_cfg``
     - FF
     - 167.4
     - 189.4
     - 220.8
     - 618
     - ``top_x`` (flat)

The mean is the reference of every port budget. Inside a channel the mean
register arrival from the channel's own clock pin is 231.4 ps at SS and
144.6 ps at FF (run ``ch_w``, the channel's insertion views), and the top's
trunk is balanced against it.

The registers behind the ADC pins and ahead of the peak-detector pins must
lie within 30 ps of the ``clk_smp`` mean.

.. list-table::
   :header-rows: 1

   * - port registers
     - count
     - arrival at SS (ps)
     - offset at SS (ps)
     - arrival at FF (ps)
     - offset at FF (ps)
     - run
   * - capture, behind ``adc_*``
     - 128
     - 405.0 to 408.9
     - +9.2 to +13.2
     - 252.9 to 261.9
     - +5.8 to +14.8
     - ``top_x`` (flat)
   * - output stage, ahead of ``pd_*``
     - 104
     - 375.5 to 411.9
     - -20.2 to +16.1
     - 236.8 to 259.2
     - -10.3 to +12.1
     - ``top_x`` (flat)

The worst register is ``output_stage[0].u_stage.pd_shot_reg`` at SS and
``channel1/u_capture.pair_valid_reg`` at FF.
The flat check does not measure ``clk_cfg``. In the top's sign-off run the
link's 568 ``clk_cfg`` port registers lie within 43.3 ps of the ``clk_cfg``
mean at SS, against a limit of 100 ps (run ``top_x``).

Resets and start-up
===================

Both resets are active low and asynchronous at the pins, and they may be
asserted and released at any time. Each passes a two-flop synchronizer in its
own domain and then clears it synchronously, at the third edge of its clock
after the pin falls. Each reset must be held for at least its minimum length
with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_smp_n``
     - 32 ``clk_smp`` cycles and 16 ``clk_cfg`` cycles, whichever is longer
     - the sample domain, which is every channel register, both coefficient
       banks and their written flags, the averager, the chains, the decoder,
       the chain masters and the LMS engine. A pass in progress is abandoned.
       ``pd_valid`` is 0 from the third edge, and ``cfg_ready`` falls within
       4 ``clk_cfg`` edges of the pin.
     - the link's committed pointers, so the packet being carried out runs
       again from its header, and the SRAM contents
   * - ``rst_cfg_n``
     - 64 ``clk_smp`` cycles and 32 ``clk_cfg`` cycles, whichever is longer
     - the configuration half of the link, and then the link by request and
       acknowledge. Requests and replies in flight are dropped, except a
       packet that has started to act, which is carried out whole.
       ``cfg_ready`` and ``cfg_rsp_valid`` are 0 from the third edge, and
       ``cfg_ready`` rises again at the third edge after the pin rises.
     - the equalizer, which keeps running, and the SRAM contents

The edge counts at the ports are given in *rxeq interface*, section "Resets",
and the minimum lengths are derived in *rxeq specification*, section
"Resets".

Both resets must be asserted at power-up, and the SRAM contents are undefined
until written. The host sees the link open when ``cfg_ready`` rises, which
happens only once the link's clear has completed. A channel's output stays
invalid after ``rst_smp_n`` until the host has loaded a tap set and armed its
swap and the next shot has arrived. Each channel must receive ``adc_shot`` on
the first valid pair of every laser shot, or its swap never happens. In
functional use ``scan_en`` and ``scan_mode`` must be 0, and after scan the
block must be reset before functional use.

Scan
====

Every flop of both levels is a scan flop on one of nine chains. ``scan_en``
selects the scan input of every flop and is the test enable of every clock
gate. ``scan_mode`` bypasses the reset synchronizers, so that the tester
controls the resets. In the shift mode both clocks run at 100 MHz,
``scan_en`` and ``scan_mode`` are 1 and both resets are held inactive. No
chain crosses between the clocks, so the two clocks may run in phase.

Chains 0 to 7 start at their ``scan_in`` port, pass an eighth of the top's
``clk_smp`` flops (chain 0 the westmost column, chain 7 the eastmost) and
then one chain of a channel, whose ``scan_out`` drives the port. Chain 8
holds the top's ``clk_cfg`` flops. Each channel chain holds 1,014 flops (run
``ch_w``). The scan flops have only an inverting output, so a chain with an
odd number of stages returns its stream inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
     - flops
     - inverted
   * - 0
     - ``clk_smp``
     - top, then ``channel0`` chain 0
     - 1,333
     - yes
   * - 1
     - ``clk_smp``
     - top, then ``channel0`` chain 1
     - 1,334
     - no
   * - 2
     - ``clk_smp``
     - top, then ``channel1`` chain 0
     - 1,334
     - no
   * - 3
     - ``clk_smp``
     - top, then ``channel1`` chain 1
     - 1,334
     - no
   * - 4
     - ``clk_smp``
     - top, then ``channel2`` chain 0
     - 1,334
     - no
   * - 5
     - ``clk_smp``
     - top, then ``channel2`` chain 1
     - 1,334
     - no
   * - 6
     - ``clk_smp``
     - top, then ``channel3`` chain 0
     - 1,334
     - no
   * - 7
     - ``clk_smp``
     - top, then ``channel3`` chain 1
     - 1,334
     - no
   * - 8
     - ``clk_cfg``
     - top's ``clk_cfg`` flops
     - 618
     - no

Lengths and inversions were traced on the routed netlists of runs ``top_x``
and ``ch_w``, and the chains hold all 11,289 scan flops. Chain k uses
``scan_in[k]`` and ``scan_out[k]``, and the scan ports are timed in the shift
mode with the budgets above at a 10 ns period.

Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on M9, 20 straps each, 1.6 um
wide and running the full height of the block (y = 0.531 to 108.009 um) at a
pitch of 21.6 um. The ``VDD`` straps are centred at x = 7.632 + 21.6 n um
(n = 0 to 19) and each ``VSS`` strap lies 3.2 um west of its ``VDD`` strap
(run ``top_x``). The receiver's grid connects to these straps. M8 and M9
carry power only.

.. list-table::
   :header-rows: 1

   * - layer
     - channel
     - top
   * - M1, M2
     - rails
     - rails
   * - M5
     - 0.12 um straps at 5.4 um, and at 1.08 um over the register files
     - 0.12 um straps at 2.7 um in the bands, the center and the narrow
       channels
   * - M6
     - 0.288 um straps at 5.4 um
     - 0.288 um straps at 2.7 um
   * - M7
     - 0.544 um straps at 5.4 um, the channel's supply pins
     - 0.544 um straps at 5.4 um
   * - M8
     -
     - 1.6 um straps at 10.8 um over the whole block
   * - M9
     -
     - 1.6 um straps at 21.6 um, the block's supply pins

Pitches are per net. The channels connect from their M7 pins to the top's
M8, and the stores from their M4 pins to the top's M5.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - level
     - supplies at
     - limit
     - VDD
     - VSS
     - run
   * - channel
     - its M7 pins
     - 1%
     - 0.61% (4.29 mV)
     - 0.55% (3.84 mV)
     - ``ch_w``
   * - top
     - the M9 pins
     - 2%
     - 0.95% (6.64 mV)
     - 0.74% (5.15 mV)
     - ``top_x``
   * - block, both levels added
     - the M9 pins
     - 3%
     - 1.56%
     - 1.29%
     - ``ch_w``, ``top_x``

Each analysis is static with ideal supplies at the level's own pins, and the
top sees each channel through its abstract, so the drops of the two levels
add. The sum is an upper bound, since the worst points differ (at the top
``channel0`` for VDD and ``channel2`` for VSS, inside the channel one
register file for VDD and the other for VSS).

The limits of 1% and 2% give the whole 3% per rail to the block and leave
nothing for the receiver's grid down to the M9 straps. Against the
receiver's 3% per rail the block therefore takes its measured drop, 1.56% of
VDD and 1.29% of VSS, which leaves 1.44% and 1.71% to the receiver's grid.
A later run may use more of each level's limit, so these shares hold for
the runs named.

Block power
-----------

.. list-table::
   :header-rows: 1

   * - part
     - power at TT (mW)
     - run
   * - block, workload test, ``func`` mode
     - 121.8
     - ``top_x``
   * - four channels, 25.97 mW each from the channel's own stream test
     - 103.9
     - ``ch_w``
   * - of which the eight register files, 7.5 mW each
     - 60.1
     - ``ch_w``
   * - coefficient and shape stores
     - 14.6
     - ``top_x``
   * - the top's own cells (clock 1.79, sequential 0.69, combinational
       0.78)
     - 3.27
     - ``top_x``

The activity comes from a simulation without cell delays, so glitch power is
left out. Each SRAM counts with the power set for it in the sign-off
configuration (2 mW per register file, 3 mW for the shape store and 6 mW for
the coefficient store) plus the power of the kit's typical Liberty view
(5.5 mW per register file, 2.8 mW per store). The 74.7 mW of the ten SRAMs
are therefore an estimate, and so are the block's power and both IR drops.

Macros
======

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - count
     - size (um)
     - placement
   * - ``rxeq_channel``
     - ``channel0`` to ``channel3``
     - 4
     - 77.33 x 98.28
     - see `Outline and orientation`_
   * - ``fakeregfile_64x64``
     - ``channelK/u_refavg.u_bank0.u_macro`` and ``u_bank1.u_macro``
     - 8
     - 8.36 x 28
     - two in each channel, R0 at its inner edge
   * - ``fakeram_256x64`` (shape store)
     - ``u_shape_ram.u_macro``
     - 1
     - 16.72 x 42
     - west side of the center, MY
   * - ``fakeram7_256x256`` (coefficient store)
     - ``u_coef_ram.u_macro``
     - 1
     - 33.25 x 84
     - east side of the center, R0

The kit gives the ten SRAMs typical timing views only and no layout. These
figures rest on those views and are estimates:

* the timing of every path into or out of an SRAM, which carries a 10%
  derate in place of 5% (1.177 late at SS, 0.87 early at FF),
* the early clock at the SRAMs that covers their 50 ps of hold, which
  arrives 55.0 ps ahead of the mean register arrival at the coefficient
  store and 56.2 ps ahead at the shape store at FF (run ``top_x``), and
  39.1 and 78.3 ps ahead at a channel's register files (run ``ch_w``),
* the SRAM power, and with it the block power and the IR drops under
  `Power`_.

The GDS holds the SRAMs as empty cells, and DRC and LVS took them as their
LEF pins.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/``,
one folder for ``rxeq_channel`` and one for ``rxeq_top``, from the routed
results that ``make signoff`` leaves in ``build/``. It neither rebuilds nor
re-times a level. It ends by reading every view back in the tool that uses
it, and fails, naming the file, when a view is missing or can't be read.
``manifest.csv`` gives every file with its size, its sha256 checksum and the
command and database that made it, and a copy of this page goes with them.
In the names below, ``LEVEL`` is ``rxeq_channel`` or ``rxeq_top``, ``MODE``
is ``func`` or ``shift`` and ``CORNER`` is ``slow`` (SS, 0.63 V, 100 C) or
``fast`` (FF, 0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``LEVEL.gds``
     - the flow's ``final.gds``, with the kit's cells, tap cells and
       fillers, and at the top the four channels from the channel's own GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - outline, signal pins on M4 and M5 and ``clk_cfg`` on M6, ``VDD``
       and ``VSS`` on M7 in the channel and on M9 at the top, and
       obstructions on M1 to M7 in the channel and M1 to M9 at the top
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - timing model of the mode at the corner, with every port's setup and
       hold or clock-to-output arcs to its clock, graded
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - scan-inserted gate-level netlist with the chains stitched.
       ``LEVEL_pg.v`` also connects ``VDD`` and ``VSS`` and keeps the
       fillers and tap cells, which ``LEVEL.v`` leaves out
   * - SPEF
     - ``LEVEL.spef``
     - parasitics of the routed database, for both corners
   * - SDC
     - ``LEVEL_MODE.sdc``
     - constraints of the mode as sign-off timed them, with the grade

The read-back loads each abstract with the kit's LEF in OpenROAD, and each
timing model in OpenROAD and in OpenSTA with the other corner's model of
the same mode. It links each netlist in OpenSTA with the kit's Liberty at
one corner (at the top with the channel's models of the mode), reads the
SPEF onto it at that corner, then the SDC, and loads each GDS in KLayout.
Any error fails the file. So does any warning, except those that the kit
causes in the netlist with supplies (see below).

Timing models
-------------

The models hold the grade. ``write_timing_model`` sets the SDC's derates
aside, so the tables of every boundary arc are measured again through the
routed netlist and SPEF with the kit's Liberty and the grade (late cell
delays times 1.1235, late net delays times 1.05, early cell delays times
0.92 on data and 0.95 on clocks, early net delays times 0.95, and 1.177
late and 0.87 early on the RAMs, whose views are typical only).
Clock-to-output arcs come twice, the late delay under the condition ``VDD``
and the early delay under ``!VSS``, which OpenSTA keeps apart. The comment
at the head of each library says what it holds.

The models are fitted and checked over the conditions that a receiver can
set at the block's pins:

.. list-table:: Receiver range of the models
   :header-rows: 1

   * - condition
     - range
     - reason
   * - transition at the clock pins
     - 0 to 60 ps
     - the grade's limit on clock nets
   * - transition at the data pins
     - 0 to 90 ps
     - the grade's limit on data nets
   * - load on each output
     - 2 to 40 fF
     - 2 fF is one gate input on a short wire. At SS every output except
       the scan outputs reaches the 90 ps data limit between 12 and 21 fF
       (12 fF at the channel's ``eq_data[16]``, 14 fF at the top's
       ``cfg_ready``), so the receiver's own transition check stops a
       load well before 40 fF

Setup and hold are tables indexed by the transition at the clock pin
(``related_pin_transition``) and at the data pin
(``constrained_pin_transition``). Delay and output transition tables are
indexed by the transition at the clock pin and the load. The table values
are measured through the graded netlist at nine fit points, which form a
cross through a 20 ps clock transition, a 25 ps data transition and 5 fF:

.. list-table:: Fit points
   :header-rows: 1

   * - varied
     - values
     - others held at
   * - clock transition
     - 5, 20, 45, 75 ps
     - 25 ps data, 5 fF
   * - data transition
     - 5, 25, 60, 110 ps
     - 20 ps clock
   * - load
     - 1, 5, 15, 20, 30, 50 fF
     - 20 ps clock

The cells off the cross take the change along the clock axis and the change
along the other axis as adding up. A reader adds an output pin's own
capacitance to the load that it looks up, so the load index of each delay
table is raised by that pin's capacitance. Beyond the fit points OpenSTA
extrapolates linearly.

The check then times the model and the netlist at twelve points, none of
which is a fit point, so it measures between and beyond them. Every clock
transition meets every data transition and every load:

.. list-table:: Check points
   :header-rows: 1

   * - clock transition
     - data transition and load
   * - 0 ps
     - 0 ps and 10 fF, 45 ps and 2 fF, 90 ps and 25 fF, 0 ps and 40 fF
   * - 30 ps
     - 45 ps and 10 fF, 90 ps and 2 fF, 0 ps and 25 fF, 45 ps and 40 fF
   * - 60 ps
     - 90 ps and 10 fF, 0 ps and 2 fF, 45 ps and 25 fF, 90 ps and 40 fF

Any arc that is more than 2 ps optimistic at any point fails the model, and
so does a point that could not be timed on either side. Output transitions
are compared and printed as well, but not judged. The check's worst figures
on release 1.4 (runs ``ch_w`` and ``top_x``) are below. "As written" is the
output of ``write_timing_model`` and "fitted" the models that ``make
handoff`` writes and hands over. Every model was checked at all twelve
points. A point is written as clock and data transition, then load:

.. list-table:: Model check across the receiver range, release 1.4 (runs ``ch_w`` and ``top_x``), worst over the twelve points (ps)
   :header-rows: 1

   * - model
     - arcs per point
     - as written
     - fitted
     - fitted transitions
   * - channel ``func`` SS
     - 954
     - 89.6 (``cmd_out_addr[4]``, min delay, 0/0 ps, 40 fF)
     - 1.4 (``eq_data[12]``, max delay, 30/45 ps, 40 fF)
     - 2.9
   * - channel ``func`` FF
     - 954
     - 58.8 (``cmd_in_hop[0]``, setup, 0/90 ps, 25 fF)
     - 1.4 (``read_out_data[31]``, min delay, 0/0 ps, 40 fF)
     - 2.4
   * - channel ``shift`` SS
     - 958
     - 140.6 (``scan_en``, setup, 0/90 ps, 25 fF)
     - 1.4 (``eq_data[12]``, max delay, 30/45 ps, 40 fF)
     - 2.9
   * - channel ``shift`` FF
     - 958
     - 86.3 (``scan_en``, setup, 0/90 ps, 25 fF)
     - 1.4 (``read_out_data[31]``, min delay, 0/0 ps, 40 fF)
     - 2.4
   * - top ``func`` SS
     - 1,118
     - 113.1 (``scan_out[6]``, min delay, 0/0 ps, 40 fF)
     - 1.4 (``pd_data[65]``, min delay, 0/0 ps, 40 fF)
     - 2.3
   * - top ``func`` FF
     - 1,118
     - 63.5 (``scan_out[1]``, max delay, 60/90 ps, 40 fF)
     - 1.3 (``pd_data[65]``, min delay, 0/0 ps, 40 fF)
     - 2.3
   * - top ``shift`` SS
     - 1,126
     - 389.9 (``scan_en``, setup, 0/90 ps, 25 fF)
     - 1.4 (``pd_data[65]``, min delay, 0/0 ps, 40 fF)
     - 2.3
   * - top ``shift`` FF
     - 1,126
     - 224.4 (``scan_en``, setup, 0/90 ps, 25 fF)
     - 1.3 (``pd_data[65]``, min delay, 0/0 ps, 40 fF)
     - 2.3

The receiver adds its own clock uncertainty and its own on-chip variation
for the wires and cells outside the block, and must not apply the grade to
these models again (that counts it twice, on the safe side). The fitted
models give a minimum output transition up to 2.9 ps slower than the
netlist's at 40 fF. Every edge that is more than 2 ps off is 91 to 251 ps
long, beyond the 90 ps limit. Outside the receiver range the models are not
checked. Paths through a RAM rest on its typical view and are estimates at
both corners.

The top's SDC carries the grade for every cell, so a receiver that times
the top's netlist with the channel's models and that SDC counts the grade
twice on the channel arcs. The read-back does exactly that and shows -24.1
ps of setup at SS and -2.4 ps of hold at FF in ``func``. With the derates of
the four channel instances set to 1.0 in the same session
(``set_timing_derate -early -cell_delay 1.0 [get_cells channel*]``, and the
same with ``-late``) it gives +22.0 ps and +6.6 ps, the sign-off figures of
run ``top_x``.

The models are written without the ``BUFx4_ASAP7_75t_R`` that the SDC
assumes at every input, so that the receiver's own driver is counted once.
``VDD`` and ``VSS`` are plain input pins without arcs, because
``write_timing_model`` writes no supply pins. ``scan_mode`` has no arcs in
either mode, and ``scan_en`` none in ``func``, because the modes hold them
constant. The clock tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) are left as written, as single values without the
grade.

In the ``shift`` models ``scan_en`` is not held at 1. OpenSTA passes no clock
edge through a clock gate whose test enable is constant, which would leave
every gated register without arcs. The ``shift`` models therefore have the
SI, SE and D arcs of every register. The ``shift`` SDC keeps ``scan_en`` at
1, as sign-off read it, so timing the netlist in OpenSTA in that mode needs
``unset_case_analysis [get_ports scan_en]`` as well. At the top both modes
time the channels through the channel's ``func`` views, as sign-off does.

SPEF and SDC
------------

The kit has one set of extraction rules, so one SPEF serves both corners, as
it does in our own timing. The SDC is written by ``write_sdc`` after the
mode's constraints are read on the routed database with the clock tree
built. The port budgets therefore appear as fixed figures, each with the
register nearest the tree's mean arrival as its reference pin, and the
grade's derates and transition limits are included. The top's repair
margins at the channel pins are not, because sign-off times without them.
Times are in ps and capacitances in fF, the units of the kit's Liberty, and
the file has no ``set_units``.

Layout and netlists
-------------------

The kit's RAMs (``fakeram7_256x256``, ``fakeram_256x64`` and
``fakeregfile_64x64``) have no layout. Their cells are empty in both GDS
files and are only placed, so the receiver must merge real macro layout
before DRC or LVS of the full chip. The rows are filled with the kit's
filler cells. There is no metal fill, since the kit has no fill rules.

``write_abstract_lef -bloat_occupied_layers`` covers each metal from M1 up
with one rectangle over the whole outline, pins included, and does the same
on the Vt implant layers. Cut layers are not obstructed. The top's supply
pins are its M9 straps only, and the M8 straps lie under the obstruction.

The kit's RAM Liberty has no supply pins, and fillers and tap cells have no
Liberty at all. A reader of ``LEVEL_pg.v`` therefore reports ``VDD`` and
``VSS`` of each RAM instance as unknown ports and makes the fillers and tap
cells black boxes.

Checks
======

Both levels were built from a clean clone of ``20d088c`` in one ``make
signoff`` run (runs ``ch_w`` and ``top_x``). The sign-off command passed at
both levels there, and again in the release runs (``signoff run
--release``), with the locked limits compared. Every check of our own in
the table below passed as well, but the clock trunk check as it now stands.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
     - run
   * - sign-off command
     - channel
     - SIGNOFF PASS, 29 items passed
     - ``ch_w``
   * - sign-off command
     - top
     - SIGNOFF PASS, 30 items passed
     - ``top_x``
   * - testbench on the RTL, the synthesized and the routed netlists
     - both
     - pass, with latency 8 cycles, 8 output samples per cycle, LMS pass
       553 cycles (top) and 2 samples per cycle (channel)
     - ``ch_w``, ``top_x``
   * - line and branch coverage
     - both
     - channel 100% and 100%, top 99.5% and 99.2%
     - ``ch_w``, ``top_x``
   * - mutants caught
     - both
     - channel 30 of 30, top 30 of 30, control mutants 20 of 20 (channel)
       and 19 of 20 (top)
     - ``ch_w``, ``top_x``
   * - equivalence of the routed netlist with synthesis and RTL
     - both
     - pass with ``scan_en`` and ``scan_mode`` at 0, scan outputs not
       compared
     - ``ch_w``, ``top_x``
   * - clock-domain crossings
     - both
     - pass on structure, with Gray coding and data stability left to the
       testbench
     - ``ch_w``, ``top_x``
   * - setup at SS, ``func``
     - both
     - channel +22.5 ps, top +22.0 ps with the channels as timing views
     - ``ch_w``, ``top_x``
   * - hold at FF
     - both
     - channel +6.2 ps, top +6.6 ps
     - ``ch_w``, ``top_x``
   * - setup at SS, ``shift``
     - both
     - channel +68.6 ps, top +187.0 ps
     - ``ch_w``, ``top_x``
   * - data slew (90 ps) and capacitance
     - both
     - pass, worst slew 88.8 ps (channel) and 87.1 ps (top) at SS
     - ``ch_w``, ``top_x``
   * - port-register skew in sign-off
     - both
     - pass, channel 17.6 ps at SS (limit 50 ps), top under `Clocks`_
     - ``ch_w``, ``top_x``
   * - static IR drop
     - both
     - pass, figures under `Power`_
     - ``ch_w``, ``top_x``
   * - DRC
     - both
     - pass on the windows drawn (36 of 80 in the channel, 97 of 484 at the
       top). Markers of rules that stock blocks also break are not judged.
     - ``ch_w``, ``top_x``
   * - LVS
     - both
     - pass as a trace of metal and vias to the cells' pins, because ASAP7
       has no LVS deck. No devices were extracted.
     - ``ch_w``, ``top_x``
   * - antenna
     - both
     - not checked, the kit has no antenna rules
     - ``ch_w``, ``top_x``
   * - setup at SS, ``func``
     - block (flat)
     - +22.0 ps, TNS 0, the ADC input paths included
     - ``top_x`` (flat)
   * - hold at FF, ``func`` and ``shift``
     - block (flat)
     - +6.5 ps
     - ``top_x`` (flat)
   * - setup at SS, ``shift``
     - block (flat)
     - +187.0 ps
     - ``top_x`` (flat)
   * - insertion delay and port-register skew
     - block (flat)
     - pass, figures under `Clocks`_
     - ``top_x`` (flat)
   * - clock slew at every clock-tree pin (60 ps), SS, TT and FF, both
       modes
     - both
     - pass, worst 49.3 ps (channel) and 56.6 ps (top) at SS
     - ``ch_w``, ``top_x``
   * - clock trunks on their layers
     - both
     - fail, 6 of 86 trunk nets in the channel and 26 of 136 at the top with
       a piece below their trunk layers away from their own pins; no piece
       longer than 1 um
     - ``ch_w_r2``, ``top_x_r2``
   * - SLVT share (35%)
     - both
     - channel 0.2% (57 of 25,630 cells), top 1.4% (399 of 27,875 cells)
     - ``ch_w``, ``top_x``
   * - channel utilization (52% within 3 points)
     - channel
     - 54.1%
     - ``ch_w``
   * - plain top-level channel width (12 um)
     - top
     - pass, widths under `Outline and orientation`_
     - ``top_x``
   * - scan shift simulation through every chain
     - both
     - pass, chains under `Scan`_
     - ``ch_w``, ``top_x``
   * - four-state check of control outputs after reset (RTL)
     - top
     - pass, no control output unknown in 334 samples
     - ``top_x``
   * - start-up of the configuration link from a held state (RTL)
     - top
     - pass at ``clk_cfg`` 500 and 125 MHz, the decoder stays idle until
       the host's first packet, ``cfg_ready`` rises at the third ``clk_cfg``
       edge after ``rst_cfg_n`` and STATUS reads 0x00000001
     - ``top_x``
   * - scan capture
     - both
     - not checked. The constraints hold only the ``func`` and ``shift``
       modes, and capture was not simulated.
     -

Open items
==========

Two items remain. Each figure is that of the named run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
     - cause
   * - output transitions of the hand-off timing models
     - printed by the model check and not judged. The fitted models give a
       minimum output transition up to 2.9 ps (channel) and 2.3 ps (top)
       slower than the netlist's at 40 fF, see `Timing models`_
     - ``ch_w``, ``top_x``
     - The check judges delays and constraints only. The item stands in
       ``signoff/pending``.
   * - short trunk jogs
     - 6 of 86 trunk nets in the channel and 26 of 136 at the top leave
       their trunk layers away from their own pins, in pieces under 1 um
       (longest 0.53 um in the channel, 0.72 um at the top). The clock
       trunk check fails them.
     - ``ch_w_r2``, ``top_x_r2``
     - Each piece lies in another net's pin window, where the trunk
       route's keep-out is open, and changes nothing at the pins. The flow
       now moves such pieces onto the trunk layers. Its clean rebuild
       (runs ``ch_y`` and ``top_y``, commit ``7e81a03``) passes the check
       at both levels, but the sign-off command fails its top on one net
       that the move left with a small M6 end and in two parts for
       extraction. The mend of that step (commit ``00a29e0``) passes those
       checks on a trial carried on from ``top_y``'s global route and has
       not been rebuilt from a fresh clone. The items stand in
       ``signoff/pending``.

Run ``top_x`` was made with 40 ps more setup uncertainty for the checks
inside a channel and with HB1xp67 as the only HB cell allowed at the top
(4,967 of its 5,115 hold buffers, the other 148 are 147 BUFx2 and one
BUFx3). With these margins every path of the block, the ADC inputs
included, passes flat setup at the slow corner (worst +22.0 ps), so the ADC
input budget of 450 ps holds there.

What the receiver provides
==========================

* ``clk_smp`` and ``clk_cfg`` at their pins within 60 ps of transition, with
  the ADC, the peak detector and the configuration host clocked to the mean
  arrivals under `Clocks`_ and timed to the budgets under `Port budgets`_.
* Both resets asserted at power-up, each for at least its minimum length
  with both clocks running.
* A shot mark (``adc_shot``) on the first valid pair of each shot. The block
  applies no backpressure to the ADC and expects none from the peak
  detector.
* A configuration host that follows the packet rules of *rxeq interface*,
  section "Configuration link", and stops LMS adaptation before it writes new
  Wiener seeds to an entry.
* A power grid down to the M9 straps whose own static drop fits in the share
  of 3% per rail that the block leaves, as given under `Power`_.
* ``scan_en`` and ``scan_mode`` tied low in functional use, and the nine
  chains connected to the tester in the shift mode.
