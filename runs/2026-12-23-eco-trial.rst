Hold ECO on sign-off's parasitics
=================================

Run ``eco-trial`` took the hold ECO (``flow/eco/hold.tcl``), which had
never run, to run closure-1's routed database
(``build/flow_a/results/asap7/eaw/base/5_2_route.odb``, two router passes)
in a scratch copy without its last step, the detailed router, so that it
could run beside the router of run closure-2.
Each trial used 4 threads beside that router.
Beside it, sign-off's slack check ran on the same database
(``signoff run --only slack -j 2`` on a copy of ``signoff/eaw.toml`` whose
``odb`` names that database, 940 seconds), so the flow's figures and
sign-off's stand side by side for one database.

The flow's extraction against sign-off's
----------------------------------------

The ECO as first written extracted the wires with OpenRCX and repaired to a
15 ps margin.
Its figures and sign-off's differ widely on the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, OpenRCX
     - sign-off
   * - setup WNS, slow corner (SS), ``func``
     - +143.7 ps
     - +14.1 ps (``u_inv_l23.u_job3.fin_timer[2]`` to ``u_l23.g_reader[12].fetch[6]``)
   * - hold WNS, slow corner (SS)
     - -45.4 ps, 295 endpoints
     - +26.5 ps
   * - hold WNS, typical corner (TT)
     - not read
     - +9.8 ps
   * - hold WNS, fast corner (FF)
     - -42.9 ps, 1,077 endpoints
     - -8.4 ps, 6 of 47,290 endpoints, 32.9 ps in all

::

   fail hold/func/FF: -0.00838 ns (at least 0), u_wt.u_store.g_reader[1].lane[1]$_SDFF_PP0_/QN
        to u_wt.u_store.g_reader[3].load_q[1]$_SDFF_PP0_/SI; 6 of 47290 endpoints miss, by 0.03287 ns in all
   figures: period_ns=0.943 setup_slack_ns=0.014089 hold_slack_ns=-0.00838

Sign-off extracts once with the same OpenRCX rules, after it sets a
resistance on each cut layer (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7, 6.3 on V8 and V9), and reads the one SPEF at every corner.
The kit's technology LEF gives the cut layers no resistance, so the flow's
extraction has resistance-free vias; that is the one difference found
between the two extractions, and it fits the direction of the gap (data
faster in the flow, so setup better and hold worse), but it was not
isolated by a run.
Every extracted figure of the flow in earlier records (``timing_report.tcl``
with ``EXTRACT=1``) carries this gap.
Run correlation later found its cause in the report script, not in the
vias: the script never read its extraction into the timer, which then
timed every net as its pins' capacitance alone, and the extraction equals
sign-off's once it is read.

On the flow's extraction the repair found 17,857 endpoints under its margin
and ran at two to four endpoints a second; it was stopped after 7,490 of
them (40 minutes).
It had taken the worst hold from -45.4 ps to -6.7 ps in its first 700 and
then stood at -6.727 ps on ``u_l1f.g_writer[0].g_lane[0].sample_q[11]/SI``,
a scan hop wired straight from a flop's ``QN`` with 862.7 ps of setup slack
that the repair never buffered (RSZ-0066).

Fixes
-----

* The ECO now reads sign-off's SPEF of the routed database at both of the
  flow's corners, and its margin is 5 ps.
  ``make eco`` runs sign-off's slack check on the routed database first,
  which gives the figures before the ECO and the SPEF.
  The ECO session then reads sign-off's hold exactly (``eco: before fast
  hold worst -8.4 ps, 6 endpoints below 0``).
* Each endpoint that the repair leaves below zero, with at least 100 ps of
  setup slack, gets an ``HB2xp67`` delay cell in front of it
  (``insert_buffer -load_pins``), in up to three rounds.
  On the flow's extraction at a zero margin, this placed 7 cells after the
  repair's 88 and left no endpoint below zero at either corner.
* The incremental global route on a routed database stopped with GRT-0116
  (congestion) for 176 rerouted nets, since the global router counts the
  detailed wires against its capacity.
  It now runs with ``-allow_congestion`` and writes its congestion report,
  and the detailed router resolves the few guides.
* The ECO's summary took the first path group's worst slack; it now takes
  the worst over all groups.

Result on sign-off's parasitics
-------------------------------

::

   [INFO RSZ-0046] Found 25 endpoints with hold violations.
       final |       0 |      29 |            0 |    +0.0% |   5.045 |   0.000 | u_l1i.g_reader[0].load_q[2]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco: 29 cells added, 58 nets to route again

.. list-table::
   :header-rows: 1

   * - ECO
     - endpoints repaired
     - cells added
     - time to the router
   * - OpenRCX, 15 ps margin
     - 17,857 (stopped at 7,490)
     - not counted
     - stopped after 40 minutes
   * - OpenRCX, 0 ps margin
     - 1,090
     - 88 and 7 delay cells
     - 1.4 minutes for the repair
   * - sign-off's SPEF, 5 ps margin
     - 25
     - 29
     - 0.7 minutes for the repair

Clocks and electrical
---------------------

Sign-off's clocks and electrical checks ran on the same database
(``--only clocks,electrical -j 2``, 3,027 and 1,085 seconds) and pass:

::

   PASS  electrical   13 of 13 items passed, 1085 s
   PASS  clocks       22 of 22 items passed, 3027 s
   slew/func/TT | 35.025 ps (at most 60), u_l23.g_writer[1].g_lane[2].sample_q[7]$_DFF_P_/CLK; 0 of 23168 pins over
   slew/func/SS | 0 pins over; worst place10845/A 0.3127 ns (at most 0.32)
   port_buffers | 0 ports meet logic with no buffer or pad between

Register clock pins reach at most 35.0 ps at TT (the limit is 60 ps, and
run full-flat had 74.9 ps), no pin is over its slew or capacitance limit at
any corner, and every port has its buffer.
The worst data slew at SS, 312.7 ps on ``place10845/A``, leaves 7.3 ps to
the limit.
Port skew is at most 19.3 ps on ``core_clk`` (limit 47.15 ps), 9.5 ps on
``axil_clk`` and 6.2 ps on ``fab_clk``; the clock skew figure is 79.7 ps
and the mean ``core_clk`` arrival 374.5 ps at SS.

Not run here: the ECO's detailed route, and sign-off on the patched
database.
The figures after the ECO come from the whole sign-off run on the final
database.
