====================================
Hand-off timing models and the grade
====================================

Release 1.0 handed over Liberty models written by ``write_timing_model``,
which times every arc with the SDC's derates set aside. The integration
notes told the receiver to apply the grade on top, but a derate acts on
delays, so it cannot be put back on a setup or hold value, and a receiver
applying it to a clock-to-output arc scales the whole arc, clock insertion
included, by one factor. We had one figure for the size of this already:
at ``channel3/adc_data[7]`` the channel view's setup arc was 43.2 ps where
flat timing with the grade needed 80.6 ps (*sixth pass*).

Check
=====

``make handoff`` now times every boundary arc of each model twice, through
the model and through the routed netlist and SPEF with the kit's Liberty and
the grade (at the top with the four channels' netlists), and compares them
per port, arc, clock and edge. How it works is described in the flow notes
(section "Hand-off views"). An arc where the model is more than 2 ps on the
unsafe side fails.

Run on release 1.0's hand-off folder (runs ``ch_j`` and ``top_j``) with
``make handoff-model-check MODELS=.../handoff``, it failed every model, and
every arc in it::

    FAIL model_check rxeq_channel_func_slow, ...: 954 arcs, 954 optimistic by more than 2 ps, worst 84.5 ps at cmd_out_addr[4] min_delay clk_smp rise
    FAIL model_check rxeq_top_func_slow, ...: 1118 arcs, 1118 optimistic by more than 2 ps, worst 113.0 ps at scan_out[0] min_delay clk_smp rise
    FAIL handoff-model-check: a model of .../handoff is optimistic or was not checked

.. list-table:: Worst optimism of release 1.0's models (ps)
   :header-rows: 1

   * - model
     - setup
     - hold
     - max delay
     - min delay
   * - channel func SS
     - 55.3 (``cmd_in_valid``)
     - 48.2 (``adc_data[10]``)
     - 55.3 (``scan_out[1]``)
     - 84.5 (``cmd_out_addr[4]``)
   * - channel func FF
     - 27.9
     - 26.0
     - 31.2
     - 42.5
   * - channel shift SS
     - 105.6 (``scan_en``)
     - 48.2
     - 55.3
     - 84.5
   * - channel shift FF
     - 59.0 (``scan_en``)
     - 26.0
     - 31.2
     - 42.5
   * - top func SS
     - 78.8 (``cfg_data[25]``)
     - 68.4 (``adc_data[10]``)
     - 86.0 (``scan_out[1]``)
     - 113.0 (``scan_out[0]``)
   * - top func FF
     - 42.7
     - 38.4
     - 48.9
     - 59.9
   * - top shift SS
     - 377.7 (``scan_en`` to ``clk_cfg``)
     - 114.2 (``scan_en``)
     - 86.0
     - 113.0
   * - top shift FF
     - 209.6 (``scan_en``)
     - 66.7 (``scan_en``)
     - 48.9
     - 59.9

The channel's ``adc_data[7]`` setup arc reads 43.1 ps in the model against
85.5 ps through the graded netlist at the channel's own pins, which agrees
with the earlier figure. At the top, ``channel3``'s bit (``adc_data[67]``)
reads -40.1 ps against 14.7 ps, 54.8 ps optimistic. A receiver timing the
top through release 1.0's models would therefore have been optimistic by
more than the 37 ps that we had estimated.

Correction
==========

Each raw model is shifted arc by arc by the measured difference (graded
netlist minus model) and checked again. Clock-to-output arcs are written
twice, the late delay under ``VDD`` and the early delay under ``!VSS``, and
the slope of each delay table about the 10 fF point is scaled by the
grade's cell derate (1.1235 late, 0.92 early). We chose this over models
written from derated copies of the kit's Liberty because one table holds
one value, while the grade derates late and early, clock and data, cells
and nets and the RAMs by different factors.

On release 1.0's build, ``make handoff`` with the correction failed every
raw model as above and passed every corrected one::

    PASS model_correct .../rxeq_top/rxeq_top_func_slow.lib: 1118 arc values shifted, largest -113.0 ps on rising_edge clk_smp to scan_out[0]
    PASS model_check rxeq_top_func_slow, .../rxeq_top/rxeq_top_func_slow.lib: 1118 arcs, 0 optimistic by more than 2 ps, worst 0.0 ps

The read-back then passed (479 and 481 arc sets in the channel's models, 563
and 567 in the top's, no port without an arc). At four threads alone on the
machine ``make handoff`` took 1,822 s, against about 14 minutes before the
check. Each top netlist session takes 5 to 6 minutes.

The corrected models are exact at ideal input transitions and a 10 fF load.
Elsewhere they drift, measured on the channel's func models at both corners
and the top's func SS model:

.. list-table:: Worst optimism of the corrected models away from the check's point (ps)
   :header-rows: 1

   * - condition
     - setup
     - hold
     - max delay
     - min delay
   * - channel, 2 fF
     - 0.0
     - 0.0
     - -0.2
     - 1.0
   * - channel, 40 fF, SS and FF
     - 0.0
     - 0.0
     - 3.8 and 3.9
     - none
   * - top func SS, 40 fF
     - 0.0
     - 0.0
     - 3.8
     - none
   * - channel, 30 ps input transition, SS and FF
     - 3.8 and 4.8
     - 3.6 and 3.4
     - 9.9 and 6.9
     - none

Without the slope scaling the drift at 40 fF was 13.3 ps at SS.

What the top's boundary margins stand in for
============================================

The top's flow times the channels through the channel's own views (written
the same way) and makes up for the missing grade with margins at the
channel pins (``flow/rxeq_top/boundary.tcl``). The raw channel tables show
how well those margins cover it:

.. list-table:: Boundary margins against the channel's measured optimism (SS / FF)
   :header-rows: 1

   * - margin
     - covers
     - measured need
     - result
   * - 40 ps more setup uncertainty
     - ADC inputs
     - 42.7 / 21.4 ps
     - 2.7 ps short at SS (``adc_data[9]``, falling)
   * - same
     - chain inputs
     - 55.3 / 27.9 ps
     - short, where those paths have over 100 ps of slack
   * - 25 ps more hold uncertainty
     - ADC inputs
     - 48.2 / 26.0 ps
     - 1 ps short at FF, about 23 ps short at SS
   * - early derate 0.85 on channel arcs
     - clock-to-output min
     - 0.816 to 0.832
     - chain outputs about 16 ps short at SS, 4 ps at FF

Flat timing, which times the channels' own netlists with the grade, is the
judge of the top, and it passed setup at SS and hold at FF on ``top_j``.
It did not judge hold at SS. A copy of ``scripts/flat_timing.tcl`` that
judged hold at SS, run on ``top_j``, gave +27.1 ps in both modes, so the
short margins leave no miss there. ``scripts/flat_timing.tcl`` now judges
hold at both corners, and the margins were not changed.

Not done
========

Setup and hold arcs stay single values, so the drift with input transition
is not corrected. Crossing paths are not compared, since each port is timed
against one clock at a time. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs are not graded. A receiver that applies the
grade to these models as well counts it twice, on the safe side. The
channel views that the top's own flow reads are written as before.

On the clean rebuild
====================

``make handoff`` on the clean rebuild of ``a14a1ac`` (runs ``ch_l`` and
``top_l``, *Seventh pass*, 26 minutes at 6 threads) failed every raw model,
by up to 113.2 ps (top func SS, ``scan_out[0]`` min delay) and 410.0 ps
(top shift SS, ``scan_en`` setup to ``clk_cfg``), and passed every
corrected model at 0.0 ps, at both levels, modes and corners; every view
was read back.

Release 1.1
===========

``make handoff HANDOFF_THREADS=6`` on the clean rebuild of ``4a8e355``
(runs ``ch_n`` and ``top_n``, *Ninth pass*) took 1,532 s beside the two
release runs of the sign-off command. Every model as written failed the
check, in every arc, and every corrected model passed, at both levels,
modes and corners::

    FAIL model_check rxeq_top_func_slow, .../rxeq_top_func_slow.lib, as written: 1118 arcs, 1118 optimistic by more than 2 ps, worst 113.2 ps at scan_out[0] min_delay clk_smp rise
    PASS model_correct .../rxeq_top_func_slow.lib: 1118 arc values shifted, largest -113.2 ps on rising_edge clk_smp to scan_out[0]
    PASS model_check rxeq_top_func_slow, .../rxeq_top_func_slow.lib: 1118 arcs, 0 optimistic by more than 2 ps, worst 0.0 ps at cfg_data[6] hold clk_cfg fall

.. list-table:: Model check of release 1.1 (ps, most optimistic arc)
   :header-rows: 1

   * - model
     - arcs
     - as written
     - corrected
   * - channel ``func`` SS
     - 954
     - 84.6 (``cmd_out_addr[4]``, min delay)
     - 0.0
   * - channel ``func`` FF
     - 954
     - 42.6 (``cmd_out_addr[4]``, min delay)
     - 0.0
   * - channel ``shift`` SS
     - 958
     - 105.3 (``scan_en``, setup)
     - 0.0
   * - channel ``shift`` FF
     - 958
     - 58.8 (``scan_en``, setup)
     - 0.0
   * - top ``func`` SS
     - 1,118
     - 113.2 (``scan_out[0]``, min delay)
     - 0.0
   * - top ``func`` FF
     - 1,118
     - 60.2 (``scan_out[0]``, min delay)
     - 0.0
   * - top ``shift`` SS
     - 1,126
     - 406.4 (``scan_en``, setup to ``clk_cfg``)
     - 0.0
   * - top ``shift`` FF
     - 1,126
     - 225.7 (``scan_en``, setup to ``clk_cfg``)
     - 0.0

The read-back passed for every view (479 and 481 arc sets in the channel's
models, 563 and 567 in the top's, no port without an arc).

Across the receiver range
=========================

The shifted models of release 1.1 were exact at one point, ideal input
transitions and a 10 fF load, and the check measured them at that same
point, so its 0.0 ps said nothing about a receiver that drives the clock
pin with a 30 ps edge or hangs 40 fF on an output. The table in
`Correction`_ had already shown up to 4.8 ps on setup and hold and 9.9 ps
on max delay away from it, against the project's 2 ps.

The check now times model and netlist at twelve points spread over the
receiver range of *rxeq integration notes* (section "Timing models"):
clock pin transitions of 0, 30 and 60 ps, data pin transitions of 0, 45 and
90 ps and loads of 2, 10, 25 and 40 fF, with every clock transition meeting
every data transition and every load. The 0 ps and 10 fF point is one of
them. The models are no longer shifted. Each arc's tables are written from
the graded netlist at nine other points, a cross through 20 ps, 25 ps and
5 fF, with setup and hold indexed by both transitions and delays and output
transitions by the clock transition and the load. All points of one model
are timed in one OpenSTA session, which retimes after ``set_input_transition``
and ``set_load``.

Three things turned up on the way:

* OpenSTA folds the port load into an output net's reduced parasitics the
  first time it times the net, and keeps them when ``set_load`` changes. In
  a channel session that started at 10 fF, ``read_out_data[43]`` then read
  382.374 ps of max delay at 1, 2 and 5 fF, the 10 fF figure, where a fresh
  session gives 355.164 ps at 1 fF (``report_dcalc`` showed the pi model
  still holding C1 = 10.09 fF). The check now reads the output nets' SPEF
  again whenever the load changes, and then agrees with fresh sessions.
* A reader adds an output pin's own capacitance to the load (1.50 fF at
  the channel's ``eq_data[16]``). With the fitted loads as the table index,
  the first fit showed min delays 3.7 ps optimistic at every point and
  transitions 9.6 ps off. The load index is now raised by the pin's
  capacitance.
* A query from an input to a clock visits every endpoint of the design.
  At the top that took 0.45 s a query and 180 s a point, so twelve check
  points and a full fit grid would have taken well over an hour per model.
  Each input's ten worst registers are now found once, at the first point,
  and later points query only those. On the channel's ``func`` SS model
  this gave the same value as the full query for all 17,256 figures at the
  twelve points, and a point took 3.5 s instead of 15 s.

On the channel's ``func`` SS model a full grid of twenty fit points (clock
transitions of 5, 20, 45 and 75 ps, data transitions of 5, 25, 60 and
110 ps, loads of 1, 5, 15, 30 and 60 fF) left at most 0.8 ps on setup,
0.8 ps on hold, 1.6 ps on max delay and 1.3 ps on min delay, and the cross
of nine 0.8, 0.8, 1.3 and 1.6 ps. We kept the cross, which needs less than
half the points. Neither brings the output transitions at 25 and 40 fF
within 2 ps (2.4 ps with the grid, 3.0 ps with the cross and 3.5 ps with
fit loads of 45 and 60 fF), because a driver table's breakpoint falls
between the fit loads. The check prints the transitions but judges
only the arcs. At 40 fF the transitions are near 250 ps, far past the 90 ps
limit that the receiver's own check will hold them to.

Run
---

``make handoff HANDOFF_THREADS=3`` ran on release 1.1's databases (runs
``ch_n`` and ``top_n``) beside other jobs that kept the machine's 15 cores
busy (load average 12 to 15). It fitted and passed the channel's four
models in 816 s and then stopped at the top's first model, whose model
side had lost the reset pins' setup to ``clk_smp``::

    FAIL model_check rxeq_top_func_slow, build/handoff_raw/rxeq_top/rxeq_top_func_slow.lib, as written: 12 points, 13416 arcs, 13392 optimistic by more than 2 ps, worst 115.1 ps at scan_out[0] min_delay clk_smp rise 0/0/40, ..., 24 not compared (rst_smp_n setup clk_smp fall has no model arc at 0/0/10), ...
    FAIL model_check rxeq_top_func_slow: raw model not compared

A model pin carries the checks of both clocks, and the query for one path
to that pin returned the ``clk_cfg`` check. The query now asks for more
paths and keeps the worst of its own clock, which left every other figure
of that model session unchanged. ``make handoff-rxeq_top`` then fitted and
passed the top's ``func`` SS model, but its netlist session took 23
minutes, 250 s for the first point and 30 to 67 s for each of the other
twenty. At that rate the top's other three models would have needed
another 70 minutes, more than we had left, so make was stopped there. The
three were fitted with the recipe's own commands and ``CHECK_POINTS`` set
to three points (0/0 ps and 10 fF, 30/45 ps and 2 fF, 60/90 ps and 40 fF,
the first and last of them among the twelve), and the manifest and the read-back were run as ``make
handoff`` runs them.

.. list-table:: Wall time of the hand-off (s, 3 threads unless noted)
   :header-rows: 1

   * - step
     - time
   * - ``make handoff`` of release 1.1 before this change, 6 threads (*Ninth pass*)
     - 1,532
   * - ``make handoff``, channel level (layout, SDC, four models fitted and checked at twelve points)
     - 816
   * - ``make handoff-rxeq_top`` up to the end of the ``func`` SS model (layout, SDC, model, one netlist session of 21 points)
     - 1,464
   * - top ``func`` FF, ``shift`` SS and ``shift`` FF, nine fit and three check points a session, with about 180 s in which the first session was paused for other checks
     - 2,664
   * - read-back (``make handoff-check``)
     - 189

The first ``make handoff`` ran 1,957 s before it stopped. Summed, the
hand-off took about 5,130 s. With twelve check points for all four top
models it would take about 816 + 4 x 1,450 + 190, or some 6,800 s, at the
load of this machine, against 1,532 s before.

The three top models that had been checked at three points were then
checked at all twelve, with the recipe's check command and no fit
(``flow/handoff_model_check.sh rxeq_top MODE CORNER FITTED``, one thread
each, the three side by side beside two trial builds, about 15 minutes
each), on the fitted models that the run above wrote::

    PASS model_check rxeq_top_func_fast, .../rxeq_top_func_fast.lib: 12 points, 13416 arcs, 0 optimistic by more than 2 ps, worst 1.5 ps at pd_data[93] min_delay clk_smp fall 0/0/40, output transitions 2.4 ps at worst (cfg_rsp_data[2] min_slew 0/0/40)
    PASS model_check rxeq_top_shift_slow, .../rxeq_top_shift_slow.lib: 12 points, 13512 arcs, 0 optimistic by more than 2 ps, worst 1.4 ps at pd_data[93] min_delay clk_smp fall 0/0/40, output transitions 2.4 ps at worst (cfg_rsp_data[2] min_slew 0/0/40)
    PASS model_check rxeq_top_shift_fast, .../rxeq_top_shift_fast.lib: 12 points, 13512 arcs, 0 optimistic by more than 2 ps, worst 1.5 ps at pd_data[93] min_delay clk_smp fall 0/0/40, output transitions 2.4 ps at worst (cfg_rsp_data[2] min_slew 0/0/40)

So every fitted model of both levels, corners and modes has now been
measured at all twelve check points. The as-written and shifted figures of
those three models below are still from the three points.

Every model as written failed at every point, and every fitted model
passed. The worst figures per model:

.. list-table:: Model check across the receiver range, release 1.1 (runs ``ch_n`` and ``top_n``), worst over the points checked (ps)
   :header-rows: 1

   * - model
     - arcs per point
     - as written
     - shifted
     - fitted
     - fitted transitions
   * - channel ``func`` SS
     - 954
     - 89.5 (``cmd_out_addr[4]``, min delay, 0/0 ps, 40 fF)
     - 37.4 (``cmd_in_hop[0]``, setup, 0/90 ps, 25 fF)
     - 1.6 (``read_out_data[38]``, min delay, 0/0 ps, 40 fF)
     - 3.0
   * - channel ``func`` FF
     - 954
     - 58.9 (``cmd_in_hop[0]``, setup, 0/90 ps, 25 fF)
     - 32.4 (``scan_in[0]``, setup, 0/90 ps, 25 fF)
     - 1.8 (``read_out_data[38]``, min delay, 0/0 ps, 40 fF)
     - 3.0
   * - channel ``shift`` SS
     - 958
     - 140.6 (``scan_en``, setup, 0/90 ps, 25 fF)
     - 37.4 (``cmd_in_hop[0]``, setup, 0/90 ps, 25 fF)
     - 1.6 (``read_out_data[38]``, min delay, 0/0 ps, 40 fF)
     - 3.0
   * - channel ``shift`` FF
     - 958
     - 86.3 (``scan_en``, setup, 0/90 ps, 25 fF)
     - 32.4 (``scan_in[0]``, setup, 0/90 ps, 25 fF)
     - 1.8 (``read_out_data[38]``, min delay, 0/0 ps, 40 fF)
     - 3.0
   * - top ``func`` SS
     - 1,118
     - 115.1 (``scan_out[0]``, min delay, 0/0 ps, 40 fF)
     - 31.4 (``scan_in[8]``, setup, 0/90 ps, 25 fF)
     - 1.4 (``pd_data[93]``, min delay, 0/0 ps, 40 fF)
     - 2.4
   * - top ``func`` FF
     - 1,118
     - 63.7 (``scan_out[1]``, max delay, 60/90 ps, 40 fF)
     - 15.5 (``pd_data[0]``, max delay, 60/90 ps, 40 fF)
     - 1.5 (``pd_data[93]``, min delay, 0/0 ps, 40 fF)
     - 2.4
   * - top ``shift`` SS
     - 1,126
     - 425.7 (``scan_en``, setup, 60/90 ps, 40 fF)
     - 21.8 (``pd_data[0]``, max delay, 60/90 ps, 40 fF)
     - 1.4 (``pd_data[93]``, min delay, 0/0 ps, 40 fF)
     - 2.4
   * - top ``shift`` FF
     - 1,126
     - 242.9 (``scan_en``, setup, 60/90 ps, 40 fF)
     - 17.2 (``scan_en``, setup, 60/90 ps, 40 fF)
     - 1.5 (``pd_data[93]``, min delay, 0/0 ps, 40 fF)
     - 2.4

The transitions column is not judged. Per point, the worst judged arc of
release 1.1's shifted models (timed at the same points against the same
netlist tables) and of the fitted models:

.. list-table:: Worst arc per check point, shifted (release 1.1's models) and fitted (ps)
   :header-rows: 1

   * - point (clock/data, load)
     - channel ``func`` SS
     - channel ``func`` FF
     - channel ``shift`` SS
     - channel ``shift`` FF
     - top ``func`` SS
     - top ``func`` FF
     - top ``shift`` SS
     - top ``shift`` FF
   * - 0/0 ps, 10 fF
     - 0.0 / 0.5
     - 0.0 / 0.4
     - 0.0 / 0.5
     - 0.0 / 0.4
     - 0.0 / 0.6
     - 0.0 / 0.3
     - 0.0 / 0.6
     - 0.0 / 0.3
   * - 0/45 ps, 2 fF
     - 17.9 / 0.7
     - 15.7 / 0.7
     - 18.6 / 0.7
     - 16.2 / 0.7
     - 17.7 / 0.8
     - not timed / 0.6
     - not timed / 0.8
     - not timed / 0.6
   * - 0/90 ps, 25 fF
     - 37.4 / 0.8
     - 32.4 / 1.1
     - 37.4 / 0.8
     - 32.4 / 1.1
     - 31.4 / 0.9
     - not timed / 0.6
     - not timed / 0.9
     - not timed / 0.6
   * - 0/0 ps, 40 fF
     - 3.4 / 1.6
     - 3.5 / 1.8
     - 3.4 / 1.6
     - 3.5 / 1.8
     - 3.8 / 1.4
     - not timed / 1.5
     - not timed / 1.4
     - not timed / 1.5
   * - 30/45 ps, 2 fF
     - not timed / not timed
     - not timed / not timed
     - not timed / not timed
     - not timed / not timed
     - not timed / not timed
     - 7.8 / 0.4
     - 10.3 / 0.6
     - 10.0 / 0.4
   * - 30/45 ps, 10 fF
     - 9.9 / 1.0
     - 10.3 / 0.6
     - 10.3 / 1.0
     - 10.8 / 0.6
     - 9.9 / 0.8
     - not timed / 0.5
     - not timed / 0.8
     - not timed / 0.5
   * - 30/90 ps, 2 fF
     - 29.0 / 0.8
     - 27.0 / 0.7
     - 29.0 / 0.8
     - 27.0 / 0.7
     - 23.0 / 0.7
     - not timed / 0.3
     - not timed / 0.7
     - not timed / 0.4
   * - 30/0 ps, 25 fF
     - 11.3 / 1.0
     - 8.1 / 0.8
     - 11.3 / 1.0
     - 8.1 / 0.8
     - 11.6 / 0.7
     - not timed / 0.7
     - not timed / 0.7
     - not timed / 0.7
   * - 30/45 ps, 40 fF
     - 13.1 / 1.3
     - 10.3 / 1.3
     - 13.1 / 1.3
     - 10.8 / 1.3
     - 13.7 / 1.2
     - not timed / 1.3
     - not timed / 1.2
     - not timed / 1.3
   * - 60/90 ps, 10 fF
     - 22.9 / 0.8
     - 23.8 / 0.9
     - 22.9 / 0.8
     - 23.8 / 0.9
     - 18.0 / 0.9
     - not timed / 0.5
     - not timed / 0.9
     - not timed / 0.6
   * - 60/0 ps, 2 fF
     - 17.6 / 0.6
     - 11.1 / 0.4
     - 17.6 / 0.6
     - 11.1 / 0.4
     - 18.0 / 0.3
     - not timed / 0.4
     - not timed / 0.3
     - not timed / 0.4
   * - 60/45 ps, 25 fF
     - 18.8 / 0.7
     - 12.3 / 0.7
     - 18.8 / 0.7
     - 12.3 / 0.7
     - 19.7 / 0.7
     - not timed / 0.6
     - not timed / 0.7
     - not timed / 0.6
   * - 60/90 ps, 40 fF
     - 22.9 / 1.4
     - 23.8 / 1.5
     - 22.9 / 1.4
     - 23.8 / 1.5
     - 21.8 / 1.4
     - 15.5 / 1.4
     - 21.8 / 1.4
     - 17.2 / 1.4

The shifted models are exact at 0/0 ps and 10 fF, where they were shifted,
and grow with the data pin's transition, to 37.4 ps of setup at 90 ps on
the channel's ``cmd_in_hop[0]``, since a single setup value cannot follow
the slower edge. Their output transitions were never shifted and are up
to 25.2 ps short at 40 fF.

The check fails on a bad model. In a scratch copy of the fitted channel
``func`` SS model one value was made 5 ps optimistic by hand, the
``adc_valid`` rising setup at 5 ps on the clock and 5 ps on data (66.552 ps
to 61.552 ps). ``bash flow/handoff_model_check.sh rxeq_channel func slow
COPY`` failed it at the two points that extrapolate from that cell, and
passed the others::

    FAIL model_check rxeq_channel_func_slow, .../rxeq_channel_func_slow.lib at 0/0/10: 954 arcs, 1 over 2 ps, worst setup 8.4, hold 0.2, max_delay 0.5, min_delay 0.2, max_slew 0.7, min_slew 0.5 ps
    FAIL model_check rxeq_channel_func_slow, .../rxeq_channel_func_slow.lib at 0/0/40: 954 arcs, 1 over 2 ps, worst setup 8.4, hold 0.2, max_delay 0.9, min_delay 1.6, max_slew 1.8, min_slew 3.0 ps
    FAIL model_check rxeq_channel_func_slow, .../rxeq_channel_func_slow.lib: 12 points, 11448 arcs, 2 optimistic by more than 2 ps, worst 8.4 ps at adc_valid setup clk_smp rise 0/0/10, ...

A point that was not timed fails as well. Comparing the channel's tables
with an extra point that neither session timed gave::

    FAIL model_check rxeq_channel_func_slow, point missing at 15/15/15: 0 arcs, 0 over 2 ps, worst none, 2 not compared (15/15/15 was not timed on the netlist)

and a failed model. The raw models failed at every point, as the run's
output above shows.

The read-back (``make handoff-check``) passed every view, with 479 and 481
arc sets in the channel's models and 563 and 567 in the top's, no port
without an arc, and no warning from OpenSTA or OpenROAD on the fitted
tables. Timing the top's netlist with the channel's fitted models and the
top's SDC, which counts the grade twice on the channel arcs, gave -20.9 ps
of setup at SS and -2.2 ps of hold at FF in ``func`` (-15.3 ps and -3.8 ps
with the shifted models).

The commands, from the clone, were::

    make handoff HANDOFF_THREADS=3
    make handoff-rxeq_top HANDOFF_THREADS=3     # stopped after the func SS model
    # for func FF, shift SS and shift FF, as in the recipe, with
    # CHECK_POINTS="0/0/10 30/45/2 60/90/40"
    openroad -exit -no_splash flow/handoff_sdc.tcl      # shift SDC
    openroad -exit -no_splash flow/handoff_model.tcl
    bash flow/handoff_model_check.sh rxeq_top MODE CORNER RAW FITTED
    cp doc/integration.rst build/handoff/integration.rst
    python3 flow/handoff_manifest.py build/handoff build > build/handoff/manifest.csv
    make handoff-check
    bash flow/handoff_model_check.sh rxeq_channel func slow COPY   # the copy with one optimistic value

Not done
--------

* The top's ``func`` FF and both ``shift`` models were fitted in sessions
  that checked three points; their check at all twelve ran afterwards, on
  its own, and passed (above). Their as-written and shifted models were
  measured at the three points only.
* ``make handoff`` was not run again in one go after the query fix. Its
  time above is the sum of the parts, and at the load of this machine a
  full run with twelve points at both levels would take about two hours.
* Output transitions at 25 and 40 fF are up to 3.0 ps optimistic and are
  not judged.
* ``make handoff-model-check MODELS=build/handoff_raw`` was not run. The
  raw models were measured by ``make handoff`` itself at every point, as
  above.
* The fit has a path for combinational arcs, but neither level has one, so
  it is untested.
* The clock tree arcs stay ungraded single values, and crossing paths are
  still not compared. Beyond the receiver range the tables are extrapolated
  and not checked.
