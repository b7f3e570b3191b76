Whole sign-off run on run eco-rvt's final database
==================================================

Run ``signoff-eco-rvt``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10`` on commit ``a0f7783``, after ``make final`` had built the
final database of run eco-rvt (run closure-2's route with 75 threshold
swaps, 61 of them to RVT for hold).
The sign-off run took 53 minutes at 10 threads (11:45 to 12:38), with the
project's own checks and the hand-off views beside it, and wrote
``runs/signoff.csv``.

::

   PASS  slack        42 of 42 items passed, 1296 s
   OPEN  clocks       20 of 22 items passed, 2654 s
           fail slew/func/TT: 86.574 ps (at most 60), u_fwd_l23.u_horizontal.u_step.u_ratio.partial_2_q[2]$_DFF_P_/CLK; 1 of 23841 pins over [open: ...]
           fail slew/shift/TT: the same
   SIGNOFF OPEN eaw (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold row was taken out of ``signoff/pending`` before the run, since the
ECO's own session read +5.0 ps at FF; the clocks row stayed, since the
clock-pin move was left out of the ECO.
Every other check passed, LVS and DRC among them with the RVT cells'
layouts in the GDS.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - before the RVT swaps (run signoff-closure-2)
   * - ``func`` SS
     - +8.6
     - 0
     - +21.6
     - +21.0
   * - ``func`` TT
     - +233.5
     - 0
     - +13.7
     - +12.5
   * - ``func`` FF
     - +307.5
     - 0
     - +5.0
     - -9.3 (10 endpoints)
   * - ``shift`` SS
     - +6,470.9
     - 0
     - +20.4
     - +20.4
   * - ``shift`` TT
     - +6,580.6
     - 0
     - +13.7
     - +12.5
   * - ``shift`` FF
     - +6,626.2
     - 0
     - +4.2
     - -9.3 (10 endpoints)

The worst hold paths now end elsewhere: in ``func`` at FF a scan hop
(``u_fwd_l23.u_vertical.u_predict.b_1[15]`` to
``u_fwd_l1.u_weight.active_table[113]``/SI, +5.0 ps) and in ``shift`` at
FF the input ``m_axis_tready`` to ``u_stream_out.out_q[17]``/D (+4.2 ps).
Setup is unchanged at every corner (worst at SS ``u_stream_out.room`` to
``u_l1f.g_reader[4].load_q[2]``), since no swap lies on a path within
100 ps of its setup limit.
Output setup is +70.0 ps at SS and output hold +42.6 ps at FF in shift.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - router violations, shorts, opens
     - 0, 0, 0 of 134,292 nets; 806,419 um of wire, 1,328,858 vias
   * - DRC
     - 0 markers in rules that stock blocks keep, on 111 of 551 windows (54,976 markers in 15 rules that stock blocks break too)
   * - LVS
     - 7 of 7 items pass (0 shorts, 0 opens, every port labelled, every n-well tapped)
   * - static IR drop
     - 1.62% on ``VDD`` (11.3 mV), 1.40% on ``VSS`` (9.81 mV)
   * - power (workload, TT)
     - 89.36 mW, of which clock 27.75 mW and macros 27.43 mW; leakage 1.67 mW
   * - electrical
     - no pin over its slew or capacitance limit; worst slew 292.5 ps of 320 at SS
   * - clocks
     - one register clock pin at 86.6 ps at TT (limit 60), unchanged
   * - cell area, utilization
     - 20,248 um2 of cells, 53.5% with the macros (own check)
   * - cells
     - 135,054 on the final database (own check), SLVT 2.8%, 61 RVT
   * - gate-level runs, rtl
     - 24 of 24; rtl 24,349 of 24,351 next states proved, 2 on 64 random runs of 20,000 cycles

The project's own checks on the final database passed (floorplan, pins,
layers, fences, scan order, ``SCAN PASS``, ``XPROP PASS``).
The hand-off views were built, and the boundary check passed at SS (largest
difference 5.6 ps), TT (3.5 ps) and FF (2.5 ps) against its 10 ps margin.

Open
----

The clock-pin slew miss has had two attempts: the tree's 70 ps slew limit
at the slow corner (8 pins over 60 ps at TT in run full-flat, 1 since), and
the ECO's move of the pin to a leaf 3.7 um away, whose route did not reach
its end (run eco-rvt).
A route of the move to its end on the routed database was not run.
