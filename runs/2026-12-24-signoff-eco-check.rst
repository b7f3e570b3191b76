Whole sign-off run on run eco-check's final database
====================================================

Run ``signoff-eco-check``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` at commit ``08fa4ab``, which went on from run
rebuild's routed database through the ECO (run eco-check, with the two
clock-pin moves), fill, the final report and the GDS, then ran the whole
sign-off run with the project's own checks and the hand-off views beside
it. The ``eaw:clocks`` row had left ``signoff/pending`` before the run
(``985bf86``). ``make signoff`` started at 00:31 and ended with exit 0 at
01:08; the sign-off run itself took about 25 minutes at 12 threads.

::

   PASS  slack        42 of 42 items passed, 430 s
   PASS  clocks       22 of 22 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1163 s
           note: 54987 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1497 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF PASS eaw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, placement, structure, design, bench,
grid, crossings, coverage, equiv, macros, lvs, electrical, parasitics,
slack, corners, power, gatesim, mutants, ir, drc, exceptions,
constrained, clocks, sdc, rtl, routing and goals. The not-applicable ones
are the command's own (no frozen list, no antenna rule in the kit's LEF,
one level, no fault list) and ``record``, which wrote 18 figures to
``runs/signoff.csv``.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - run signoff-eco-rvt (setup, hold)
   * - ``func`` SS
     - +8.6
     - 0
     - +21.6
     - +8.6, +21.6
   * - ``func`` TT
     - +205.7
     - 0
     - +13.7
     - +233.5, +13.7
   * - ``func`` FF
     - +269.8
     - 0
     - +5.0
     - +307.5, +5.0
   * - ``shift`` SS
     - +6,471.7
     - 0
     - +21.2
     - +6,470.9, +20.4
   * - ``shift`` TT
     - +6,578.8
     - 0
     - +13.7
     - +6,580.6, +13.7
   * - ``shift`` FF
     - +6,628.5
     - 0
     - +5.0
     - +6,626.2, +4.2

The worst setup path at SS is still ``u_stream_out.room`` to
``u_l1f.g_reader[4].load_q[2]``; at TT and FF it is now ``m_axis_tready``
to ``_219536_``/D. The worst hold paths at FF are the scan hop
``u_fwd_l23.u_vertical.u_predict.b_1[15]`` to
``u_fwd_l1.u_weight.active_table[113]``/SI (+5.0 ps) in both modes.
Output setup is +69.2 ps at SS and output hold +42.6 ps at FF in shift.
Run signoff-eco-held, on the same moves before the check's second try,
read the same setup and hold at every corner.

Clocks and other figures
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - register clock pin slew at TT
     - worst 30.1 ps (limit 60) at ``u_regs.s_axil_rdata[17]``, 0 of 23,841 pins over (86.6 ps in run signoff-eco-rvt, without the moves)
   * - port skew at SS
     - ``core_clk`` 41.2 ps of 47.15, ``axil_clk`` 10.7 of 94.3, ``fab_clk`` 4.0 of 50
   * - router violations, shorts, opens
     - 0, 0, 0 of 134,292 nets; 806,214 um of wire and 1,328,931 vias as sign-off counts them
   * - DRC
     - 0 markers in rules that stock blocks keep, on 111 of 551 windows (54,987 markers in 15 rules that stock blocks break too; 54,976 in run signoff-eco-rvt)
   * - LVS
     - 7 of 7 items pass (0 shorts, 0 opens of 134,294 nets, every port labelled, every n-well tapped)
   * - static IR drop
     - 1.62% on ``VDD`` (11.3 mV), 1.40% on ``VSS`` (9.81 mV)
   * - power (workload, TT)
     - 89.34 mW, of which clock 27.73 mW and macros 27.43 mW; leakage 1.67 mW
   * - electrical
     - no pin over its slew or capacitance limit; worst slew 292.5 ps of 320 at SS; every port buffered
   * - cells, area, utilization
     - 126,443 synthesized (119,039 as the size check counts them, bar 144,000); 135,054 on the final database, SLVT 2.8%; 20,248 um2 of cells, 53.5% with the macros (own check)
   * - gate-level runs, rtl
     - 24 of 24; rtl 24,349 of 24,351 next states proved, 2 on 64 random runs of 20,000 cycles
   * - mutants
     - 29 of 30 and 18 of 20 caught (survivors 28, 90 and 104, as the verification plan shows)

The project's own checks on the final database passed (utilization,
outline, aspect, SLVT share, macros, keep-outs, pins, layers, scan order,
fences, ``SCAN PASS``, ``XPROP PASS``). The hand-off views were built, and
the boundary check passed at SS (largest difference 5.6 ps), TT (3.5 ps)
and FF (2.5 ps) against its 10 ps margin.

What this settles
-----------------

The clock-pin slew miss had three attempts before this run (runs
full-flat, eco-move and eco-held). The fourth kept the held-wire route of
run eco-held and added the check in a new session, which routed the two
nets that the markers named again with the moved ones; the router's
markers and the DRC markers of run signoff-eco-held are gone, and the
clock pins meet their limit.
