======================
rxeq specification
======================

rxeq equalizes four APD lidar receive channels on ASAP7 at 1.0 GHz. Each
channel takes two 10-bit samples per cycle from a 2.0 GS/s interleaved ADC,
corrects the lane skew and offset of the ADC, and sharpens the slow TIA tail
with a deconvolution FIR so that close echoes separate. A shared top adapts the
FIR coefficients of each channel with an LMS engine, keeps the coefficient and
target-shape stores, decodes configuration packets from the host and hands
eight equalized samples per cycle to the peak detector. The receiver carries
four rxeq blocks for its 16 channels.

Ports, registers, packet formats and the numbers that a testbench checks are
given in *rxeq interface*. This page explains how the block meets them and
settles the points that page leaves open. Where the two differ, *rxeq
interface* rules and this page is corrected.

Block and context
=================

The block is a 4:1 strip between two neighbours in the receiver. The ADC
drives the south long edge, the peak detector listens on the north long edge
and the configuration link arrives on the east edge. Data flows north through
each channel and does not cross to another channel.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - content
   * - top
     - ``rxeq_top``
     - configuration link, decoder, coefficient store, shape store, LMS
       engine, chain masters, output stage, port buffers, four channels
   * - partition
     - ``rxeq_channel``
     - capture, deskew, trim, FIR, coefficient banks, reference averager,
       command and read chains, two 64x64 register files. Hardened once and
       placed four times as ``channel0`` to ``channel3``

``FIR_TAPS`` (T, in ``rtl/rxeq_defines.vh``) is one parameter for the whole
design. The FIR, the store entry, the LMS engine and the tap broadcast all
follow it, and the ``ID`` register reports it. It is planned at 12 and may be
set from 8 to 12 after trial synthesis to bring the channel nearest 26,000
cells. Throughput does not depend on it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency (func)
     - frequency (shift)
     - enters
     - drives
   * - ``clk_smp``
     - 1.0 GHz
     - 100 MHz
     - south edge, center
     - channels, decoder, stores, LMS, chain masters, output stage, sample
       half of the link
   * - ``clk_cfg``
     - 500 MHz
     - 100 MHz
     - east edge
     - configuration half of the link

The two clocks are asynchronous. The only crossings are the link's two Gray
FIFOs, the link clear handshake and the reset status levels, and each passes
``rxeq_sync``.

Each reset pin (``rst_smp_n``, ``rst_cfg_n``) is asynchronous at the pin and
passes ``rxeq_reset_sync`` in its domain. After that it acts as a
synchronous clear, because no ASAP7 scan flop has an asynchronous reset.
``scan_mode`` = 1 bypasses the synchronizers, so the tester controls reset in
capture. The channel synchronizes ``rst_smp_n`` itself, the same way, so the
channel and the top leave reset on the same edge, or one edge apart where the
pin changes close to a clock edge.

Every clock gate is an ICG behind ``rxeq_clock_gate``. Its functional enable
is the unit's enable ORed with the domain's synchronized reset, so a gated
flop still sees the synchronous clear while ``adc_valid`` is low. ``scan_en``
is the test enable of all gates.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``scan_en`` is 1 and the nine chains shift. All flops are scan
flops. The block is reset after scan before functional use.

Channel
=======

Capture and deskew
------------------

Stage 1 registers ``adc_valid``, ``adc_shot`` and the 20 data bits at the south
edge of the channel, next to its clock pin. The samples form one stream x[i]
in which the earlier sample of a pair is even. The correction looks back only::

    y[i] = x[i] + ((k * (x[i] - x[i-1])) >>> 7)

Lane 0 takes x[i-1] from the later sample of the previous valid pair, which is
held in a register that loads on valid pairs only. Lane 1 takes the earlier
sample of the same pair. After reset a primed flag is clear, and the first valid
pair uses its earlier sample as x[-1], so its lane 0 difference is 0. No
output waits for a later pair, so gaps in ``adc_valid`` do not change the
latency.

For example, with ``DESKEW_K0`` = ``DESKEW_K1`` = 64, the pair (100, 120), three
idle cycles and then (140, 130) give 130 for the first later sample
(120 + 20/2), then 150 and 125. The gap is invisible to the arithmetic.

Stage 2 forms the two 8 x 11 bit products. Stage 3 shifts, adds, subtracts the
trim offset and saturates to 12 bits.

Trim
----

Each lane has a 12-bit signed offset (``TRIM_OFFSET0`` for even samples,
``TRIM_OFFSET1`` for odd ones). The difference ``y - offset`` has 13 bits and
is clamped to -2048 to 2047. The trimmed samples s[i] feed both the FIR and the
reference averager.

FIR
---

The FIR is 2-parallel and direct-form. Each output sample needs T products of
a 12-bit tap and a 12-bit sample, so with T = 12 the channel holds 24
multipliers and two adder trees of 12 inputs. Stages 4 to 6 form radix-4 Booth
partial products and compress them in two levels per output. Stage 7 does the
final carry-propagate add, adds 512, shifts by 10 and saturates into the
``eq_*`` register.

The delay line holds the last T-1 trimmed samples and advances only on valid
pairs. It is cleared by reset, so samples before the first valid pair count
as 0, and a swap does not clear it. ``eq_valid`` is ``adc_valid`` delayed
by seven stages and qualified by the output enable described below.
``eq_shot`` is 0 whenever ``eq_valid`` is 0. ``eq_data`` is undefined when
``eq_valid`` is 0, and the testbench compares it only on valid pairs.

Coefficient banks and swap
--------------------------

The shadow bank holds T taps written over the command chain. The active bank
feeds the multipliers. An arm sets ``swap_pending``. When a valid pair with
``adc_shot`` = 1 enters the multipliers (stage 4) while ``swap_pending`` is
set, the active bank loads the shadow bank in that cycle and ``swap_pending``
clears. So all products of the new shot, starting with its first pair, use
the new set.

Each shadow tap has a written flag. Reset clears the flags and a write to the
tap sets its flag, and a swap leaves them set. An arm while any flag is clear
is ignored and sets ``arm_rejected``, so a half-loaded bank cannot go live.
An arm and a disarm in one command act as a disarm, and ``arm_rejected`` stays
as it was.

Reset clears both banks. After reset the channel's output stays invalid
(``eq_valid`` = 0 whatever ``adc_valid``) until its first swap, so zero taps
never reach the peak detector as valid data. The shot pair that carries out
that swap is the first valid output, and ``STATUS`` bit 7 shows the output
enable.

Reference averager
------------------

The averager collects internal reference pulses so that the LMS can see the
channel's real pulse shape. The pairs of a shot are counted in valid pairs,
with its shot pair as pair 0. Its window starts at valid pair ``REF_START`` and holds the
next 64 valid pairs, so a window holds 128 trimmed samples. Window pair i
goes to word i of the accumulating bank, with sample 2i in bits 31 to 0 and
sample 2i+1 in bits 63 to 32.

The first shot of a run writes the word without reading it. Later shots read,
add and write back in a three-cycle pipeline (read, add, write). The word
address rises by one per valid pair, so a write does not meet a read of the same
word and the register file's read-during-write behaviour does not matter.

A run is 2\ :sup:`n` shots. When the last window of a run closes, the banks
flip. The accumulating bank becomes readable and takes its n along for the
averages, ``ref_ready`` sets, and the next run starts on the other bank.
``REF_AVG[i]`` is the readable sum shifted right arithmetically by that n, as
a 12-bit value. For 2\ :sup:`n` samples of 12 bits the shifted sum always fits,
so the 12 bits are exact.

The following points are settled here.

* A shot is open from its shot pair until the last pair of its window,
  including the ``REF_START`` pairs before the window. A shot pair that
  arrives while another shot is open sets ``ref_overrun`` and becomes the first
  shot of a new run. The open shot is dropped, even if the new shot pair would
  have been its last window pair.
* n and ``REF_START`` are sampled at the shot pair. n is taken at the first
  shot of each run and ``REF_START`` at every shot, so a register write in
  mid-run cannot split a window or a run.
* While ``REF_LOCK`` is 1 a completed run waits for its flip. Shot pairs in
  that time increment ``held_shots`` (saturating at 255) while the enable
  (``REF_CTRL`` bit 4) is set, and are not summed. The flip happens in the
  first cycle after the lock clears, and the next shot starts a new run.
  ``held_shots`` clears at the flip.
* Clearing the enable (``REF_CTRL`` bit 4) drops the open shot and sets the
  run count to zero. A completed run that waits for the lock still flips.
* After reset bank 0 is readable (``STATUS`` bit 5 = 0) and bank 1
  accumulates, and the averages of bank 0 use n = 0 until the first flip. The
  register files keep their contents over reset, so the readable bank holds
  whatever it held before. A host or LMS pass should wait for ``ref_ready``.

Chains
------

The command chain runs outward from the center and the read chain inward. A
channel takes a command whose hop count is 0 and otherwise registers it to
``cmd_out`` with the hop count less one. Each hop is one register, and it
crosses one channel width (81 um) plus a 6 um channel in a cycle. A register
read returns on ``read_out`` 2 cycles after the channel takes the command, a
bank read 3 cycles after, because the register file adds one cycle.
``read_out`` is registered and carries either ``read_in`` or the channel's
reply. The top keeps one read in flight per side, so the two do not meet.

Top
===

Configuration link
------------------

The link keeps packet framing on the ``clk_cfg`` side. It counts each header's
length (0 payload words for ``READ``) and commits a packet to the request FIFO
only when its last word has been accepted. Both FIFOs hold 16 words, which is
more than the longest packet (a header and 8 payload words) and the longest
reply. ``cfg_ready`` is a register that is 1 while the request FIFO has room,
the link is open and the sample domain is out of reset as seen from
``clk_cfg``.

Each FIFO keeps two write pointers on its write side. A working pointer
moves with each word, and a committed pointer moves only at a packet or
reply boundary. The Gray pointer that crosses to the other clock is a third
register, the exported pointer, which steps by one word per cycle of its
clock toward the committed pointer. A commit of several words therefore
reaches the far side as a series of one-bit changes, and the far synchronizer
always sees either the old or the new value. The reader may then see part
of a packet for a few cycles, so the decoder starts a packet only when its
header and all its payload words are visible.

The request FIFO's read side works the same way. The decoder reads a packet's
words ahead with a working pointer and commits the read pointer when the
packet has been carried out. A read's reply words are written to the response
FIFO with its working pointer and committed together with the request read
pointer, in the same cycle. So a reply is sent when its request is retired,
and only once. A legal read returns at most 8 words. The decoder
starts a read only when the response FIFO has room for its whole reply, as
seen through the synchronized read pointer of ``clk_cfg``.

Decoder
-------

The decoder carries out packets in order, one at a time. Channel addresses on
the host side are ``0x4000 + 0x200 * c + 2r + h`` (channel c, chain register r,
half h of the 64-bit read word). A packet that breaks any rule below is
dropped whole and sets ``packet_error``, and a dropped ``READ`` still returns
length words of 0 so that the host stays aligned.

.. list-table::
   :header-rows: 1

   * - packet
     - is dropped when
   * - any
     - header bits 23 to 16 are not 0, or the opcode is not 1, 2 or 3
   * - ``WRITE``, ``READ``
     - length is 0 or above 8, the first address is outside the address map,
       or the last address lies in another target (another store, another
       channel, or outside the top registers)
   * - ``WRITE`` to the coefficient store
     - length is not 8 or w is not 0
   * - ``WRITE`` to the shape store
     - length is odd or h is not 0
   * - ``WRITE`` to a channel
     - h is 1, any register written is below 0x20, or the last register is
       above 0xFF
   * - ``TAPS``
     - length is not ceil(T/2), or an address bit other than 4, 1 and 0 is set

A dropped ``READ`` of length 9 to 15 returns length words of 0, which the
16-word response FIFO holds. Inside a legal target, top registers and channel
registers that are not listed read 0 and ignore writes, and so do the
read-only ones. A ``WRITE`` of several words to a channel sends one command
per register, in order. Bits 31 to 16 of each channel payload word are
ignored, and so are bits 15 to 12 and 31 to 28 of a ``TAPS`` word.

A write to ``LMS_CTRL`` starts a pass. If a pass is already running, the
decoder holds a ``WRITE`` that reaches ``LMS_CTRL`` whole, before its first
word, and the packets behind it, until the pass ends, so the request FIFO can
fill and ``cfg_ready`` fall. A ``STATUS`` word in front of it in the same
packet therefore acts after the running pass has ended, and a write-1-to-clear
of ``lms_done`` there clears that pass's done.

A packet acts only while the link is open. Its first action is its first
chain command, register write or store write. Once a packet has acted, the
decoder carries it out to its end even through a link clear (see
`Configuration reset alone`_), so a packet is carried out whole or not at
all. Reading ``LMS_CTRL``
returns the last value written since ``rst_smp_n``.

Stores
------

The coefficient store is one ``fakeram7_256x256`` behind ``rxeq_coef_ram``.
Entry e = 64 x channel + set holds T 20-bit weights from bit 0 up and a 16-bit
tag in bits 255 to 240. A host write replaces a whole entry, and a host read
can take any words. The shape store is one ``fakeram_256x64`` behind
``rxeq_shape_ram`` and holds eight shapes of 128 16-bit samples. Both are
single-port. SRAM contents are kept over both resets and are undefined after
power-up.

LMS engine
----------

An LMS pass adapts one entry against one shape on one channel. Its steps are
given in *rxeq interface*, section LMS pass, and ``model/lms.py`` follows that
pseudo-code line for line. The engine has six MAC lanes. Each sample needs T
MACs for the filter output y[i] and T MACs for the update, 24 with T = 12. The
read chain delivers one ``REF_AVG`` word (two samples) every 8 cycles, so each
sample gets a slot of 4 cycles and the six lanes give 24 MACs a slot.
With fewer taps the lanes idle part of the slot, and the pass takes the same
time.

The update uses the error of D = 3 samples earlier. This is the lane pipeline
depth counted in 4-cycle slots:

.. list-table::
   :header-rows: 1

   * - slot
     - work for sample i
   * - i
     - T products w[j] x[i-j] enter the lanes, using the weights before this
       slot's update
   * - i+1
     - the last products leave the lane multipliers, and the lane sums are
       added across the six lanes
   * - i+2
     - y[i] >>> 18, two 16-bit saturations and the subtraction from d[i] give
       e[i], which is registered
   * - i+3
     - e[i] x[i-j] >>> mu is added to each w[j]

At 1.0 GHz a sum of 12 products of 20 x 12 bits, its shift and two clamps do
not fit in the slot that forms the products, so a plain LMS with D = 0 cannot
run at this rate. The delay costs some convergence speed, which the host
allows for in its choice of mu. The model uses the same D, so RTL and model
agree bit for bit. Each
weight is read once per slot, before that slot's update, so the y[i] products
and the update products of the same slot see the same weights. The lanes keep
x for T + D samples.

The pass budget at T = 12, with channel c at hop 1 (the worse case):

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - lock command, entry read from the coefficient store
     - 4
   * - 64 ``REF_AVG`` reads, one in flight, 8 cycles each
     - 512
   * - last two samples, D slots of drain, writeback
     - 22
   * - disarm, T taps, arm, unlock on the command chain
     - 15
   * - total
     - about 553

The specification's limit for ``LMS_CYCLES`` (and ``FIGURE lms_pass_cycles``)
is 576 cycles.

A pass on a channel whose averager has never flipped reads whatever its
readable bank holds. The pass ends with ``REF_LOCK`` = 0 even if the host had
set the lock itself.

Chain masters
-------------

There is one command chain and one read chain to each side, west (``channel1``
at hop 0, ``channel0`` at hop 1) and east (``channel2`` at hop 0, ``channel3``
at hop 1). Each side grants the decoder or the LMS. A grant covers a whole
packet or broadcast, from its first command to its last. The LMS holds its
side from the lock through the unlock, and the decoder's accesses to that
side wait. The other side stays free for the host.

A tap set, from the host (``TAPS``) or from the LMS, is always sent as a disarm,
then the T taps, then an arm if asked for. The disarm cancels any pending
swap, and the chain delivers commands in order, so a shadow write cannot meet
a pending swap or wait for a shot. A packet on a channel that gets no
shots is therefore not held. Two tap sets to one channel are not
interleaved, and the later one wins.

Output stage
------------

The output stage is one 26-bit register per channel in the north band, right
above its channel. It registers ``eq_valid``, ``eq_shot`` and ``eq_data`` into
``pd_valid``, ``pd_shot`` and ``pd_data`` (stage 8). It does not stall, so the
block delivers eight samples per cycle while all ``adc_valid`` bits are 1.

Latency
=======

The ADC port to output port latency is 8 cycles, fixed, one under the limit
of 9. Nothing in the pipeline depends on configuration, adaptation or traffic.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - 1
     - channel
     - capture the pair at the south edge
   * - 2
     - channel
     - deskew differences and products
   * - 3
     - channel
     - deskew sum, trim, saturate to 12 bits
   * - 4
     - channel
     - Booth partial products, swap decision
   * - 5, 6
     - channel
     - two levels of compression for each output
   * - 7
     - channel
     - final add, rounding and saturation into ``eq_*``
   * - 8
     - top
     - output stage into ``pd_*``

The spare cycle goes to the FIR if placed timing needs it. The latency would
then become 9 everywhere at once, and *rxeq interface* would change with it.

Arithmetic
==========

.. list-table::
   :header-rows: 1

   * - operation
     - operands
     - result
     - rounding and saturation
   * - deskew difference
     - 10 - 10 bits
     - 11 bits
     - exact
   * - deskew product
     - 8 x 11 bits
     - 19 bits
     - exact
   * - deskew output
     - x + (product >>> 7)
     - 12 bits, -1528 to 1526
     - floor, cannot overflow
   * - trim
     - 12 - 12 bits
     - 12 bits
     - clamp to -2048 to 2047
   * - FIR product
     - 12 x 12 bits
     - 24 bits
     - exact
   * - FIR sum
     - T products
     - 27 bits for T = 12
     - exact
   * - FIR output
     - (sum + 512) >>> 10
     - 12 bits
     - half rounds up (-0.5 gives 0), then clamp
   * - averager sum
     - 2\ :sup:`n` x 12 bits
     - 32 bits stored, up to 27 used (n = 15)
     - exact
   * - average
     - sum >>> n
     - 12 bits
     - floor
   * - LMS estimate
     - T x (20 x 12 bits), >>> 18
     - 36 bits, then 16
     - floor, then clamp
   * - LMS error
     - d - estimate
     - 16 bits
     - clamp
   * - LMS update
     - (16 x 12 bits) >>> mu, added to w
     - 20 bits
     - floor, then clamp to -524,288 to 524,287
   * - tap from weight
     - (w + 128) >>> 8
     - 12 bits
     - half rounds up, then clamp

Taps have 10 fraction bits and weights 18, so a weight of 2\ :sup:`18` is a
tap of 1024 (1.0). Rounding comes before the clamp, so a weight of +524,200
gives (524,328 >>> 8) = 2048, clamped to 2047. Clamping first and rounding
afterwards would have wrapped it to -2048.

Resets
======

The edge counts seen at the ports are given in *rxeq interface*, section
Resets. Here we explain what each reset does inside and why its minimum
length is enough: for ``rst_smp_n`` 32 ``clk_smp`` cycles and 16 ``clk_cfg``
cycles, for ``rst_cfg_n`` 64 ``clk_smp`` cycles and 32 ``clk_cfg`` cycles,
whichever is longer.

Sample reset alone
------------------

``rst_smp_n`` clears the flops of the sample domain at edge 3, with all
clock gates forced open by the synchronized reset. That covers the eight
pipeline stages, the FIR delay line and deskew history, both coefficient banks
and the written flags, the averager's three-cycle pipeline and counters, both
chains, the decoder, the chain masters and the LMS engine. A pass in progress
is abandoned before its writeback. ``reset_seen`` and ``smp_reset_seen`` set.

The sample half of the link is not cleared by ``rst_smp_n``. Its committed
and exported pointers keep their values, and the exported pointers finish
their stepping during the reset. The decoder's working read pointer and the
response FIFO's working write pointer return to their committed values. The
packet that was being carried out therefore runs again from its header, and
reply words not yet committed are dropped.

The configuration side synchronizes the ``rst_smp_n`` pin itself in two
``clk_cfg`` flops and clears ``cfg_ready`` at the next edge. So ``cfg_ready``
is 0 by the fourth ``clk_cfg`` edge after the pin falls. It rises again at the
earliest three ``clk_cfg`` edges (4 ns) after the pin rises, which at the rated
clocks is after the sample domain runs again (3 ns at most). At other ratios
words may be taken before the sample domain runs, and they wait in the request
FIFO.

Configuration reset alone
-------------------------

``rst_cfg_n`` clears the configuration half and then the link by a four-phase
handshake, which completes inside a reset of the minimum length:

1. The configuration side, in reset, holds its pointers and raises
   ``clear_request``.
2. The sample side sees the request and stops. The decoder finishes a packet
   that has already acted (issued its first chain command, register write or
   store write) and drops the rest. Reads already on a chain are absorbed when
   they return.
3. The sample side clears its half (the request FIFO's read pointers, the
   response FIFO's write pointers), holds it cleared for four cycles so that
   the configuration side's synchronizers settle, and raises ``clear_ack``.
4. The configuration side sees the acknowledge, clears its half and its
   framing counter, holds them for four cycles, and drops ``clear_request``.
   The sample side sees the drop, lowers ``clear_ack`` and resumes, and the
   configuration side waits for ``clear_ack`` to fall.

Neither half of a Gray FIFO changes while the other acts on it.
``cfg_ready`` and ``cfg_rsp_valid`` are 0 from edge 3. A handshake that
completes while the pin is still low waits for the reset's end, and
``cfg_ready`` then rises at the third ``clk_cfg`` edge after the pin rises, as
after ``rst_smp_n``. After a shorter reset it rises once the handshake has
completed.

The next value of ``clear_ack`` depends only on the synchronized request and
the decoder's state, so the sample side's part needs no reset from
``rst_smp_n``. The configuration side's handshake state has no reset either,
since it must advance during the reset. Power-up can leave that state as if a
handshake had completed, so while the reset lasts any pointer of either half
that is not zero starts the handshake again. That includes the Gray pointers
that the configuration half exports, whose registers take no reset and step
toward their committed value one position a cycle, and the sample half's
exported pointers as the configuration half imports them. Both FIFOs are
therefore clear when the link opens, from any power-up state.

Both resets (power-up)
----------------------

With both resets asserted, the decoder is held in reset and has nothing to
finish, so the sample side answers the clear request during ``rst_smp_n``.
Both FIFOs are empty when the link opens. ``cfg_ready`` and the decoder stay
off until the clear has completed, and the decoder also waits for the end of
``rst_smp_n``.

Minimum lengths
---------------

For ``rst_smp_n`` the longest item is the configuration side learning of the
reset, and each sample-domain pipeline clears in one edge once the
synchronizer has passed the reset:

.. list-table::
   :header-rows: 1

   * - item
     - needs
     - time
   * - reset synchronizer and synchronous clear
     - 3 ``clk_smp`` edges
     - 3 ns
   * - pipelines, banks, averager, chains, LMS (gates forced open)
     - the clear edge
     - included
   * - exported pointers reach their committed values (a 9-word packet)
     - 9 ``clk_smp`` cycles
     - 9 ns
   * - ``cfg_ready`` low on the configuration side
     - 4 ``clk_cfg`` edges
     - 8 ns
   * - minimum length, 32 ``clk_smp`` cycles and 16 ``clk_cfg`` cycles,
       whichever is longer
     -
     - 32 ns

The pointer stepping is not cut by the reset, and it is listed because a
reset in the middle of a transfer overlaps it. The longest item in the sample
domain ends 12 ns after the pin falls and the configuration side needs 8 ns,
so 32 cycles give more than twice what is needed.

For ``rst_cfg_n`` the whole handshake must complete within the reset, so
that the link is clear and ``cfg_ready`` rises at the third edge when a
minimum-length reset ends. The longest packet that the decoder finishes is an
armed ``TAPS`` packet that has sent its disarm. The other packets that can act need
fewer cycles from their first action to their commit: a channel or top
``WRITE`` 8, a shape-store ``WRITE`` of 8 words 10 plus one for each of its
three later store writes that the LMS delays (one LMS access in four cycles).
Each crossing is counted at its worst phase:

.. list-table::
   :header-rows: 1

   * - item
     - needs
     - time
   * - reset synchronizer, ``clear_request`` raised
     - 3 ``clk_cfg`` edges
     - 6 ns
   * - request seen in ``clk_smp``
     - 3 ``clk_smp`` edges
     - 3 ns
   * - decoder finishes an armed ``TAPS`` packet that has acted (T + 1
       commands after the disarm, and the commit)
     - T + 2 = 14 ``clk_smp`` cycles
     - 14 ns
   * - sample half cleared and held, ``clear_ack`` raised
     - 5 ``clk_smp`` edges
     - 5 ns
   * - acknowledge seen in ``clk_cfg``
     - 3 ``clk_cfg`` edges
     - 6 ns
   * - configuration half cleared and held, ``clear_request`` dropped
     - 5 ``clk_cfg`` edges
     - 10 ns
   * - drop seen in ``clk_smp``, ``clear_ack`` lowered
     - 4 ``clk_smp`` edges
     - 4 ns
   * - fall seen in ``clk_cfg``, handshake complete
     - 4 ``clk_cfg`` edges
     - 8 ns
   * - release synchronizer, which runs after the pin rises
     - less 2 ``clk_cfg`` edges
     - -4 ns
   * - needed
     - 26 ``clk_smp`` and 13 ``clk_cfg`` cycles
     - 52 ns
   * - minimum length, 64 ``clk_smp`` cycles and 32 ``clk_cfg`` cycles,
       whichever is longer
     -
     - 64 ns

The minimum length is at least twice each clock's share, so it also covers
the sum of the two shares at any ratio of the clocks. A second ``rst_cfg_n``
that starts before the link has opened again continues the handshake in
progress, since nothing can have been accepted in between.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
     - reason
   * - host write to a coefficient entry while the LMS adapts it
     - the writeback of the pass overwrites the host's entry
     - the pass holds its weights in the lanes and writes back the whole
       entry, so the host stops adaptation before it loads new Wiener seeds
   * - host ``TAPS`` and an LMS tap broadcast to one channel
     - each is sent whole and never interleaved, and the later one wins
     - a side is granted from first command to last, so a half set from one
       source cannot land on top of another
   * - shadow write against a pending swap
     - cannot occur
     - every tap set starts with a disarm, which the chain delivers ahead of
       the taps
   * - arm on a channel without shots
     - the swap stays pending, and later packets are not held
     - the next tap set's disarm cancels the swap, so no write waits for a shot
   * - shot against an open window
     - ``ref_overrun``, and the run restarts with the new shot
     - a sum that mixes shots with different alignment would be wrong, and
       the newest shot is the one that can still be summed whole
   * - bank flip against ``REF_LOCK``
     - the flip waits for the lock to clear
     - the LMS must read 128 averages from one run, not from two
   * - decoder and LMS on one chain side
     - the LMS holds the side from its lock to its unlock, and host accesses
       to that side wait
     - the read chain paces the pass, and one read in flight per side keeps
       replies from meeting
   * - decoder and LMS on a store
     - the LMS wins at its own cycles, and the decoder waits
     - the lanes cannot stall, and the LMS touches the shape store once in 16
       cycles and the coefficient store twice a pass

Sizes and floorplan
===================

Cell budget
-----------

The first-cut sizes assume 0.14 um\ :sup:`2` a cell after scan. They are
replaced by the measured cell area at the first synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - FIR, 24 multipliers and two trees
     - 13,000
   * - deskew, trim, banks, averager, chains
     - 6,000
   * - scan, gates, repair and hold buffers
     - 6,000
   * - margin
     - 1,000
   * - channel
     - 26,000
   * - LMS engine
     - 7,500
   * - decoder, FIFOs, chain masters, output stage
     - 5,000
   * - repair and hold buffers
     - 4,000
   * - margin
     - 1,500
   * - top logic
     - 18,000
   * - block, four channels and the top
     - 122,000

SLVT cells stay under 35% at each level.

Channel outline
---------------

A channel holds 26,000 x 0.14 = 3,640 um\ :sup:`2` of cells and two register
files of 8.36 x 28 um (468 um\ :sup:`2`). At 52% utilization that needs
(3,640 + 468) / 0.52 = 7,900 um\ :sup:`2`. The channel height is the die height
less both 5 um bands and a little spare, 98 um, so the width is 7,900 / 98 =
81 um.

Inside the channel the data flows north. Capture, deskew and trim lie along
the south edge, the FIR fills the middle and the ``eq_*`` register lines the
north edge. The register files stand at the inner edge, pins facing the core,
beside the chain ports. ``channel0`` and ``channel1`` are placed in R0 with
their inner edge east. ``channel2`` and ``channel3`` are mirrored (MY), so
their inner edge faces west.

Die outline
-----------

From west to east the die holds a 6 um channel, ``channel0``, a 6 um channel,
``channel1``, the center, ``channel2``, a 6 um channel, ``channel3`` and a
6 um channel. The center is 87 um wide, so the width is
4 x 81 + 87 + 4 x 6 = 435 um, about 436 um on the placement grid. A 4:1 strip
then has a height of 109 um, and a 5 um band runs along each long edge. The
narrow channels are 6 um, under the limit of 12 um. They carry port buffers,
ties for the outer chain inputs and the top's straps.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - die
     - 436 x 109
   * - channel
     - 81 x 98
   * - center
     - 87 x 109
   * - bands (south and north)
     - 5
   * - channels between and beside the partitions
     - 6
   * - coefficient store, ``fakeram7_256x256``
     - 33.25 x 84
   * - shape store, ``fakeram_256x64``
     - 16.72 x 42
   * - register file, ``fakeregfile_64x64``
     - 8.36 x 28

The height is set by the coefficient store. It stands upright (84 um), and
with both bands and a 2 um halo above and below it needs 84 + 10 + 4 = 98 um.
The die gives 109 um, 11 um of margin, and the die height must not drop
below 98 um. The store stands in R0 at the east side of the center, so its
pin edge faces west into the logic. The shape store stands in MY at the west
side. The LMS engine, the decoder and the chain masters lie between them.
The center has 87 x 99 = 8,613 um\ :sup:`2` between the bands. The stores
take 3,495 um\ :sup:`2` and their halos about 740 um\ :sup:`2`, which leaves
about 4,380 um\ :sup:`2` for 2,520 um\ :sup:`2` of top cells (58%). Port
buffers and the output stage sit in the bands.

The first synthesis replaced these estimates with measured cell areas. The
channel came out at 2,694 um\ :sup:`2` of cells after scan replacement, so with
10% kept for repair buffers and the register files its core is
(2,694 x 1.10 + 468) / 0.52 = 6,600 um\ :sup:`2`. At the same height that is a
70.85 x 98.28 um channel (364 rows). We kept the die a 4:1 strip of
434.16 x 108.54 um, so the center grew to 126.6 um. The top's cells take
2,981 um\ :sup:`2` after placement, against 2,520 estimated, and the top's
utilization with the channels and stores counted as macros is 74%. The height is set again from the routed channel at RTL
freeze.

Pins
----

The ADC pins land on the south edge under their channel, in channel order
(22 per channel over 81 um). The peak-detector pins land on the north edge
above their channel (26 per channel). The configuration link's 68 pins,
``clk_cfg`` and ``rst_cfg_n`` land on the east edge. ``clk_smp``, ``rst_smp_n``
and the scan ports sit at the center of the south edge.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - path
     - external
     - left inside (setup)
     - content
   * - ADC pin to capture flop
     - 450 ps input delay
     - 1000 - 450 - 30 = 520 ps
     - port buffer, about 10 um of route, setup of the capture flop
   * - output-stage flop to peak-detector pin
     - 400 ps output delay
     - 1000 - 400 - 30 = 570 ps
     - clock to output, port buffer, about 5 um of route
   * - configuration pins to the link
     - 1.0 ns each way
     - 2000 - 1000 - 60 = 940 ps
     - port buffers and about 180 um of buffered route along the north band

The minimum input delay is 0, so the ADC inputs need a data delay of at least
the capture flops' clock latency plus hold. The capture flops sit next to the
channel's clock pin to keep that latency small, and the remainder is made up
with hold buffers on the 88 inputs.

A channel's timing view holds one delay for each arc, its slowest nominal
path, so the top's derates can't show the OCV inside a channel. Flat timing
found hold across a channel pin 15 ps worse than the view on paths out of a
channel and 22 ps worse on paths into one (run ``top_h``). The top's flow
therefore derates the channels' arcs early to 0.85 and gives the checks
inside a channel 33 ps of hold uncertainty. Setup into a channel is
optimistic in the view too, by 37.5 ps on the ADC inputs (run ``top_i``),
so those checks also carry 70 ps of setup uncertainty, and the top's hold
repair adds HB1xp67 cells, a few picoseconds each at FF, to keep the ADC
paths inside their setup budget. Flat timing of both netlists judges the
result.

Clock plan
----------

``clk_smp`` enters at the center of the south edge. At the top its trunk runs
on M6 in the south band to a clock pin at the middle of each channel's south
edge, on M7 up the center and up the narrow channels to the north band, and
on M6 again along the north band to the output stage. Inside a channel an M5
spine climbs from the clock pin and M6 ribs branch from it. ``clk_cfg`` runs
from the east edge to the center along the north band on M6 and M7, driven
by a BUFx24 beside its port.

The channels and the output stage are not sinks of the top's register tree.
The tree builder would hang the channels on it and delay the top's flops to
match their insertion by a different amount at each corner, and it would
reach the output stage, up to 175 um from the center, through long leaf
wires. Both get a trunk of our own instead:

* A BUFx24 at the clock port drives a repeater 65 um along the south band,
  which drives a branch buffer in the narrow channel between ``channel0``
  and ``channel1`` (and between ``channel2`` and ``channel3``), 130 um from
  the port. Each branch buffer feeds a BUFx24 below each of its two clock
  pins about 40 um away.
* Each branch buffer also feeds a riser up its narrow channel: a BUFx24 at
  half height and one in the north band, about 50 um apart. That buffer
  feeds one tap BUFx24 at the centroid of each of its two output stages,
  about 40 um away, so the output stages are served in channel order. A tap
  drives the stage's clock gate and a small buffer for the two ungated
  flags, and the gate drives one buffer at the centroid of the 24 data flops.

Each stage of these trunks drives at most about 65 um of wire, which keeps
its far end under the 60 ps clock limit at SS. The router keeps a net that
ends at a channel's clock pin off the clock layers, so only the short drop
from the last buffer to the pin is such a net.

The channel's views come with its mean register clock arrival from its pin
at each corner (230.7 ps at SS for the routed channel, run ``ch_g``). The
clock-tree stage compares three means at SS: the channel registers (the
trunk's arrival plus that insertion), the output stage and the registers of
the tree builder's tree. It adds BUFx24 delay stages (about 25 ps each)
ahead of a group's own part of the tree while that brings the group closer
to the channel registers, which are most of the design's registers. The
output stage is brought to the channels first, by delay stages at the foot
of each riser. Each group then lies within 12.5 ps of the channel registers,
which keeps the port registers inside the 30 ps port skew.

.. list-table::
   :header-rows: 1

   * - level
     - clock trunk layers
     - signal layers
   * - channel
     - M5, M6
     - M1 to M6
   * - top
     - M6, M7
     - M1 to M7

A clock trunk net is any net of a clock from its port through buffers and
gates whose loads all carry the clock on and whose pins span at least the
shortest trunk span (half the perimeter of the box around its pins). Leaf
nets, which reach registers, RAMs and channel clock pins, may use any layer,
and so may local nets, whose pins lie closer together than that span. A
trunk net leaves its layers only to reach one of its own pins, in pieces of
at most 1 um. Every piece below the trunk layers must lie within 0.5 um of
such a pin, where the distance across rows is taken out to the edges of the
placement rows that it reaches. A jog between two tracks of a trunk layer
beside another net's pin breaks the rule, however short it is.

The shortest trunk span is the length at which the resistance that a climb
to the trunk layers saves equals the resistance of the climb itself. A net
with two pins needs two via stacks from the M1 pins, and the saving is
counted against M2, the most resistive signal layer, which gives the
shortest span of any lower layer. With the kit's extraction figures (V1 to
V3 17.2 ohm, V4 and V5 11.8 ohm, M2 46.2 ohm/um, M5 19.3 ohm/um, M6
11.9 ohm/um):

.. list-table::
   :header-rows: 1

   * - level
     - two via stacks
     - saved per um
     - shortest trunk span
   * - channel (to M5)
     - 126.8 ohm
     - 26.9 ohm
     - 4.7 um
   * - top (to M6)
     - 150.4 ohm
     - 34.4 ohm
     - 4.3 um

The top's figure is rounded down from 4.38 um. The capacitance per um of M2
and of the trunk layers differs by under 8%, so the via stacks' own
capacitance only adds to the case for a short net staying low. The flow's
guide rewrite and the clock-layer check read the same rule.

The RAM pins need 50 ps of hold at all corners on their typical-only model.
Rather than several hundred hold buffers, the stores' clock arrives ahead of
the flops that drive them, by at least 30 ps at the fast corner (about 55 ps
at the slow one, since a lead built from buffers roughly halves from slow to
fast). The RAM clock pins are taken off the tree before it is built. Each RAM
then gets its own BUFx24 7 um out from its pin edge, fed from the nearest tree net of
its clock that runs 70 to 120 ps ahead of the mean register arrival at the
fast corner. The buffer and the routed wire take about 30 ps of that, so the
routed channel's register files lead by 38.8 and 76.3 ps at FF (run ``ch_g``).

Power
-----

A channel's grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and M7
straps every 5.4 um as its power pins. Each register file draws its 2 mW
through eight M4 pin rows per supply, so it gets M5 straps of its own every
1.08 um. Its clock buffer stands on the core's last M5 strap before the
register file's 2 um keep-out, since a BUFx24 at the end of a row cut by the
keep-out is fed from one side only. The top adds M5 to M7 straps in the bands, the center and
down every narrow channel, so each top-level row reaches the grid, and M8 and
M9 straps that carry power only. The static drop limit of 3% per rail is
shared as 1% in the channel and 2% at the top, because the drops of the two
levels add. The analysis uses 2 mW per register file, 3 mW for the shape
store and 6 mW for the coefficient store.

Grade
-----

The grade composes the aging derates with the 5% sign-off OCV in the more
pessimistic way. The RAM views are typical only, so RAM instances carry 10%
in place of 5%, and figures on RAM paths are estimates on a typical model.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - late cell delay, SS
     - 1.05 x 1.07 = 1.1235
   * - late net delay, SS
     - 1.05
   * - early data cell delay, FF
     - 0.95 - 0.03 = 0.92
   * - early clock cells and nets, FF
     - 0.95
   * - RAM instances, late at SS
     - 1.10 x 1.07 = 1.177
   * - RAM instances, early at FF
     - 0.90 - 0.03 = 0.87
   * - RAM instances, early at SS
     - 0.90
   * - max transition
     - 90 ps on data, 60 ps on clock paths
   * - setup uncertainty
     - 30 ps on ``clk_smp``, 60 ps on ``clk_cfg``
   * - hold uncertainty
     - 8 ps on both

A script reads the kit and writes these settings for each stage, so the flow
and sign-off see the same grade.

Reference model
===============

``model/`` is a bit-exact Python model (standard library only). It is exact
per pair in the channel (valid gaps, swap at the shot pair, output enable,
window counting, overrun, flips, held shots) and per packet at the top. It
does not count cycles, so ``LMS_CYCLES`` reads 0 in the model.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/channel.py``
     - deskew, trim, FIR, swap, averager, channel registers
   * - ``model/lms.py``
     - the LMS pass and the weight-to-tap conversion
   * - ``model/decoder.py``
     - packet rules, top registers, stores, tap sets, LMS pass sequence
   * - ``model/make_cases.py``
     - writes the case files from fixed seeds
   * - ``model/selftest.py``
     - hand-worked checks, and a check that the case files are current

``python3 -m model.selftest`` runs the checks. ``python3 -m model.make_cases``
rewrites ``tests/cases/lms_*.hex`` and ``tests/cases/stream_*.hex`` for the T
in ``rtl/rxeq_defines.vh``.

Case files
----------

Each file holds one 8-digit hex word per line, two's complement, after a first
comment line, and is read with ``$readmemh`` into a 32-bit array.

.. list-table::
   :header-rows: 1

   * - LMS case word
     - content
   * - 0 to 8
     - T, channel, set, shape, step shift mu, arm, n, ``REF_START``, tag
   * - 16 to 143
     - window samples a[i] (10 bits), the same in all shots of the run. With
       both ``DESKEW_K`` and both ``TRIM_OFFSET`` at 0 the averages x[i]
       equal a[i]
   * - 144 to 271
     - target d[i] (16 bits)
   * - 272 to 283
     - initial weights (20 bits, 0 for j >= T)
   * - 284 to 295
     - expected weights after the pass
   * - 296 to 307
     - expected taps sent to the channel
   * - 308
     - number of LMS steps, 128 + D = 131

.. list-table::
   :header-rows: 1

   * - stream case word
     - content
   * - 0, 1
     - T, number of pairs P (at most 2048)
   * - 2 to 5
     - ``DESKEW_K0``, ``DESKEW_K1``, ``TRIM_OFFSET0``, ``TRIM_OFFSET1``
   * - 8 to 19
     - taps (0 for j >= T)
   * - 32 to 32 + P - 1
     - input pair p: bit 31 valid, bit 30 shot, bits 19 to 10 later sample,
       bits 9 to 0 earlier sample
   * - next P words
     - expected output pair p: bit 31 valid, bit 30 shot, bits 23 to 12
       later output, bits 11 to 0 earlier output, 0 for an invalid input pair

A stream starts with the channel just out of reset, its registers and shadow
taps loaded and the swap armed. Pair 0 is a valid shot pair, so the swap
happens there and the output of each valid pair is valid.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - ``lms_basic``
     - a slow reference pulse against a sharper target, mu = 14, arm
   * - ``lms_saturate_high``
     - weights reach +524,287 and taps 2047, one weight stays inside
   * - ``lms_saturate_low``
     - weights reach -524,288 and taps -2048, n = 4 and ``REF_START`` = 1023
   * - ``lms_zero``
     - zero averages leave the weights unchanged, and the initial weights sit
       on the rounding and clamp edges of the tap conversion (+524,200 gives
       2047)
   * - ``stream_basic``
     - random samples, gaps of 1, 2 and 20 cycles, k = +127 and -128, offsets
       -2048 and +2047, a shot on an invalid slot, largest lane steps
   * - ``stream_saturate``
     - taps in multiples of 512 so that half the outputs are rounding ties,
       outputs clamped at both limits, a single -0.5 that rounds to 0
