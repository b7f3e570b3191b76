Sign-off of release 1.2
=======================

Run ``signoff-1.2``: ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` at commit ``f3728c6`` on run layout-1.2's routed
database, 11:39 to 12:18 for the ECO, the final stages and the sign-off
run, with the own checks and the views beside it. Its figures are in
``runs/signoff.csv`` (written by the run, committed at ``3908353``).

ECO
---

Sign-off's slack check on the routed database before the ECO read setup
+13.3 ps at SS and hold -0.655 ps at FF on one endpoint, a write-data input
of a level-1 forward store macro (``u_l1f.m0_wd[32]`` to
``u_l1f_ram1.u_macro/wd_in[32]``), in both modes.
The repair (``flow/eco/hold.tcl``) made 54 threshold swaps to RVT on hold
paths with at least 100 ps of setup slack (among them the inverter and the
buffer of that path), added no cell, and moved one register clock pin::

   eco: 0 cells added, 54 threshold swaps, 0 nets to route again
   eco: clock pin u_regs.thr_q\[0\]\[4\]$_SDFFCE_PN0P_/CLK from clknet_leaf_16_axil_clk_regs (55.3 um) to clknet_leaf_11_axil_clk_regs (5.5 um)

The ECO's route took two tries: the check in a session of its own found
markers that paired two held nets with the routed ones (``net10043`` and
``_016864_``), and the second try, with them routed again, left none::

   eco route: check: 2 markers round 2 routed nets, 2 held nets to release, 0 among routed nets or against cells, 0 between held nets alone
   eco check: no marker round the 4 routed nets

Sign-off
--------

::

   SIGNOFF PASS eaw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=1.0404e+05 die_area_um2=45270 core_area_um2=43402 cell_area_um2=17032 wire_length_um=6.82e+05 power_mw=82.027 period_ns=0.943 setup_slack_ns=0.012812 hold_slack_ns=0.003676

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func`` SS
     - +12.8 (``u_core_reset_sync.sync_q[1]`` to ``u_l23.u_tick_gate`` enable)
     - +23.0
   * - ``func`` TT
     - +218.0 (``m_axis_tready`` to ``u_stream_out.count_q[2]``)
     - +13.4
   * - ``func`` FF
     - +294.2 (the same)
     - +3.7 (a scan hop into ``u_l23``)
   * - ``shift`` SS, TT, FF
     - +6,455.8, +6,589.2, +6,645.6
     - +9.6, +6.2, +3.7

TNS is 0 in every mode and corner (no endpoint misses).
Routing: no router violation, short or open (681,995 um of wire as
sign-off counts it); DRC: 0 markers in judged rules on 92 of 459 windows
(46,885 in the 15 rules that stock blocks break too); LVS: 0 shorts, 0 of
111,790 nets open, every port labelled, every n-well tapped.
Clocks: worst register clock-pin slew 31.3 ps, port skew 26.3 ps.
Static IR drop 1.17% on ``VDD`` (8.21 mV) and 1.05% on ``VSS`` (7.36
mV).
Workload power at TT: 82.03 mW, of it 24.10 mW clock network, 18.00 mW
registers, 12.63 mW combinational and 27.30 mW macros; 1.61 mW of it
leakage.
Bench 12 of 12, gate-level runs 24 of 24, equiv and rtl pass, mutants
pass (survivors 14, 29 and 104 as listed in the verification plan and the
open items), coverage passes.

The project's own checks passed on the final database (``scripts/own_checks.sh``)::

   check utilization: PASS 53.8% (cells 17032 um2, macros 6320 um2, core 43402 um2; routed, 54 +- 2)
   check aspect: PASS 1.600 (263.52 x 164.70 um; 1.6 +- 0.05, long side east-west)
   check slvt: PASS 3.0% of 112111 cells (at most 25)
   check scan: PASS core_clk 18847 flops in 14 chains, fab_clk 592 flops in 1 chains, axil_clk 740 flops in 1 chains
   SCAN PASS
   XPROP PASS

The hand-off views passed their boundary check against flat timing
(largest difference 5.4 ps at SS, 2.7 ps at TT, 2.2 ps at FF; margin
10 ps).

Output stall at sign-off
------------------------

``scripts/stall_path.tcl`` on the final database with sign-off's SS
parasitics and propagated clocks: the worst path from ``u_stream_out.room``
ends at a level-1 inverse store writer's lane gate enable with +28.7 ps
(+168.0 ps at placement with ideal clocks), and from ``m_axis_tready`` at
``u_stream_out.count_q[2]`` with +98.6 ps; the room register still drives
four gates and reaches 463 endpoints.
The room register hangs on a leaf of the ``core_clk_regs`` branch that
arrives at 466 ps, about 180 ps after the clock of the gate that ends the
worst path (286 ps), which takes most of the slack that placement showed.
The stall is no longer the block's worst path: sign-off's worst setup
path at SS is the core reset synchronizer's output into the level-2/3
store's tick gate enable (+12.8 ps).

.. image:: img/signoff-1.2-final.png

The final database of run signoff-1.2 (after the ECO, fill and the final
report), drawn by ``scripts/layout_routed.tcl``.

Release run
-----------

Run ``release-1.2``: ``signoff run signoff/eaw.toml --release --out
build/release -j 12`` at commit ``3908353`` on the same final database,
14:36 to 14:59::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eaw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
