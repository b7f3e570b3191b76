First full pass of the flat netlist
===================================

Run ``full-flat``: the whole flow on the RTL and flow of commit
``5933f0b``: ``make place`` (synthesis, floorplan, timing- and
routability-driven placement, 8 threads), then the flow's steps called one
by one on its databases: ``do-cts`` (12 threads), ``do-grt``,
``do-5_2_route`` with ``DETAILED_ROUTE_END_ITERATION=30``, fill,
``do-finish`` and ``do-gds`` (14 threads each).
Its synthesis, floorplan and placement are those of commit ``f2bf033``;
the commit after it only lets the GDS merge take the fakeram without
layout.
Timing below is from ``scripts/timing_report.tcl``, one corner a session,
mode ``func``, placement parasitics, unless a line says otherwise.

Synthesis and outline
---------------------

Synthesis is flat from this run on (``SYNTH_HIERARCHICAL = 0``), after the
run ``route-first`` ran out of memory in detailed routing at 162,187
synthesized cells.

.. list-table::
   :header-rows: 1

   * - figure
     - hierarchy kept (run ``place-idle``)
     - flat (this run)
   * - synthesized cells
     - 162,258
     - 124,861
   * - synthesis time
     - about 10 minutes
     - 4 minutes 8 seconds
   * - cell area with scan flops (outline's estimate)
     - 21,923 um\ :sup:`2`
     - 17,871 um\ :sup:`2`
   * - core (width by height)
     - 289.17 by 180.90 um
     - 267.62 by 167.40 um
   * - central band
     - 96.90 um
     - 83.40 um

The size check passes on the flat netlist (``signoff run --only size``,
124,852 cells counted, 117,649 of them logic), so its pending row was removed.

Placement
---------

.. image:: img/full-flat-place.png

*Placement density after detailed placement (macros dark red, the two
pass-through fences in the center band).*

Global placement took 38.4 of the 51 minutes.
Its routability passes ran 6,744 iterations and ended without reaching
their target:

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.3767

Global routing later found no overflow at 22.65% of the tracks (below),
so the routability passes cost about half an hour a run for nothing that
routing needed; the next pass should place without them.

From ``scripts/check_floorplan.tcl`` on the placed database: utilization
53.7% (17,754 um\ :sup:`2` of cells, 6,320 um\ :sup:`2` of macros, core
44,800 um\ :sup:`2`), aspect 1.599, SLVT 0.0% of 122,063 cells, nine
macros placed and oriented, no cell in a keep-out, pins on their sides,
signals on M2 to M7, 16 chains in one domain each (``core_clk`` 21,845
flops in 14, ``fab_clk`` 592 in 1, ``axil_clk`` 736 in 1), fences whole.

.. list-table::
   :header-rows: 1

   * - clock
     - setup, slow (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - ``core_clk``
     - +16.7
     - +9.9
     - -16.9 (230 endpoints)
   * - ``axil_clk``
     - +516.4
     - +29.5
     - +8.4
   * - ``fab_clk``
     - +208.3
     - +39.3
     - +13.7

Clocks are ideal here; the stage's target was -47 ps.

Clock tree
----------

The tree used SLVT buffers (``CTS_BUF_LIST``) and the hold margin was
10 ps.
The tree builder inserted 83 delay buffers; the mean ``core_clk`` arrival
at the 668 crossing registers was 443.2 ps at the slow corner, against
523.8 ps in run ``cts-first``, and nine ``BUFx4f`` brought ``axil_clk``
from 298.4 to 450.7 ps there.
Each macro was hung on the tree net of matching driver arrival within
80 um of its clock pin.

::

   [INFO RSZ-0046] Found 14769 endpoints with hold violations.
       final |       3 |   17742 |            0 |    +5.0% | -96.025 | -34056.508 | u_l1i_ram0.u_macro/we_in
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17742 hold buffers.

The step took 19.3 minutes and added 17,742 hold buffers (25,916 in run
``cts-first``).

Timing of the tree database, clock wires estimated on M5 as the flow does
after ``flow/pre_cts.tcl`` (``scripts/timing_report.tcl`` of commit ``1de5fb9``):

.. list-table::
   :header-rows: 1

   * - clock
     - setup, slow (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - ``core_clk``
     - +1.9
     - -57.4 (308 endpoints, -4.7 ns total)
     - -93.9 (2,461, -33.0 ns total)
   * - ``axil_clk``
     - +496.7
     - +30.1
     - +3.8
   * - ``fab_clk``
     - +206.2
     - +28.0
     - +10.2

The run records ``cts-first`` and this one first read the tree with the
platform's clock wire estimate (51 ohm/um), which gave -59.8 ps of setup
and -124.8 ps of hold on this database, 4,780 hold misses of which 2,387
were scan inputs: the clock port's net alone read 89.6 ps against 23.0 ps,
and one leaf 93 ps.
That was the difference from the flow's own view that run ``cts-first``
left untraced; the report now estimates clock wires as the flow does, and
sign-off's extracted parasitics decide.

Worst hold path, fast corner, with the platform's clock wire estimate
(excerpt):

::

   u_l1i.we_q[0]$_SDFF_PP0_/CLK               317.3  (tick-gated tree)
   u_l1i_ram0.u_macro/we_in                   393.6  (two hold buffers)
   clkbuf_leaf_59_core_clk_regs/Y             378.6  (15 loads, 91.6 fF)
   u_l1i_ram0.u_macro/clk                     445.9  (67.3 ps of wire)
   library hold time                           50.0
   slack (VIOLATED)                          -112.3

The macro's leaf was chosen by the arrival at its driver, but the leaf
also drove the other macro of the pair, 80 um away, and the wire to the
pin added 67 ps, so the macro captured well after its registers launched.
The other hold misses are between registers of different gated subtrees:
the tree builder balances each gate's subtree alone, so registers of
different gates differ in arrival, and the derates
act on all of the clock path below the port.

Macro clocks for the next pass
------------------------------

``flow/post_cts.tcl`` of the next commit hangs each macro on a buffer of
its own, placed at its clock pin and fed from the net that clocks the gate
of most of its launching registers.
A trial of that script section on this run's tree database (slow
libraries, placement parasitics, macros taken off and hung again) gave:

::

   cts: u_l1d_ram0.u_macro clocked from clknet_leaf_5_core_clk (the gate of 64 of its 80 launching registers), at 408.3 ps against 457.4 ps at the registers
   cts: u_l1d_ram1.u_macro clocked from clknet_leaf_5_core_clk (the gate of 64 of its 80 launching registers), at 435.8 ps against 456.8 ps at the registers
   cts: u_l1i_ram1.u_macro clocked from clknet_leaf_38_core_clk (the gate of 64 of its 80 launching registers), at 452.6 ps against 468.4 ps at the registers

Every macro then captures 16 to 52 ps before its registers launch.
Without the buffer, the far macro of each pair came up to 56 ps late.

The whole clock-tree step was then run again with that script (run
``cts-second``: ``do-cts`` at 2 threads in a folder of its own, on this
run's placed database, beside this run's routing):

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ``cts-second``
   * - hold endpoints before repair
     - 14,769
     - 14,201
   * - worst hold before repair (flow's view)
     - -114.0 ps, ``u_l1i_ram0.u_macro/wd_in[52]``
     - -76.7 ps, ``u_inv_l23.thr_hh[0][11]$_SDFFCE_PN0P_/D``
   * - hold buffers added
     - 17,742 (+5.0% area)
     - 15,888 (+4.5%)
   * - worst hold left (flow's view)
     - -96.0 ps, ``u_l1i_ram0.u_macro/we_in``, -34.1 ns total
     - -48.6 ps, ``u_inv_l23.thr_hh[0][11]$_SDFFCE_PN0P_/D``, -23.2 ns total
   * - fast hold, ``scripts/timing_report.tcl``
     - -93.9 ps, 2,461 endpoints, -33.0 ns total
     - -48.6 ps, 2,132 endpoints, -22.5 ns total
   * - slow hold, ``scripts/timing_report.tcl``
     - -57.4 ps, 308 endpoints
     - -42.2 ps, 233 endpoints
   * - slow setup, ``scripts/timing_report.tcl``
     - +1.9 ps
     - +1.9 ps

The macros no longer lead the hold misses; the misses left are between
registers of different gated subtrees.

Global routing
--------------

``do-grt`` (14 threads) took 14.4 minutes at a peak of 3.9 GB, nine of them
in pin access.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              978005        409041           41.82%             0 /  0 /  0
   M3             1392356        517982           37.20%             0 /  0 /  0
   M4             1071296        225847           21.08%             0 /  0 /  0
   M5             1099054        154234           14.03%             0 /  0 /  0
   M6              761563         54713            7.18%             0 /  0 /  0
   M7              812715         23267            2.86%             0 /  0 /  0
   Total          6114989       1385084           22.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1024963 um
   [INFO ANT-0002] Found 0 net violations.
   [INFO RSZ-0094] Found 22 endpoints with setup violations.

The setup repair after it resized 26 cells and added 3 buffers; the
design then had 143,732 instances.

.. image:: img/full-flat-rudy.png

*Estimated congestion (RUDY) on the global-route database. The hot
stripes are the macros' pin edges, where each macro's signals
meet the rows beside it, and the pass-through fences in the center band.*

Detailed routing
----------------

The first try (``DETAILED_ROUTE_END_ITERATION=30``, 14 threads) had a swap
file of 64 GB beside the machine's 47 GB, after run ``route-first`` was
stopped for want of memory; it was not used.
Pin access took 10 minutes and the first pass 61 minutes, at a peak of
44.4 GB:

::

   [INFO DRT-0199]   Number of violations = 36690.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    328      0    238      0      7      0      1      0
   EOL                  0      0   1683      0    311      0    164      0      8      0      1      0      1
   Metal Spacing      107      0    864      0   2192      0    557      0    113      0     35      0      1
   Recheck             42      0   7182      0   4226      0    716      0     81      0      4      0      0
   Short                0      1   3478    117    873     40    362     24    139      2      7      0      0
   eolKeepOut           0      0  10803      0   1148      0    791      0     36      0      3      0      3
   [INFO DRT-0267] cpu time = 12:34:32, elapsed time = 01:01:15, memory = 40674.02 (MB), peak = 44396.19 (MB)

Two thirds of the violations are on M2, the most used layer, where the
cells' pins are reached; the repair passes after the first would take some
hours at this rate, which the session did not have.
The try was stopped as its second pass began, and detailed routing was run
again with ``DETAILED_ROUTE_END_ITERATION=1``, to keep the first pass's
result and make the GDS and the sign-off run on it, violations and all.
The router takes that number as the index of its last pass, so the second
try ran passes 0 and 1; its first pass repeated the first try's exactly
(36,690 violations).
Closure needs fewer cells, less demand on M2 (global-route adjustments that
move wiring up, lower density beside the macros) and the router's repair
passes run to the end.

The second try took 1 hour 55 minutes at a peak of 45.5 GB (2 GB of it in
swap while a CI test ran beside it); its second pass took 68 minutes and
left 4,307 violations:

::

   [INFO DRT-0199]   Number of violations = 4307.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     93      0     40      0      1      0
   EOL                  0    257      0     60      0     31      0      0      0      0
   Metal Spacing       27     81      0    669      0     73      0     27      0      2
   Recheck             26    625      0    443      0     52      0      0      0      0
   Short                0    140      3    132      0     28      0      0      0      0
   eolKeepOut           0   1161      0    204      0    132      0      0      0      0
   [INFO DRT-0267] cpu time = 14:22:54, elapsed time = 01:08:19, memory = 41911.16 (MB), peak = 45539.13 (MB)
   Total wire length = 795459 um.
   [INFO ANT-0002] Found 0 net violations.

The fill-cell, density-fill and final steps followed; the final step wrote
``6_final.odb``, ``6_final.def`` and ``6_final.v`` and was stopped in its
own extraction and reports, which sign-off does again, to leave the time
to sign-off; ``do-gds`` then streamed the GDS.

Sign-off
--------

.. image:: img/full-flat-final.png

*Placement density of the final database; the dark patches are where the
tree's hold buffers went.*

For time, the whole set of sign-off checks was started as partial runs side
by side on the final database, each with its own output folder
(``signoff run signoff/eaw.toml --only GROUPS --out build/so_NAME``):
``timing`` (4 cores), ``layout`` (3), ``logic,gatesim`` (3),
``decks`` (3, once the GDS was streamed) and the function and project
checks (2).
No single whole run was made, and the session ended before some checks
finished; those are named below as not finished.

The first runs showed that four ``axil_clk`` balance nets had the names of
their buffers (``axil_balance12127`` and so on), which kept Yosys from
reading the final netlist: ``equiv``, ``rtl``, ``structure``,
``crossings``, ``gatesim`` on the final netlist, ``power`` and ``ir``
stopped with

::

   ERROR: Cannot add cell `\axil_balance12127' because a signal with the same name was already created

and ``parasitics`` found those four nets without parasitics.
``flow/eco/net_names.tcl`` renamed the four nets on the final database
(names only), and ``logic,gatesim,power,ir`` were run again on it
(``build/so_eco``); the flow now names the buffers and nets apart.
The GDS was streamed before the rename; net names are not in it.

Results, as each check printed them (``SS``, ``TT``, ``FF`` are the slow,
typical and fast corners):

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       runs/signoff.csv has no row for eaw: run once with --record, and commit it
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed          (after the rename)
   PASS  crossings    4 of 4 items passed          (after the rename)
   FAIL  structure    4 of 6 items passed          (after the rename)
           fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rdata[20], ...
           fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], ...
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  corners      11 of 11 items passed
   FAIL  parasitics   0 of 3 items passed          (the four nets above, before the rename)
   FAIL  slack        30 of 42 items passed
           fail hold/func/SS: -0.05806 ns, u_l1d.m0_addr[2]$_SDFF_PP0_/QN to u_l1d_ram0.u_macro/addr_in[2]; 370 of 47312 endpoints miss, by 5.512 ns in all
           fail hold/func/TT: -0.074272 ns, same path; 951 of 47312 endpoints miss, by 12.24 ns in all
           fail hold/func/FF: -0.08703 ns, same path; 2467 of 47312 endpoints miss, by 31.36 ns in all
           fail output_setup/shift/SS: -1.4271 ns, core_rst_n to m_axis_tvalid; 8 of 364 endpoints miss
           fail hold/shift/SS: -0.085312 ns, scan_in[5] to u_l1f.g_reader[0].load_q[1]$_SDFF_PP0_/SI; 384 of 47328 endpoints miss
           fail output_hold/shift/SS: -0.14457 ns, u_passthru.pt_n_data[140]$_DFF_P_/QN to pt_n_data[140]; 297 of 364 endpoints miss
           (and the same three classes in shift at TT and FF)
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 78 pins over; worst u_inv_l1.u_clock_gate.u_icg/SE 0.6585 ns (at most 0.32)
           (55 pins at TT, 62 at FF, and the same in shift)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 143 shorts: VSS to _078422_ to _078491_ to clknet_0_u_l23.g_reader[3].g_buffer[1].buffer_clk, ...
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 74.91 ps (at most 60), u_inv_l23.u_datapath.u_vertical_predict.u_ratio.lower_select[1]$_DFF_P_/CLK; 8 of 23179 pins over
           (the same in shift)
   PASS  gatesim      24 of 24 items passed        (after the rename: synthesized and final netlists)
   PASS  power        5 of 5 items passed          (after the rename)
   PASS  ir           2 of 2 items passed          (after the rename)
           VDD: Total power 8.80e-02 W, Worstcase IR drop 9.62e-03 V, Percentage drop 1.37 %
           VSS: Worstcase IR drop 9.45e-03 V, Percentage drop 1.35 %   (from the IR tool's logs)

Setup passed in mode ``func`` at all three corners with extracted
parasitics; the misses are hold at the macro inputs and between gated
subtrees (the class that the next commit's macro clocking and a balanced
tree address), the shift mode's output budgets and the reset-to-output path
there, the slew of the clock gates' test-enable net, and the router's
shorts.

The project's own checks (``scripts/own_checks.sh``) on the final database
after the rename: ``SCAN PASS`` (16 chains, 23,173 flops), ``XPROP PASS``,
and the floorplan check passes but for utilization, 59.8% (20,490
um\ :sup:`2` of cells, 6,320 um\ :sup:`2` of macros, 44,800 um\ :sup:`2`
of core) against 54 +- 2, since the tree and its 17,742 hold buffers added
2,736 um\ :sup:`2` of cells after placement; SLVT was 2.6% of 144,324
cells.
For 54% at about 1.6:1 that cell area needs a core of 281.178 by
176.58 um (die 285.498 by 180.90 um).

Not finished when the session ended: ``routing`` and ``rtl`` on the
renamed database, and ``drc``.

