=====================================================
Third pass: channel IR drop and clock slew, top ECO
=====================================================

The second pass left the channel open on its IR drop (1.008% against 1%)
and its clock slew (65.3 ps), and the top at -28.2 ps of setup with slew
misses on the scan outputs and the ``clk_cfg`` root. This pass changed the
flow only. The RTL is the frozen RTL of commit ``956f2f5``. Every build ran
through ``make`` at 8 threads.

Channel
=======

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - clock slew at SS (ps)
     - IR drop, VDD
   * - ``ch_c``
     - second pass
     - +19.6
     - +6.3
     - 65.3
     - 1.008%
   * - ``ch_d``
     - split of clock nets over 50 ps after global route, the copy at the
       far half; core M5 straps kept to 1 um of the register files
     - +18.1
     - +3.6
     - 92.5 at a clock gate's output (final report)
     - not run
   * - ``ch_e``
     - the copy beside the buffer it splits
     - +21.8
     - +7.7
     - 75.2 at the same gate
     - 1.008%
   * - ``ch_f``
     - a clock gate that feeds a split net becomes ICGx2; register-file
       clock buffers 7 um out from the pin edge; keep-out of the straps
       back to 2 um
     - +19.4
     - +7.8
     - 49.2
     - 0.61%

The split found the net that the tree builder had loaded most: one BUFx24
driving sixteen BUFx16f over 17 x 29 um (67.1 ps at SS on global-route
parasitics, 65.3 ps routed). In ``ch_d`` the copy went to the centroid of the
far half. That lengthened the wire on the clock gate's output, and the
ICGx1 reached 92.5 ps. In ``ch_e`` the copy stood beside the buffer, and the
gate still reached 75.2 ps with two BUFx24 inputs on it. ``ch_f`` makes such
a gate an ICGx2 (log line ``FLW-0033``), and the worst clock pin is now
49.2 ps at SS and 40.9 ps at FF, in both modes.

The IR drop was first taken for the effect of a core strap that the 2 um
keep-out of the register files' grid removed, 1.7 um west of each register
file. ``ch_e`` kept that strap (keep-out 1 um) and the drop did not move
(1.0083%). The strap lies in the row keep-out, where no rail reaches it. The
real cause was the register files' clock buffers. Each BUFx24 stood at the
end of a row cut by the keep-out, 3 to 5 um from the last strap that its
rails reach, and fed from one side only. ``ch_f`` places the buffer 7 um out
from the pin edge, on that strap, and the strap keep-out went back to 2 um::

    ch_e  FAIL  drop/VDD: 1.0083 % (at most 1), 7.06 mV at u_refavg.u_bank0.u_macro_clock_buffer (64.962, 88.83)
    ch_f  PASS  drop/VDD: 0.61257 % (at most 1), 4.29 mV at u_refavg.u_bank1.u_macro (72.068, 47.136)
    ch_f  PASS  drop/VSS: 0.55 % (at most 1), 3.85 mV at _37469_ (65.259, 89.1)

The register files still lead their drivers by 37.7 and 77.2 ps at FF with
the longer buffer wire.

The first sign-off run of ``ch_f`` (``signoff run signoff/rxeq_channel.toml
-j 4``, 18 minutes) passed every check and failed only on the pending row of
the IR drop, which no longer failed. The row was removed and the run
repeated (below).

Bench and mutants
=================

The two top mutants that survived the second pass were worked through
against the specification, and the top bench got two more checks. Neither
check catches its mutant, for the reasons below, and both mutants stay
listed as survivors. The mutants check passes with them (29 of 30 and 19 of
20 caught).

``rtl/rxeq_ch_refavg.v`` line 64, ``pair_valid`` stuck at 1 in
``shot_arrives`` of ``channel2``, changes nothing that can be seen. The
capture stage already registers ``adc_valid & adc_shot``, and deskew delays
the shot and valid flags together, so the averager never sees a shot flag
without its valid flag. ``make proof`` (``tb/proof/shot_valid.sby``, SBY with
smtbmc and z3) proves this by k-induction on the capture and deskew RTL, from
any start state once three edges have passed. The property fails, as it
should, when it is required after two edges, and on a copy of the capture
stage without the mask. The stream run now also puts a shot flag on an
invalid slot beside every valid pair of two reference windows in every
channel and checks ``ref_ready`` without ``ref_overrun`` and the averaged
sums against the model.

``rtl/rxeq_decoder.v`` line 468, the decrement condition of
``reads_outstanding`` inverted, only delays the start of a packet by up to
3 cycles. The counter holds a new header back while a read that a
configuration reset abandoned is still returning on a chain. In the bench
the link reopens at least 35 ``clk_smp`` cycles after the last dropped reply
returns, because ``rst_cfg_n`` lasts at least 16 ``clk_cfg`` cycles, so the
guarded case never arises. The interface gives no cycle bound from a
packet's commit to its start, so no check of that delay can be written from
the documents. The reset_cfg run now also drops 8-word bank reads at hop 1
while their replies are on the chain and reads the same channel first when
the link reopens.

The top bench's 10 runs take 12.5 s of simulation time together.

Top
===

The top was built twice in this pass. ``top_e`` ran on the views of
``ch_e`` and showed what the new clock, scan and ECO code did. ``top_f`` is
the top of record, built from its floorplan on the views of ``ch_f``.

.. list-table::
   :header-rows: 1

   * - build
     - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - ``top_eco``
     - second pass, after its ECO
     - -28.2
     - +2.6
     - 53 slew pins over 90 ps, worst 158 ps at ``scan_out[8]``
   * - ``top_e``
     - global route
     - +2.1
     - +12.0
     - new margins, buffered ``scan_out`` ports, own channel pin buffers
   * - ``top_e``
     - ECO, setup sized on extracted parasitics, then slew and hold
     - -26.5
     - +10.9
     - the sizing reached +6.2 ps; the later repairs took 33 ps back
   * - ``top_f``
     - global route
     - +5.0
     - +12.0
     - four clock nets split (``FLW-0031``)
   * - ``top_f``
     - routed, extracted (``eco_start``)
     - +2.4
     - +9.3
     - 0 routing violations
   * - ``top_f``
     - ECO step 1, slew and hold (``eco_setup_start``)
     - -28.6
     - +9.7
     - 51 wire buffers, 23 hold buffers, 308 instances changed
   * - ``top_f``
     - ECO step 2, sizing and Vt swap on a fresh extraction
     - +1.1
     - +9.7
     - 73 instances changed, 0 routing violations
   * - ``top_f``
     - final, extracted
     - +4.4
     - +9.7
     - 25,386 cells, 1.9% SLVT, 2 clock pins over 90 ps

In ``top_e`` the ECO sized the link's read-pointer path from -16.6 to
+6.2 ps on the extracted parasitics. The slew and hold repairs that followed
work on placement estimates, and their wire buffers on that path cost 33 ps
again. The ECO now runs in two steps. The first repairs slew and hold and
routes the changes, and the second extracts again and sizes for setup only,
with no new nets, so every net keeps its extracted parasitics. In ``top_f``
the first step took the path from +2.4 to -28.6 ps and the second brought it
back to +1.1 ps (+4.4 ps on the final extraction)::

    slack setup/func/SS: -0.028246 ns (top_eco)
    setup func slow WNS 4.4 ps, TNS 0.0 ps (top_f, flat timing)

The scan outputs now get a buffer beside the port and one below each
channel's ``scan_out`` pin in the stitch, and repair buffers the wire
between them. The 53 slew misses of ``top_eco`` are gone. Two pins remain
over 90 ps at SS, both on the register tree in the north band: the clock pin
of ``output_stage[3]``'s data clock gate (100.9 ps) and
``clkbuf_leaf_8_clk_smp_regs/A`` (94.0 ps).

Each channel's clock pin now hangs on a BUFx24 of its own below the pin, so
the 40 um branches of the channel trunk are trunk nets and were routed on
M6. The clock-layer check takes a channel's clock pin as a sink of the
top's tree. The ``clk_cfg`` port drives a BUFx24 beside it, and the 125 ps
at the root of that tree is gone. Balancing the channel trunk against the
channel's 231.9 ps insertion put five BUFx24 stages ahead of the register
tree: top registers 387.0 ps, channel registers 381.0 ps at SS.

Sign-off and own checks
=======================

The channel's second run (``signoff run signoff/rxeq_channel.toml -j 4``,
18 minutes) reads::

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first full run on ``top_f`` failed only ``record``, because its
main figures moved from those of ``top_eco`` in ``runs/signoff.csv``: setup
slack from -28.2 to +4.4 ps, cell area by 3.6%, and power from 17.75 to
121.77 mW. The power now counts each channel with the 25.97 mW of its own
run, since the channel's run now passes, and the top's own share is about
17.9 mW. The run was repeated with ``--record``, which renewed the file::

    SIGNOFF OPEN rxeq_top (not signed off): 26 passed; open: equiv, rtl, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's static drop is 0.95% on VDD and 0.74% on VSS against its 2%, and
the block draws 121.8 mW at TT on the workload run, the channels' four
26.0 mW included.

.. list-table::
   :header-rows: 1

   * - check
     - channel (``ch_f``)
     - top (``top_f``)
   * - sign-off command
     - PASS
     - open: ``electrical`` (2 clock-tree pins over 90 ps at SS), ``equiv``
       and ``rtl`` (``tool:`` rows)
   * - clock slew, 60 ps (``make check-clock-slew``)
     - PASS, worst 49.2 ps at SS
     - FAIL, 9 of 4,629 pins at SS, worst 100.9 ps
   * - clock trunk layers (``make check-clock-layers``)
     - FAIL, 21 of 142 nets
     - FAIL, 92 of 243 nets; channel trunk and ``clk_cfg`` root on M6-M7
   * - flat timing (``make flat-timing``)
     - setup +4.4 ps at SS, hold +0.7 ps at FF, shift setup +148.2 ps
     -
   * - port-register skew, 30 ps
     - FAIL at SS, 9 of 232, worst 42.7 ps; PASS at FF (28.5 ps)
     -
   * - SLVT, utilization, channel widths (``make check-layout``)
     - PASS, 0.2%, 54.1%
     - PASS, 1.9%, 5.59 to 6.05 um
   * - scan shift (``make scan-shift``)
     - PASS, 2 chains
     - PASS, 9 chains

The flat timing and port-skew rows cover both levels together.

What was not done
=================

The two clock-tree pins over 90 ps and the top's clock-slew misses need a
repair of the register tree's long branch and leaf wires in the north band,
which the ECO does not do. The clock-layer misses at both levels were not
analysed in the router. ``make signoff`` was not run from a clean checkout in
one piece. In this pass the stages ran through ``make`` in this session's
build folder, the last channel and top in a second folder that was moved in
(with the top's GDS streamed again in place), and the sign-off command and
the own checks ran by hand with the targets that ``make signoff`` calls.
