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
