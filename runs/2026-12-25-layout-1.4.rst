Layout of release 1.4 from an empty build folder to the routed database
=======================================================================

Run ``layout-1.4``: ``make route ROUTE_CORES=10`` at commit ``4168fbe``
(``rtl/``, ``constraints/`` and ``flow/`` as at ``1fac935``, the register
file's two reset mends on release 1.3's RTL, and comments since), with an
empty ``build/`` folder on a machine of 15 cores and 47 GB with a 48 GB
swap file, 06:43 to 08:59.
The stages before the route ran at the flow's 8 threads.
The flow, constraints and footprint are release 1.3's (die, pins, macro
origins, fences and power grid), and both grades' limits are unchanged.

Synthesis gave 103,789 cells and 19,899.23 um\ :sup:`2` with the macros
(release 1.3: 104,044 and 19,945.88).

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis (Yosys)
     - 1 min 41 s
   * - floorplan, macros, taps and grid
     - under 1 min
   * - global placement
     - 4 min 20 s
   * - resizing and detailed placement
     - 1 min 45 s
   * - clock tree with its repair
     - 5 min 47 s
   * - global route with its repair
     - 15 min 39 s
   * - detailed route (10 threads)
     - 1 h 44 min
   * - empty build folder to routed database
     - 2 h 16 min

Clock tree and global route
---------------------------

The tree step balanced ``axil_clk`` with 6 buffers to 406.4 ps against
``core_clk``'s 413.4 ps at the 668 crossing registers, and its repair ended
with setup +0.448 ps after 4,966 hold buffers.
Global route had no overflow (20.72% of all tracks; M2 43.2%, M3 31.9%,
M4 27.3%) and 871,360 um of wire.
Its repair ended at -0.148 ps on two endpoints (TNS -0.3 ps) in the
level-1 forward horizontal step, with 800 cells resized and 123 buffers,
and 763 hold buffers::

   final |  4 | 800 | 123 | 2 | 70 | +0.1% | -0.148 | -22970.4 | -0.3 | 2 | u_fwd_l1.u_horizontal.u_step.y\[9\]$_DFF_P_/D

The flow's global-route estimate reads setup 12 to 37 ps pessimistic at SS
against the extracted wires (run correlation), so the route went on.

Detailed route
--------------

The router ended its own passes with no violation: 29,481 after the
initial route, then 3,963, 2,285, 91, 12, 7, 7 and 0::

   5_2_route    Elapsed time: 1:44:34[h:]min:sec. CPU time: user 55017.77 sys 1016.32 (893%). Peak memory: 44662576KB.
   [INFO DRT-0267] cpu time = 14:51:21, elapsed time = 01:39:38, memory = 38313.39 (MB), peak = 43615.80 (MB)
   Total wire length = 680353 um.
   Total number of vias = 1103809.

The router counted a peak of 43.6 GB and the process's resident peak was
44.7 GB (release 1.3: 41.6 and 42.6 GB); the machine's swap was not
sampled during the route.

.. image:: img/layout-1.4-routed.png

The routed database of run layout-1.4 (``5_2_route_drt.odb``, before the
ECO), drawn by ``scripts/layout_routed.tcl``: standard cells, the nine
macros, the supply straps and the signal wires.
