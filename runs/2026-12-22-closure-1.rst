Closure run 1: scan order by clock gate, named register arrays, padding
=======================================================================

Run ``closure-1`` takes the frozen RTL through the flow of commits
``764a3a4`` and ``8cfcd9f`` in the work folder ``build/flow_a``:
``make synth`` and ``make place`` (8 threads), then the flow's
``do-3_5_place_dp``, ``do-cts`` and ``do-5_1_grt`` (8 threads) and
``do-5_2_route`` (10 threads) called directly on its databases.
Run ``closure-1-location`` forks it after global placement and stitches the
chains by location alone, as every earlier run did, with no placement
padding (6 threads, ``do-3_4_place_resized`` to ``do-cts``), so that the two
trees differ only in the stitch order and the padding.

Each change answers a cause found in the records of runs ``frozen-outline``
and ``signoff-whole``:

.. list-table::
   :header-rows: 1

   * - cause
     - change
   * - 11,746 hold cells after the tree, most of them on scan hops; a hop
       between two clock gates' subtrees shares only the clock root, and the
       5% derates on the rest of both branches cost it about 40 ps of hold
     - ``flow/scan_stitch.tcl`` keeps each chain's band and direction, cuts
       each half-band into 30 um tiles and lets the flops of one clock gate
       follow each other inside a tile
   * - the rtl check matched 1,385 RTL registers to no netlist register,
       because synthesis turned unpacked arrays into a memory and widened it
       into one word
     - ``SYNTH_SLANG_ARGS = --no-implicit-memories``: arrays stay registers
       under their own names
   * - two thirds of the first router pass's 33,610 violations on M2, most
       of them end-of-line keep-out and spacing at the cells' pins
     - one free site on each side of every cell in detailed placement
       (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), except the pass-through
       flops in their fences (``flow/padding.tcl``)
   * - eight register clock pins at 74.9 ps at TT (60 allowed)
     - ``set_max_transition 70 -clock_path`` for the tree at the flow's slow
       corner (``flow/pre_cts.tcl``)

Synthesis
---------

Synthesis took 4.0 minutes and gave 125,595 cells (124,861 with memory
inference), 23,162 of them ``DFFHQNx1``.
9,815 of the 16,468 ``INVx1`` sit on a flop's ``QN``, and 6,822 of those
drive another flop's ``D``: the flops have only an inverted output, and a
register-to-register hop costs an inverter.
Nothing was changed for them, since removing them means storing inverted
values.

Scan order and hold after the tree
----------------------------------

``scripts/scan_hops.tcl`` counts the hops between flops of different
clock gates on the placed database, and ``scripts/hold_cells.tcl`` sorts
the hold cells of a database by the pin that their string ends on:

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure-1-location``
     - ``closure-1``
   * - scan hops between clock gates (of 23,146)
     - 9,824
     - 1,971
   * - half-perimeter wire on nets with a scan input
     - 119,477 um
     - 148,974 um
   * - hold endpoints before repair (fast corner)
     - 13,032
     - 4,759
   * - hold cells, repair's count
     - 10,444
     - 2,026
   * - hold cells in the database, all ``HB4xp67``
     - 12,356
     - 5,373
   * - of them ending on ``SI`` (with ``SI`` and another pin)
     - 8,789 (1,169)
     - 2,272 (276)
   * - worst hold after repair
     - -35.1 ps, RSZ-0064
     - +10.0 ps (its margin)
   * - slow setup after repair
     - +0.5 ps
     - +1.1 ps
   * - tree step time
     - 18.5 minutes
     - 14.1 minutes

::

   closure-1-location:
   [INFO RSZ-0046] Found 13032 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10444 hold buffers.
   closure-1:
   [INFO RSZ-0046] Found 4759 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2026 hold buffers.

The stitch order thus decided most of the hold cells: those on ``SI``
fell by three quarters, for 30 mm more scan wire, while those on
functional pins stayed about the same (3,101 against 3,567).
The repair's count is lower than the cells it left in the database, which
is the figure used from here on.

Failed tries
------------

The first detailed placement with padding stopped on the pass-through
fences, which are sized to their flops:

::

   [WARNING DPL-0011] Padding check failed (10).
    u_passthru.pt_n_data\[18\]$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

``flow/padding.tcl`` now sets the fence members' padding to zero before
detailed placement and the tree.
Global routing then stopped the same way (154 cells), because its
placement check runs before the flow's hook after global routing; the file
is now also sourced before global routing.

Slew on the clock gates' enables
--------------------------------

``scripts/slew_report.tcl`` on the tree's database (slow corner, placement
parasitics) found 59 pins over the library's 320 ps, all on one net: the
test-enable net of 45 clock gates, driven by one ``BUFx3`` across 130 um
(481 ps at the far gate).
No design repair runs between placement and global route, and a
``repair_design`` on that database fixed the net with 6 buffers.
The repair at global route did the same (one net, 2 buffers), and on the
global-route database no pin is over its limit:

::

   slew: slow global pins over their limit 0
   slew: slow register clock pins 23168, worst 37.2 ps (...sample_q[7]$_DFF_P_/CLK), 0 over 60 ps
   slew: slow clock-gate enable pins 634, worst 302.1 ps (u_l1i.g_writer[1].g_lane[0].u_gate.u_icg/SE)
   slew: typical register clock pins 23168, worst 34.8 ps (...sample_q[7]$_DFF_P_/CLK), 0 over 60 ps

The enable at 302 ps is close to the limit on estimated wires; the routed
database must be read again.

Global route
------------

The step took 25.0 minutes (8 threads, peak 3.9 GB), 21 of them the
repair in ``flow/post_grt.tcl``:

::

   [INFO GRT-0018] Total wirelength: 1056741 um
   Total          6615963       1434676           21.69%             0 /  0 /  0
   [INFO RSZ-0094] Found 84 endpoints with setup violations.
   final | 0 | 20 | 9 | 0 | 1 | +0.0% | 0.452 | ...
   [INFO RSZ-0046] Found 1121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 801 hold buffers.

.. image:: img/closure-1-rudy.png

*Estimated congestion (RUDY) on the global-route database; the macros'
pin edges and the pass-through fences are the densest places.*

.. list-table::
   :header-rows: 1

   * - figure
     - ``frozen-outline``
     - ``closure-1``
   * - cells (taps aside)
     - 139,465
     - 133,520
   * - hold cells added after the tree, at global route (repair's count)
     - 11,746, 1,166
     - 2,026, 801
   * - global-route wire, share of tracks
     - 997,769 um, 20.30%
     - 1,056,741 um, 21.69%
   * - M2, M3 share of their tracks
     - not recorded
     - 44.80%, 33.53%
   * - setup at global route, hold margin
     - +1.0 ps, 10 ps met
     - +0.5 ps, 10 ps met
   * - SLVT share
     - 2.7%
     - 2.8% (3,721 cells)

Detailed routing
----------------

``do-5_2_route`` with 10 threads and ``DETAILED_ROUTE_END_ITERATION=1``,
so that the router writes its database after passes 0 and 1, and with the
antenna repair after routing left out (``SKIP_ANTENNA_REPAIR_POST_DRT=1``),
since it would route again on a database that still has violations.
The first pass took 61 minutes, as run ``frozen-outline``'s did with 13
threads, and left 35,408 violations against its 33,610:

::

   [INFO DRT-0199]   Number of violations = 35408.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1215      0    232      0    171      0     28
   Metal Spacing      136      0    736      0   2020      0    983      0    197
   Recheck             42      0   7768      0   4584      0   1010      0    119
   Short                0      1   2361     70    676     33    693     49    171
   eolKeepOut           0      0   9246      0    863      0    967      0    114
   [INFO DRT-0267] cpu time = 09:00:34, elapsed time = 01:00:56, memory = 40362.15 (MB), peak = 43023.74 (MB)

The padding thus did not reduce the end-of-line keep-out on M2 (9,246
against 9,525): the keep-out is met between the access wires of two pins
of one cell, where the router places its access points close together,
not between neighbouring cells.
Memory grows with the share of the pass done (4.1 GB before the pass,
27.9 GB at 20%, 40.5 GB at 80%) rather than with the thread count: with
10 threads the pass peaked at 43.0 GB by the router's count (44.1 GB
resident by a sampler every 30 seconds), against 44.9 GB with 13.

The second pass took 73 minutes and left 3,878 violations, against 3,981
after run ``frozen-outline``'s second pass; the step took 137 minutes in all
and peaked at 45.7 GB by the router's count, 2 to 3 GB of it in the swap
file beside the other runs of the machine:

::

   [INFO DRT-0199]   Number of violations = 3878.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     97      0     52      0      5      0
   EOL                  0    158     49      0     36      0      4      0      2
   Metal Spacing       36     69    640      0    130      0     29      0      4
   Recheck             25    623    412      0     47      0      1      0      0
   Short                0    110    105      0     52      0      4      0      0
   eolKeepOut           0    819    170      0    171      0     21      0      6
   [INFO DRT-0267] cpu time = 20:27:34, elapsed time = 02:14:02, memory = 42906.14 (MB), peak = 45661.40 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - ``frozen-outline`` (13 threads)
     - ``closure-1`` (10 threads)
   * - violations after pass 0, pass 1
     - 33,610, 3,981
     - 35,408, 3,878
   * - time of pass 0, pass 1
     - 60.7, 72.1 minutes
     - 61.0, 73.0 minutes
   * - peak memory of the step
     - 47.7 GB
     - 45.7 GB

The padding gave no gain that counts at either pass and cost 3% more wire,
so it is taken out of the flow (commit ``f459cd7``); the next run routes
without it.
The end-of-line keep-out at one cell's pins remains the largest class on
M2, and spacing on M3 the next; the router's own later passes were not run
here.
The peak is above the 44 GB that a machine of 48 GB leaves to one job with
no swap, so fewer threads alone do not bring it under: the README states
the measured peak as the machine's requirement.

.. image:: img/closure-1-routed.png

*The routed database after two passes: cells, macros, supply straps and
signal wires.*

Timing and slew on the routed database
--------------------------------------

``scripts/timing_report.tcl`` with ``EXTRACT=1`` (wires extracted by
OpenRCX, mode ``func``, the flow's slow and fast corners, one a session)
and ``scripts/slew_report.tcl`` with ``PARASITICS=extract`` on
``5_2_route.odb``, which still holds the 3,878 router violations:

::

   timing: func slow core_clk max worst 143.7 ps total 0.0 ps failing 0
   timing: func slow core_clk min worst -45.4 ps total -3509.8 ps failing 295
   timing: func slow fab_clk min worst -6.6 ps total -51.7 ps failing 8
   timing: func fast core_clk max worst 331.2 ps total 0.0 ps failing 0
   timing: func fast core_clk min worst -42.9 ps total -13033.9 ps failing 1077
   timing: func fast axil_clk min worst -5.7 ps total -5.9 ps failing 2
   timing: func fast fab_clk min worst -12.2 ps total -96.6 ps failing 8
   slew: slow extract pins over their limit 0
   slew: slow register clock pins 23168, worst 19.0 ps (...band_detail_in[4]$_DFF_P_/CLK), 0 over 60 ps
   slew: slow clock-gate enable pins 634, worst 94.8 ps (u_l23.g_writer[0].g_lane[0].u_gate.u_icg/SE)
   slew: typical register clock pins 23168, worst 14.3 ps (...band_detail_in[4]$_DFF_P_/CLK), 0 over 60 ps

.. list-table::
   :header-rows: 1

   * - figure (extracted wires)
     - ``frozen-outline``
     - ``closure-1``
   * - slow setup
     - +116.8 ps
     - +143.7 ps
   * - slow hold, endpoints below 0
     - -59.3 ps, 696
     - -45.4 ps, 295
   * - fast hold, endpoints below 0
     - -54.9 ps, 1,521
     - -42.9 ps, 1,077
   * - ``fab_clk`` hold at the fast corner
     - -12.1 ps
     - -12.2 ps

At global route the same database met hold with its 10 ps margin, so the
extracted wires cost about 55 ps of hold on the worst paths.
These figures are the flow's corners and one extraction model, not
sign-off's; no sign-off run was made on this database, and the hold ECO
that should take up these misses was not run.

What was not run
----------------

The router's later passes, the hold ECO, fill, the GDS, the views and any
sign-off check on this layout.
The synthesis of this run predates the register-name change of commit
``223b1c0`` (run ``rtl-kept``), so the next run starts again from synthesis.
