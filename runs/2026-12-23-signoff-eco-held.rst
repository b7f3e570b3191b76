Whole sign-off run on run eco-held's final database
===================================================

Run ``signoff-eco-held``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10`` at commit ``9d0af5c``, on the final database of run
eco-held (run closure-2's route with the 75 threshold swaps and the two
clock-pin moves), with the clocks row taken out of ``signoff/pending``.
It took 72 minutes (19:24 to 20:36), longer than the 53 of run
signoff-eco-rvt because a CI check from a clean clone ran beside it.
An earlier start of the same run on the same database (stopped at 40
minutes to take the row out) had found no pin over the slew limit, with the
row still listed.

::

   PASS  clocks       22 of 22 items passed, 3138 s
   FAIL  drc          3 of 4 items passed, 3428 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (152.27, 117.23) in eaw, (152.24, 117.23) in eaw; stock blocks have none
   FAIL  routing      5 of 8 items passed, 4294 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _058367_ and clknet_leaf_124_u_inv_l23.gclk at 186.363 54.606 um
           fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: clknet_leaf_43_u_fwd_l23.gclk and net9347 at 152.252 117.216 um, ...
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: clknet_leaf_43_u_fwd_l23.gclk and net9347 at 152.252 117.228 um
   SIGNOFF FAIL eaw (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The moves fixed the clock-pin slew: the worst register clock pin is at
30.1 ps at TT (86.6 ps before).
The held-wire route did not: each of the five router markers and both DRC
markers lies between a new wire of a moved net and a held wire
(end-of-line keep-out and end-of-line spacing on M4 beside the leaf buffer
of ``clknet_leaf_43_u_fwd_l23.gclk``, corner spacing on M3 on
``clknet_leaf_124_u_inv_l23.gclk``).
A probe of the final database (not committed) lists the shapes there: the
new M4 stub of ``clknet_leaf_43`` runs from 152.277 to 152.328 um at
y = 117.216 to 117.240 um with its ``VIA34`` from 152.269 um, and the held
``net9347`` ends at 152.193 um with its ``VIA34`` to 152.201 um.
The router checked the new wires against the held special shapes for
plain spacing only, not for these end-of-line and corner rules (likely
cause, from the markers' rules; not confirmed in the router's source).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run signoff-eco-held
     - run signoff-eco-rvt
   * - setup WNS func SS, TT, FF (ps)
     - +8.6, +205.7, +269.8
     - +8.6, +233.5, +307.5
   * - hold WNS func SS, TT, FF (ps)
     - +21.6, +13.7, +5.0
     - +21.6, +13.7, +5.0
   * - hold WNS shift SS, TT, FF (ps)
     - +21.2, +13.7, +5.0
     - +20.4, +13.7, +4.2
   * - worst register clock pin slew at TT
     - 30.1 ps
     - 86.6 ps
   * - router markers, DRC markers
     - 5, 2
     - 0, 0
   * - IR drop, power
     - 1.62%, 89.34 mW
     - 1.62%, 89.36 mW

LVS, rtl, electrical, slack, the project's own checks (``SCAN PASS``,
``XPROP PASS``) and the boundary check (largest difference 5.6, 3.5 and
2.5 ps at SS, TT and FF) passed.
The figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept,
since the released database is run eco-rvt's.

Decision
--------

A database with DRC markers is worse for release than one clock pin over
its slew limit with every path's timing met, so the moves are off again
(``ECO_CLOCK_MOVES ?= 0`` in the Makefile) and release 1.0 rests on run
eco-rvt's database and run signoff-eco-rvt.
The slew miss now rests on three attempts: the tree's slew limit, the move
routed on the whole database (runs eco-rvt and eco-move), and the move
routed with every other wire held (this run).
The next step is to release from the hold the nets whose wires lie near a
moved net's guides, so that the router judges those pairs in full.
The ``--release`` run started beside this one was stopped once the drc
check had failed.

Rebuilt release database
------------------------

With the moves off, ``make final ROUTE_CORES=10`` at the release's flow
content rebuilt the final database from run closure-2's routed database
(the ECO route made the 75 swaps and found no net to route). Its
``6_final.def`` equals run eco-rvt's in every line but the header
comments, and its ``6_final.v`` is byte for byte the same, so run
signoff-eco-rvt stands for it. The sign-off run itself was not repeated on
the rebuilt database.
