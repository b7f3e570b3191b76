Cusk-EAW release notes
======================

A release of ``eaw`` is a commit from which ``make signoff`` rebuilds the
final database in a clean checkout and signs it off.
Its design is that final database, and the hand-off views are built from it
by the same call of make and are not committed.
Every figure below names the run that made it, and the run table in
``runs/`` gives each run's commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit, tag
     - final database
     - whole sign-off run
     - release run
     - state
   * - 1.4
     - ``1b8820c``
     - run layout-1.4's route with the ECO of run signoff-1.4
     - signoff-1.4: ``SIGNOFF PASS``, 28 checks passed under each of
       ``signoff/eaw_1150.toml`` and ``signoff/eaw.toml``
     - release-1.4: ``SIGNOFF PASS`` under both, 29 checks passed each, record 21 of 21 and 20 of 20
     - signed off at 1.15 and 1.06 GHz, current
   * - 1.3
     - ``3d00f95``
     - run grade-2's route with the ECO of run signoff-1.3
     - signoff-1.3: ``SIGNOFF PASS``, 28 checks passed under each of
       ``signoff/eaw_1150.toml`` and ``signoff/eaw.toml``
     - release-1.3: ``SIGNOFF PASS`` under both, 29 checks passed each, record 21 of 21 and 20 of 20
     - signed off at 1.15 and 1.06 GHz, replaced by release 1.4
   * - 1.2
     - ``3908353``, ``v1.2``
     - run layout-1.2's route with the ECO of run signoff-1.2
     - signoff-1.2: ``SIGNOFF PASS``, 28 checks passed
     - release-1.2: ``SIGNOFF PASS``, 29 checks passed, record 20 of 20
     - signed off, replaced by release 1.3
   * - 1.1
     - ``05fefb5``, ``v1.1``
     - run eco-check (run rebuild's route with its ECO)
     - signoff-eco-check at ``08fa4ab``: ``SIGNOFF PASS``, 28 checks passed
     - release-1.1 at ``2054771``: ``SIGNOFF PASS``, 29 checks passed, record 20 of 20
     - signed off, replaced by release 1.2
   * - 1.0
     - ``a3e3394``, ``v1.0``
     - run eco-rvt
     - signoff-eco-rvt at ``a0f7783``: ``SIGNOFF OPEN``, 27 checks passed
     - not run to its end
     - not signed off

Since release 1.4
-----------------

The RTL on ``main`` mends DR-15 and is not released.
Its horizontal inverse update weighs each detail with the weight that the
forward update gave it, from the forward's 4-bit table index, which a queue
a level carries in the stores' free words (Cusk-EAW microarchitecture,
Detail indices; run index-queue-mend).
At a gain other than unity or a threshold other than zero its output
differs from release 1.4's, and a step keeps its two sides where release
1.4 darkened the samples beside it; at unity gain and zero coring it is
release 1.4's.
``WEIGHT_DEPTH`` has one legal value, 16, and the register map, the ports,
the latency and the frame time are unchanged.
Its layout on release 1.4's footprint (run layout-1.5) is signed off at
both grades, ``SIGNOFF PASS`` with 28 checks each (run route-check), after
a new flow stage, ``make route_check``, found two corner-spacing markers
that the router's count leaves out and had the ECO's route route their
nets again.
No release run has been made of it, so release 1.4 stays the current
release.

Release 1.4
-----------

Release 1.4 carries the register file's two reset mends on release 1.3's
RTL, with one new layout on release 1.3's footprint (die, pins, macro
origins, fences and power grid, which the floorplan check holds) and both
grades' limits, signed off at 1.15 and 1.06 GHz.
An AXI4-Lite reset that meets a pending ``APPLY`` clears it at once and
the shadow set one ``axil_clk`` cycle later, so a copy that the core
decided on the edge that clears ``APPLY`` loads the applied set, where
release 1.3 could load the shadow set's reset values.
The core reset no longer gates the AXI4-Lite readies, so a transaction
whose ready is high as ``core_rst_n`` falls is taken at the edge that ends
that cycle and answered, where a master that sees the port late could
complete a handshake that release 1.3 dropped (run reset-mends).
The function is otherwise release 1.3's, and DR-14 and DR-15 stay open
(design review; the one mend of DR-15 that fits the nine macros by count
needs words outside the stores' regions, run index-queues).

``make route ROUTE_CORES=10`` from an empty build folder took 2 hours 16
minutes to the routed database, with no global-route overflow and no
router violation after its eighth pass (run layout-1.4).
The ECO gained a rule: a register clock pin that the tree left on a net
driving clock buffers, where ``u_l1f.clear_q`` saw 87.5 ps of slew at TT,
moves to the nearest of their leaves, and the move is timed before the
hold swaps (run signoff-1.4).
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` at ``3113ec6``
ended ``SIGNOFF PASS`` under both configurations (run signoff-1.4), and
``signoff run --release`` under both on the same database at ``1b8820c``
ended ``SIGNOFF PASS`` with 29 checks passed each, the record check among them
(run release-1.4, 7 threads each, side by side, 35 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 at 1.15 GHz
     - release 1.4 at 1.06 GHz
     - release 1.3 at 1.15 GHz
   * - setup WNS at SS, TT, FF (``func``)
     - +11.0, +122.7, +174.3 ps
     - +85.0, +196.7, +248.3 ps
     - +17.2, +154.0, +221.5 ps
   * - hold WNS at SS, TT, FF (``func``; ``shift``)
     - +24.2, +12.6, +0.6 ps; +14.6, +12.6, +0.6 ps
     - the same
     - +23.8, +14.7, +5.0 ps; +22.7, +11.5, +2.0 ps
   * - cells, final; standard-cell area
     - 112,821; 17,065 um\ :sup:`2`
     - the same
     - 112,857; 17,090 um\ :sup:`2`
   * - SLVT share
     - 3.59% (16 RVT)
     - the same
     - 3.44% (30 RVT)
   * - workload power at TT
     - 88.66 mW
     - 81.96 mW
     - 88.68 mW
   * - static IR drop, ``VDD``, ``VSS``
     - 1.20%, 1.29%
     - 1.10%, 1.19%
     - 1.35%, 1.23%
   * - detailed route at 10 threads
     - 1 h 44 min, peak 43.6 GB (run layout-1.4)
     - the same
     - 1 h 59 min, 41.6 GB (run grade-2)

Release 1.3
-----------

Release 1.3 was the signed-off design until release 1.4.
It is a speed grade of release 1.2: the same RTL (``bbf3995``),
function, ports, latency and footprint (die, pins, macro origins, fences
and power grid, which the floorplan check holds to release 1.2's), with
one layout closed at 1.15 GHz (``core_clk`` 0.869 ns, ``axil_clk``
1.738 ns) and signed off under both grades.
The constraints take ``core_clk``'s period from ``EAW_CORE_PERIOD``
(869 ps unless set), synthesis gets ABC's 869 ps target, and the ECO
judges the faster grade.
Closure needed no RTL change: the first placement at the grade read
-21.5 ps at SS, all in the lifting steps' last stage, and the flow's
repair met it by threshold swaps (run grade-1); a lifting step with one
adder in that stage met the same paths with 160 ps to spare but would
have added about 1,090 um\ :sup:`2` to the fixed outline, so it was not
kept (run lift-step-1150).
Three flow changes came with the grade: the timing reports read their
extraction into the timer, which removed the 130 ps gap recorded between
the flow's and sign-off's timing (run correlation); the clock tree step
moves a register clock pin more than 30 um from its leaf to a nearer leaf
of its clock, so the ECO moved none (runs cts-leaves, grade-2); and the
ECO's hold swaps may slow a cell through which ``func`` has no setup
check, such as a scan input buffer (run signoff-1.3).

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` at ``6d945af``
built the ECO (31 threshold swaps, no clock-pin move, no cell added), the
final stages and both sign-off runs in 47 minutes and ended ``SIGNOFF
PASS`` under both configurations (run signoff-1.3); its figures were
committed at ``3d00f95`` as ``runs/signoff.csv``.
``signoff run --release`` under both configurations on the same database at
``3d00f95`` ended ``SIGNOFF PASS`` with 29 checks passed each, the record
check among them (run release-1.3, 7 threads each, side by side, 38
minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 1.15 GHz
     - release 1.3 at 1.06 GHz
     - release 1.2
   * - setup WNS at SS, TT, FF (``func``)
     - +17.2, +154.0, +221.5 ps
     - +91.2, +228.0, +295.5 ps
     - +12.8, +218.0, +294.2 ps
   * - hold WNS at SS, TT, FF (``func``; ``shift``)
     - +23.8, +14.7, +5.0 ps; +22.7, +11.5, +2.0 ps
     - the same
     - +23.0, +13.4, +3.7 ps; +9.6, +6.2, +3.7 ps
   * - cells, final; standard-cell area
     - 112,857; 17,090 um\ :sup:`2`
     - the same
     - 112,111; 17,032 um\ :sup:`2`
   * - SLVT share
     - 3.44% (30 RVT)
     - the same
     - 3.0% (54 RVT)
   * - workload power at TT
     - 88.68 mW
     - 81.98 mW
     - 82.03 mW
   * - static IR drop, ``VDD``, ``VSS``
     - 1.35%, 1.23%
     - 1.24%, 1.14%
     - 1.17%, 1.05%
   * - detailed route at 10 threads
     - 1 h 59 min, peak 41.6 GB (run grade-2)
     - the same
     - 1 h 42 min, 40.3 GB

Release 1.2
-----------

Release 1.2 was the signed-off design until release 1.3.
It keeps release 1.1's function, ports, latency and targets, with
16.6% less standard-cell area after synthesis, on an outline of its own.
Its final database is run layout-1.2's route (0 router violations after
pass 7) with the ECO's 54 threshold swaps to RVT and one clock-pin move.
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` at ``f3728c6``
built the ECO, the final stages and the sign-off run in 39 minutes and
ended ``SIGNOFF PASS`` with 28 checks passed (run signoff-1.2); its
figures were committed at ``3908353`` as ``runs/signoff.csv``.
``signoff run signoff/eaw.toml --release`` on the same database at
``3908353`` ended ``SIGNOFF PASS`` with 29 checks passed, among them the
record check with 20 of 20 figures within their tolerance (run
release-1.2, 12 threads, 22 minutes).
The project's own checks passed on the final database, and the boundary
check of the hand-off views agreed with flat timing within 5.4 ps at SS,
2.7 ps at TT and 2.2 ps at FF (run signoff-1.2; the same figures again in
run handoff-1.2).

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at ``bbf3995``, the last change to ``rtl/``, and the
outline at ``80bda50``.
The changes save area at unchanged function (run area-rtl).
Store readers keep two words where their slot phases allow (28 of 32), the
writers of four stores pack in place, one active copy of each weight table
serves the forward and inverse units of its level, the active registers
load behind clock gates, the inverse queues are sized to the sequencer's
schedule, and the lifting step adds its early rows once.
The store readers, the four-tick lifting step, the single-port schedule and
the latency constant ``C = 200`` are those of release 1.1.
Each change passed the locked testbench.
The whole set also passes the unit benches, coverage and mutants, and
``make -C tests/diff all`` compared it with release 1.1's RTL at every port
and clock edge (``DIFF PASS: 39 runs``), a comparison that finds a planted
one-bit narrower row count.

The outline is sized for 54% at 1.6:1 from the cell area that the netlist
was expected to reach after the tree and hold repair, as Cusk-EAW floorplan
and clocking derives it in its section Outline.

.. list-table::
   :header-rows: 1

   * - item
     - planned at the freeze
     - final database (run signoff-1.2)
   * - standard cells
     - 13,754 um\ :sup:`2` synthesized, 17,094 um\ :sup:`2` expected
     - 17,032 um\ :sup:`2`
   * - macros (nine ``fakeram_256x64``)
     - 6,320 um\ :sup:`2`
     - 6,320 um\ :sup:`2`
   * - core
     - 263.52 by 164.70 um (1.600:1)
     - the same
   * - die
     - 267.84 by 169.02 um (45,270 um\ :sup:`2`)
     - the same
   * - utilization
     - 54.0%
     - 53.8%

Release 1.2 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs area-rtl, layout-1.2, signoff-1.2)
     - release 1.1 (runs baseline-synth, rebuild, signoff-eco-check)
   * - cells, synthesized
     - 104,044 with the nine macros, 104,035 standard cells as sign-off
       counts them
     - 126,452 with the nine macros, 126,443 standard cells
   * - cells, final database
     - 112,111
     - 135,054
   * - registers, synthesized
     - 20,279
     - 23,935
   * - standard-cell area, synthesized
     - 13,754 um\ :sup:`2`
     - 16,488 um\ :sup:`2`
   * - standard-cell area, final
     - 17,032 um\ :sup:`2`
     - 20,248 um\ :sup:`2`
   * - core, die
     - 263.52 by 164.70 um, 267.84 by 169.02 um (45,270 um\ :sup:`2`)
     - 281.178 by 176.58 um, 285.498 by 180.90 um (51,647 um\ :sup:`2`)
   * - utilization, aspect
     - 53.8%, 1.600
     - 53.5%, 1.592
   * - setup WNS at SS, TT, FF (``func``)
     - +12.8, +218.0, +294.2 ps
     - +8.6, +205.7, +269.8 ps
   * - hold WNS at SS, TT, FF (``func``)
     - +23.0, +13.4, +3.7 ps
     - +21.6, +13.7, +5.0 ps
   * - TNS
     - 0 in every mode and corner
     - 0 in every mode and corner
   * - ECO
     - 54 swaps to RVT, one clock-pin move
     - 14 swaps to SLVT, 61 to RVT, two clock-pin moves
   * - workload power at TT
     - 82.03 mW
     - 89.34 mW
   * - of it clock network
     - 24.10 mW
     - 27.73 mW
   * - of it macros
     - 27.30 mW
     - 27.43 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.17% (8.21 mV), 1.05% (7.36 mV)
     - 1.62% (11.3 mV), 1.40% (9.81 mV)
   * - SLVT share
     - 3.0% of 112,111 cells
     - 2.8% of 135,054 cells
   * - register clock-pin slew at TT
     - 31.3 ps
     - 30.1 ps
   * - wire length
     - 681,995 um
     - 806,214 um
   * - DRC, LVS
     - 0 judged markers (92 of 459 windows), clean
     - 0 judged markers (111 of 551 windows), clean
   * - boundary check, largest difference at SS, TT, FF
     - 5.4, 2.7, 2.2 ps
     - 5.6, 3.5, 2.5 ps
   * - detailed route at 10 threads
     - 102 minutes, peak 40.3 GB as the router counts it, 41.3 GB resident
     - 127 minutes, 46.7 GB (45.6 GiB resident)
   * - clean checkout to routed database
     - 2 hours 13 minutes
     - 2 hours 51 minutes
   * - ECO, final stages and sign-off run
     - 39 minutes in one call of make
     - about 50 minutes in two calls

The output stall set release 1.1's worst setup path at SS
(``u_stream_out.room`` to ``u_l1f.g_reader[4].load_q[2]``, +8.6 ps).
Release 1.2's two-word readers load behind clock gates, so the stall now
ends at store writers' clock-gate enables, with +168.0 ps at placement with
ideal clocks and +28.7 ps on the final database with sign-off's SS
parasitics (``scripts/stall_path.tcl``, runs layout-1.2 and signoff-1.2).
The room register drives four gates and reaches 463 endpoints.
Sign-off's worst setup path at SS is now the core reset synchronizer into
the level-2/3 store's tick-gate enable (+12.8 ps).

Release 1.1's freeze had kept its netlist on the view that a smaller one
needed fewer store readers or lifting steps of five ticks, which the
single-port schedule and ``C = 200`` do not allow.
Release 1.2 disproves that view, since its netlist has 18% fewer cells
(104,044 against 126,452) and 16.6% less standard-cell area with the same
readers, the same four-tick step, the same schedule and the same ``C``.

Release 1.1
-----------

Release 1.1's final database is that of run eco-check, which ``make
signoff`` rebuilds from a clean checkout (runs rebuild, eco-check and
signoff-eco-check): run rebuild's route with the ECO's 75 threshold swaps
and two clock-pin moves.
Its whole sign-off run, ``make signoff SIGNOFF_ARGS=--record`` at
``08fa4ab``, ended ``SIGNOFF PASS`` with 28 checks passed (run
signoff-eco-check), and ``signoff run signoff/eaw.toml --release`` on the
same database ended ``SIGNOFF PASS`` with 29 checks passed, the record
check 20 of 20 among them (run release-1.1).
Its boundary check agreed with flat timing within 5.6 ps.
Release 1.1 stays buildable from its own commit.

Its RTL was frozen at ``838eab8``, and its outline was sized for 54% at
about 1.6:1 from the final database of run full-flat:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard-cell area after the tree and hold repair
     - 20,490 um\ :sup:`2`
   * - macro area (nine ``fakeram_256x64``)
     - 6,320 um\ :sup:`2`
   * - core
     - 281.178 by 176.58 um (1.59:1)
   * - die
     - 285.498 by 180.90 um
   * - utilization at that area
     - 54.0%

Its specification planned the 125,595 cells of flat synthesis in run
closure-1, 23,168 of them registers, where the four lifting units held 63%
of the cells and the five stores 31%.

Release 1.0
-----------

Release 1.0's final database is that of run eco-rvt, which ``make signoff``
rebuilds from the tagged commit with the clock-pin moves off (the rebuilt
``6_final.def`` was compared with run eco-rvt's, see the record of run
signoff-eco-held).
Its whole sign-off run at ``a0f7783`` ended ``SIGNOFF OPEN`` with 27
checks passed (run signoff-eco-rvt).

Release 1.0 is not signed off because one register clock pin saw 86.6 ps of
slew at TT against the limit of 60 ps.
The tree had hung that flop on a leaf about 120 um away, and three
different attempts to move its clock pin had missed by then, so the miss
stood in the pending list with its cause (row ``eaw:clocks``), as the
requirements allow.
Every path met setup and hold at SS, TT and FF with that slew.
``signoff run signoff/eaw.toml --release`` was not run to its end, since an
item was open: a start on run eco-held's database was stopped once its drc
check had failed.
Release 1.1 closed the miss with the ECO route's check in a session of its
own (see Cusk-EAW closure).
