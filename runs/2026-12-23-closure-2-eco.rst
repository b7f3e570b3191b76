Closure run 2: the ECO on the routed database
=============================================

Run ``closure-2-eco``: ``make final`` on run closure-2's routed database
(``5_2_route_drt.odb``, the router at its own end with no violation), 10
threads for the repair and the route, in four tries.
Sign-off's slack check on that database, the ECO's first stage, is in the
record of run closure-2's route (setup -12.5 ps at SS on 5 endpoints, hold
-9.3 ps at FF on 10 endpoints).

Try 1: the router stopped on an untouched pin
---------------------------------------------

The ECO as it stood at commit ``ae5bc4f`` ran its repair and its detailed
route in one session.
The repair made the edits of the trial without router: 15 threshold swaps
for setup (one of them a hold buffer, ``HB4xp67`` to ``BUFx4`` in SLVT) and
29 hold buffers by the database's count, where the repair's own summary
reads ``Inserted 12 hold buffers``; 97 nets to route again.
The router's pin access in that session covered part of the design (2,224
pins, 319 unique instance patterns, about 40,000 groups, against 79,173
groups in the flow's own route), and 22 minutes into its first pass it
stopped:

::

   Completing 50% with 1119 violations.
   elapsed time = 00:21:46, memory = 45763.00 (MB).
   [ERROR DRT-1231] Pin u_sequencer.height_last_q\[11\]$_DFF_P_/SE does not have access point

The flop is about 21 um from the nearest changed cell, and its net
(``net11603``) was not among the 97.
A standalone ``pin_access`` on the same edited database (from the trial,
10 threads, 11 minutes) gave every standard-cell pin a preferred access
point (``after: 0 standard-cell signal pins without a preferred access
point``), so the pin is not unreachable in itself.

Try 2: the route in a session of its own
----------------------------------------

Commit ``a61b38b`` split the ECO into three stamped stages: sign-off's
slack check on the routed database (its parasitics), the repair with its
incremental global route (``flow/eco/hold.tcl``, written as
``5_2_eco_edit.odb``), and the detailed route in a session of its own
(``flow/eco/route.tcl``).
A router stop on DRT-1231 adds the pin to a list whose nets lose their
wires and are routed again, and the route runs again.
Since the edits repeat exactly, this try's list was started with the pin of
try 1.
In its own session the router computed pin access for the whole design, as
in the flow's own route (9.5 minutes), and went past the point of try 1
without a stop; its first pass ended so:

::

   Completing 100% with 3044 violations.
   elapsed time = 00:53:56, memory = 43425.75 (MB).
   [INFO DRT-0199]   Number of violations = 3073.
   [INFO DRT-0267] cpu time = 08:25:25, elapsed time = 00:53:57, memory = 43425.84 (MB), peak = 45894.65 (MB)

The first pass reworks the whole die, not the changed nets alone, and its
3,073 violations are about those that the flow's own route had after its
second pass (4,524), whose next passes took 70, 43 and 22 minutes.
With a whole sign-off run still to make in the session, the route was
stopped at the start of its second pass.

Tries 3 and 4: threshold swaps without the router
-------------------------------------------------

The setup miss needs only threshold swaps, and a swap between ASAP7's LVT
and SLVT masters keeps every shape on the routing and cut layers (their
LEF macros differ only in the implant layers ``LVTN``/``SLVTN`` and
``LVTP``/``SLVTP``; 0 of 212 pairs differ otherwise).
Commit ``54249fc`` made this the ECO's default (``ECO_HOLD=0``): the repair
keeps the swaps that leave every routing shape in place, reverts the one
resize (``hold15288`` back from ``BUFx4_ASAP7_75t_SL`` to
``HB4xp67_ASAP7_75t_L``), and adds no hold buffer, and the route stage runs
the router only for nets without a wire.

Try 3 left 41 nets without a wire, the nets of the 14 swapped cells, so the
router started its whole-die pass again and was stopped.
Without the incremental global route the repair crashed on its first swap
(signal 11 in ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``),
so its start stays.
A swap by odb alone on the routed database, with the incremental global
route started and through a detailed placement with the other cells
locked, kept every wire of the swapped cell's nets (tried on
``_127441_``, OR4x1 to SLVT), so the wires go in the repair itself.
Try 4: the repair writes its swaps as a list beside its database, and the
route stage makes the same swaps by odb on the routed database.

Try 4 at commit ``37f6c3d``:

::

   eco: hold15288 back from BUFx4_ASAP7_75t_SL to HB4xp67_ASAP7_75t_L
   eco: 1 resizes of the setup repair reverted
   worst slack max 8.6
   eco: 0 cells added, 14 threshold swaps, 0 nets to route again
   eco: after fast hold worst -9.3 ps, 10 endpoints below 0
   eco route: 14 threshold swaps on .../5_2_route_drt.odb
   eco route: 0 nets without a wire

Fill, the final report and the GDS followed (``6_final.gds`` at 07:38,
about 20 minutes after the ECO's start).

Hold without the router, a probe
--------------------------------

The ten hold misses at FF are launched by two groups of address and write
enable flops into ``u_l1i_ram1`` (seven endpoints, clock buffer
``clkbuf_4_13_0_u_l1i.tick_clk``) and ``u_l23_ram0`` (three, clock buffer
``clkbuf_leaf_6_u_l23.tick_clk``).
A probe on the final database with sign-off's SS and FF parasitics (not
committed) slowed both launching clock buffers from SLVT to LVT, the only
slower threshold that the flow loads:

::

   S start: hold fast -9.296563, setup slow 8.598678
   S swap clkbuf_4_13_0_u_l1i.tick_clk BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_L: hold fast -7.736645, setup slow 8.598678, hold slow 18.334501

1.6 ps of the 9.3 ps, so the misses need the hold buffers and their route
(``ECO_HOLD=1``), for which the route that try 2 stopped is the measure:
about an hour for the first pass and more for the passes after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - sign-off, SS setup and FF hold
     - routed database
     - final database after the ECO
   * - setup WNS at SS, ``func``
     - -12.5 ps (5 endpoints)
     - +8.6 ps
   * - hold WNS at FF, ``func`` and ``shift``
     - -9.3 ps (10 endpoints)
     - -9.3 ps (10 endpoints)
   * - cells changed
     -
     - 14 threshold swaps, 0 added
   * - router violations
     - 0
     - 0 (no router run)

The figures after the ECO are those of run signoff-closure-2.
Not done: the ECO with its hold buffers to the router's end, and the
router's snapshots in the ECO's route, so that a stopped ECO route cannot
yet go on in a later session.
