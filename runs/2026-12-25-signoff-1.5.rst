Sign-off of the index-queue layout at both speed grades
=======================================================

Run ``signoff-1.5``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=7`` on run layout-1.5's routed database, three calls.
The first, at commit ``b26e21c``, was stopped once its failures were known;
the second, at ``fa3c150``, stopped in the ECO's fill step; the third, at
``7efe6cd``, rebuilt the ECO, the final stages and both sign-off runs from the
same routed database and the same slack check.
Its figures are in ``runs/signoff.csv`` (written by the run, committed
with this record).

Slack check of the routed database
----------------------------------

Sign-off's slack check of the 1.15 GHz grade on the routed database read
setup +18.9 ps at SS and hold -12.1 ps at FF on seven endpoints, the worst
a level-1 forward store macro's address::

   fail hold/func/FF: -0.012067 ns (at least 0), u_l1f.m1_addr[7]$_SDFF_PP0_/QN to u_l1f_ram1.u_macro/addr_in[7]; 7 of 44099 endpoints miss, by 0.03285 ns in all
   figures: period_ns=0.869 setup_slack_ns=0.018924 hold_slack_ns=-0.012067

First call: slew on extracted wires, and one hold pin
-----------------------------------------------------

The ECO made 24 swaps to RVT for hold and none for setup, added no cell
and moved no clock pin, and its own timing left one endpoint at -1.2 ps at
FF.
Sign-off then failed the electrical and slack checks of both grades::

   fail slew/func/SS: 41 pins over; worst u_inv_l23.u_datapath.u_fetch_ctrl.g_stages.stage[1][1]$_SDFF_PP0_/SE 0.3344 ns (at most 0.32), u_fwd_l23.f3_wr_data[12]$_DFF_P_/SE 0.3343 ns (at most 0.32)
   fail hold/func/FF: -0.001196 ns (at least 0), u_l1i.m0_addr[3]$_SDFF_PP0_/QN to u_l1i_ram0.u_macro/addr_in[3]; 1 of 44099 endpoints miss, by 0.001196 ns in all

Of the 41 pins, 33 are on one scan enable net of 98 pins from a BUFx10
(``place11941``), which runs from the level-2/3 units to the pass-through,
and the rest on one net of nine pins from a NAND2x1 (``_154093_``, 321
ps).
The flow's repairs judge slew on estimated wires, and these nets come out
over the Liberty limit only once extracted.
The macro address pin had no cell left that a threshold swap could slow.

The ECO now finds the pins over the slew limit on sign-off's parasitics
and gives the driver of each a cell of its family with at least 1.5 times
its drive, and its delay-cell pass, which puts an ``HB2xp67`` before a hold
pin still below zero whose setup slack covers it, also runs without
``ECO_HOLD`` (commit ``fa3c150``)::

   eco: 1 delay cells in front of endpoints left by the repair
   eco: place11941 BUFx10_ASAP7_75t_L to BUFx16f_ASAP7_75t_L for slew
   eco: _154093_ NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L for slew
   eco: 2 drivers upsized for slew, 0 pins over the slew limit left
   eco: 1 cells added, 24 threshold swaps, 7 nets to route again
   eco: after fast hold worst 0.0 ps, 0 endpoints below 0

Second call: the swaps file
---------------------------

The ECO's route applies the swaps of a swaps-only ECO in place on the
routed database, and it took the two upsized drivers for such swaps: the
BUFx16f overlapped its neighbours and the fill step stopped on the
placement check (``DPL-0033``).
An ECO that adds or resizes a cell now leaves the swaps file empty, so the
route takes the edited database with its new cells (commit ``7efe6cd``).

Third call
----------

The incremental global route took the wires off the nets of every swapped
and edited cell, and the ECO's route routed 58 nets with every other net
held.
The check of the routed nets in a session of its own released 11, 6, 2
and 3 held nets that a marker paired with a routed one after tries 1 to 4,
and try 5 (80 nets) ended with no marker; each try took about 12 minutes.

Sign-off
--------

The third call took 22:41 to 00:33 with the ECO's route (five tries) and
ended with the routing check failed under both configurations, every other
judged check passed::

   FAIL  routing      5 of 7 items passed, 1918 s
           fail rules/Corner_Spacing/M3: 1 in .../signoff/routing/violations.txt: net10693 and net9523 at 120.555 44.480 um
           fail rules/Corner_Spacing/M4: 1 in .../signoff/routing/violations.txt: net10815 and net11951 at 44.433 74.580 um
   SIGNOFF FAIL eaw (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL eaw_1150 (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two corner-spacing markers lie between pairs of nets that the ECO's
check, which reads the router's own checker round each routed net, did not
report after try 5.
They were not mended: the layout is not signed off, and no release run was
made.
The mend would release the four nets to the ECO's route (``net NAME``
lines of its reroute list) and run the final stages and both sign-off runs
again.
``runs/signoff.csv`` keeps release 1.4's figures, since this run passed no
sign-off.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, 1.15 GHz (ps)
     - setup WNS, 1.06 GHz (ps)
     - hold WNS (ps)
   * - ``func`` SS
     - +18.9 (``u_l23.m0_addr[3]``)
     - +92.9 (the same)
     - +23.3
   * - ``func`` TT
     - +137.6
     - +211.6
     - +14.1
   * - ``func`` FF
     - +175.0
     - +249.0
     - +0.6 (``u_l1f_ram1`` address pin 7)
   * - ``shift`` SS, TT, FF
     - +6,447.0, +6,551.7, +6,597.9
     - the same
     - +23.3, +14.1, +0.6

The setup figures are the worst of every setup-type check of each corner,
port budgets included, read from each run's timing tables; TNS is 0 in
every mode and corner of both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.15 GHz
     - 1.06 GHz
     - release 1.4 (run signoff-1.4), 1.15 GHz
   * - workload power at TT
     - 91.50 mW
     - 84.58 mW
     - 88.66 mW
   * - of it clock network, registers, combinational, macros, leakage
     - 28.27, 19.91, 13.70, 29.61, 1.65 mW
     - 26.16, 18.41, 12.63, 27.38, 1.65 mW
     - 25.82, 19.42, 13.89, 29.53, 1.61 mW
   * - static IR drop (worse rail)
     - 1.81% (12.65 mV)
     - 1.67% (11.66 mV)
     - 1.29%
   * - frame time, 50 MP
     - 48,922.6 us (``frame_us_1150``)
     - 53,110.9 us
     - 48,922.6 us

Both runs read the same layout: 116,732 placed cells, 17,926
um\ :sup:`2` of cells in the 43,402 um\ :sup:`2` core (56.3% with the
macros as sign-off counts it), 713,530 um of wire, DRC with no marker in a
judged rule, LVS clean, the worst register clock pin at 31.3 ps of slew,
and ``core_clk``'s port skew 43.4 ps.
Synthesis in the sign-off run counted 106,934 cells, 101,890 without
buffers and ties.
The mutation check caught 29 of 30 and 19 of 20, the gate-level runs and
the equivalence check passed, and the electrical check (13 of 13) found no
pin over its slew limit.

Own checks and views
--------------------

The floorplan check (release 1.4's macro origins and fences), ``SCAN
PASS`` and ``XPROP PASS`` passed on the final database (``own checks:
PASS``), and both grades' views were written with their boundary check
passing at SS, TT and FF within the 10 ps margin.

.. image:: img/signoff-1.5-final.png

The final database of run signoff-1.5, drawn by
``scripts/layout_routed.tcl``: standard cells, the nine macros, the supply
straps and the signal wires.

Not checked
-----------

The routing markers above were not mended and the release runs were not
made.
The macro's power and every slack into or out of a macro rest on its
typical-only view and are estimates.
