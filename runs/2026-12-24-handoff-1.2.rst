Hand-off views and insertion delays of release 1.2
==================================================

Run ``handoff-1.2`` wrote the hand-off views of release 1.2's final
database again, to redraw the insertion-delay and boundary tables of the
integration notes, which still gave release 1.1's values.
It used the scripts and constraints of commit ``3908353``, exported into a
folder of its own with the run-time platform copy, and run signoff-1.2's
final database, whose SHA-256 is the one that sign-off's report lists for
``6_final.odb``.
The database was read, not rebuilt.

::

   EAW_CORE_PERIOD=943 make views VIEWS_ODB=.../6_final.odb VIEWS_OUT=.../views NUM_CORES=4
   EAW_CORE_PERIOD=943 NUM_CORES=4 scripts/views/boundary_check.sh .../views

The views took 10.4 minutes and the check 4.6 minutes, one corner a
session at 4 threads.
``EAW_CORE_PERIOD`` has no effect at ``3908353``, whose constraints give
0.943 ns, and is set so that the same commands give release 1.2's periods
at later commits.

Insertion delays
----------------

The insertion delay is measured as for release 1.1: ``scripts/views/corner.tcl``
reads the arrival, early and late, at the clock pin of the register that the
constraints' port budgets count from, in mode ``func`` with the wires
extracted by OpenRCX, and folds it into the hand-off constraints::

   views: func SS reference u_l23.g_writer[3].word_q[122]$_DFF_P_/CLK early 316.7 late 367.0 ps
   views: func SS reference u_passthru.pt_n_data[117]$_DFF_P_/CLK early 92.4 late 108.4 ps
   views: func SS reference u_regs.g_table[2].g_entry[4].value_q[5]$_DFF_P_/CLK early 272.9 late 316.9 ps
   views: func TT reference u_inv_l23.thr_hh[0][7]$_SDFF_PP0_/CLK early 256.9 late 298.3 ps
   views: func TT reference u_passthru.stage_south_data[60]$_DFF_P_/CLK early 77.2 late 90.3 ps
   views: func TT reference u_regs.g_table[1].g_entry[13].value_q[1]$_DFF_P_/CLK early 209.0 late 241.5 ps
   views: func FF reference u_sequencer.next_row_q[1][8]$_SDFFCE_PN0P_/CLK early 227.1 late 263.1 ps
   views: func FF reference u_passthru.pt_n_data[81]$_DFF_P_/CLK early 69.7 late 81.3 ps
   views: func FF reference u_regs.g_table[0].g_entry[4].value_q[6]$_DFF_P_/CLK early 175.0 late 202.1 ps

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.1, early and late (ps, run signoff-closure-2)
     - release 1.2, early and late (ps, this run)
   * - ``core_clk`` SS
     - 330.8, 382.0
     - 316.7, 367.0
   * - ``core_clk`` TT
     - 268.9, 310.9
     - 256.9, 298.3
   * - ``core_clk`` FF
     - 237.2, 275.5
     - 227.1, 263.1
   * - ``axil_clk`` SS
     - 297.4, 345.2
     - 272.9, 316.9
   * - ``axil_clk`` TT
     - 228.2, 263.6
     - 209.0, 241.5
   * - ``axil_clk`` FF
     - 191.8, 219.9
     - 175.0, 202.1
   * - ``fab_clk`` SS
     - 92.6, 108.3
     - 92.4, 108.4
   * - ``fab_clk`` TT
     - 77.6, 90.5
     - 77.2, 90.3
   * - ``fab_clk`` FF
     - 70.0, 81.3
     - 69.7, 81.3

Every ``views:`` line, in both modes, equals that of run signoff-1.2's own
views, and so do the Liberty, SDC, netlist and LEF files, byte for byte.
The SPEF files differ only in their date line and equal, apart from that
line, the SS parasitics of sign-off's run.
No figure of this run differs from run signoff-1.2's.
Sign-off's clock check reports a different quantity, the mean late arrival
at each clock's port registers (``core_clk`` 369.5 ps at SS), so it is not
set beside these.

Boundary check
--------------

::

   boundary SS: PASS, flat and abstract agree within 10 ps (largest difference 5.4 ps)
   boundary TT: PASS, flat and abstract agree within 10 ps (largest difference 2.7 ps)
   boundary FF: PASS, flat and abstract agree within 10 ps (largest difference 2.2 ps)
   boundary: PASS at SS TT FF

The largest differences are those of run signoff-1.2 (5.4, 2.7 and 2.2 ps),
against 5.6, 3.5 and 2.5 ps on release 1.1 (run signoff-eco-check).
By port group, from the check's unrounded slacks:

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup and hold (ps)
     - outputs, setup and hold (ps)
     - reset pins and ``scan_in``, not judged (ps)
   * - SS
     - +5.4 (``pt_s``), -4.4 (``m_axis``)
     - +1.7 (``s_axil``), -1.9 (``pt_n``)
     - +237.9 to +326.7
   * - TT
     - +2.7 (``pt_s``), -2.7 (``m_axis``)
     - +0.9 (``pt_n``), -1.8 (``pt_n``)
     - +182.2 to +247.3
   * - FF
     - +1.8 (``pt_s``), -2.1 (``pt_s``)
     - +0.9 (``pt_n``), -2.2 (``pt_n``)
     - +151.6 to +204.8

The check was run once more at SS on a copy of the views whose
``lib/eaw_SS.lib`` is the FF abstract, and it fails on every judged port
group, as it must (1.5 minutes)::

   boundary SS: irq output setup differs by +241.6 ps
   boundary SS: m_axis output setup differs by +247.7 ps
   boundary SS: FAIL, 21 differences over 10 ps, largest 247.7 ps
   boundary: FAIL

Not done
--------

The views of mode ``shift`` were written but are not compared by the check.
The GDS was copied into the views and not read.
The final database was not rebuilt from a clean checkout here; runs
layout-1.2 and signoff-1.2 did that.
