=================================================
Eleventh pass: configuration link repair, layout
=================================================

Four faults at the configuration link and decoder of the top were found
after release 1.2 and repaired in the RTL, and a fifth, at power-up, after
the first new layout. The repair changes only top modules
(``rxeq_decoder``, ``rxeq_link_cfg_side``), so the channel's netlist
is the same and the top was laid out again. This record gives the faults,
the repair, the tests that fail before it and pass after it, and the new
layout's results.

Faults and repair
=================

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - ``rst_cfg_n`` tears a started channel, shape-store or top ``WRITE``
     - the first chain command, store write or register write of a packet
       did not wait for ``link_open``, and ``finishing`` covered only a
       channel ``WRITE`` after its first command and a started ``TAPS``
     - a packet acts only while the link is open; a flop ``acted`` is set by
       its first action and cleared at its commit, and ``finishing`` is that
       flop, so every packet that has acted is carried out whole
   * - a ``WRITE`` that reaches ``LMS_CTRL`` during a pass acts word by word
     - the stall was at ``LMS_CTRL`` itself, after the earlier words
     - the whole ``WRITE`` waits before its first word until the pass has
       ended and its done pulse has passed, so a ``STATUS`` clear in front of
       ``LMS_CTRL`` clears the ended pass's done
   * - the ``rst_cfg_n`` handshake starts only after the reset
     - the configuration side forced ``LINK_REQUEST`` in every reset cycle
     - the handshake runs inside the reset and waits in a new state
       ``LINK_HELD`` for its end; while the reset lasts, any pointer of
       either half that is not zero starts it again, so that a power-up state
       that looks complete still clears both FIFOs
   * - a power-up state that looks like a finished clear lets the decoder
       carry out stale request FIFO words
     - the reset's pointer check left out the two Gray pointers that the
       configuration half exports; their registers take no reset and walk
       toward the committed value, so a power-up value reached the sample
       half for up to 31 ``clk_cfg`` cycles while every checked pointer read
       0
     - both exported pointers are in the check (``42da8a9``)
   * - a ``READ`` that ends in the next channel is carried out
     - the channel target's range check covered 0x4000 to 0x47FF
     - the last address must lie in the first address's channel
   * - ``STATUS`` shows neither busy nor done for one cycle at a pass's end
     - done was registered one edge after busy fell
     - ``STATUS`` bit 3 also reads the done pulse

The minimum length of ``rst_cfg_n`` rises from 16 to 32 ``clk_cfg`` cycles
and from 32 to 64 ``clk_smp`` cycles, whichever is longer, because the whole
handshake with both settles and a ``TAPS`` packet that has acted needs 52 ns
at the rated clocks (*rxeq specification*, section "Minimum lengths"). That
figure is counted step by step. The testbench checks the third-edge open
after resets of 32 to 80 ``clk_cfg`` cycles on an idle link and in
mid-traffic without a pass running, and sweeps a minimum-length reset over a
``TAPS`` packet (armed and not), a channel ``WRITE`` and a shape-store
``WRITE`` of 8 words each (170 points, none torn, every one open at the
third edge). It also shortens the reset at each point until the third-edge
open fails, and prints the shortest length that still passes::

    rst_cfg_n margin: cfg_ready opens at edge 3 after resets down to 21 clk_cfg cycles (worst TAPS, 14.25 ns behind its last word), 11 cycles under the minimum of 32

With seed 3 the shortest is 22 cycles. So the need measured at the ports is
42 to 44 ns against the 52 ns counted, and the minimum of 64 ns leaves 20 ns.

Tests
=====

The top testbench has four new tests, run as two bench runs
(``reset_packet,cfg_open`` and ``status_poll,read_cross``), so that the bench
stays at the sign-off command's limit of twelve runs. Before the repair
(the RTL of ``86639c2``, release 1.2) and after it (``deabb58``):

.. list-table::
   :header-rows: 1

   * - test
     - before
     - after
   * - ``reset_packet``: ``rst_cfg_n`` swept in 0.5 ns steps over a channel
       ``WRITE`` (52 times), a shape-store ``WRITE`` (68) and a top ``WRITE``
       of ``STATUS`` and ``LMS_CTRL`` (44)
     - 4, 16 and 4 torn
     - 0 torn
   * - ``reset_packet``: ``WRITE`` of ``STATUS`` and ``LMS_CTRL`` during a
       pass, then a reset during the hold (8 times)
     - done not cleared in 4 of 4 rounds, 6 of 8 torn
     - passes (the first repair, ``03ca7f2``, still failed the 4 rounds,
       and the wait for the done pulse in ``deabb58`` mended it)
   * - ``cfg_open``: ``cfg_ready`` at the third edge after ``rst_cfg_n``
     - edge 12 at every length
     - edge 3 at 32 to 80 cycles and in mid-traffic
   * - ``read_cross``: ``READ`` across channels 0 to 1, 1 to 2, 2 to 3,
       lengths 2, 3 and 8, both halves
     - channel data returned, ``packet_error`` 0
     - zeros returned, ``packet_error`` 1
   * - ``status_poll``: ``STATUS`` polled over the end of 32 passes
     - 4 of 32 passes read neither bit
     - 4,112 reads, busy then done

Lines from the runs before the repair::

    MISMATCH channel WRITE 1 of 4 registers new after rst_cfg_n 8.25 ns behind its last word
    MISMATCH shape store WRITE 2 of 8 halves new after rst_cfg_n 18.25 ns ...
    MISMATCH cfg_ready rises at clk_cfg edge 12 after rst_cfg_n rose (low for 16 clk_cfg cycles), edge 3 expected
    MISMATCH reply word 00000ee5, expected 00000000 (mask ffffffff), read 220041ff
    MISMATCH pass 4: STATUS 00000001 at read 109, busy 1 before, done 0 before

On ``deabb58`` the sign-off command's bench, coverage and mutants checks
pass at the top (16 of 16 bench items, mutants 434 s at 4 threads), with
the one known survivor in ``rxeq_ch_refavg`` (line 64), and the four-state
check passes.

The power-up fault needs a start state that the sign-off bench cannot set,
since that bench may not reach inside the design. ``make powerup`` is a
bench of its own (Icarus), run in CI: it sets the link's power-up state at
time 0, with the configuration half's exported request write pointer at
position 1 against a committed pointer of 0 and stale words in both link
FIFOs, and holds both resets for their minimum lengths. With
``rxeq_link_cfg_side.v`` of ``e6e5e0f`` the decoder left idle 35 ns after
power-up, started an LMS pass from a stale ``LMS_CTRL`` word, and
``STATUS`` read 0x00000007 (85 errors at ``clk_cfg`` 500 MHz, 260 at
125 MHz). At ``42da8a9`` it passes at both ratios::

    POWERUP PASS: decoder quiet for 71 clk_smp cycles before the first packet, STATUS 0x00000001

On ``42da8a9`` the sign-off command's bench, coverage and mutants checks
pass at the top again (mutants 482 s at 4 threads, the same known
survivor).

Layout
======

The channel's netlist is the same at every commit of this pass (its
synthesis at ``deabb58`` and at ``42da8a9`` gave the same netlist to the
byte), so its layout is run ``ch_u``, built at 8 threads in a fresh clone
with an empty build folder from ``86639c2``, and every later top run kept
its stages. The top was laid out twice on it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``top_u``
     - ``deabb58``
     - sign-off command: every check passed but ``record``; own checks:
       clock slew failed (``clkbuf_leaf_12_clk_smp_regs/A`` 86.5 ps at SS,
       limit 60 ps), clock trunks failed (one of 130 trunk nets with 1.10 um
       in one piece on M4); the power-up fault was found afterwards
   * - ``top_v``
     - ``42da8a9``, flow of ``4ee2197``
     - sign-off command: every check passed but ``record``, then recorded;
       own checks: clock slew passes (56.6 ps), clock trunks fail (one of
       136 trunk nets with 1.02 um in one piece on M5)

``top_u`` also needed two flow repairs before its sign-off run, both
committed and used by ``top_v``. The first ECO stopped at a DRT-1231,
described below. On the rerouted database the sign-off command found
-7.7 ps of hold at FF on nine scan inputs of the link's request storage,
and 3.17% of static drop on VSS in the row above the coefficient store,
where the VSS rail 1.008 um above the store had no vias to the M5 straps
over 33 um. The stores' halo now stops 0.99 um above them, and the ECO gives
each scan input with under 3 ps of hold at FF on the extracted parasitics a
delay cell before the estimate-based hold repair (nine such pins in
``top_u``'s final run, none in ``top_v``).

Clock slew in ``top_u``
-----------------------

The tree builder had hung four leaf buffers 40 to 66 um west and one 82 um
east of ``clkbuf_1_1_0_clk_smp_regs``. The long-net step put all five
behind one repeater at their centroid, which lay 10 um from the driver, so
the repeater's net still reached both ends. The split at global route then
cut its loads by count along x and gave the western pair to a copy, which
left the repeater with one western and the eastern load, 144 um of wire
and 86.5 ps at the far pin at SS. A repeater now takes only the far loads
on the side of its farthest load. In ``top_v`` the same step put one leaf
buffer behind the repeater of ``clknet_1_1_0_clk_smp_regs`` (122.6 um
away), and the worst clock pin of the top read 56.6 ps at SS::

    FAIL  rxeq_top func slow: 4634 clock pins, worst 86.5 ps at clkbuf_leaf_12_clk_smp_regs/A, limit 60.0 ps, 1 over   (top_u)
    PASS  rxeq_top func slow: 4650 clock pins, worst 56.6 ps at clkbuf_2_3_0_u_cfg_link.u_request_storage.slot[9].gated_clk/A, limit 60.0 ps   (top_v)

Clock trunk pieces off their layers
-----------------------------------

In both top runs one trunk net left its layers in a piece just over the
1 um that *rxeq specification*, section "Clock plan", allows for a pin
access, and in both the piece is already in the trunk route's database
(``route_trunks.odb``), before the full route::

    FAIL  clknet_0_u_cfg_link.u_response_storage.slot\[6\].gated_clk     28.1 um on M6-M7,    1.9 um elsewhere, 1.10 um in one piece on M4   (top_u)
    FAIL  clknet_leaf_2_clk_cfg                        35.4 um on M6-M7,    3.4 um elsewhere, 1.02 um in one piece on M5   (top_v)

The trunk route opens the lower layers in a window around every trunk pin,
half a micron around the pin and widened to whole rows, and any trunk net
can use any window. In ``top_v`` the M5 piece of the clock gate's input net
runs at x = 295.16 um, beside the gate's output pin, that is in the window
of the output's net. A trial on ``top_v``'s database that took up the net's
wires and routed it again on guides held to the trunk layers gave 17.6 um
off them, with 1.64 um in one piece on M4, so the ECO route cannot mend
it. A mend belongs in the trunk route (windows that each net may use only
at its own pins, or windows narrow enough, rows included, that a piece in
one stays under 1 um), which changes the channel's stages as well and
needs both levels laid out again. That was not done in this pass, and the
item is open.

Results of ``top_v``
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``top_s``)
     - ``top_u``
     - ``top_v``
   * - setup at SS (ps)
     - +21.4
     - +26.5
     - +23.1
   * - hold at FF (ps)
     - +8.7
     - +3.1
     - +6.7
   * - flat timing, hold at FF, both modes (ps)
     - +6.5
     -
     - +6.5
   * - cells synthesized / routed
     - 19,929 / 27,323
     - 19,982 /
     - 19,997 / 27,875
   * - cell area (um2)
     - 3,560.9
     - 3,561.6
     - 3,594.8
   * - SLVT share
     - 1.7%
     -
     - 1.4%
   * - clock slew, worst at SS (ps)
     - 52.1
     - 86.5
     - 56.6
   * - trunk nets off their layers
     - 0 of 132
     - 1 of 130
     - 1 of 136
   * - static IR drop VDD / VSS
     - 0.95% / 0.74%
     -
     - 0.95% / 0.74%
   * - power at TT (mW)
     - 121.7
     - 121.8
     - 121.8

Empty cells were not read for ``top_u``. Stage times of ``top_v`` at 8
threads, from ``build/stage_times.log``: synthesis 21 s, floorplan 17 s,
grid 45 s, placement 75 s, clock tree 280 s, global route 241 s, trunk
route 501 s, detailed route 1,266 s, ECO 1,036 s with a DRT-1231 at
``u_cfg_link.u_request_storage.slot[8].value[4]_reg/D`` handled in its
second session (FLW-0065), setup ECO 48 s (six scan flops made SLVT,
14.1 to 19.8 ps), final 52 s. The sign-off run of ``top_v`` took 17
minutes at 6 threads and failed only ``record``::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 5852, recorded as 5846 (within 0.02)

The figures were recorded (``signoff run --record``, eight checks). The
release runs (``signoff run --release``, with the locked limits compared)
then gave::

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
 ``make handoff`` on ``ch_u`` and ``top_v`` passed: every
fitted model of both levels, modes and corners within 1.4 ps at its twelve
points, every view read back (top 2,221 s at 5 threads). Flat timing, scan
shift (9 chains), the four-state check and the power-up check pass on
``top_v``.

The routed ECO's DRT-1231
-------------------------

The first ECO of ``top_u`` stopped in the detailed route::

    [ERROR DRT-1231] Pin u_cfg_link.u_request_storage.slot\[0\].value\[22\]_reg/SE does not have access point

The flop had not changed. Its neighbours in the routed database are other
cells of the link storage, hold buffers and a placement buffer, and the
ECO's step had inserted 54 hold buffers and 4 slew buffers and changed 178
cells in all. We did not find which change took the pin's access away.

Three ways of routing again were tried, each from the same routed database
``route.odb``:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the nets of the flop's pins taken up, routed again in the same session
     - the whole block routed again (7,963 violations after the first
       iteration, 0 after the seventh); all 130 trunk nets off their layers,
       most of them with no routing at all, and the sign-off routing, LVS, parasitics, slack and
       electrical checks failed (hold -4.9 ps at FF)
   * - the same, in a new session on the database that the failed session
       wrote
     - the whole block routed again (8,192 violations after the first
       iteration); stopped
   * - the nets taken up in the session that holds the design before the
       route, and routed in a new session (committed flow)
     - 236 violations after the first iteration, 0 after the fourth, as in
       a normal ECO
