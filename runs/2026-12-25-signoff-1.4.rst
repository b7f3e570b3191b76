Sign-off of release 1.4 at both speed grades
============================================

Run ``signoff-1.4``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=7`` on run layout-1.4's routed database, three calls.
The first two, at commits ``a2308c9`` and ``6eed7f0``, were stopped once
their failures were known; the third, at ``3113ec6``, rebuilt the ECO,
the final stages and both sign-off runs from the same routed database
and the same slack check.
Its figures are in ``runs/signoff.csv`` (written by the run, committed
with this record).

Slack check of the routed database
----------------------------------

Sign-off's slack check of the 1.15 GHz grade on the routed database read
setup +4.4 ps at SS and hold -0.5 ps at FF on two endpoints, the worst a
level-1 forward store macro's write data::

   fail hold/func/FF: -0.000479 ns (at least 0), u_l1f.m0_wd[26]$_DFF_P_/QN to u_l1f_ram1.u_macro/wd_in[26]; 2 of 41378 endpoints miss, by 0.0007 ns in all
   figures: period_ns=0.869 setup_slack_ns=0.004363 hold_slack_ns=-0.000479

First call: a register on a tree net
------------------------------------

The ECO made one swap to SLVT for setup (+4.4 to +11.0 ps in its own
timing) and 15 to RVT for hold, added no cell and moved no clock pin.
Both grades then passed every check that had ended except the clock
slew::

   fail slew/func/TT: 87.452 ps (at most 60), u_l1f.clear_q$_DFF_P_/CLK; 1 of 20185 pins over

The tree had left ``u_l1f.clear_q`` on ``clknet_2_0_0_core_clk_regs``,
the net that drives nine leaf buffers (``BUFx24``) across about 100 um,
and not on a leaf, so the ECO's move rule, which looks at leaf nets, did
not see it.
It was the only register clock pin on such a net.
The ECO now moves a register clock pin on a net that also drives clock
buffers to the output net of the nearest of them (commit ``6eed7f0``,
``clknet_leaf_36_core_clk_regs``, 18.6 um away).

Second call: the moved register's scan input
--------------------------------------------

The clock slew check then passed (22 of 22), and both grades failed one
hold endpoint::

   fail hold/func/FF: -0.007731 ns (at least 0), u_l1d.m0_wd[41]$_DFF_P_/QN to u_l1f.clear_q$_DFF_P_/SI; 1 of 41378 endpoints miss, by 0.007731 ns in all

The move put the register's clock one leaf buffer later, about 29 ps at
FF, after the hold swaps had been chosen, and this scan hop has no cell
between the two registers (14.6 ps of hold before the move).
The ECO now makes the move in its own session before the repairs and
undoes it before writing the database, so that its route makes it on the
routed database as before (commit ``3113ec6``).
In that session the endpoint read -9.5 ps at FF before the swaps, and the
launching register ``u_l1d.m0_wd[41]`` went to RVT with the 16 other
hold swaps, leaving -1.2 ps by the session's own timing, which reads the
moved pin without the leaf wire and read 2.4 ps worse than sign-off on
the same endpoint in the second call::

   eco: u_l1d.m0_wd\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold (setup 534.4 ps through it)
   eco: after fast hold worst -1.2 ps, 1 endpoints below 0
   eco: 0 cells added, 17 threshold swaps, 0 nets to route again
   eco: clock pin u_l1f.clear_q$_DFF_P_/CLK from clknet_2_0_0_core_clk_regs, which drives 9 clock buffers, to clknet_leaf_36_core_clk_regs (18.6 um)

Sign-off
--------

The third call took 10:37 to 11:50 with the ECO's route (five tries,
each releasing one to four held nets that a marker paired with a routed
one) and ended::

   SIGNOFF PASS eaw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eaw_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, 1.15 GHz (ps)
     - setup WNS, 1.06 GHz (ps)
     - hold WNS (ps)
   * - ``func`` SS
     - +11.0 (``u_fwd_l1.u_vertical.u_update.y[13]``)
     - +85.0 (the same)
     - +24.2
   * - ``func`` TT
     - +122.7
     - +196.7
     - +12.6
   * - ``func`` FF
     - +174.3
     - +248.3
     - +0.6 (``u_l1f.clear_q``'s scan input)
   * - ``shift`` SS, TT, FF
     - +6,484.1, +6,598.9, +6,647.3
     - the same
     - +14.6, +12.6, +0.6

The setup figures are the worst of every setup-type check of each corner,
port budgets included.
Hold does not depend on the grade and is the same in both runs, and TNS is
0 in every mode and corner of both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.15 GHz
     - 1.06 GHz
     - release 1.3 (run signoff-1.3), 1.15 GHz
   * - workload power at TT
     - 88.66 mW
     - 81.96 mW
     - 88.68 mW
   * - of it clock network
     - 25.82 mW
     - 23.89 mW
     - 25.77 mW
   * - registers
     - 19.42 mW
     - 17.96 mW
     - 19.42 mW
   * - combinational
     - 13.89 mW
     - 12.81 mW
     - 13.97 mW
   * - macros
     - 29.53 mW
     - 27.30 mW
     - 29.52 mW
   * - leakage
     - 1.61 mW
     - 1.61 mW
     - 1.61 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.20% (8.39 mV), 1.29% (9.06 mV)
     - 1.10% (7.73 mV), 1.19% (8.36 mV)
     - 1.35%, 1.23%
   * - frame time, 50 MP
     - 48,922.6 us (``frame_us_1150``, limit 50,000)
     - 53,110.9 us
     - 48,922.6 us

Both runs read the same layout: 112,821 placed cells, 17,065 um\ :sup:`2`
of cells in the 43,402 um\ :sup:`2` core (54.3% with the macros and taps
as sign-off counts it), 680,366 um of wire, no router violation, short or
open, DRC with no marker in a judged rule on 92 of 459 windows, LVS clean,
the worst register clock pin at 27.9 ps of slew at TT (limit 60), and
``core_clk``'s port skew 37.6 ps in ``shift`` and 16.8 ps in ``func``.
Synthesis in the sign-off run counted 103,780 cells and the size check
98,878 without buffers and ties (run layout-1.4's log: 103,789).

Own checks and views
--------------------

The floorplan check (release 1.3's macro origins and fences), ``SCAN
PASS`` on the 16 chains and ``XPROP PASS`` passed on the final database.
Both grades' views were written, and the boundary check of each agreed
with flat timing within 5.7 ps at SS, 3.8 ps at TT and 2.7 ps at FF
(margin 10 ps).

.. image:: img/signoff-1.4-final.png

The final database of release 1.4, drawn by ``scripts/layout_routed.tcl``:
standard cells, the nine macros, the supply straps and the signal wires.

Not checked
-----------

The deck ran on 92 of the die's 459 windows, as sign-off draws them.
The macro's power and every slack into or out of a macro rest on its
typical-only view and are estimates.
The hold of ``u_l1f.clear_q``'s scan input, +0.6 ps at FF, is the layout's
smallest margin; it is a scan hop, timed in ``func`` as well.
