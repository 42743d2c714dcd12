=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working concrete cases through it. A second reading of the plan against the
requirements added cases C1 to C6. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run that
covers it. Bench runs are named as ``bench:run`` (top bench) and
``channel:run`` (channel bench).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 1 of pair n needed x[2n+2], which only arrives with pair n+1, so
       either the latency grew to 9 or a gap in ``adc_valid`` corrupted the
       correction.
     - high
     - The deskew looks back only, to the last valid sample.
     - ``channel:stream`` and ``bench:stream`` on the stream case files (gaps
       of 1, 2 and 20 cycles, k at +127 and -128), latency checked on every
       pair
   * - R2
     - Clearing one side of a Gray FIFO in a one-sided reset changed three
       pointer bits at once, so the other side could replay a delivered reply.
     - high
     - A side in reset holds its pointers, and the link clears by request and
       acknowledge.
     - ``bench:reset_sweep,reset_read`` (test ``reset_sweep``: each reset at
       every cycle offset of a transfer)
   * - R3
     - A sample reset in mid-packet left the decoder parsing payload as a
       header, and a pending read was never answered.
     - high
     - Framing lives on the ``clk_cfg`` side, packets are committed whole and
       the decoder commits its read pointer, with a read's reply words, after
       carrying a packet out.
     - ``bench:reset_smp`` (reset in every packet type) and
       ``bench:reset_sweep,reset_read`` (test ``reset_read``: ``rst_smp_n``
       at every ``clk_smp`` cycle of an 8-word ``READ`` of each store and of
       a channel's registers, each reply sent whole and once)
   * - R4
     - After ``rst_smp_n`` the cleared banks sent all-zero samples to the peak
       detector as valid data.
     - high
     - The output stays invalid until the first swap after reset, and
       ``reset_seen`` records the reset.
     - ``bench:reset_smp``
   * - R5
     - Clock gates enabled by valid, window or shot stayed closed during
       reset, so the flops behind them kept power-up values.
     - high
     - Every gate's enable includes the domain's synchronized reset.
     - four-state simulation (``make xcheck``) with ``adc_valid`` low through
       reset
   * - R6
     - The synchronizer delays the reset by two edges, so ``pd_valid`` and
       ``cfg_ready`` could still act after the pin fell.
     - medium
     - The interface gives the edge counts.
     - ``bench:reset_smp`` and ``bench:reset_cfg`` check each edge
   * - R7
     - With fewer than 12 taps the LMS still adapted 12 and sent two taps to
       addresses that do not exist.
     - medium
     - ``FIR_TAPS`` is one parameter of the whole design.
     - ``bench:lms`` reads T from ``ID`` against the case files; the synthesis
       cell report counts the LMS products
   * - R8
     - A weight of +524,200 rounded to 0x800, which is -2048 as a tap.
     - medium
     - Taps are rounded, then saturated, and weights saturate at 20 bits.
     - ``bench:lms`` with the saturation cases
   * - R9
     - The RAMs' typical-only views lacked their 10% derate, and a store clock
       lead built at the slow corner halves at the fast one.
     - medium
     - 1.177 late and 0.87 early on RAM instances, and a lead of at least 30 ps
       at the fast corner.
     - the grade file in the timing reports of both levels; hold at every RAM
       input in the sign-off runs of both levels (run ``ch_g`` of the fourth pass: the
       register files lead their drivers by 38.8 and 76.3 ps at FF)
   * - R10
     - No top-level rows lay west of ``channel0`` for the ties on its outer
       chain inputs.
     - medium
     - A 6 um channel along the west edge.
     - floorplan check and the structure check at the top
   * - R11
     - A port buffer in a 6 um channel sat on a rail segment that no strap
       crossed.
     - medium
     - Top straps run down every channel.
     - grid check and the unconnected-supply check in CI at the top
   * - C1
     - A packet commit moved the exported Gray pointer from 0 to 5 in one
       edge, so the far side could see 7.
     - high
     - Exported pointers step by one word per source clock toward the
       committed value; the decoder waits for a whole packet.
     - Gray-step assertion in the link RTL, exercised by ``bench:link``
   * - C2
     - A queued arm ran after a sample reset and activated cleared taps as
       valid output.
     - high
     - Written flags per tap, cleared by reset; an arm with any tap unwritten
       is ignored and sets ``arm_rejected``.
     - ``bench:reset_smp``
   * - C3
     - Host and LMS tap writes to one channel interleaved on the chain and
       left a mixed set.
     - medium
     - A tap set and its arm travel as one burst, granted a chain side whole.
     - ``bench:taps``
   * - C4
     - A pending swap on a channel without shots held the next tap write at
       the head of the request FIFO and stalled the link.
     - medium
     - Every tap set starts with a disarm, so no write waits for a shot.
     - ``bench:taps``
   * - C5
     - With both resets asserted at power-up, no rule cleared the random FIFO
       pointers.
     - high
     - The sample side answers the clear request during ``rst_smp_n``, and the
       link opens only after the clear.
     - ``bench:reset_both``, and ``make powerup`` for an exported pointer
       left off its committed value
   * - C6
     - A read replayed after a sample reset sent its first reply words twice.
     - high
     - Reply words commit together with the request read pointer, and
       uncommitted words are dropped at reset.
     - ``bench:reset_smp``
