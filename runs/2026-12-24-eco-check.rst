ECO with the check of the routed nets in a new session
======================================================

Run ``eco-check``: the ECO of ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` on run rebuild's routed database, with the clock-pin
moves on (``ECO_CLOCK_MOVES ?= 1``), first at commit ``985bf86`` and then
at ``08fa4ab``. Its repair (``flow/eco/hold.tcl``) found what it found on
run closure-2's database: 75 threshold swaps, no cell added, and the same
two clock pins to move::

   eco: clock pin u_fwd_l23.u_horizontal.u_step.u_ratio.partial_2_q\[2\]$_DFF_P_/CLK from clknet_leaf_43_u_fwd_l23.gclk (122.0 um) to clknet_leaf_39_u_fwd_l23.gclk (3.7 um)
   eco: clock pin u_inv_l23.u_detail3_queue.entry\[3\]\[7\]$_DFFE_PP_/CLK from clknet_leaf_124_u_inv_l23.gclk (91.0 um) to clknet_leaf_111_u_inv_l23.gclk (3.2 um)
   eco: 0 cells added, 75 threshold swaps, 0 nets to route again

The check in the route's session
--------------------------------

At ``985bf86`` the route script ran the router's checker
(``drt::check_drc``, 1 um round each routed net's wire) after the held
wires went back to their nets, in the same session. The route was run
eco-held's (4 nets, 0 violations, 84 um of wire, 223 vias, peak 8.3 GB),
and the check read::

   eco route: check: 0 markers round 4 routed nets, 0 held nets to release, 0 among routed nets or against cells, 0 between held nets alone

A new OpenROAD session that read the written database and ran the same
checker on 5 um windows round the two places of run signoff-eco-held's
markers found all five (this is the run that the record names
eco-check's first try)::

   violation type: Lef58SpacingEndOfLine
   	srcs: net:net9347 net:clknet_leaf_43_u_fwd_l23.gclk
   	bbox = (152.2360, 117.2160) - (152.2690, 117.2400) on Layer M4
   violation type: Corner Spacing
   	srcs: net:_058367_ net:clknet_leaf_124_u_inv_l23.gclk
   	bbox = (186.3540, 54.6050) - (186.3720, 54.6070) on Layer M3

So the checker, in the route's session, still saw the held wires as the
route had (likely cause: it reuses the router's design as loaded for the
route; not confirmed in the router's source). That run was stopped during
its final report.

The check in a session of its own
---------------------------------

At ``08fa4ab`` the check is ``flow/eco/check.tcl``, run by make after each
try of the route on the patched database. A marker between a routed net
and another net writes that net to the list of nets to route again, and
make runs the route again.

Try 1 (the same route as before) and its check::

   eco route: check: 10 markers round 4 routed nets, 2 held nets to release, 0 among routed nets or against cells, 5 between held nets alone
   Error: check.tcl, 153 eco route: nets released for the next try: _058367_ net9347
   eco route: try 1 left markers next to the routed nets

Try 2 routed six nets (the four of the moves, ``_058367_`` and
``net9347``) with 134,269 nets held: 8, 1, 1, 1 and 0 violations after
its passes, 195 um of wire and 307 vias, peak 8.2 GB, 0 antenna
violations; its check::

   eco route: check: 60 markers round 6 routed nets, 0 held nets to release, 0 among routed nets or against cells, 60 between held nets alone
   eco check: no marker round the 6 routed nets

The ECO's route took 5.7 minutes in all (two tries, two checks of 25 and
48 s).
The markers that the check leaves, "between held nets alone", lie in the
windows round the routed nets and name only nets that the ECO did not
touch (single-net metal spacing on M1 to M3, end-of-line keep-out on
``net9606``, corner spacing between ``_005076_`` and ``_047090_``); the
check lists them and does not act on them. The five of try 1 lie on
wires of run closure-2's route, whose final database passed sign-off's
routing check with no marker (run signoff-eco-rvt).

.. image:: img/eco-check-final.png

The final database of run eco-check (after the ECO, fill and the final
report), drawn by ``scripts/layout_routed.tcl``: standard cells, the nine
macros, the supply straps and the signal wires. At this scale it is the
picture of run eco-held's final database, since the ECO changed 195 um of
wire.
