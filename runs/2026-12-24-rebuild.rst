Rebuild from a clean checkout to the routed database
====================================================

Run ``rebuild``: ``make route ROUTE_CORES=10`` at commit ``c7d3aa5`` in a
new checkout whose ``build/`` was empty, on a new machine of the same kind
(15 cores, 47 GB, a 64 GB swap file set up by hand), 21:25 to 00:16.
The stages before the route ran at the flow's 8 threads; a CI check from a
clean clone ran beside the clock tree and global route (run
ci-power-grid).

::

   5_2_route    Elapsed time: 2:06:51[h:]min:sec. CPU time: user 67554.46 sys 1337.12 (905%). Peak memory: 47778644KB.
   [INFO DRT-0267] cpu time = 18:07:24, elapsed time = 01:59:49, memory = 41538.29 (MB), peak = 46658.83 (MB)
   [INFO GRT-0018] Total wirelength: 1033279 um
   Total wire length = 806419 um.
   Total number of vias = 1328858.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed (this run)
   * - synthesis (Yosys)
     - 2 min 39 s
   * - global placement
     - 6 min 31 s
   * - clock tree
     - 8 min 17 s
   * - global route with its repair
     - 19 min 34 s
   * - detailed route (10 threads)
     - 2 h 7 min
   * - clean checkout to routed database
     - 2 h 51 min

The router's violations after each pass (37,015, 4,524, 2,769, 85, 2, 1,
1, 0), the global route's wire length and the detailed route's wire length
and via count are those of run closure-2, so the route repeats run
closure-2's at the pinned thread count. The route took 127 minutes here
against 211 in run closure-2, on a faster machine of the same kind.
The router counted a peak of 46.7 GB (45.8 GB in run closure-2) and the
process's resident peak was 45.6 GiB; the swap file stayed unused
(``SwapFree`` equal to ``SwapTotal`` after the run).
