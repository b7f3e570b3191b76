Layout of release 1.3 at the 1.15 GHz grade
===========================================

Run ``grade-2`` is run grade-1's synthesis and placement (the same
stamps, so the same netlist and placed database) with the clock tree step
of commit ``133ef70``, which moves a register clock pin more than 30 um
from its leaf buffer to a leaf of the same clock at most half as far (run
cts-leaves), followed by global route and the detailed route.
The stages before the route ran at 8 threads and the route at its pinned
10 threads, from commit ``7dc0f34`` (``rtl/``, ``constraints/`` and
``flow/`` as at ``133ef70``, apart from the ECO script).

Clock tree
----------

The new step moved 9 register clock pins, the farthest from 64.3 um to
10.4 um (``u_fwd_l23.f3_wr_data[15]``) and two of ``u_fwd_l23.u_vertical``
from 60.0 and 59.2 um to 12.2 and 11.3 um::

   cts: clock pin u_fwd_l23.f3_wr_data\[15\]$_DFF_P_/CLK from clknet_leaf_39_u_fwd_l23.gclk (64.3 um) to clknet_leaf_38_u_fwd_l23.gclk (10.4 um)
   cts: 9 register clock pins moved to a nearer leaf

``scripts/clock_leaf_distance.tcl`` on the two tree databases:

.. list-table::
   :header-rows: 1

   * - tree
     - worst pin to its leaf
     - pins over 30 um
     - pins over 50 um
   * - run grade-1 (no move)
     - 64.3 um
     - 29
     - 3
   * - run grade-2
     - 48.9 um (``u_l1i.clear_q``, no leaf of its clock within half)
     - 20
     - 0

The repair after the tree gave the same figures as run grade-1: setup
from -83.4 to +0.107 ps, and hold met at its 10 ps margin.
With propagated clocks and placement parasitics at SS the worst setup
slack was +0.1 ps on ``core_clk``, +266.2 ps on ``axil_clk`` (1.738 ns)
and +229.7 ps on ``fab_clk``, and hold +28.2 ps
(``scripts/timing_report.tcl``).
The output stall reached the level-2/3 store's tick-gate enable with
+2.1 ps, and from ``m_axis_tready`` the output stage's pointer with
+17.8 ps (``scripts/stall_path.tcl``); the room register still reaches 463
endpoints.

Global route
------------

Global route had no overflow (20.81% of the tracks) and 873,375 um of
wire. Its repair took setup from -59.6 ps to +0.042 ps with 510 swaps to
SLVT, 73 cells sized up and 114 buffers, and hold needed 4 buffers::

   final | 4 | 583 | 114 | 2 | 81 | +0.1% | 0.042 | -23143.4 | 0.0 | 0 | u_fwd_l1.u_horizontal.u_step.y\[11\]$_DFF_P_/D

The flow's global-route estimate reads setup 12 to 37 ps pessimistic at
SS against the extracted wires (run correlation), so the routed database
is expected to read better than this figure.

CI beside the global route
--------------------------

``.ci/run`` ran from a clean clone of commit ``f1a52c6`` with an empty
``HOME`` and ``CI=true`` beside this run's global route (8 threads), with
both grades' early runs on the one placed database::

   flow: early sign-off after 421 s
   SIGNOFF PARTIAL eaw (not signed off): 4 passed; not applicable: lock; ...
   SIGNOFF PARTIAL eaw_1150 (not signed off): 4 passed; not applicable: lock; ...
   flow: done after 508 s
   ci: 4 passed, 0 failed

It took 8 minutes 28 seconds. The lock check was not applicable in that
clone, which has no locked copy beside it; CI's own run has one.

Detailed route
--------------

The router started from the global-routed database at its pinned 10
threads, with its database written after each pass, and ended its own
passes with no violation: 30,134 after the initial route, then 3,879,
2,354, 67, 10, 9 and 0 (release 1.2, run layout-1.2: 28,999, 3,561, 2,362,
68, 3, 3 and 0). The initial route and the passes took 27, 40, 27, 14, 3,
1 and 7 minutes. No antenna violation remained::

   [INFO DRT-0267] cpu time = 17:48:00, elapsed time = 01:58:40, memory = 36521.17 (MB), peak = 41593.11 (MB)
   Elapsed time: 2:04:31[h:]min:sec. CPU time: user 65959.30 sys 1153.35 (898%). Peak memory: 42591340KB.
   Total wire length = 683363 um.
   Total number of vias = 1105399.

The router counted a peak of 41.6 GB, the process's resident peak was
42.6 GB (40.6 GiB), and the machine's used memory, sampled each minute,
peaked at 42.3 GB with the swap file unused. The router's own passes took
1 hour 59 minutes, 17 minutes more than release 1.2's, most of it in the
first optimization pass (40 against 33 minutes).
