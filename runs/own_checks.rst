=====================================
Layout checks and flat timing
=====================================

``rxeq_top`` places one hardened ``rxeq_channel`` four times. Each level is
signed off on its own, and the top sees the channels only through their
abstract and timing model. A few targets therefore need checks of our own on
the routed databases: the SLVT share and the channel utilization, the width
of the plain top-level channels, and timing across the hierarchy with the
channels' own netlists and parasitics in place of their models.

Checks
======

.. list-table::
   :header-rows: 1

   * - item
     - script
     - reads
     - measures
     - limit
   * - ``slvt_share``
     - ``scripts/check_layout.tcl``
     - ``final.odb`` of the level
     - SLVT cells (masters ending in ``_ASAP7_75t_SL``) over all standard
       cells of the level
     - at most 35%
   * - ``utilization``
     - ``scripts/check_layout.tcl``
     - channel ``final.odb``
     - standard cells plus macros over the core area
     - 52% +- 3 points
   * - ``channel_width``
     - ``scripts/check_layout.tcl``
     - top ``final.odb``
     - gap between neighbouring ``rxeq_channel`` instances, and from the
       outer channels to the core's west and east edges
     - at most 12 um each
   * - ``parasitics``
     - ``scripts/flat_timing.tcl``
     - both levels' ``final.v`` and ``final.spef``
     - drivers with a load but no parasitics
     - at most 0.2% of the cells
   * - ``setup``, ``hold``
     - ``scripts/flat_timing.tcl``
     - as above, with ``constraints/rxeq_top.MODE.sdc``
     - WNS and TNS, setup at the slow corner and hold at both
     - no negative slack
   * - ``insertion_delay``
     - ``scripts/flat_timing.tcl``
     - as above
     - min, mean and max clock arrival over every register, per clock
     - every register has an arrival
   * - ``port_skew``
     - ``scripts/flat_timing.tcl``
     - as above
     - arrival at each register behind an ``adc_*`` input or ahead of a
       ``pd_*`` output, against the mean arrival of ``clk_smp``
     - 30 ps, the tighter of 5% of the period and 30 ps

Fillers and decaps (both ``CORE SPACER`` in the kit's LEF) and tap cells are
left out of every cell count, and macros and channel instances are not cells
of the top. The placement check and the flow's stage summary count the tap
cells in the utilization, so their figure runs a little above this one
(54.3% against 53.9% on the first-pass channel route).

In the top, the gap between ``channel1`` and ``channel2`` holds the two
stores and is the center, not a plain channel. The script prints it as an
``info`` line and judges the other four gaps. The channels are found by their
master, and taken west to east.

The flat timing session reads the kit's Liberty of one corner (the same files
as ``flow/setup.tcl``), the channel's routed netlist, the top's routed netlist,
which instantiates ``rxeq_channel`` four times, and links ``rxeq_top``. The
top's SPEF is read once and the channel's once per instance with
``read_spef -path channelK``. The mode's SDC comes last, with
``clock_tree_built`` set to 1, so that ``at_mean_arrival`` returns the
reference pin of the built tree. A register's arrival is taken midway between
its early and late arrival, as for the port budgets, and memories are left
out as they are no sinks of the tree. A register that no clock reaches, or
whose active edge has no arrival, fails ``insertion_delay``, and a port
register without a ``clk_smp`` arrival fails ``port_skew``. Note that under
``sta`` the SDC's helper can't tell macros from registers, so its mean for
the port budgets counts the ten RAM clock pins. On the database below that
moved the mean by 0.06 ps (496.04 against 496.10 ps at the slow corner).

Running
=======

::

    make check-layout                # both levels
    make -k -j4 flat-timing          # func and shift, slow and fast

One level alone::

    LEVEL=rxeq_channel RESULTS=build/rxeq_channel openroad -exit -no_splash scripts/check_layout.tcl
    MODE=func CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl

``ODB`` names another database for the layout check. ``CHANNEL_RESULTS``,
``TOP_RESULTS``, ``SDC`` and ``REPORTS`` move the flat timing inputs and its
reports, which go to ``build/flat/MODE_CORNER/`` (``setup.rpt`` or
``hold.rpt`` with ten paths per group, ``clock_arrival.rpt``,
``port_skew.rpt``, ``annotation.rpt``). A flat session takes about 2 minutes
and 2.2 GB on one thread.

Figures
=======

No routed top existed when the scripts were written. The layout check ran on
the first-pass channel route (24,886 cells), on the two channel routes that
followed it (25,664 and 25,622 cells), and on two placements of the top, the
second on the views of the third channel route. The flat timing ran on the first-pass channel route and
on the clock-tree database of the first top placement. For the
top we wrote the netlist with ``write_verilog`` and the parasitics with
``estimate_parasitics -placement``, so its figures are estimates on an older
database and say nothing about the routed top.

.. list-table::
   :header-rows: 1

   * - item
     - database
     - figure
   * - ``slvt_share``
     - channel, first-pass route
     - 0.5% (121 of 24,886)
   * - ``utilization``
     - channel, first-pass route
     - 53.9%
   * - ``slvt_share``
     - channel, second route
     - 0.2% (57 of 25,664)
   * - ``utilization``
     - channel, second route
     - 54.2%
   * - ``slvt_share``
     - channel, third route
     - 0.2% (56 of 25,622)
   * - ``utilization``
     - channel, third route
     - 54.1% (the stage summary gives 54.6% with taps)
   * - ``slvt_share``
     - top, first placement
     - 0.3% (73 of 21,289)
   * - ``channel_width``
     - top, first placement
     - 5.62, 6.05, 6.05 and 5.59 um (center 111.05 um)
   * - ``slvt_share``
     - top, second placement
     - 0.9% (198 of 21,388)
   * - ``channel_width``
     - top, second placement
     - 5.62, 6.05, 6.05 and 5.59 um (center 100.68 um)

Flat timing on the top's clock tree with estimated wires (older database)
gave these lines::

    FAIL setup func slow WNS -39.3 ps, TNS -285.2 ps
    PASS insertion_delay clk_smp min 426.6 mean 496.1 max 637.2 ps over 9574 registers (7016 in channels)
    PASS insertion_delay clk_cfg min 292.4 mean 301.0 max 325.9 ps over 619 registers (0 in channels)
    FAIL port_skew worst +141.1 ps at output_stage[0].u_stage.pd_valid_reg, 96 of 232 registers over 30 ps, ...

    FAIL hold func fast WNS -30.5 ps, TNS -1512.3 ps
    PASS insertion_delay clk_smp min 262.1 mean 315.2 max 391.9 ps over 9574 registers (7016 in channels)
    FAIL port_skew worst +76.8 ps at output_stage[0].u_stage.pd_valid_reg, 42 of 232 registers over 30 ps, ...

.. list-table::
   :header-rows: 1

   * - port registers (func)
     - count
     - offset at slow (ps)
     - over 30 ps at slow
     - offset at fast (ps)
     - over 30 ps at fast
   * - capture, behind ``adc_*``
     - 128
     - -66.4 to +35.2
     - 64
     - -50.7 to +41.2
     - 34
   * - output stage, ahead of ``pd_*``
     - 104
     - -16.7 to +141.1
     - 32
     - -23.2 to +76.8
     - 8

On this tree the output stage in the north band is reached late and the
capture registers of ``channel1`` early. The figures must be taken again on
the routed top.

To see that each channel instance takes its own parasitics, we timed the
same FIR paths of ``channel0`` in the flat design and in the channel alone at
the slow corner. The slacks agree to the hundredth of a picosecond (setup
244.25, 250.02 and 251.89 ps into ``u_fir.stage5_lane0``, hold 93.37 ps into
``u_fir.u_stage6.enable_reg``), while the arrivals carry the 227.6 ps of the
top's tree.

In the shift mode both corners fail ``insertion_delay``::

    FAIL insertion_delay 9678 registers without a clock arrival, first _32559_/CLK (clk_smp no rising edge)

With ``scan_en`` held at 1 by case analysis, OpenSTA passes only the falling
edge of the clock through the ``ICGx`` cells, so the 9,678 registers behind
clock gates have no rising arrival and no setup or hold check in the shift
mode. A copy of the shift SDC without that case analysis gave every register
its arrival (9,574 on ``clk_smp`` and 619 on ``clk_cfg`` at the fast corner).
The shift constraints of both levels need a change here, and the flat timing
keeps failing until it is made.

Bad inputs
==========

Every item was seen to fail on a broken input, made in our own build folder.

.. list-table::
   :header-rows: 1

   * - input
     - line printed
   * - channel route with 8,700 cells swapped from LVT to SLVT masters by
       ``swapMaster``
     - ``FAIL slvt_share 35.4% (8821 SLVT of 24886 cells, limit 35%; ...)``
   * - channel route without its 2,955 ``XOR2`` cells
     - ``FAIL utilization 47.1% (cells 2815.2 um2, 2 macros 468.2 um2, core 6976.0 um2; ...)``
   * - top placement with ``channel1`` moved 8 um east
     - ``FAIL channel_width channel0 to channel1 14.05 um (limit 12 um)``
   * - a database that does not exist
     - ``FAIL read build/checks_dev/bad/missing.odb: ORD-0007``
   * - top netlist without the leaf clock buffer ``clkbuf_leaf_10_clk_smp``
     - ``FAIL insertion_delay 125 registers without a clock arrival, first _32559_/CLK (no clock)``
   * - the channel's SPEF read for the top
     - ``FAIL parasitics 9364 loaded drivers without parasitics, at most 265 (0.2% of 132547 cells)``
   * - channel SPEF cut off before its first net
     - ``FAIL parasitics Error: 1670 .../final.spef line 158918, syntax error``
   * - top results without ``final.spef``
     - ``FAIL parasitics Error: cannot read file .../final.spef.``

Each of these exits with status 1. The ``setup``, ``hold`` and ``port_skew``
items failed on the older top database itself, as listed above.

On the routed layouts
=====================

Run by hand on the routed channel (``ch_c``) and the routed top after its ECO
(``top_eco``), with the scripts as committed. In the shift mode the scan
enable is freed in ``scripts/flat_timing.tcl``, because OpenSTA passes no
rising edge through an ICG whose SE is held at 1 and would leave every gated
register without a clock.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``slvt_share``
     - channel 0.2%, top 1.4%: PASS
   * - ``utilization``
     - channel 54.1%: PASS
   * - ``channel_width``
     - 5.62, 6.05, 6.05 and 5.59 um: PASS
   * - ``setup`` (func, SS)
     - -28.2 ps, TNS -151.8 ps: FAIL
   * - ``hold`` (func and shift, FF)
     - -5.5 ps, TNS -211.0 ps, all on the read chain from ``channel1`` into
       the west chain master: FAIL
   * - ``setup`` (shift, SS)
     - +123.8 ps: PASS
   * - ``insertion_delay``
     - clk_smp 316.6 / 351.1 / 373.6 ps at SS over 10,670 registers, clk_cfg
       260.5 / 273.8 / 308.1 ps: PASS
   * - ``port_skew``
     - worst -31.9 ps at ``output_stage[0].u_stage.pd_data[9]_reg``, 24 of
       232 registers over 30 ps at SS; at FF worst -24.5 ps: FAIL at SS

The same checks on the layouts of the third pass (``ch_f`` and ``top_f``):

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``slvt_share``
     - channel 0.2%, top 1.9%: PASS
   * - ``utilization``
     - channel 54.1%: PASS
   * - ``channel_width``
     - 5.62, 6.05, 6.05 and 5.59 um: PASS
   * - ``setup`` (func, SS)
     - +4.4 ps: PASS
   * - ``hold`` (func and shift, FF)
     - +0.7 ps: PASS
   * - ``setup`` (shift, SS)
     - +148.2 ps: PASS
   * - ``insertion_delay``
     - clk_smp 346.4 / 379.0 / 429.2 ps at SS over 10,670 registers, clk_cfg
       246.9 / 259.5 / 284.2 ps: PASS
   * - ``port_skew``
     - worst +42.7 ps at ``output_stage[1].u_stage.pd_shot_reg``, 9 of 232
       registers over 30 ps at SS; at FF worst +28.5 ps: FAIL at SS

Not done
========

Falling-edge registers are failed rather than measured,
since the design has none. The north and south bands are not judged, because
the limit names the channels between the partitions and the edges.
