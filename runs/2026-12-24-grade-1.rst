First layout at the 1.15 GHz grade
==================================

Run ``grade-1`` synthesized and placed release 1.2's RTL (``bbf3995``)
at the 1.15 GHz grade's constraints (``core_clk`` 0.869 ns, ``axil_clk``
1.738 ns, commit ``d9ec1d0``) on release 1.2's outline, held fixed by the
outline script (commit ``996df08``), and took it through the clock tree
and global route.
The stages ran at 8 threads: synthesis and placement 13 minutes, the
tree 8 minutes, global route with its repair 18 minutes.

Synthesis
---------

ABC was given the grade's 869 ps target, and the netlist came out with the
same area as release 1.2's (19,945.88 um\ :sup:`2` with the macros,
104,044 cells), since the flow maps with ABC's area script.
Its timing is set by placement and repair.

Placement
---------

At SS with ideal clocks and placement parasitics the worst setup slack was
-21.5 ps, TNS -178.5 ps on 17 endpoints, all in the last stage of the
lifting step (``scripts/timing_report.tcl``).
The same report on release 1.2's placed database, timed at 0.869 ns,
had read -66.0 ps, TNS -1,179.4 ps on 70 endpoints.
By class, the worst endpoint of each (ps):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 placed, timed at 0.869 ns
     - grade-1 placed
   * - lifting step, last stage (``u_fwd_l1.u_vertical.u_update``)
     - -66.0
     - -21.5
   * - lifting step, last stage (``u_inv_l23`` vertical update)
     - -52.3
     - -11.5
   * - weight lookup into the ratio divide (``u_fwd_l1.u_weight``)
     - -36.6
     - above +20
   * - level-2/3 inverse job into the store's reader and address
       (``u_inv_l23.u_job3`` to ``u_l23``)
     - -28.7
     - +11.5
   * - output stall (``u_stream_out.room``), reset synchronizer into
       clock-gate enables
     - above +20
     - above +20

The outline holds 15,217.5 um\ :sup:`2` of standard cells after
placement (103,279 cells without taps), against release 1.2's 15,156.7
(102,558 cells).

Clock tree
----------

With propagated clocks the clock-gate enables lose the gates' own
insertion delay, and the repair after the tree started at -83.4 ps on the
enable of a level-1 forward store writer's lane gate, with the level-2/3
store's tick gate next. It ended at +0.107 ps with 134 cells resized (119
of them to SLVT) and 20 buffers::

   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -83.409 | -23774.8 | -6504.7 | 244 | u_l1f.g_writer\[1\].g_in_place.g_word\[0\].g_lane\[1\].u_gate.u_icg/ENA
   final |  0 | 134 | 20 | 0 | 7 | +0.0% |  0.107 | -22937.0 |     0.0 |   0 | u_fwd_l1.u_horizontal.u_step.y\[7\]$_DFF_P_/D

After hold repair the database held 4,765 hold cells
(``scripts/hold_cells.tcl``; release 1.2: 4,862), and 5,617 after global
route (release 1.2: 5,673); the repair's log counts only its last pass. The tree balanced ``axil_clk`` with 7 buffers to 419.2 ps
against ``core_clk``'s 412.2 ps at the crossing registers.

Global route
------------

Global route had no overflow (20.81% of the tracks, M2 43.5%, M3 32.4%,
M4 27.3%) and 873,531 um of wire.
Its repair started at -59.6 ps in the lifting steps and ended at
+0.039 ps with 552 cells swapped to SLVT, 80 sized up and 115 buffers;
hold needed 4 more buffers::

   0* | 0 |   0 |   0 | 0 |  0 | +0.0% | -59.629 | -26796.6 | -4968.0 | 260 | u_inv_l23.u_datapath.u_vertical_update.y\[14\]$_DFF_P
   final | 4 | 632 | 115 | 2 | 96 | +0.1% |  0.039 | -23126.9 |     0.0 |   0 | u_inv_l23.u_datapath.u_vertical_update.y\[8\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - after global route
     - release 1.2 (run layout-1.2, 0.943 ns)
     - grade-1 (0.869 ns)
   * - setup, the flow's estimate
     - +0.245 ps
     - +0.039 ps
   * - cells (without taps)
     - 112,111
     - 112,870
   * - standard-cell area
     - 17,032.2 um\ :sup:`2`
     - 17,091.7 um\ :sup:`2`
   * - SLVT share
     - 2.98%
     - 3.47%
   * - wire, tracks used
     - 872,447 um, 20.79%
     - 873,531 um, 20.81%

At 17,091.7 um\ :sup:`2` of cells and 6,320 um\ :sup:`2` of macros the
core of 43,402 um\ :sup:`2` is at 53.9%.

.. image:: img/grade-1-grt-rudy.png

The global-routed database with the estimated congestion (RUDY), drawn by
``scripts/layout_picture.tcl``.

The route of this database goes on in the record of run grade-1-route.
