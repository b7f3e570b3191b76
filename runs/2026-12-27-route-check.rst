Route check and sign-off of the index-queue layout
==================================================

Run ``route-check``: the layout of release 1.4's footprint with the RTL of
the DR-15 mend, rebuilt from a new build folder at commit ``cad2d02``'s flow
(``make route``), then ``make route_check`` at ``53d44e8`` and ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` started at ``53d44e8``,
whose ECO check changed to ``84d4796`` before its fifth try (see below).
Its figures are in ``runs/signoff.csv`` (written by the run, committed
with this record).

Rebuild
-------

Synthesis gave 106,943 cells, and the detailed route ended with 0
violations after pass 8 at 713,500 um and 1,149,304 vias, the figures of
run layout-1.5: the flow repeats at its pinned thread counts.
The route took 2 h 09 min at 10 threads (peak 40.9 GB as the router counts
it); a probe of this session, a whole-die check of the first pass's
database beside the router, pushed 30 GB into swap for about ten minutes
and was stopped.

Markers that the router does not count
--------------------------------------

The router's checker run afresh on the whole routed die
(``drt::check_drc`` without a box, 8 threads) took 291 s at 46 GB resident
and gave 1,128 markers: 762 end-of-line keep-out, 193 metal spacing, 78
corner spacing, 77 end-of-line spacing and 18 minimum width.
Most lie within 0.02 um of a multiple of 3.99 um, the edge of the
checker's tiles of 7 global-route cells.
The same checker in a box 2 um wide round a marker gave back the two
corner-spacing markers of sign-off's routing check in run signoff-1.5 and
did not give back a tile-edge marker (``net10178``, M3, at 8.0, 45.39 um);
boxes of 20 to 60 um gave back 11 of 11, 46 of 51 and 131 of 131 of the
whole-die markers inside them, tile edges included::

   Corner_Spacing M3 (120.546, 44.477) - (120.564, 44.482)  net9523 net10693
   Corner_Spacing M4 (44.417, 74.568) - (44.449, 74.592)    net10815 net11951

Both were on the routed database before the ECO: the ECO's check reads
only round the nets that the ECO routes, so they stood to sign-off.

``make route_check`` (``flow/route_check.tcl``) runs the whole-die check,
looks for each of its markers again in a box reaching 1 um beyond it,
in 14 sessions of one thread side by side, and lists the nets of every
marker found again; the ECO's route starts with them on its list.
On this database: 1,128 markers, 2 found again (shares 4 and 6 of 14),
the four nets above listed, 12 minutes in all (03:41 to 03:53).
The nets step stops on a marker that names no net; it was seen to stop on
such a line (``inst:foo``) in a hand-made input.

ECO
---

Sign-off's slack check of the routed database read setup +18.9 ps at SS
and hold -12.1 ps at FF, as in run signoff-1.5, and the repair made the
same edits: 24 swaps to RVT for hold, one delay cell before
``u_l1i.m0_addr[3]``'s hold pin, ``place11941`` BUFx10 to BUFx16f and
``_154093_`` NAND2x1 to NAND2x2 for slew, no clock pin moved.

.. list-table::
   :header-rows: 1

   * - try
     - nets routed
     - check round the routed nets
     - held nets released
   * - 1
     - 62 (the edits' 58 and route_check's 4)
     - 176 markers, 163 between held nets alone
     - 13
   * - 2
     - 75
     - 193, 184 between held nets alone
     - 7
   * - 3
     - 82
     - 266, 263 between held nets alone
     - 3
   * - 4
     - 85
     - 278, 267 between held nets alone, 5 on ``_086084_`` alone
     - 3
   * - 5
     - 88
     - 294, 289 between held nets alone, the 5 on ``_086084_`` alone not
       found again in a box round them
     - none: the check passed

Each try took 15 to 18 minutes, 10 in the route and 6 to 10 in the check
(03:54 to 05:18).
The five markers of try 4 and 5 on ``_086084_`` lie at y 75.78 to
75.80 um, the edge of the checker's tiles (19 x 3.99 um), and with no held
net to release they would have ended the stage under the check as it
stood at ``53d44e8``.
From commit ``84d4796``, committed while try 5's route ran and used by its
check, a marker among routed nets alone ends the stage only when the
checker finds it again, of the same type on the same layer, in a box 1 um
round it; the release of held nets is unchanged, so tries 1 to 4 run alike
under either version.
The confirmation was seen to answer 1 for the M3 corner-spacing marker
above and 0 for the tile-edge marker and for a marker of the wrong type
at the same place.
The build folder's ECO stamp holds ``53d44e8``'s check, so the next
``make`` there redoes the ECO stage.

Sign-off
--------

``make signoff`` ran the fill, the final report and the GDS, then both
sign-off runs (7 threads each) with the own checks and the views beside
them, 05:26 to 06:05::

   PASS  slack        42 of 42 items passed, 551 s
   PASS  routing      6 of 6 items passed, 1807 s
   PASS  drc          3 of 3 items passed, 2159 s
   SIGNOFF PASS eaw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eaw_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: PASS
   boundary: PASS at SS TT FF

``record`` wrote 18 figures (1.06 GHz) and 19 (1.15 GHz) to
``runs/signoff.csv``; against release 1.4's, cell area is 17,925.8 um\ :sup:`2`
(17,065.4), excepted endpoints 6,928 (6,506), timed endpoints 88,956
(83,514), synthesized cells 106,934 (103,780), wire 713,534 um (680,366)
and power 91.50 and 84.58 mW (88.66 and 81.96), all from the DR-15 mend's
index queues.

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
     - +137.5
     - +211.5
     - +14.1
   * - ``func`` FF
     - +173.9
     - +247.9
     - +0.6 (``u_l1f_ram1`` address pin 7)
   * - ``shift`` SS, TT, FF
     - +6,447.0, +6,551.7, +6,598.9
     - the same
     - +23.3, +14.1, +0.6

The setup figures are the worst slack of each corner's timing table,
port budgets included; TNS is 0 in every mode and corner of both grades.
Both runs read one layout: 116,732 placed cells, 17,925.8 um\ :sup:`2` of
cells (56.3% of the core with the macros), 713,534 um of wire, 0 router
markers, DRC with no marker in a judged rule, LVS clean; workload power at
TT 91.50 mW (1.15 GHz) and 84.58 mW (1.06 GHz), of it clock 28.27 and
26.16, macros 29.61 and 27.38, leakage 1.65 mW; static IR drop 1.81% and
1.67%.
The views' boundary check agreed with flat timing within 4.8, 3.0 and
2.1 ps at SS, TT and FF under each grade.

.. image:: img/route-check-final.png

The final database of run route-check, drawn by
``scripts/layout_routed.tcl``: standard cells, the nine macros, the supply
straps and the signal wires.

Not run
-------

No release run (``signoff run --release``) was made, so no release 1.5.
``.ci/run`` on a clean clone of ``84d4796`` with an empty ``HOME`` passed
(``ci: 7 passed, 0 failed``, 06:05 to 06:15); later commits change
documents and a comment and log line of the ECO's route, which CI does not
run.
The macro's power and every slack into or out of a macro rest on its
typical-only view and are estimates.
