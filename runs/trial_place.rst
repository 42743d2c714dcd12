===============================
Trial netlist through placement
===============================

The first full-size synthesis and placement of both levels, with
``FIR_TAPS`` = 12. Commands: ``make ci-flow`` for the channel, then
``make channel-views rxeq_top-place rxeq_top-check-floorplan`` for the top
(7 min 33 s for the top on 8 threads).

Tap count
=========

Synthesis gives 21,362 cells for the channel at 12 taps (19,630 logic, 1,693
flops, 37 clock gates), and placement with repair 22,496. Clock tree, hold
buffers and routing repair still have to come, and on this kit they added 8
to 24% in earlier blocks, so the channel will land near the 26,000 of the
estimate. Fewer taps would move it further away, so we keep 12. The FIR is
most of the channel: the Booth partial products take 5,266 cells and the
carry-save trees 8,153.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - target
   * - ``rxeq_channel``
     - 21,362
     - 22,496
     - about 26,000 after scan, tree and repair
   * - ``rxeq_top``
     - 19,919
     - 21,198
     - about 18,000

The top is 11% over its estimate. The link's two 16-word flop FIFOs (1,074
cells in storage alone) and the 256-bit gather register of whole-entry store
writes are the main excess.

Channel placement
=================

The first global placement ran both routability- and timing-driven and took
about 11 minutes, too long for CI, and left -115.8 ps. The worst path was the
deskew product, an 11-bit difference and an 8 x 11 signed multiply in one
cycle::

    Startpoint: u_capture.sample0[0]_reg
    Endpoint:   u_deskew.u_stage2.q[*]_reg
    slack (VIOLATED)  -115.8

We dropped routability-driven placement and added ``repair_timing`` with Vt
swap after detailed placement. That closed the deskew path (+0.7 ps). The
room kept for repair buffers in the outline was then raised from 6% to 10% of
the cell area, which moved the result to -1.1 ps, and the final run of the
make flow gave -0.5 ps with 52.0% utilization and 0.6% SLVT. The second
worst path is the reference averager's read-add-write, which starts at a
register file (256 ps clock to output with the 1.177 derate on its typical
view) and is an estimate for that reason.

Top placement
=============

With the channel's views from an earlier placement the top gave -11.3 ps;
with the final views -2.1 ps, and 15 slew misses on ``scan_mode``, which
repair had left alone. Freeing ``scan_mode`` for repair, like ``scan_en``,
gave +13.2 ps. The worst path now is in the LMS lane's update adder. Six slew
misses remain, on ``scan_out[7]`` (356 ps) and on the long ``cfg_*`` wires
from the east edge to the link. They are left for the clock-tree stage's
repair.

.. image:: rxeq_top_place.png

.. image:: rxeq_channel_place.png

What was not checked
====================

No clock tree, hold, global route or drop analysis was run. The channel
views used by the top come from the placed channel, not a routed one. The
via cut pitches on M6-M7 and M8-M9 were not checked by DRC.
