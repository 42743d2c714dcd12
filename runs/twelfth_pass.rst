==========================================
Twelfth pass: trunk route, release 1.4
==========================================

Release 1.3 (``top_v``) left one clock trunk net of the top off its layers
in a piece of 1.02 um on M5, and it was not a single clean rebuild. This
pass finds the cause in the trunk route, tries three mends that fail and
a fourth that holds, and builds release 1.4 in one clean ``make signoff``
of commit ``20d088c`` (runs ``ch_w`` and ``top_x``). The RTL and every
other stage are those of release 1.3.

Jogs in other nets' windows
===========================

The trunk route (``route_trunks_first`` in ``flow/clock_trunks.tcl``)
covers the layers below the trunk layers with a keep-out and opens it in a
window around every trunk pin, half a micron around the pin and widened to
whole row bands. Every trunk net may use every window. In ``top_v`` the
failing piece of ``clknet_leaf_2_clk_cfg`` is a jog between two M6
tracks::

    path M6   293580 107088 -> 295164 107088
    path M5   295164 106064 -> 295164 107088     (1.02 um)
    path M6   295164 106064 -> 298512 106064

The net's nearest own pin is the clock pin of
``u_cfg_link.u_request_storage.slot[3].u_gate.u_icg`` at x = 293.6 um, so
the jog lies 1.1 um east of it, in the window of a neighbouring clock
gate's output. Such jogs are common. The trunk route now names every trunk
net with a wire point below its trunk layers outside its own pins' windows
(FLW-0069): 27 of the 136 trunk nets of ``top_v`` and 6 of the 86 of
``ch_u``. All of them but ``clknet_leaf_2_clk_cfg`` stayed within the
clock-layer check's 1 um.

Trials
======

Each trial started from the global route of ``top_v`` or ``ch_u`` and was
judged at the trunk route, where the flow ended with 0 violations at both
levels.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``top_v_t1``
     - the nets of FLW-0069 routed again in a session of their own, with
       only their own windows open and every other trunk wire held as
       FIXED, at most three passes
     - 27, 13, 8 and 5 such nets before each pass (about 5 minutes a pass
       at 8 threads). The rerouted nets jogged in each other's windows, and
       the clock-layer check on the result failed 4 nets, worst 31.82 um on
       M4 (``delaynet_5_clk_cfg``), against 1 net at 1.02 um before
   * - ``top_v_t2``, ``ch_u_t2``
     - on the layer just below the trunk layers (M5 at the top, M4 in the
       channel) windows of 0.15 um beside the pin and only the pin's own
       rows
     - the router shorted via landings into the keep-out: 1,658, 901, 832
       and 705 violations in the first four iterations at the top (516 M5
       shorts in the fourth), 934, 743 and 744 in the channel; stopped
   * - ``top_v_t3``, ``ch_u_t3``
     - on that layer, windows a quarter micron from the pin along the
       layer's direction and half a micron across it
     - 774, 105, 68, 54 and 54 violations at the top (27 M5 shorts). The
       stubborn-tiles iteration then grew to 33 GB and the kernel's
       out-of-memory killer ended it. 147 to 31 violations in the channel;
       stopped
   * - ``top_w_t4``
     - every trunk net with a piece of 0.8 um or more below its trunk
       layers routed again in a session of its own, alone, with every other
       trunk wire held as FIXED and only its own pins' windows open
     - two nets, ``clknet_leaf_2_clk_cfg`` (1.02 um) and
       ``clknet_0_u_decoder.gather_word[7].gated_clk`` (0.90 um), routed in
       three iterations to 0 violations, with longest pieces of 0.52 and
       0.37 um; the clock-layer check passes on the result

``top_w_t4`` ran on the trunk route of ``top_w`` (below), whose clock-layer
result and FLW-0069 list equal ``top_v``'s. The second and third trials show that the trunk nets need
some jogs on the layer below, and a narrower window only turns such a jog
into a short. We did not find why the router takes that layer over the
upper trunk layer at these places. The first shows that routing many
jogging nets again at once does not remove the jogs, since they then use
each other's windows. A net routed alone can use only its own windows, so
the fourth trial's step went into the flow (``route_long_pieces_again``,
FLW-0070 and FLW-0071, in ``flow/route_trunks_again.tcl``). Its limit is
that only nets with a piece of 0.8 um or more are routed again. Shorter
jogs in other nets' windows stay, and the trunk route names them.

Builds
======

A first clean rebuild, of ``11a6a00`` (release 1.3 with only the FLW-0069
list added), ran at 12 threads from a fresh clone as runs ``ch_v`` and
``top_w``. The channel's DEF came out the same to the byte as ``ch_u``'s
at 8 threads, and the top's sign-off figures the same as ``top_v``'s
(``record`` 18 of 18). Every check of ``make signoff`` passed but the
clock-layer check, on the same net as ``top_v``::

    FAIL  clknet_leaf_2_clk_cfg                        35.4 um on M6-M7,    3.4 um elsewhere, 1.02 um in one piece on M5

So the layout repeats exactly, and the trunk route's step of ``top_w_t4``
was committed as ``20d088c``. Release 1.4 is one clean ``make signoff
JOBS=12`` of that commit in a new fresh clone with an empty build folder
(runs ``ch_w`` and ``top_x``), from 02:33 to 04:14 UTC. The ``11a6a00``
build ran its sign-off steps beside it, at the lowest priority, until 02:59.

The second trunk session found no long piece in the channel, so ``ch_w`` is
``ch_u`` again (same DEF). At the top it routed the two nets of
``top_w_t4`` exactly as in that trial::

    [INFO FLW-0070] 2 trunk nets with a piece of 0.8 um or more below M6-M7: clknet_leaf_2_clk_cfg (1.02 um) clknet_0_u_decoder.gather_word\[7\].gated_clk (0.90 um)
    [INFO FLW-0071] Routed again: clknet_leaf_2_clk_cfg (0.52 um) clknet_0_u_decoder.gather_word\[7\].gated_clk (0.37 um)

The full route kept all 136 trunk wires (FLW-0055). The ECO met the same
DRT-1231 as in ``top_v``, at ``u_cfg_link.u_request_storage.slot[8].value[4]_reg/D``,
and handled it in its second session (FLW-0065). Its setup step made six
scan flops SLVT (13.9 to 19.6 ps).

``make signoff`` ended with::

    PASS build_channel (1617 s)
    PASS build_top (2937 s)
    PASS signoff_channel (292 s)
    PASS signoff_top (682 s)
    PASS clock_layers (3 s)
    PASS clock_slew (171 s)
    PASS layout (28 s)
    PASS flat_timing (76 s)
    PASS scan_shift (125 s)
    PASS xcheck (5 s)
    PASS powerup (7 s)
    signoff: 11 passed, 0 failed

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs (``signoff run --release`` at 5 threads a level, in the
same clone, with their own output folders) gave the same verdicts::

    SIGNOFF PASS rxeq_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_v`` (release 1.3)
     - ``top_x`` (release 1.4)
   * - setup at SS (ps)
     - +23.1
     - +22.0
   * - hold at FF (ps)
     - +6.7
     - +6.6
   * - flat timing: setup at SS, hold at FF (ps)
     - +23.1, +6.5
     - +22.0, +6.5
   * - cells routed, cell area (um2)
     - 27,875, 3,594.8
     - 27,875, 3,594.9
   * - clock slew, worst at SS (ps)
     - 56.6
     - 56.6
   * - trunk nets off their layers
     - 1 of 136 (1.02 um on M5)
     - 0 of 136
   * - longest trunk piece below the trunk layers (um)
     - 1.02
     - 0.72 (``clknet_1_0__leaf_clk_cfg``)
   * - static IR drop VDD / VSS
     - 0.95% / 0.74%
     - 0.95% / 0.74%
   * - power at TT (mW)
     - 121.8
     - 121.8

In the channel the longest trunk piece below M5-M6 is 0.53 um
(``clknet_0_u_capture.u_pair.gated_clk``). The longest pieces were read with
``longest_piece_below`` on each ``final.odb``.

``make handoff`` on ``ch_w`` and ``top_x`` (2 threads a model, the two
levels side by side, 03:57 to 05:00 UTC) passed: every fitted model of both
levels, modes and corners within 1.4 ps at its twelve points (as written,
before the fit, up to 389.9 ps optimistic), output transitions up to 2.9 ps
off and printed, and every view read back.
