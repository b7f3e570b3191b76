Layout of release 1.2 from a clean checkout to the routed database
===================================================================

Run ``layout-1.2``: ``make route ROUTE_CORES=10`` in a new checkout whose
``build/`` was empty, on a new machine of the same kind (15 cores, 47 GB,
a 64 GB swap file set up by hand), with the RTL of the freeze (``bbf3995``)
and its outline (``80bda50``), at commit ``0b5a7cf`` (``rtl/``,
``constraints/`` and ``flow/`` as at ``0a8b8d5``).
A first start of the same run on the machine of the previous session had
reached the router's second optimization pass (with the same figures as
below up to there) when that machine was shut down; its folder was lost
with the machine, so the route could not go on from its snapshot and the
whole flow ran again, 09:11 to 11:24.
The stages before the route ran at the flow's 8 threads.

Synthesis repeated run area-rtl's netlist of the freeze (chip area
19,945.88 um\ :sup:`2` with the macros, 104,044 cells).

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed (this run)
   * - synthesis (Yosys)
     - 1 min 54 s
   * - floorplan, macros, taps and grid
     - under 1 min
   * - global placement
     - 4 min 28 s
   * - resizing and detailed placement
     - 2 min 0 s
   * - clock tree with its repair
     - 5 min 22 s
   * - global route with its repair
     - 15 min 24 s
   * - detailed route (10 threads)
     - 1 h 42 min
   * - clean checkout to routed database
     - 2 h 13 min

Placement
---------

At SS with ideal clocks (``scripts/timing_report.tcl`` on ``3_place.odb``,
placement parasitics) setup was met, WNS +8.0 ps and TNS 0, and hold +9.7
ps; the worst setup path runs in the level-1 forward vertical update
(``u_fwd_l1.u_vertical.u_update.delta_3`` to its output register).

The output stall (``scripts/stall_path.tcl``, same database and corner):
the room register ``u_stream_out.room`` drives four gates, and its worst
path reaches the enable of a level-1 inverse store writer's lane clock
gate with +168.0 ps of slack, through two buffers of fan-out 5 and 8 and a
last buffer of fan-out 25; from ``m_axis_tready`` the worst path ends in
the output stage's own count register (+182.8 ps).
The room register reaches 463 endpoints and the port 30::

   stall: u_stream_out.room$_SDFF_PP0_/QN drives net _002227_ with fanout 4
   stall: func slow room from u_stream_out.room$_SDFF_PP0_/QN to u_l1i.g_writer[2].g_in_place.g_word[0].g_lane[1].u_gate.u_icg/ENA arrival 700.5 ps slack 168.0 ps
   stall: room reaches 463 endpoints
   stall: func slow tready from m_axis_tready to u_stream_out.count_q[2]$_SDFF_PP0_/D arrival 702.1 ps slack 182.8 ps
   stall: tready reaches 30 endpoints

In release 1.1 the same stall set the worst setup path at sign-off, from
``u_stream_out.room`` to ``u_l1f.g_reader[4].load_q[2]`` (+8.6 ps at SS,
run signoff-eco-check); release 1.2's two-word readers load behind clock
gates, so the stall now ends at gate enables with the gate's setup time
(44.5 ps at SS).

Clock tree and global route
---------------------------

The tree step inserted 97 delay buffers to balance ``axil_clk`` against
``core_clk`` (405.8 against 408.3 ps) and its repair 920 hold buffers
(6,371 in release 1.1's run closure-2), with setup +0.571 ps after it.
Global route had no overflow (20.79% of all tracks; M2 52.4%, M3 31.6%,
M4 24.9%), 872,447 um of wire, and its repair inserted 22 buffers for
setup and 811 for hold, with setup +0.245 ps after it (the flow's estimate
of the routed wires; worst endpoint in the level-2/3 inverse vertical
update).

Detailed route
--------------

The router ended its own passes with no violation: 28,999 after the
initial route, then 3,561, 2,362, 68, 3, 3 and 0 after the six
optimization passes; the initial route and the passes took 24, 33, 23,
13, 1.5, 0.1 and 1 minutes. No antenna violation remained::

   5_2_route    Elapsed time: 1:41:40[h:]min:sec. CPU time: user 54499.74 sys 1076.32 (911%). Peak memory: 41282980KB.
   [INFO DRT-0267] cpu time = 14:37:19, elapsed time = 01:35:57, memory = 35619.70 (MB), peak = 40315.41 (MB)
   [INFO GRT-0018] Total wirelength: 872447 um
   Total wire length = 682048 um.
   Total number of vias = 1100210.

The router counted a peak of 40.3 GB, and the process's resident peak was
41.3 GB (39.4 GiB); the machine's used memory, sampled each minute, peaked
at 41.0 GB, and the swap file stayed unused all through the route.
Release 1.1's route of the same kind (run rebuild) peaked at 46.7 GB as
the router counts it and took 2 hours 7 minutes, with 806,419 um of wire
and 1,328,858 vias: the smaller netlist needs 6.4 GB less and routes in
25 minutes less.
The route went on from no snapshot here (it started at its first pass);
the router wrote its database after each pass into the snapshot folder, as
``make route`` needs to go on after a stop.

.. image:: img/layout-1.2-routed.png

The routed database of run layout-1.2 (``5_2_route_drt.odb``, before the
ECO), drawn by ``scripts/layout_routed.tcl``: standard cells, the nine
macros, the supply straps and the signal wires.
