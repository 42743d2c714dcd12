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
