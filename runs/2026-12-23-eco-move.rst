ECO run eco-move: the clock-pin moves routed on the whole routed database
=========================================================================

Run ``eco-move``: ``make final ROUTE_CORES=10`` at commit ``4cadcce``, on
run closure-2's routed database (``5_2_route_drt.odb``) with run eco-rvt's
repair (75 threshold swaps and the two clock-pin moves, unchanged).
The moves were on by default, and the pin that had stopped runs
closure-2-eco and eco-rvt on DRT-1231
(``u_sequencer.height_last_q[11]/SE``) had its net's wire taken away
beforehand, as the tool's notes on closing advise for such a stop.
The run was stopped by hand after 2 hours 11 minutes.

What the router did
-------------------

Five nets had no wire: the four of the two moves and the one of the listed
pin. Pin access took 16 minutes. The first three passes of the router
work in its incremental mode, which leaves every net that keeps its wire
untouched, yet the first pass counted violations among those wires
(``5_2_eco_route.log``):

::

   [INFO DRT-0199]   Number of violations = 2728.
   Viol/Layer          M1     M2     M3     V3     M4
   CutSpcTbl            0      0      0      1      0
   Metal Spacing     1327   1380      5      0      0
   Recheck              1      5      4      0      0
   Short                0      2      1      0      2
   [INFO DRT-0267] cpu time = 07:29:36, elapsed time = 00:48:15, memory = 44991.53 (MB), peak = 47115.12 (MB)

The second pass took 42 minutes and left 2,710 (1,327 on M1, 1,380 on
M2, 3 on M3), since it may not touch those wires either, and its peak
rose to 47,716 MB.
The third pass stopped 15 minutes in on two more pins of nets that the run
had not asked it to route:

::

   [ERROR DRT-1231] Pin u_l1d.g_reader\[2\].g_buffer\[1\].word_q\[11\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_wt.u_store.g_reader\[2\].g_buffer\[1\].word_q\[53\]$_DFF_P_/SI does not have access point
   Error: route.tcl, 140 DRT-1231

The same database ended run closure-2's route with zero violations, and the
count does not depend on the ECO's edits: run eco-rvt's probe with one move
and no threshold swaps saw 1,025 and 1,760 at the same points of the first
pass where this run saw 1,028 and 1,763.
Which shapes the violations lie between was not found, because the router
writes its report only at its end.

Decision
--------

Make had begun the route again with the first of the new pins added to its
list. A new try would repeat the 16 minutes of pin access and the three
incremental passes (about 2 hours 10 minutes) before the first pass that
may repair the 2,710 violations, with the peak above the machine's 47 GB
of memory. It was stopped, and the next run (eco-held) routes the open
nets while every other net holds its wire as special shapes, which the
router keeps as fixed obstacles and does not check against each other.

=============================  ===========================
Figure                         Run eco-move
=============================  ===========================
nets to route                  5
pin access                     15 min 51 s
first pass                     48 min 15 s, 2,728 violations
second pass                    42 min 6 s, 2,710 violations
third pass                     stopped at 50% on DRT-1231 (2 pins)
router peak memory             47,716 MB
=============================  ===========================
