=====================
Scan shift simulation
=====================

Every flop of both levels is a scan flop on a chain. The channel has two
chains and the top nine, of which chains 0 to 7 also pass through one chain of
a channel and chain 8 holds the ``clk_cfg`` flops. We check the chains on the
routed netlists by simulating shift mode: ``scan_en`` and ``scan_mode`` at 1,
both resets held inactive, every clock port at 100 MHz, and a pseudo-random
bit stream (one xorshift32 per chain) going into every ``scan_in`` at once.
Each ``scan_out`` must give back its stream, delayed by the chain length and
inverted when the chain inverts an odd number of times. The flops start from
random contents, and a chain is compared for 64 cycles more than its length.

The check is run as follows.

.. list-table::
   :header-rows: 1

   * - command
     - netlists
   * - ``make scan-shift``
     - ``build/rxeq_channel/final.v``, then ``build/rxeq_top/final.v`` with
       the channel netlist
   * - ``scripts/scan_shift.sh rxeq_channel|rxeq_top [NETLIST...]``
     - the level's final netlists, or those given

It prints ``PASS chain N length L`` or ``FAIL chain N ...`` for each chain and
exits non-zero on any failure, on a chain of length 0, or when the netlist
can't be read or the simulation can't be built or run. Logs and the generated
files are in ``build/scan/LEVEL``.

Simulator and cell models
=========================

The simulator is Verilator (``-j 4``). A level with its four channels holds
about 250,000 cell instances and the top needs about 2,500 shift cycles. An
event-driven simulator such as Icarus would evaluate most of the logic on
every edge, because the random stream toggles every flop. Verilator compiles
the netlist once and then runs the whole shift in under a second. Four-state
values are not needed, since a wrong bit fails the compare in either case.

The PDK's Verilog models cover only the RVT cells and use UDP tables, which
Verilator does not accept. The script therefore writes a model of every cell
that the netlists use from the PDK's typical Liberty into
``build/scan/LEVEL/cells.v``: combinational cells from their ``function``,
flops from ``next_state``, and the clock gate as a latch that is open while
the clock is low (enable or test enable) and an AND with the clock. Fill and
tap cells, which have no Liberty view and no pins, become empty modules. The
macros use the behavioural models in ``sim/``; they only have to compile.

Chain lengths
=============

The lengths come from the netlist, not from the flow's logs. From each
``scan_in`` bit the script follows the net through buffers, inverters and
assignments to the next ``SI`` pin. It then goes on from that flop's ``QN``
and stops at ``scan_out`` of the same index. At a channel's ``scan_in`` pin it
follows the chain inside the channel netlist and comes back out at the
channel's ``scan_out`` pin. Every net on the way must have exactly one driver,
and exactly one scan input must follow each one. The length is the number of
flops, and the parity counts the flops (``SDFHx1`` has only ``QN``) and the
inverters. Finally the flops on all chains must add up to every scan flop in
the level, and no plain flop may remain.

Results
=======

The routed top netlist did not exist yet. We wrote the top at placement
(after stitching) from its database with ``write_verilog`` and simulated it
with the earlier routed channel. Times are for the whole script on four
threads (trace, Verilator build, shift).

.. list-table::
   :header-rows: 1

   * - netlist
     - chains and lengths
     - result
     - time
   * - channel, earlier route, as written
     - 2, both stop at ``scan_out`` with two drivers
     - FAIL
     - 6 s
   * - channel, earlier route, port ties removed
     - 2 x 877
     - PASS
     - 48 s
   * - channel, second route, as written
     - 2, both stop at ``scan_out`` with two drivers
     - FAIL
     - 6 s
   * - channel, second route, port ties removed
     - 2 x 1,014
     - PASS
     - 48 s
   * - top at placement with the earlier channel, ports tied
     - 9, all stop at ``scan_out`` with two drivers
     - FAIL
     - 8 s
   * - top at placement with the earlier channel, port ties removed
     - 2 x 1,196, 6 x 1,197, 619 (10,193 flops)
     - PASS
     - 1 min 52 s

In the netlists as written, every ``scan_out`` bit had two drivers. The RTL
ties the scan outputs low, and the stitching moved each port onto the chain's
last net but left the ``TIELOx1`` cell on the old net, which kept the port's
name. The netlist writer does not escape that name, so in the Verilog the tie
drives the port bit itself, beside the ``assign`` from the chain::

    FAIL chain 0 trace: net scan_out[0] in rxeq_channel has 2 drivers (TIELOx1_ASAP7_75t_L _38291_, assign scan_out[0]), after 1014 flops

The layout was never affected, but the netlist handed off for integration
was. The stitching step now deletes the tie cell and its net. The rows with
the ties removed are copies of the same netlists without those two (channel)
or nine (top) tie instances, which is what the corrected step should write.
A third routed channel (2,028 flops) still has both ties and fails in the
same way, so a netlist stitched by the corrected step has not been simulated
yet.

Broken chains
=============

Two copies of the earlier channel netlist (ties removed) were broken on
purpose at the flop ``_38181_`` of chain 0.

With its ``SI`` pin moved to its own ``D`` net, the trace stops at the flop
before it::

    FAIL chain 0 trace: net _14742_ in rxeq_channel reaches no scan input
    FAIL chain 0 length 0
    PASS chain 1 length 877
    FAIL rxeq_channel scan shift

With its ``SE`` pin tied to 0 the connectivity is intact, so the trace
passes and the shift fails::

    FAIL chain 0 length 877: 473 of 941 bits wrong, first at shift cycle 878
    PASS chain 1 length 877
    FAIL rxeq_channel scan shift

A missing netlist, a truncated one and an unknown level each stop the script
with a ``FAIL`` line and a non-zero exit.

Not checked
===========

The simulation has zero delay and two-state values, so it says nothing about
shift timing (that is the ``shift`` mode in static timing) or about unknown
values. Capture is not simulated. Both clocks run in phase, which is enough
because no chain crosses between them. On the routed layouts (``ch_c`` and ``top_eco``) both levels pass: the
channel's two chains of 1,014 flops in 52 s, and the top's nine chains
through the four channels in 2 min 14 s (build 120 s).
