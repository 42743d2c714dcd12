===================================
Eighth pass: release 1.1
===================================

Release 1.1 comes from one clean ``make signoff`` of commit ``3b1a84f``,
run from a fresh clone with an empty build folder at the start of a
session (runs ``ch_m`` and ``top_m``), with ``JOBS=8``. Nothing was pulled
into the clone while it ran and no signature was edited.

ECO setup step and its wires
============================

Trial ``top_l3`` had left two data pins over the 90 ps limit after the
ECO's setup step (``_25604_/B`` at 90.52 ps and ``place7731/A`` at
90.43 ps, both loads of ``net7732``). At the setup start the same pins read
84.0 and 83.9 ps on the extracted parasitics, and the step's 32 Vt swaps
moved no cell. We read the net in both databases. Its extracted resistance
rose from 3,229 to 3,388 ohm, so the net had been routed again. A bisect of
the step found that ``repair_timing`` removes the wire of every net on a
cell that it swaps, 77 nets for the 32 swaps, and the step's detailed route
(15 min 40 s) had routed them again from their guides.

A first fix at ``3423d75`` only skipped the route when no cell changed its
place or pins. The trial on it ended with 0 slew violations, but its final
SPEF held 77 fewer nets than the setup start's, because those nets had no
wire left, so that figure was empty. The clean rebuild started on that
commit was stopped in the channel's clock-tree stage. The fix at
``3b1a84f`` detaches every wire before the swaps and attaches each one
again after them (``FLW-0057``). The kit's L, R and SL cells share their
pin shapes, so the old wires stay valid, and the route is skipped.

.. list-table::
   :header-rows: 1

   * - trial, from ``top_l``'s ECO start
     - ``top_l3``
     - ``top_l4``
   * - Vt swaps in the setup step
     - 32
     - 32 (the same cells)
   * - nets routed again by the setup step
     - 77
     - 0, every wire equal to the setup start's
   * - data pins over 90 ps at the final stage
     - 2 (90.52, 90.43 ps)
     - 0
   * - setup at SS, hold at FF
     - +18.1 ps, +5.8 ps
     - +18.6 ps, +5.8 ps
   * - setup step's wall time
     - 1,099 s (``top_l``)
     - about 150 s

The sign-off command ran on ``top_l4``'s final database with ``ch_l``'s
channel (``signoff run signoff/rxeq_top.toml -j 4``, 4 threads). It passed
28 checks, electrical, routing and timing among them, and failed two that
the trial's build folder explains: ``levels``, because no run of the
channel's own stood in that folder, and ``record``, whose block power of
17.8 mW is the recorded 121.77 mW less four times the channel's 25.96 mW::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rxeq_channel: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 17.833, recorded as 121.77 (within 2.44)
    SIGNOFF FAIL rxeq_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
