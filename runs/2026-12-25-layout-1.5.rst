Layout of the index-queue RTL from an empty build folder to the routed database
===============================================================================

Run ``layout-1.5``: ``make place`` and then ``make route ROUTE_CORES=10``
at commit ``a5e6ca0`` (the DR-15 mend of run index-queue-mend on release
1.4's RTL), with an empty ``build/`` folder on a machine of 15 cores and
47 GB with a 48 GB swap file.
The stages before the route ran at the flow's 8 threads.
The flow, constraints and footprint are release 1.4's (die, pins, macro
origins, fences and power grid), and both grades' limits are unchanged.
An earlier start on commit ``272b2d1`` was stopped in its clock tree step
once the width bench had found that RTL's fault.

Synthesis gave 106,943 cells and 20,489.46 um\ :sup:`2` with the macros
(release 1.4: 103,789 and 19,899.23), 3,154 cells more for the index queues'
packing, counters and the third word of the level-2 reader.
The outline step counted 15,998 um\ :sup:`2` of cells with scan in the
fixed core of 263.52 x 164.70 um, a placement density of 0.431.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis (Yosys)
     - 2 min 41 s
   * - floorplan, macros, taps and grid
     - 1 min 6 s
   * - global placement
     - 6 min 3 s
   * - resizing and detailed placement
     - 2 min 14 s
   * - clock tree with its repair
     - 8 min 55 s
   * - global route with its repair
     - 20 min 46 s
   * - detailed route (10 threads)
     - 2 h 16 min

Synthesis and placement shared the machine with RTL simulations, and the
global route with a clean-clone CI run, so their times are longer than
release 1.4's.

Clock tree and global route
---------------------------

The tree step balanced ``axil_clk`` with 8 buffers to 439.3 ps against
``core_clk``'s 445.7 ps at the 668 crossing registers (release 1.4: 6
buffers, 406.4 and 413.4 ps).
Its repair began at -278.3 ps on the enable of ``u_inv_l23``'s clock gate
and ended with setup +0.032 ps::

   final |  1 |  68 |  22 |  0 |  0 | +0.0% | 0.032 | -23188.4 | 0.0 | 0 | u_l1i.g_reader\[1\].fetch\[7\]$_SDFF_PP0_/D

Global route had no overflow (21.71% of all tracks; M2 44.6%, M3 32.8%,
M4 26.9%) and 909,929 um of wire (release 1.4: 20.72%, 871,360 um).
Its repair ended at +0.129 ps with 349 cells resized and 97 buffers, and
510 hold buffers::

   final |  1 | 349 |  97 |  0 | 21 | +0.0% | 0.129 | -23453.9 | 0.0 | 0 | u_inv_l23.u_datapath.u_vertical_update.y\[11\]$_DFF_P_/D

The flow's global-route estimate reads setup 12 to 37 ps pessimistic at SS
against the extracted wires (run correlation), so the route went on.

Detailed route
--------------

The router ended its own passes with no violation: 32,579 after the
initial route, then 4,069, 2,841, 123, 9, 2, 1, 1 and 0 (release 1.4:
zero after pass 8)::

   5_2_route    Elapsed time: 2:15:54[h:]min:sec. CPU time: user 71148.62 sys 1222.97 (887%). Peak memory: 44703864KB.
   [INFO DRT-0267] cpu time = 18:59:45, elapsed time = 02:08:11, memory = 38638.49 (MB), peak = 43656.12 (MB)
   Total wire length = 713500 um.
   Total number of vias = 1149304.

The router counted a peak of 43.7 GB and the process's resident peak was
44.7 GB (release 1.4: 43.6 and 44.7 GB); the swap file stayed unused at
each reading taken during the route.
The route took 31 minutes longer than release 1.4's, with 4.9% more wire.

.. image:: img/layout-1.5-routed.png

The routed database of run layout-1.5 (``5_2_route_drt.odb``, before the
ECO), drawn by ``scripts/layout_routed.tcl``: standard cells, the nine
macros, the supply straps and the signal wires.
