Runs
====

One row for each run of the flow; the records beside this table give the
cause and fix of each run that decided something.
Slack figures are ``core_clk`` at the slow corner in mode ``func`` unless a
column says otherwise; hold is the worst over both corners.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - trial synthesis, depth 32
     - ``62899e7``
     - synthesis
     -
     -
     -
     -
     -
     - 175,732, 27,800
     - Trial synthesis and weight-table depth
   * - trial synthesis, depth 16
     - ``f5be914``
     - synthesis
     -
     -
     -
     -
     -
     - 164,287, 26,500
     - Trial synthesis and weight-table depth
   * - trial-place-32
     - ``62899e7`` with the placement step of ``1aadcaa``
     - detailed placement
     - -82.7
     - -36,357
     - -9.7 (fast)
     - not run
     - not run
     - 180,431 instances, 30,247 (cells and macros)
     - Trial placement
   * - ci-place-16
     - ``1aadcaa``
     - detailed placement
     - -836.1
     - -870,195
     - -15.9 (fast)
     - not run
     - not run
     - 160,034 cells, 28,701 (cells and macros)
     - Placement at WEIGHT_DEPTH 16
   * - ci-place-start
     - ``73e16b3``
     - detailed placement
     - -674.3
     - -560,079
     - +9.7 (slow; fast not run)
     - not run
     - not run
     - 159,964 cells, 28,679 (cells and macros)
     - Registered stripe start and fence density
   * - place-idle
     - ``a2561b7`` with the fence hooks of the record's commit
     - detailed placement
     - +53.4
     - 0
     - -15.8 (fast)
     - not run
     - not run
     - 156,949 cells, 27,752 (cells and macros)
     - Pointer clear from the idle level, and fences held firm
   * - ci-fence
     - ``101297c``
     - global placement, not timing-driven (CI)
     -
     -
     -
     - not run
     - not run
     - 158,372 cells, 28,510 (cells and macros)
     - CI from a clean clone: 28.4 minutes, ``ci: 4 passed, 0 failed``; no record
   * - cts-first
     - ``69f3d82``
     - clock tree and its repair
     - -30.8
     - -596
     - -127.2 (fast)
     - not run
     - not run
     - 25,916 hold buffers added (+6.4% area)
     - First clock tree and repair
   * - route-first
     - ``a9d1470``
     - global routing with setup repair; detailed routing stopped out of memory (49 GB) in its first pass
     - +1.0 (flow's view, both corners)
     -
     - not run
     - 0
     - not run
     - 186,831 nets, 1.21 m of wire
     - First global and detailed routing
   * - ci-final
     - ``5f67862``
     - global placement, not timing-driven (CI)
     -
     -
     -
     - not run
     - not run
     -
     - CI from a clean clone with coverage: 28.9 minutes (function checks 9, flow 28.9 beside them), ``ci: 4 passed, 0 failed``; no record
   * - ci-flat
     - ``f2bf033``
     - global placement, not timing-driven (CI)
     -
     -
     -
     - not run
     - not run
     -
     - CI from a clean clone with flat synthesis: 26.7 minutes beside run full-flat's placement, ``ci: 4 passed, 0 failed``; no record
   * - full-flat, placement
     - ``f2bf033``
     - timing- and routability-driven placement (ideal clocks)
     - +16.7
     - 0
     - -16.9 (fast, before repair)
     - not run
     - not run
     - 124,861 synthesized, 122,063 placed; utilization 53.7%
     - First full pass of the flat netlist
   * - full-flat, clock tree
     - ``f2bf033``
     - clock tree and its repair
     - +1.9
     - 0
     - -93.9 (fast, 2,461 endpoints)
     - not run
     - not run
     - 17,742 hold buffers (+5.0% area)
     - First full pass of the flat netlist
   * - cts-second
     - ``1b8ff06``
     - clock tree and its repair, on run full-flat's placement
     - +1.9
     - 0
     - -48.6 (fast, 2,132 endpoints)
     - not run
     - not run
     - 15,888 hold buffers (+4.5% area)
     - First full pass of the flat netlist
   * - full-flat, global route
     - ``5933f0b``
     - global routing with setup repair
     - 
     - 
     - 
     - 0
     - not run
     - 143,732 instances, 1.02 m of wire, 22.65% of the tracks
     - First full pass of the flat netlist
   * - full-flat, detailed route to GDS
     - ``5933f0b``
     - two passes of detailed routing, fill, GDS; sign-off checks as partial runs
     - met in ``func`` at SS, TT, FF (sign-off, extracted)
     - 0 in ``func``
     - -87.0 (FF, 2,467 endpoints)
     - 0
     - 4,307 router violations; 143 LVS shorts
     - 144,324 cells, 20,490 um2 of cells; utilization 59.8%
     - First full pass of the flat netlist
