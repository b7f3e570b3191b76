Whole sign-off run on run closure-2's final database
====================================================

Run ``signoff-closure-2``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10`` on commit ``37f6c3d``, after ``make final`` had built the
final database of run closure-2 with the ECO of threshold swaps (run
closure-2-eco).
The sign-off run took 53 minutes at 10 threads (07:38 to 08:31), with the
project's own checks and the hand-off views beside it, and wrote
``runs/signoff.csv`` (18 figures).

::

   FAIL  clocks       20 of 22 items passed, 2746 s
           fail slew/func/TT: 86.574 ps (at most 60), u_fwd_l23.u_horizontal.u_step.u_ratio.partial_2_q[2]$_DFF_P_/CLK; 1 of 23841 pins over
           fail slew/shift/TT: the same
   OPEN  slack        40 of 42 items passed, 854 s
           fail hold/func/FF: -0.009297 ns (at least 0), u_l1i.m1_addr[6]$_SDFF_PP0_/QN to u_l1i_ram1.u_macro/addr_in[6]; 10 of 48620 endpoints miss, by 0.03362 ns in all
           fail hold/shift/FF: the same, 10 of 48636 endpoints
   SIGNOFF FAIL eaw (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, rtl among them, with names kept through
synthesis (24,349 of 24,351 next states proved, 2 on 64 random runs of
20,000 cycles), and routing, DRC and LVS on the first database whose router
ended by itself.
The pending rows of routing, drc, lvs, electrical, clocks and rtl were
taken out before the run: clocks and electrical had passed on run
closure-1's routed database, rtl on the synthesized netlist with names
kept, and routing, drc and lvs were expected to pass once the router ended
with no violation.
All but clocks did; its one slew miss is new with this database.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold endpoints below 0
   * - ``func`` SS
     - +8.6
     - 0
     - +21.0
     - 0
   * - ``func`` TT
     - +233.5
     - 0
     - +12.5
     - 0
   * - ``func`` FF
     - +307.5
     - 0
     - -9.3
     - 10 of 48,620
   * - ``shift`` SS
     - +6,470.9
     - 0
     - +20.4
     - 0
   * - ``shift`` TT
     - +6,580.6
     - 0
     - +12.5
     - 0
   * - ``shift`` FF
     - +6,626.2
     - 0
     - -9.3
     - 10 of 48,636

Setup at SS went from -12.5 ps before the ECO to +8.6 ps
(``u_stream_out.room`` to ``u_l1f.g_reader[4].load_q[2]``), as the ECO's
session had read it.
The hold misses are those of the routed database: the address and write
enable flops of ``u_l1i`` into ``u_l1i_ram1`` and of ``u_l23`` into
``u_l23_ram0`` at FF.
Output setup is +70.0 ps at SS (``s_axis_tready``) and output hold +42.6 ps
at FF in shift.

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
     - 0 shorts, 0 opens, 0 of 780 ports without label, every n-well tapped
   * - static IR drop
     - 1.62% on ``VDD`` (11.3 mV), 1.40% on ``VSS`` (9.81 mV)
   * - power (workload, TT)
     - 89.36 mW, of which clock 27.75 mW and macros 27.43 mW; leakage 1.67 mW
   * - electrical
     - no pin over its slew or capacitance limit; worst slew 292.5 ps of 320 at SS
   * - clocks
     - port skew on ``core_clk`` 41.2 ps of 47.15 at SS; one register clock pin at 86.6 ps at TT (limit 60)
   * - cell area, utilization
     - 20,248 um2 of cells, 53.5% with the macros (own check), core 49,650 um2, die 51,647 um2
   * - cells
     - 135,054 on the final database (own check), SLVT 2.8%; 126,440 synthesized
   * - gate-level runs
     - 24 of 24 (synthesized and final netlists, three random starts and all ones)

The project's own checks on the final database passed: floorplan, pins,
layers, fences, scan order, ``SCAN PASS`` through all 16 chains (23,835
flops) and ``XPROP PASS``.
The hand-off views were built, and the boundary check passed at SS (largest
difference 5.6 ps), TT (3.5 ps) and FF (2.5 ps), against its 10 ps
margin.

Not done
--------

The clock-slew pin was traced to its leaf net: on
``clknet_leaf_43_u_fwd_l23.gclk`` (``BUFx24_ASAP7_75t_SL``) the other sinks
see 30 to 33 ps and this one 90 ps with sign-off's TT parasitics.
The tree hung this flop, placed at (67.2, 169.6) um, on a leaf whose buffer
and eight other sinks lie at (141 to 153, 114 to 123) um, about 120 um
away.
Moving its clock pin to a nearer leaf of the same gated clock needs the
router, so it waits for the ECO with hold buffers.
The pending row ``eaw:clocks`` was added after the run.
The hold misses stand until the ECO's hold buffers are routed (record
Closure run 2: the ECO on the routed database).
