Cusk-EAW closure
================

``eaw`` is closed as one flat database, from synthesis through the clock
tree, routing and an ECO on the routed database to sign-off.
Each class of miss below was worked at its cause, and the fix stays in the
RTL or the flow, so that ``make signoff`` repeats it from a clean checkout.
Effects name the run that measured them, and the run table in ``runs/``
gives each run's commit.
Release 1.1 found most of these classes, and release 1.2's runs show what
the same fixes gave on the smaller netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - class
     - cause found
     - fix
     - effect
   * - hold cells after the tree
     - scan hops between clock gates' subtrees share only the clock root,
       so the derates on both branches cost each hop about 40 ps of hold
     - chains ordered by clock gate within 30 um tiles
     - 5,373 hold cells after the tree against 12,356 with chains stitched
       by location, hold met with its 10 ps margin (run closure-1); 6,371
       in run closure-2, whose store writers' lane and word clock gates fell
       on different branches of the tree (998 more cells, two thirds of
       them on those hops); release 1.2: 920 hold buffers after the tree
       and 811 at global route (run layout-1.2)
   * - hold on routed wires
     - the flow's reports of extracted wires read hold about 40 ps worse
       and setup 130 ps better than sign-off on the same database, because
       ``scripts/timing_setup.tcl`` never read its extraction into the
       timer and so timed each net as its pins' capacitance alone; the
       extraction itself equals sign-off's, cut resistances included (run
       correlation); the flow's global-route estimate reads setup 12 to
       37 ps pessimistic at SS and hold up to 33 ps optimistic at FF at the
       macros' inputs (run correlation); the last misses sat behind a
       macro clock buffer 171 um from its leaf, 93 ps after the launching
       flops' clock
     - the report reads its extraction back as a SPEF, ahead of the SDC
       (run correlation); the ECO (``make eco``) repairs on sign-off's
       parasitics of the routed database, by swaps to RVT on hold paths with at least 100 ps
       of setup slack, which keep every wire
     - 29 hold buffers did not fit a route (run closure-2-eco); 61 swaps to
       RVT took hold at FF from -9.3 to +5.0 ps with no router (runs
       eco-rvt, signoff-eco-rvt); release 1.2: 54 swaps to RVT took hold
       at FF from -0.655 ps on one endpoint to +3.7 ps (run signoff-1.2)
   * - setup on routed wires
     - the flow's estimate at global route read +0.5 ps where sign-off read
       -12.5 ps at SS on the routed database
     - the ECO swaps cells on the worst paths from LVT to SLVT, whose
       layouts differ only in the implant layers, on the routed database
       by odb, with no router
     - 14 swaps, setup +8.6 ps at SS (run signoff-closure-2); release 1.2
       read +13.3 ps at SS before its ECO, needed no swap to SLVT and
       signed off at +12.8 ps (run signoff-1.2)
   * - lifting step at placement
     - in the area recovery the late ratio bits ``r[1:0]`` fed one adder
       after the other rows were added, which placement at SS read at
       -31.9 ps on 15 endpoints
     - the step adds its early rows once and forms one total for each value
       of ``r[1:0]`` with one adder each, so the late bits drive only the
       final select (588 um\ :sup:`2` over the twelve steps)
     - setup +8.0 ps at placement with ideal clocks, and the worst path at
       sign-off lies outside the steps (runs area-rtl, layout-1.2,
       signoff-1.2)
   * - ECO route
     - on the whole routed database the router's incremental passes count
       violations among wires they may not touch and stop on pins without
       an access point (DRT-1231) on nets that the ECO had not touched;
       with the other wires held as fixed shapes the router does not judge
       end-of-line and corner rules against them
     - the route runs in a session of its own, and every net that keeps
       its wire holds it as special shapes while the ECO's nets are routed;
       a check in a new session runs the router's checker round each
       routed net, and a net that a marker pairs with a routed one is
       routed again with them in the next try
     - hold buffers: 3,073 violations after the first pass (run
       closure-2-eco); clock-pin moves on the whole database: 2,710
       violations after two passes and DRT-1231 after 2 hours 11 minutes at
       47.7 GB (run eco-move); with the wires held: 0 router violations in
       2 minutes at 8.2 GB (run eco-held), but sign-off found 5 end-of-line
       and corner markers against held wires (run signoff-eco-held); with
       the check: none after the second try with ``net9347`` and
       ``_058367_`` routed again (runs eco-check, signoff-eco-check);
       release 1.2: the first try's check paired ``net10043`` and
       ``_016864_`` with routed nets, the second try left none, and
       routing and DRC pass (run signoff-1.2)
   * - rtl check
     - synthesis widened register arrays into one memory word and merged
       equal registers, so 2,090 to 3,707 RTL registers had no partner
     - arrays mapped one word an element, and read registers kept before
       synthesis
     - the check passes on the final netlist (run signoff-closure-2);
       release 1.2: 20,709 of 20,715 next states proved, 6 on 64 random
       runs of 20,000 cycles (run signoff-1.2)
   * - clock-gate enable slew
     - no design repair between placement and global route
     - the repair at global route fixes it
     - worst slew 292.5 ps of 320 at SS (run signoff-closure-2); release
       1.2: 280.9 ps, on a weight-table entry's clock-gate test enable (run
       signoff-1.2)
   * - clock-pin slew
     - tree leaves not limited; then one flop hung on a leaf about 120 um
       away; in release 1.4 one flop hung on the net that drives nine leaf
       buffers across about 100 um
     - 70 ps limit on the tree at the slow corner; the ECO moves a register
       clock pin more than 50 um from its leaf to the nearest leaf of the
       same gated clock, and a register clock pin on a net that drives
       clock buffers to the nearest of their leaves, timed before its hold
       swaps
     - 8 pins over 60 ps at TT in run full-flat; one pin at 86.6 ps after
       the tree's limit (run signoff-eco-rvt); with the moves 30.1 ps, first
       with routing and DRC markers (run signoff-eco-held), then clean (run
       signoff-eco-check); release 1.2: one pin moved from 55.3 to 5.5 um,
       worst pin 31.3 ps (run signoff-1.2); release 1.4:
       ``u_l1f.clear_q`` at 87.5 ps on ``clknet_2_0_0_core_clk_regs``,
       moved to a leaf 18.6 um away, whose later clock first cost its scan
       input 7.7 ps of hold at FF until the move was timed before the
       swaps (run signoff-1.4)
   * - router violations
     - end-of-line keep-out between the access wires of one cell's pins on
       M2
     - placement padding tried, with no effect
     - zero violations at the router's own end in its eighth pass, 198
       minutes (run closure-2); release 1.2: zero after pass 7 (28,999,
       3,561, 2,362, 68, 3, 3 and 0), 102 minutes (run layout-1.2);
       release 1.4: zero after pass 8 (29,481, 3,963, 2,285, 91, 12, 7, 7
       and 0), 104 minutes (run layout-1.4)
   * - markers the router does not count
     - the router's last pass counts 0 violations, yet its checker run
       afresh on the whole routed die finds two corner-spacing markers
       between nets that the router left (M3, ``net9523`` and
       ``net10693``; M4, ``net10815`` and ``net11951``); the ECO's check
       reads only round the nets that the ECO routes, so both stood to
       sign-off's routing check (run signoff-1.5)
     - ``make route_check`` (``flow/route_check.tcl``) runs the checker on
       the whole die, looks for each marker again in a box 1 um round it,
       since the whole-die run also reports markers at the edges of its
       own tiles, and the ECO's route starts with the nets of the markers
       found again on its list
     - run route-check: 1,128 markers on the whole die (5 minutes at 8
       threads, 46 GB resident), two found again, the four nets routed
       again by the ECO's route, which ended clean after five tries;
       both grades ``SIGNOFF PASS``, routing 6 of 6 (run route-check)
   * - router memory
     - the router's memory grows with the share of a pass done, not with
       threads
     - pinned at 10 threads
     - 45.8 GB as the router counts it and 46.9 GB resident (run
       closure-2), 46.7 GB in run rebuild; release 1.2: 40.3 GB and
       41.3 GB resident (run layout-1.2); the swap file stayed unused in runs
       rebuild and layout-1.2; release 1.4: 43.6 GB and 44.7 GB resident
       (run layout-1.4, swap not sampled)
   * - route longer than a session
     - the router keeps its work in memory until its end, so a stop loses
       every pass
     - the router writes its database after each pass, and ``make route``
       goes on from the newest one under the same stamp
     - tried on the flow's small gcd design (63 violations in the snapshot,
       none after the continued route); not yet used on this design: run
       layout-1.2's first start was lost with its machine's folder, and the
       run started again from the beginning
   * - timing abstract
     - the abstract counted each output's load twice, since the model was
       written after the loads were set
     - the abstract is written without the port loads
     - the boundary check passes at SS, TT and FF, largest difference
       5.6 ps against a 10 ps margin (run signoff-closure-2); release 1.2:
       5.4 ps (runs signoff-1.2 and handoff-1.2)

The hold-cell count of run closure-2 has one cause left open: the store
writers' lane and word clock gates on different branches of the tree.
Release 1.2's writers of four stores pack in place, and its tree repair
needed 920 hold buffers; that count was not split by cause.
