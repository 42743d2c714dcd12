=====================
rxeq interface
=====================

This page gives what is seen at the ports of ``rxeq_top`` and ``rxeq_channel``
and in their registers, fully enough to write a testbench from. Times are
counted in rising edges of the named clock. ``FIR_TAPS`` is written T below; it
is one parameter of the whole design (see `Tap count`_).

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 1.0 GHz (100 MHz in shift mode)
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 500 MHz, asynchronous to ``clk_smp``
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration-domain reset, active low
   * - ``adc_valid``
     - in
     - 4
     - ``clk_smp``
     - bit k: channel k carries a valid sample pair this cycle
   * - ``adc_shot``
     - in
     - 4
     - ``clk_smp``
     - bit k: this pair is the first of a laser shot (read only with ``adc_valid``)
   * - ``adc_data``
     - in
     - 80
     - ``clk_smp``
     - channel k at bits 20k+19 to 20k; bits 20k+9 to 20k hold the earlier
       sample, 20k+19 to 20k+10 the later one, each 10-bit two's complement
   * - ``pd_valid``
     - out
     - 4
     - ``clk_smp``
     - bit k: channel k's output pair is valid
   * - ``pd_shot``
     - out
     - 4
     - ``clk_smp``
     - bit k: ``adc_shot`` of the pair, 8 cycles later
   * - ``pd_data``
     - out
     - 96
     - ``clk_smp``
     - channel k at bits 24k+23 to 24k; bits 24k+11 to 24k the earlier output
       sample, 24k+23 to 24k+12 the later, each 12-bit two's complement
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_data``
     - in, out, in
     - 1, 1, 32
     - ``clk_cfg``
     - request words (valid/ready)
   * - ``cfg_rsp_valid``, ``cfg_rsp_ready``, ``cfg_rsp_data``
     - out, in, out
     - 1, 1, 32
     - ``clk_cfg``
     - reply words (valid/ready)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers are bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains; chains 0 to 7 run through top ``clk_smp`` flops and
       then channel ``k/2`` chain ``k%2``, chain 8 holds the top's ``clk_cfg``
       flops. ``scan_out`` is tied low in the RTL and stitched by the flow.

A transfer on a valid/ready port happens at a rising edge where both are 1.
``cfg_ready`` may depend on nothing but registers. ``cfg_rsp_valid`` and
``cfg_rsp_data`` hold until the word is taken.

Channel ports
=============

``rxeq_channel`` has one clock, ``clk_smp``, and one reset, ``rst_smp_n``, which
it synchronizes itself exactly as the top does, so both levels leave reset on
the same edge, or one edge apart where the pin changes close to a clock edge.
The command chain runs outward from the center (``cmd_in`` on the inner edge,
``cmd_out`` on the outer edge); the read chain runs inward.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_smp``, ``rst_smp_n``
     - in
     - 1, 1
     - as at the top
   * - ``adc_valid``, ``adc_shot``, ``adc_data``
     - in
     - 1, 1, 20
     - this channel's slice of the top's ADC ports
   * - ``eq_valid``, ``eq_shot``, ``eq_data``
     - out
     - 1, 1, 24
     - registered equalizer output (latency stage 7)
   * - ``cmd_in_valid``, ``cmd_in_hop``, ``cmd_in_write``, ``cmd_in_addr``, ``cmd_in_data``
     - in
     - 1, 2, 1, 8, 16
     - command from the inner neighbour (or the top)
   * - ``cmd_out_valid``, ``cmd_out_hop``, ``cmd_out_write``, ``cmd_out_addr``, ``cmd_out_data``
     - out
     - 1, 2, 1, 8, 16
     - command passed on outward, registered, hop count less one
   * - ``read_in_valid``, ``read_in_data``
     - in
     - 1, 64
     - read data from the outer neighbour (tied low at the outer channels)
   * - ``read_out_valid``, ``read_out_data``
     - out
     - 1, 64
     - read data toward the center, registered
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two ``clk_smp`` chains

A channel takes a command whose ``cmd_in_hop`` is 0 and otherwise passes it to
``cmd_out`` one cycle later with the hop count decremented. A read command
(``cmd_in_write`` = 0) taken by the channel returns exactly one 64-bit word on
``read_out`` some cycles later (`Read latency`_). ``read_out`` carries, one cycle
late, either ``read_in`` or the channel's own reply. The top keeps at most one
read in flight on each side, so both never occur in one cycle.

The top's sides are west (``channel1`` at hop 0, ``channel0`` at hop 1) and east
(``channel2`` at hop 0, ``channel3`` at hop 1).

Sample path
===========

Each valid pair passes the stages below. Pairs with ``adc_valid`` = 0 are not
processed, do not advance the FIR delay line, and leave the output invalid in
their slot. The latency from the ADC ports to the ``pd_*`` ports is exactly 8
cycles: a pair at the ADC ports in the cycle before edge n is captured at edge
n and appears at ``pd_*`` after edge n+7, eight cycles after it was presented.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - 1
     - channel
     - capture the pair
   * - 2
     - channel
     - deskew products
   * - 3
     - channel
     - deskew sum, trim, saturate to 12 bits
   * - 4 to 6
     - channel
     - FIR products and compression
   * - 7
     - channel
     - final add, rounding and saturation into ``eq_*``
   * - 8
     - top
     - output stage register into ``pd_*``

Deskew
------

The input samples form one stream x[i]: the earlier sample of a pair is x[2n],
the later x[2n+1]. x[i-1] is the previous valid sample: lane 0 looks back to
lane 1 of the previous valid pair, lane 1 to lane 0 of its own pair. For the
first valid pair after reset, x[-1] = x[0]. With the signed 8-bit ``k`` of the
lane (``DESKEW_K0`` for even i, ``DESKEW_K1`` for odd i)::

    diff    = x[i] - x[i-1]                 (11-bit signed)
    product = k * diff                      (19-bit signed)
    y[i]    = x[i] + (product >>> 7)        (arithmetic shift, rounds toward minus infinity)

Trim
----

::

    s[i] = sat12(y[i] - offset)             (offset: TRIM_OFFSET0 for even i, TRIM_OFFSET1 for odd i, 12-bit signed)

``sat12`` clamps to -2048 to 2047.

FIR
---

Taps h[0] to h[T-1] are 12-bit signed with 10 fraction bits. For every trimmed
sample s[m]::

    acc[m]  = sum over j of h[j] * s[m-j]   (exact)
    out[m]  = sat12((acc[m] + 512) >>> 10)

s[m-j] is 0 for samples before the first valid pair after reset. The whole
pair uses the active bank of the cycle in which the pair enters the
multipliers.

Coefficient swap
----------------

The shadow bank is written by commands, the active bank feeds the FIR. An arm
command sets ``swap_pending``. The next pair with ``adc_shot`` = 1 that enters
the multipliers while ``swap_pending`` is set is computed, together with all
later pairs, with the shadow bank's taps, which become the active bank in that
cycle. ``swap_pending`` then clears. The delay line is not cleared. A disarm
clears ``swap_pending``. An arm and a disarm in one command: disarm wins.

Each shadow tap has a written flag, cleared by reset and set by a write to
that tap. An arm while any flag is clear is ignored and sets ``arm_rejected``.

After reset the output is invalid (``eq_valid`` = 0 whatever ``adc_valid``)
until the first swap. The pair that carries out that swap is the first valid
output.

Reference averager
------------------

The window of a shot opens ``REF_START`` valid pairs after the pair with
``adc_shot`` = 1 (the shot pair counts as pair 0) and holds the next 64 valid
pairs. Word i of the accumulating bank holds two 32-bit signed sums: bits 31 to
0 for window sample 2i, bits 63 to 32 for sample 2i+1.

A run is 2\ :sup:`n` shots (n = ``REF_CTRL`` bits 3 to 0). The first shot of a
run writes its samples, each later shot adds to them. When the last shot's
window closes the banks flip: the accumulating bank becomes readable, its n is
latched for the averages, ``ref_ready`` sets, and a new run starts on the other
bank. While ``REF_LOCK`` is 1 the flip waits; shots that arrive meanwhile are
counted in ``held_shots`` while ``REF_CTRL`` bit 4 is set, and are not summed,
and the flip happens in the first cycle after the lock clears. A shot whose
pair arrives while a window is open sets ``ref_overrun`` and restarts the run
with itself as the first shot. With
``REF_CTRL`` bit 4 clear nothing is summed and the run count stays at zero.

The average of a sample is ``sum >>> n`` of the readable bank, a 12-bit signed
value.

Read latency
------------

A channel answers a register read 2 cycles after taking the command and a
bank read (``REF_SUM``, ``REF_AVG``) 3 cycles after taking it. Each hop adds
one cycle each way.

Channel registers
=================

Addresses are the chain's 8-bit ``cmd_addr``; data is 16 bits on writes and 64
bits on reads (unused bits read 0). Every register resets to 0 unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00 + t
     - ``SHADOW_TAP[t]``
     - W, R
     - bits 11 to 0: tap t of the shadow bank, t < T. A write sets written[t]
   * - 0x10 + t
     - ``ACTIVE_TAP[t]``
     - R
     - bits 11 to 0: tap t of the active bank
   * - 0x20
     - ``SWAP_CTRL``
     - W, reads 0
     - bit 0 arm, bit 1 disarm
   * - 0x21, 0x22
     - ``DESKEW_K0``, ``DESKEW_K1``
     - W, R
     - bits 7 to 0, signed
   * - 0x23, 0x24
     - ``TRIM_OFFSET0``, ``TRIM_OFFSET1``
     - W, R
     - bits 11 to 0, signed
   * - 0x25
     - ``REF_START``
     - W, R
     - bits 9 to 0: valid pairs from the shot pair to the window
   * - 0x26
     - ``REF_CTRL``
     - W, R
     - bits 3 to 0: n, bit 4: enable
   * - 0x27
     - ``STATUS``
     - R, write 1 to clear bits 1 to 4
     - bit 0 ``swap_pending``, bit 1 ``reset_seen`` (reset value 1), bit 2
       ``arm_rejected``, bit 3 ``ref_overrun``, bit 4 ``ref_ready``, bit 5
       readable bank, bit 6 all taps written, bit 7 output enabled, bits 15 to 8
       ``held_shots`` (saturating, cleared at each flip)
   * - 0x28
     - ``REF_LOCK``
     - W, R
     - bit 0: hold the readable bank
   * - 0x40 + i
     - ``REF_SUM[i]``
     - R
     - word i of the readable bank, i < 64
   * - 0x80 + i
     - ``REF_AVG[i]``
     - R
     - averages of samples 2i (bits 31 to 0) and 2i+1 (bits 63 to 32), each
       sign-extended from 12 bits

Writes to other addresses are ignored; reads of them return 0.

A write takes effect before the reply of any later ``READ``. Which valid pair
is the first to use it, and the order in which two writes of one packet reach
the sample stream, are free.

Configuration link
==================

The host sends packets on ``cfg_*`` and receives replies on ``cfg_rsp_*``. A
packet is a header word and its payload:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31 to 28
     - opcode
   * - 27 to 24
     - length: payload words, or reply words for a read
   * - 23 to 16
     - reserved, 0
   * - 15 to 0
     - address

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - payload
     - effect
   * - 0x1
     - ``WRITE``
     - length words, 1 to 8
     - writes the words to consecutive addresses (channel space: see below)
   * - 0x2
     - ``READ``
     - none
     - returns length words, 1 to 8, from consecutive addresses
   * - 0x3
     - ``TAPS``
     - ceil(T/2) words
     - loads a whole tap set into channel ``address[1:0]``'s shadow bank and,
       with ``address[4]`` = 1, arms its swap. Word i holds tap 2i in bits 11 to
       0 and tap 2i+1 in bits 27 to 16.

The link frames packets on the ``clk_cfg`` side: a header with opcode ``READ``
has no payload, every other header has ``length`` payload words. A packet is
handed to the decoder only once its last word has been accepted, and the
decoder carries packets out in order. A packet that breaks a rule below is
dropped whole and sets ``packet_error``; a dropped read still returns length
words, each 0, so that the host stays aligned.

Every accepted ``READ`` gets exactly length reply words, in request order. No
reply word of a read reaches ``cfg_rsp`` before the read has been carried out,
and the words may reach it with gaps.

A packet that finds the decoder idle starts a fixed number of edges after its
last word. Take the ``clk_cfg`` edge that accepts the last word as edge 0, let
W be the packet's words including the header, and let S be the first
``clk_smp`` edge after ``clk_cfg`` edge W. The decoder takes the header at
``clk_smp`` edge S + 3. A ``READ`` of L top registers then raises
``cfg_rsp_valid`` with its first reply word at ``clk_cfg`` edge C + 3 at the
latest, where C is the first ``clk_cfg`` edge after ``clk_smp`` edge S + 7 + L.
Where the two edges that fix S, or the two that fix C, lie within 50 ps of
each other, the synchronizer may take the next edge, and S or C is then one
edge later. The decoder is idle when every earlier packet has been carried out
or dropped by ``rst_cfg_n``. Neither reset may be asserted from edge 0 until
the reply, and the reply bound also needs every earlier reply word taken from
``cfg_rsp``. Both bounds hold at any ratio of the two clocks, and also while an
LMS pass runs. For example, at 500 MHz and 1 GHz a read of ``ID`` shows its
reply at ``clk_cfg`` edge 9, or at edge 10 when the reply's crossing slips.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - host address
     - target
     - rules
   * - 0x0000 to 0x00FF
     - top registers
     -
   * - 0x1000 + 8e + w
     - coefficient store entry e (0 to 255, e = 64 x channel + set), word w
       holds bits 32w+31 to 32w
     - a write is a whole entry: length 8 and w = 0
   * - 0x2000 + 2a + h
     - shape store word a (0 to 255), half h
     - a write is whole words: even length, h = 0 at the start
   * - 0x4000 + 0x200 x c + 2r + h
     - channel c register r (chain address), half h of the 64-bit read
     - a write's payload word i goes to register r + i, bits 15 to 0;
       registers 0x00 to 0x1F can be written only by ``TAPS``

A coefficient store entry holds tap j's 20-bit signed weight (18 fraction
bits) in bits 20j+19 to 20j, j < T, and a 16-bit tag in bits 255 to 240 that the
LMS keeps. A shape store word a = 32t + k holds four 16-bit signed target
samples of shape t, sample 4k + q in bits 16q+15 to 16q.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x5251_0000 + T
   * - 0x01
     - ``STATUS``
     - R, write 1 to clear bits 0, 1 and 3
     - bit 0 ``smp_reset_seen`` (set by ``rst_smp_n``), bit 1 ``packet_error``,
       bit 2 ``lms_busy``, bit 3 ``lms_done``. Done is 1 from the cycle in
       which busy falls.
   * - 0x02
     - ``LMS_CTRL``
     - W, R
     - bits 1 to 0 channel, 7 to 2 set, 10 to 8 shape, bit 11 arm, bits 16 to
       12 step shift. Bits 31 to 17 are ignored and read 0. A write starts a
       pass. While a pass runs, a ``WRITE`` that reaches ``LMS_CTRL`` waits
       whole, before its first word, for the pass to end.
   * - 0x03
     - ``LMS_CYCLES``
     - R
     - cycles of the last completed pass, counted as in `LMS pass`_. A read
       during a pass returns the previous pass's count.

``rst_smp_n`` resets every top register but ``ID`` to 0 and sets
``smp_reset_seen``.

LMS pass
========

A write to ``LMS_CTRL`` starts a pass on channel c, set s, shape t, with arm
flag a and step shift mu. The pass:

1. writes ``REF_LOCK`` = 1 to channel c,
2. reads entry e = 64c + s of the coefficient store: weights w[j], j < T,
3. streams x[i], the 128 averages of channel c's readable bank (``REF_AVG``),
   and d[i], the 128 samples of shape t, for i = 0 to 127,
4. runs steps i = 0 to 127 + D with D = 3, as below,
5. writes the new weights back to entry e (taps at and above T and the tag
   are kept),
6. sends channel c a disarm, the T taps and, if a = 1, an arm, then
   ``REF_LOCK`` = 0.

Within step i every weight is read once, before that step's update::

    if i <= 127:
        y[i]  = sum over j of w[j] * x[i-j]          (exact, x[k] = 0 for k < 0)
        e[i]  = sat16(d[i] - sat16(y[i] >>> 18))
    if i >= D:
        w[j]  = sat20(w[j] + ((e[i-D] * x[i-D-j]) >>> mu))   for every j

``sat16`` and ``sat20`` clamp to the signed range of that width. The tap sent
for weight w is ``sat12((w + 128) >>> 8)``: rounded first, then saturated, so
a weight near the top of its range gives 2047 and never wraps to -2048.
``LMS_CYCLES`` counts from the cycle after the ``LMS_CTRL`` write to the
cycle in which the last command of step 6 leaves the chain master.

Resets
======

Each reset pin passes a two-flop synchronizer and then clears its domain
synchronously. With the pin falling between edges 0 and 1 of its clock, the
domain is cleared at edge 3, and with the pin rising between edges 0 and 1, the
domain runs again from edge 3. ``scan_mode`` = 1 bypasses the synchronizers.
``rst_smp_n`` must last at least 32 cycles of ``clk_smp`` and 16 of
``clk_cfg``, and ``rst_cfg_n`` at least 64 cycles of ``clk_smp`` and 32 of
``clk_cfg``, in each case whichever is longer.
Power-up asserts both. SRAM contents are kept over resets.

``rst_smp_n`` alone:

- ``pd_valid`` is 0 from edge 3 on. It may still be 1 after edges 1 and 2.
- every channel register and both coefficient banks clear; each channel's
  output stays invalid until its first swap; ``reset_seen`` (channel) and
  ``smp_reset_seen`` (top) are set.
- ``cfg_ready`` falls once the configuration side has seen the reset (at most
  4 ``clk_cfg`` edges after the pin falls) and stays 0 until it has seen the
  release.
- the link keeps its committed pointers. The packet being carried out is run
  again from its header, and reply words of a read that was not finished are
  dropped, so no accepted word is lost and no reply is sent twice.
- an LMS pass in progress is abandoned; its entry is not written.

``rst_cfg_n`` alone:

- ``cfg_ready`` and ``cfg_rsp_valid`` are 0 from edge 3 on.
- the link is cleared by request and acknowledge: the configuration side holds
  its pointers and requests, the sample side stops, clears its half and
  acknowledges, and then the configuration side clears its half. Requests and
  replies in flight are dropped. The equalizer keeps running.
- a packet that has acted (sent its first chain command, register write or
  store write) before the sample side sees the request is carried out whole.
  Every other packet is dropped, so a packet is carried out whole or not at
  all.
- after a reset of at least the minimum length, ``cfg_ready`` rises at edge 3
  after the pin rises. After a shorter one it rises once the clear has
  completed.

Both together (and power-up): the sample side answers the clear request even
while ``rst_smp_n`` is asserted, so both FIFOs are empty when the link opens.

Tap count
=========

T = ``FIR_TAPS`` sets the FIR, the LMS, the store entry and the tap broadcast
at once. Its value is in the ``ID`` register.

Arbitration and ordering
========================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host write to a coefficient entry while the LMS adapts it
     - the pass's writeback overwrites it; the host stops adaptation first
   * - host ``TAPS`` and an LMS tap broadcast to one channel
     - each is sent whole (disarm, T taps, arm if asked) and never
       interleaved; the later one wins
   * - shadow write against a pending swap
     - cannot occur: every tap set starts with a disarm, which the chain
       delivers ahead of the taps
   * - arm on a channel without shots
     - the swap stays pending; later packets are not held
   * - shot against an open window
     - ``ref_overrun``, and the run restarts with the new shot
   * - bank flip against ``REF_LOCK``
     - the flip waits for the lock to clear
   * - decoder and LMS on one chain side
     - the LMS holds the side from its lock to its unlock and broadcast;
       host accesses to that side wait. A packet behind the ``LMS_CTRL``
       write may reach that side before the pass's lock.
   * - decoder and LMS on a store
     - the LMS wins at its own cycles; the decoder waits
