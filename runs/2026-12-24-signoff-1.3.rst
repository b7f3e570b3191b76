Sign-off of release 1.3 at both speed grades
============================================

Run ``signoff-1.3``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=7`` at commit ``6d945af`` on run grade-2's routed database,
19:18 to 20:05 for the ECO, the final stages and both sign-off runs, with
the own checks and both grades' views beside them (47 minutes).
Its figures are in ``runs/signoff.csv`` (written by the run, a row set for
``eaw`` and one for ``eaw_1150``, committed at ``3d00f95``).

A first call at ``25df5e8`` was stopped after its ECO, which left one
hold miss (below); the ECO script was changed and the second call rebuilt
the ECO, the final stages and the sign-off runs from the same routed
database and the same slack check.

ECO
---

Sign-off's slack check of the 1.15 GHz grade on the routed database read
setup +1.2 ps at SS and hold -9.9 ps at FF on three endpoints, the worst
a level-1 forward store macro's address input (``u_l1f.m1_addr[2]`` to
``u_l1f_ram1.u_macro/addr_in[2]``)::

   fail hold/func/FF: -0.009899 ns (at least 0), u_l1f.m1_addr[2]$_SDFF_PP0_/QN to u_l1f_ram1.u_macro/addr_in[2]; 2 of 41378 endpoints miss, by 0.01684 ns in all
   figures: period_ns=0.869 setup_slack_ns=0.001182 hold_slack_ns=-0.009899

The setup repair swapped one cell to SLVT (+1.2 to +17.2 ps at SS), and the
hold swaps to RVT took the two macro inputs above zero, but left the first
SI pin of chain 15 at -0.9 ps behind ``scan_in_buffer_15``, a cell through
which ``func`` has no setup check, so the swap rule (at least 100 ps of
setup slack through the cell) skipped it.
That buffer is timed for setup only in ``shift``, at 100 MHz with a 3 ns
budget, so the rule now lets such a cell be swapped too (commit
``6d945af``)::

   eco: scan_in_buffer_15 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for hold (setup unchecked ps through it)
   eco: 30 threshold swaps to RVT for hold
   eco: after fast hold worst 0.0 ps, 0 endpoints below 0
   eco: 0 cells added, 31 threshold swaps, 0 nets to route again
   eco: 0 clock pins to move

The ECO moved no register clock pin, since the tree step had left none
over 50 um from its leaf (run grade-2), so its route had no net to route
and its check found no marker.

Sign-off
--------

::

   SIGNOFF PASS eaw_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eaw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, 1.15 GHz (ps)
     - setup WNS, 1.06 GHz (ps)
     - hold WNS (ps)
   * - ``func`` SS
     - +17.2 (``u_l23.m0_wd[26]``)
     - +91.2 (the same)
     - +23.8
   * - ``func`` TT
     - +154.0 (``u_stream_out.count_q[2]``, from ``m_axis_tready``)
     - +228.0 (the same)
     - +14.7
   * - ``func`` FF
     - +221.5 (the same)
     - +295.5 (the same)
     - +5.0 (a scan hop into ``u_inv_l23``)
   * - ``shift`` SS, TT, FF
     - +6,475.7, +6,590.5, +6,636.8
     - the same
     - +22.7, +11.5, +2.0 (the first SI pin of chain 15)

Hold does not depend on the grade and is the same in both runs.
TNS is 0 in every mode and corner of both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.15 GHz
     - 1.06 GHz
     - release 1.2 (run signoff-1.2)
   * - workload power at TT
     - 88.68 mW
     - 81.98 mW
     - 82.03 mW
   * - of it clock network
     - 25.77 mW
     - 23.84 mW
     - 24.10 mW
   * - registers
     - 19.42 mW
     - 17.96 mW
     - 18.00 mW
   * - combinational
     - 13.97 mW
     - 12.88 mW
     - 12.63 mW
   * - macros
     - 29.52 mW
     - 27.30 mW
     - 27.30 mW
   * - leakage
     - 1.61 mW
     - 1.61 mW
     - 1.61 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.35% (9.42 mV), 1.23% (8.62 mV)
     - 1.24% (8.68 mV), 1.14% (7.95 mV)
     - 1.17%, 1.05%
   * - frame time, 50 MP
     - 48,922.6 us (``frame_us_1150``, limit 50,000)
     - 53,110.9 us
     - 53,110.9 us

The 1.15 GHz grade's workload runs at 0.869 ns (``[power]`` of
``signoff/eaw_1150.toml``), so its power and drop are those of the faster
clock.
Both runs read the same layout: 112,857 cells (3.44% SLVT, 30 RVT),
17,090 um\ :sup:`2` of cells in the 43,402 um\ :sup:`2` core (54.3% with
the macros and taps as sign-off counts it), 682,984 um of wire, no router
violation, short or open, DRC with no marker in a judged rule on 92 of 459
windows, LVS clean, the worst register clock pin at 30.8 ps of slew at TT
(limit 60), and ``core_clk``'s port skew 23.3 ps.

Own checks and views
--------------------

The floorplan check (with release 1.2's macro origins and fences),
``SCAN PASS`` on the 16 chains and ``XPROP PASS`` passed on the final
database.
Both grades' views were written, and the boundary check of each agreed
with flat timing within 6.4 ps at SS, 4.3 ps at TT and 2.9 ps at FF
(margin 10 ps). The insertion delays read by the views (early and late,
``func``, extracted wires) are the same in both grades:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 328.0, 379.3
     - 267.6, 308.8
     - 237.6, 272.7
   * - ``axil_clk``
     - 286.5, 329.4
     - 217.8, 251.2
     - 182.1, 208.3
   * - ``fab_clk``
     - 90.8, 106.3
     - 75.8, 88.4
     - 68.1, 79.3

.. image:: img/signoff-1.3-final.png

The final database of release 1.3, drawn by ``scripts/layout_routed.tcl``:
standard cells, the nine macros, the supply straps and the signal wires.

Not checked
-----------

The deck ran on 92 of the die's 459 windows, as sign-off draws them.
The macro's power and every slack into or out of a macro rest on its
typical-only view and are estimates.
