ECO run eco-rvt: hold by threshold swaps to RVT, and clock-pin moves
===================================================================

Run ``eco-rvt``: ``make final ROUTE_CORES=10`` on run closure-2's routed
database (``5_2_route_drt.odb``), with the ECO's repair in
``flow/eco/hold.tcl`` at commit ``deaaecb`` (route with clock-pin moves,
stopped) and its route at commit ``33a3dc1`` (threshold swaps only, the
final database).
Sign-off's parasitics of the routed database come from the ECO's first
stage, unchanged since run closure-2-eco (setup -12.5 ps at SS, hold
-9.3 ps at FF on 10 endpoints).

Cause of the hold misses
------------------------

A probe on run signoff-closure-2's final database with sign-off's
parasitics (not committed) read the worst path so:

::

   0.2394 ^ u_l1i.m1_addr[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.2919 ^ u_l1i.m1_addr[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   0.3263 ^ place9986/Y (BUFx3_ASAP7_75t_L)
   0.3600 v _117609_/Y (INVx1_ASAP7_75t_L)
   0.3607 v u_l1i_ram1.u_macro/addr_in[6] (fakeram_256x64)
   ...
   0.2334 ^ clkbuf_leaf_38_core_clk/Y (BUFx24_ASAP7_75t_SL)
   0.3299 ^ macro_clkbuf_25/Y (BUFx12f_ASAP7_75t_SL)
   0.3323 ^ u_l1i_ram1.u_macro/clk (fakeram_256x64)
   0.0500    0.3700   library hold time
   -0.0093   slack (VIOLATED)

The macro's clock buffer sits at the macro's clock pin, 171 um from the
leaf that drives it, so the macro's clock arrives 93 ps after the
launching flop's, and the macro asks for 50 ps of hold.
The same path has 634 ps of setup slack at SS.
Every cell on it is already LVT, the slowest flavor the flow had loaded.

Hold by threshold swaps
-----------------------

The kit's RVT cells have the same shapes on the routing and cut layers as
their LVT and SLVT twins (0 of 212 pairs differ, as the ECO's own
comparison of the abstracts finds), so a swap to RVT keeps every wire.
Sign-off reads the RVT Liberty files already.
The probe swapped ``place9986`` and ``_117609_`` to RVT: hold at FF on that
endpoint went from -9.3 to +3.7 ps, setup at SS from 634.4 to 593.1 ps.

The ECO's comparison of the shapes was seen to refuse a twin once:
``tests/eco/rvt_twin.sh`` runs it on the kit's RVT abstracts and on a copy
in which one pin rectangle of the RVT ``BUFx3`` is 7 nm wider, and reads
``kit abstracts: BUFx3_ASAP7_75t_R; widened pin: NULL`` (``RVT TWIN
PASS``).

``flow/eco/hold.tcl`` now swaps, after the setup repair, each LVT or SLVT
cell on a hold path below the ECO's margin (5 ps) to RVT when the setup
slack through it at SS is at least 100 ps, the combinational cells first
and the launching register only when they are not enough.
The stages from the ECO on load RVT (``ASAP7_USE_VT="LVT SLVT RVT"`` from
the Makefile), so the stages before them keep their stamps.
The repair's session reads (``5_2_eco_hold.log``):

::

   eco: before fast hold worst -9.3 ps, 10 endpoints below 0
   eco: 1 resizes of the setup repair reverted
   worst slack max 8.6
   eco: 61 threshold swaps to RVT for hold
   eco: after RVT swaps slow hold worst 0.0 ps, 0 endpoints below 0
   eco: after RVT swaps fast hold worst 0.0 ps, 0 endpoints below 0
   worst slack max -918.6
   eco: 0 cells added, 75 threshold swaps, 0 nets to route again

The 61 swaps: 20 ``INVx1``, 9 ``BUFx3``, 8 ``HB4xp67``, 6 ``BUFx2``, 16
other gates and 2 registers (``u_l1i.m1_addr[6]`` and
``u_inv_l1.u_datapath.u_vertical_predict.partial_sum_3[22]``).
Since the margin is 5 ps, the swaps also reach paths that met hold by less
than that, not only the 10 failing endpoints.

The setup figure of -918.6 ps after the swaps is the repair session's
own: the same database read in a session of its own with the same
parasitics (probe, not committed) gives setup +8.6 ps at SS and hold
+5.0 ps, as the whole sign-off run then read (run signoff-eco-rvt).
The cause was not found.
It is not the Liberty cell that ``replace_cell`` was given: a probe on the
routed database (not committed) swapped ``place9986`` to the first cell of
the name, which is the SS library's, and read -12.5 ps at SS before and
after, as expected for a cell off the worst path.
The swaps made after the first one in a round read their setup guard in
that state, which is a weakness of the script: the guard is checked again
only by the sign-off run.

Clock-pin moves
---------------

For the one register clock pin over the slew limit (86.6 ps at TT on
``u_fwd_l23.u_horizontal.u_step.u_ratio.partial_2_q[2]``), the repair
lists each register clock pin more than 50 um from its leaf buffer and
moves it to the nearest leaf of the same gated clock; clock gates keep
their leaf.
It found two:

::

   eco: clock pin u_fwd_l23.u_horizontal.u_step.u_ratio.partial_2_q\[2\]$_DFF_P_/CLK
        from clknet_leaf_43_u_fwd_l23.gclk (122.0 um) to clknet_leaf_39_u_fwd_l23.gclk (3.7 um)
   eco: clock pin u_inv_l23.u_detail3_queue.entry\[3\]\[7\]$_DFFE_PP_/CLK
        from clknet_leaf_124_u_inv_l23.gclk (91.0 um) to clknet_leaf_111_u_inv_l23.gclk (3.2 um)

The route stage made the 75 swaps on the routed database by odb, the two
moves with an incremental global route for their guides, and left 4 nets
without a wire.
The router's first pass skips every net that keeps its wire (its
incremental mode for the first three passes), yet:

::

   Completing 20% with 0 violations.
   elapsed time = 00:07:57, memory = 36916.20 (MB).
   Completing 30% with 1026 violations.
   ...
   [ERROR DRT-1231] Pin u_sequencer.height_last_q\[11\]$_DFF_P_/SE does not have access point
   Completing 60% with 1761 violations.
   elapsed time = 00:22:56, memory = 43783.54 (MB).
   Error: route.tcl, 133 DRT-1231

This is the pin that stopped run closure-2-eco's first try, on a net that
this route was not asked to route.
The second try, with that net routed again, was stopped at 20% of its
first pass (0 violations) to leave the session room for the whole run.
With violations in the first pass on nets that keep their wires, the route
would go on through passes of 40 to 70 minutes each, so the moves are off
by default (``ECO_CLOCK_MOVES=1`` turns them on) and the clock-pin miss
stays open.
A probe on the same database before the ECO (not committed) read the
flop's own timing: hold at its D +13.8 ps at FF, setup +277.3 ps at SS,
and +53.9 ps of hold on the paths it launches, so a move that makes its
clock earlier by less than that keeps every check of the flop.

Result
------

With the moves off, the route stage made the 75 swaps on the routed
database and found 0 nets without a wire, so the router did not run;
fill, the final report and the GDS (with the RVT cells' layouts) took 12
minutes (``[INFO] No orphan cells in the final layout``).
The whole sign-off run on this database is run ``signoff-eco-rvt``.

A second route (probe, not committed) on the database before the RVT swaps,
with the failing pin's move alone (2 nets to route), found 1,025
violations by 30% of its first pass and 1,760 by 60%, and stopped on the
same DRT-1231, so neither the RVT cells nor the second move cause them.
