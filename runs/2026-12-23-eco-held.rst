ECO run eco-held: the clock-pin moves routed with every other wire held
=======================================================================

Run ``eco-held``: ``make final ROUTE_CORES=10`` at commit ``da4dca0``,
on run closure-2's routed database (``5_2_route_drt.odb``) with run
eco-rvt's repair (75 threshold swaps and the two clock-pin moves,
unchanged).

Cause
-----

Run eco-move routed the four nets of the moves on the whole routed
database. The router's incremental passes leave every net that keeps its
wire as it is, yet they counted 2,710 spacing violations on M1 and M2
among those wires and stopped on DRT-1231 at pins of nets that they were
not asked to route. The tool's notes on closing describe the cure for an
ECO whose other wires must stay: hold them as special wiring and route the
changed nets alone.

Fix
---

``flow/eco/route.tcl`` now lends the wire of every routed signal and clock
net to special shapes of the same geometry before the route (134,271
nets, 49 seconds), drops those nets' global-route guides, which the router
rejects on a special net (``DRT-0218``, first try), and gives each wire
back to its net afterwards. The script compares each special shape with
the wire shape that it copies and stops on any difference (0 in this
run). It also clears the first route's stored pin access, since the router
computes access only for the open nets' pins and then stopped with
signal 11 while writing access points back (second and third tries, once
with the threshold swaps before the route and once after it). The swaps
are made after the route, on the wires they keep.

::

   eco route: 4 nets without a wire
   eco route: 134271 nets hold their wires as special shapes
   eco route: stored pin access cleared (4 slots, 95 masters, 3500 block access points)
   [INFO DRT-0199]   Number of violations = 6.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:11:10, elapsed time = 00:01:54, memory = 6891.56 (MB), peak = 8224.55 (MB)
   eco route: 0 nets without a wire after the route
   eco route: 75 threshold swaps on .../5_2_route_drt.odb
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The router checked the new wires against the held ones as fixed
obstacles. It did not check the held wires against each other, so the
sign-off DRC and LVS of the final database stand for them.

.. list-table::
   :header-rows: 1

   * - figure
     - run eco-move (whole database)
     - run eco-held (other wires held)
   * - nets routed
     - 5
     - 4
   * - pin access
     - 15 min 51 s (471,428 pins)
     - 4 s (30,081 pins)
   * - detailed route
     - stopped after 2 h 11 min on DRT-1231, 2,710 violations
     - 1 min 54 s, 0 violations after 5 passes
   * - router peak memory
     - 47,716 MB
     - 8,225 MB
   * - new wire
     -
     - 84 um, 223 vias

After the run, a comment in ``flow/eco/route.tcl`` that gave the swaps'
order as the cause of the signal 11 was corrected (the stop recurred with
the swaps after the route, and clearing the stored pin access ended it).
The script's commands are unchanged, but its digest is part of the ECO
stage's stamp, so the next ``make`` on an existing work folder runs the
ECO route again.

The whole sign-off run on this database (run signoff-eco-held) found the
clock-pin slew met and 5 router and 2 DRC markers between the new wires
and held ones, so the moves are off by default again.
