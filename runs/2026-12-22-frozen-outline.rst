Frozen outline and the flow's fixes for the first pass's misses
================================================================

Run ``frozen-outline``: the frozen RTL (commit ``838eab8``) through the
flow of commits ``3c50710`` (outline, scan port buffers, placement) and
``7918bad`` (hold cells, repair at global route), in its own work folder:
``make place`` and ``make cts`` (8 threads), then ``do-5_1_grt`` (8
threads) and ``do-5_2_route`` (13 threads) called on its databases.
Timing below is from ``scripts/timing_report.tcl``, one corner a session,
mode ``func``, placement parasitics, unless a line says otherwise.

Each change answers a miss of run ``full-flat`` or of the whole sign-off run
on it (record Whole sign-off run on the first full pass):

.. list-table::
   :header-rows: 1

   * - miss
     - change
   * - utilization 59.8% on the final database
     - the outline fixed at RTL freeze for 54% of that area (core 281.178 by
       176.58 um)
   * - 32 scan ports without a buffer
     - ``flow/scan_stitch.tcl`` puts a ``BUFx2`` beside each scan port
   * - shift hold from ``scan_in`` to the first flop of a chain (-85.3 ps)
     - the flow times ``scan_in`` hold when ``scan_en`` is free
   * - slew up to 0.66 ns on the clock gates' enable nets, seen only on
       routed wires
     - ``repair_design`` at global route, with its parasitics
   * - hold into the macros (-87.0 ps at FF)
     - macros clocked from their registers' gate nets (committed after run
       ``full-flat``), hold repair again at global route
   * - 45 GB and 61 minutes for the first pass of detailed routing, two
       thirds of its violations on M2
     - global-route adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above (0.25
       everywhere before)

Placement
---------

Placement without the routability passes, which in run ``full-flat`` ran
6,744 iterations and did not reach their target, took 27.7 minutes with
synthesis, against 51 minutes for placement alone before.

.. image:: img/frozen-outline-place.png

*Placement density after detailed placement on the frozen outline.*

.. list-table::
   :header-rows: 1

   * - figure
     - run ``full-flat``
     - this run
   * - core
     - 267.62 by 167.40 um
     - 281.178 by 176.58 um
   * - placed cells, utilization
     - 122,063, 53.7%
     - 122,049, 48.5%
   * - slow WNS (ideal clocks)
     - +16.7 ps
     - +34.3 ps
   * - fast hold before repair
     - -16.9 ps (230 endpoints)
     - -16.1 ps (227)

The floorplan check passed, and the early sign-off run on this placement
passed lock, placement, exceptions, constrained and sdc.
On run ``full-flat``'s placed database the floorplan check fails the new
outline item, and on its final database also the utilization (59.8%, routed,
54 within 2).

Clock tree and hold repair
--------------------------

The first tree of this run left the hold repair stuck:

::

   final |  0 | 13596 |  0 | +3.9% | -58.150 | -33549.379 | u_fwd_l23.u_vertical.ctrl[0][46]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13596 hold buffers.

After it the fast corner read -58.2 ps on 2,051 endpoints.
The platform bars every ``*xp*`` cell, and with them the delay cells, so
the repair had only ``BUFx2`` (about 10 ps each).
A second repair on that database, once with ``BUFx2`` alone and once with
``HB1xp67`` to ``HB4xp67`` free, decided it:

::

   BUFx2:  final | 0 | 7337 | 0 | +2.0% | -39.135 | -2036.908
           [ERROR RSZ-0060] Max buffer count reached.
   HB:     final | 0 | 4224 | 0 | +1.6% |  10.001 |     0.000

``flow/post_cts.tcl`` and ``flow/post_grt.tcl`` now free the four delay
cells before repair, and the tree was built again:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - tree with the delay cells free
   * - hold cells added
     - 13,596 ``BUFx2``
     - 11,746 (all ``HB4xp67``)
   * - slow WNS, TNS
     - +0.8 ps, 0
     - -2.7 ps, -2.8 ps (2 endpoints)
   * - fast hold
     - -58.2 ps, 2,051 endpoints
     - -34.1 ps, 99 endpoints
   * - slow hold
     - -50.3 ps, 292 endpoints
     - +10.5 ps
   * - step time
     - 19.1 minutes
     - 16.2 minutes

Every macro is now clocked 19 to 56 ps before its launching registers
(``cts:`` lines of the step's log, slow corner), where run ``full-flat``'s
tree clocked ``u_l1d_ram0`` 88 ps after them; ``axil_clk`` is balanced with
8 buffers to 438.9 ps against 441.2 ps for ``core_clk``.

Global route
------------

The step took 36.2 minutes, 44 seconds of it routing and 18.4 minutes the
repair in ``flow/post_grt.tcl``:

::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 4 nets.
   [INFO RSZ-0094] Found 86 endpoints with setup violations.
   final |  1 |  15 | ... | 0.996 | ... | 0 |
   [INFO RSZ-0046] Found 1159 endpoints with hold violations.
   final |  0 | 1166 |  0 | +0.4% |  10.001 |   0.000
   [INFO RSZ-0032] Inserted 1166 hold buffers.

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
   * - M2
     - 737,809
     - 312,165
     - 42.31%
   * - M3
     - 1,441,409
     - 455,662
     - 31.61%
   * - M4
     - 1,214,353
     - 309,238
     - 25.47%
   * - M5 to M7
     - 3,222,290
     - 265,718
     - 8.2%
   * - all
     - 6,615,861
     - 1,342,783
     - 20.30%, no overflow

.. image:: img/frozen-outline-rudy.png

*Estimated congestion (RUDY) after global routing; the densest places are
the macro pin edges and the pass-through fences.*

The database holds 139,465 cells, 2.7% of them SLVT, and 20,507 um\ :sup:`2`
of cells, which is 54.0% of the frozen core.
Setup and hold are met in the flow's view with global-route parasitics,
hold within its 10 ps margin at both corners.

Repeat on a new machine
-----------------------

The machine that held the run's databases was replaced while its detailed
routing ran its second pass, and the databases were lost with it.
The run was made again from a clean work folder on the same commits and
thread counts (``make cts``, 8 threads, beside a CI run from a clean clone;
``do-5_1_grt``, 8 threads).
It repeated the first try exactly where the two can be compared:

.. list-table::
   :header-rows: 1

   * - figure
     - first try
     - repeat
   * - hold cells after the tree, worst hold left
     - 11,746, -34.123 ps
     - 11,746, -34.123 ps
   * - hold cells at global route
     - 1,166
     - 1,166
   * - global routing: tracks used, wire length
     - 20.30%, 997,769 um
     - 20.30%, 997,769 um, no overflow
   * - detailed routing, first pass
     - 33,610 violations
     - 33,610 violations
   * - time: synthesis to tree; global route
     - 27.7 min to placement, 16.2 min tree; 36.2 min
     - 34.3 min; 33.7 min (peak 3.8 GB)

Detailed routing
----------------

``do-5_2_route`` (13 threads) with ``DETAILED_ROUTE_END_ITERATION=2``, so
that the router stops after its passes 0, 1 and 2 and writes its database;
the run of the whole set of passes did not fit the time left.
Pin access took about 10 minutes.
The first pass took 60.7 minutes at a peak of 44.9 GB (42 minutes in the
first try, beside less work) and left 33,610 violations, 62% of them on
M2:

::

   [INFO DRT-0199]   Number of violations = 33610.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1211      0    233      0    162      0     15
   Metal Spacing      128      0    714      0   1952      0    723      0    190
   Recheck             60      0   7288      0   4406      0    891      0    116
   Short                0      1   2179     77    633     29    476     26    165
   eolKeepOut           0      0   9525      0    855      0    794      0     75

Run ``full-flat``, with 0.25 on every layer in global routing and the
outline of before the freeze, had 36,690 after its first pass.
The second pass took 72.1 minutes at a peak of 47.7 GB (2 GB of it in
swap) and left 3,981 (4,307 in run ``full-flat``):

::

   [INFO DRT-0199]   Number of violations = 3981.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    110      0     44      0      3
   EOL                  0    189      0     47      0     26      0      0      0
   Metal Spacing       20     62      0    615      0    106      0     18      0
   Recheck             25    666      0    455      0     51      0      0      0
   Short                0     83      3    107      0     41      0      4      0
   eolKeepOut           0    996      0    175      0    131      0      3      0

The third pass took 53.2 minutes and left 2,298, which the router wrote to
``5_2_route.odb`` as it was told to stop there (the step took 199.7
minutes in all, peak 47.7 GB):

::

   [INFO DRT-0199]   Number of violations = 2298.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     60      0     23      0
   EOL                  0    102      0     23      0     20      0      0
   Metal Spacing       18     61      0    373      0     69      0      9
   Recheck             17    365      0    234      0     18      0      0
   Short                0     72      3     81      1     20      0      0
   eolKeepOut           0    552      0     82      0     88      0      0

Diagnosis: the count falls by about half a pass from the second pass on
(3,981, then 2,298), and M2 end-of-line keep-out at the cells' pins and M3
spacing remain the largest classes, as in run ``full-flat``.
The router's later passes, which the flow runs by default up to 64, were
not run, nor were fill, the GDS and a sign-off run on this database.

Timing on the routed database (``scripts/timing_report.tcl`` with
``EXTRACT=1``: wires extracted by OpenRCX, mode ``func``, one corner a
session; the flow's slow and fast corners, not sign-off's):

::

   timing: func slow core_clk max worst 116.8 ps total 0.0 ps failing 0
   timing: func slow core_clk min worst -59.3 ps total -14520.1 ps failing 696
   timing: func fast core_clk max worst 339.4 ps total 0.0 ps failing 0
   timing: func fast core_clk min worst -54.9 ps total -26798.4 ps failing 1521
   timing: func fast fab_clk min worst -12.1 ps total -72.2 ps failing 6

Setup is met on every clock at both corners; ``axil_clk`` hold misses by
0.1 ps on one endpoint at the fast corner.
Hold, met with a 10 ps margin at global route, misses on extracted wires:
the worst ``core_clk`` path at the slow corner ends on
``u_inv_l23.u_datapath.u_weight.active_table[87]`` from
``u_fwd_l23.u_vertical.u_update.y[13]``, and the worst ``fab_clk`` paths
run from the ``pt_s_data`` inputs into the pass-through's first stage.
The hold repair for these belongs to an ECO on the routed database, which
was not run.
