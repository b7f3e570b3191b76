Cusk-EAW integration notes
==========================

``eaw`` reaches the ISP top as a hard block: a flat ASAP7 layout of 267.84
by 169.02 um with nine ``fakeram_256x64`` macros inside, signals on M1 to M7
and its own supply mesh on M8 and M9.
The top places it, joins its supply pins on M9, delivers its three clocks
and two resets, and times the neighbors' paths against its Liberty
abstract.
What is seen at the ports is specified in the interface document, and the
floorplan and clock trees inside the block in the floorplan and clocking
document.

Views
-----

``make views`` writes the hand-off views of the final database
(``build/flow/results/asap7/eaw/base/6_final.odb``) into ``build/views``.
``VIEWS_ODB`` and ``VIEWS_OUT`` name another database and folder.
Every corner is written in an openroad session of its own with that
corner's Liberty alone, since with several corners loaded a fast view took
the slow corner's clock-to-output.
The views take their clock periods from the mode's constraints, which
default to the 1.15 GHz grade (``core_clk`` 0.869 ns).
``make signoff`` writes that grade's views into ``build/views`` and the
1.06 GHz grade's, with ``EAW_CORE_PERIOD=943`` in the environment, into
``build/views_1060``, and runs the boundary check on each.
The two sets differ in the clock periods of their constraints; the
layout, netlists and parasitics are those of the one final database, and
the two grades' abstracts agree within 0.001 ps on every value (run
signoff-1.3).
Release 1.2's commit has the 1.06 GHz grade alone.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``eaw.gds``
     - layout, a copy of the flow's ``6_final.gds`` (left out when the
       database has none)
     - the flow's final stage
   * - ``eaw.lef``
     - outline, signal pins on their edge and layer, ``VDD`` and ``VSS``
       on M9, every layer from M1 to M9 blocked whole apart from the pins
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``eaw.v``
     - final netlist without the physical-only cells (taps, fill, decap)
     - ``scripts/write_netlist.tcl``
   * - ``eaw_physical.v``
     - final netlist with every cell and the supply connections
     - ``write_verilog -include_pwr_gnd``
   * - ``spef/eaw_SS.spef``, ``_TT``, ``_FF``
     - parasitics extracted by OpenRCX with the kit's rules; the kit has a
       single extraction model, so the three files hold the same wires
     - ``extract_parasitics``
   * - ``lib/eaw_SS.lib``, ``_TT``, ``_FF``
     - timing abstract in mode ``func``
     - ``write_timing_model``, then ``scripts/views/abstract_margins.tcl``
   * - ``sdc/eaw_func_SS.sdc`` to ``sdc/eaw_shift_FF.sdc``
     - the block's constraints at its boundary, for each mode and corner
     - ``scripts/views/corner.tcl``

The netlists use the kit's cells in three threshold flavors: LVT, SLVT
where a path needed the speed, and RVT in 30 cells that the ECO slowed for
hold (release 1.3, run signoff-1.3), so the top reads the Liberty files of all three.
An unrouted database gives placement estimates in place of extracted
parasitics, and views made from it serve only to try the scripts.
The views are not committed.

Placement and pins
------------------

The block is placed in its own orientation (R0), because each edge faces a
fixed neighbor: the pixel input and the configuration crossbar to the west,
the pixel output to the east, the capture front end to the south and the
memory fabric to the north.
Every signal pin is 0.024 um wide and 0.192 um deep at the die edge.
Positions run from the die's lower left corner and name the pin centers.
They are release 1.2's (the placed database of run layout-1.2); release
1.1's die, 285.498 by 180.90 um, has the same pins in the same order at the
positions that its tagged commit gives.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer, pitch
     - span (um)
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``s_axis_*``, ``core_rst_n``, ``core_clk``, ``axil_clk``,
       ``axil_rst_n``, ``s_axil_*``, ``irq`` (south to north)
     - M4, 0.288 um
     - y 67.500 to 116.460, ``core_clk`` at 84.492
   * - east
     - ``m_axis_*``
     - M4, 0.288 um
     - y 81.612 to 87.084
   * - south
     - ``pt_s_data``, ``pt_s_ctrl``, ``pt_s_credit``, with ``fab_clk`` in
       the middle slot (west to east)
     - M5, 0.144 um
     - x 112.620 to 155.244, ``fab_clk`` at 133.932
   * - north
     - ``pt_n_data``, ``pt_n_ctrl``, ``pt_n_credit``
     - M5, 0.144 um
     - x 112.620 to 155.244

Bit ``k`` of the write path and of the credit return uses the same slot on
the south and north edges, so the front end and the fabric connect straight
across the block.
The pixel neighbors abut the west and east edges.
The LEF blocks every layer from M1 to M9 over the whole block, so the top
routes nothing across it, and the 296 pass-through signals cross it inside.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period, 1.06 GHz grade
     - period, 1.15 GHz grade
     - relation
     - the top delivers
   * - ``core_clk``
     - 0.943 ns
     - 0.869 ns
     - reference
     - the core clock
   * - ``axil_clk``
     - 1.886 ns
     - 1.738 ns
     - ``core_clk`` divided by two, timed as synchronous
     - the divided clock, with its rising edges aligned to ``core_clk``'s
       at the block's two clock pins
   * - ``fab_clk``
     - 1.000 ns
     - 1.000 ns
     - asynchronous to both
     - the fabric clock, at any phase

Both grades come from the one layout: the 1.15 GHz grade is signed off by
``signoff/eaw_1150.toml`` and the 1.06 GHz grade by ``signoff/eaw.toml``
on the same final database, and a top that runs the block at 1.06 GHz uses
the ``build/views_1060`` constraints.

The register file and the core exchange signals on every ``axil_clk`` edge
with one ``core_clk`` period for each path.
Inside the block the ``axil_clk`` tree is delayed by a buffer chain at its
pin until its mean arrival at the crossing registers equals
``core_clk``'s, so the two clocks must reach the block's pins with the same
latency from the ISP clock controller.
Any skew between the two pins adds one for one to the paths between the
domains.
No signal crosses between ``fab_clk`` and the other clocks.

The block's insertion delay, from each clock pin to the register that its
port budgets count from, is folded into the hand-off constraints.
On release 1.4's final database it is as below (early and late, mode
``func``, wires extracted by OpenRCX, the views of run signoff-1.4).
It is a property of the layout, so both grades' views carry the same
values.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 316.7, 367.6
     - 257.8, 298.2
     - 228.1, 262.9
   * - ``axil_clk``
     - 274.0, 317.5
     - 209.9, 242.2
     - 176.2, 202.0
   * - ``fab_clk``
     - 92.0, 107.8
     - 77.0, 90.0
     - 69.6, 81.1

A top balanced to release 1.3 must be balanced again.
Release 1.3's ``core_clk`` arrived 10 to 12 ps later and its ``axil_clk``
9 to 13 ps later than release 1.4's, and its ``fab_clk`` 1.2 to 1.5 ps
earlier (release 1.3's values: ``core_clk`` 328.0, 379.3 at SS, 267.6,
308.8 at TT, 237.6, 272.7 at FF; ``axil_clk`` 286.5, 329.4, 217.8, 251.2,
182.1, 208.3; ``fab_clk`` 90.8, 106.3, 75.8, 88.4, 68.1, 79.3; run
signoff-1.3).

The abstract also gives the spread of the insertion over every register of
a clock as the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, for balancing the top's tree.

Resets
------

Both resets are active low, asserted asynchronously at the pin, and
released on the second rising edge of their clock after the pin rises.
Each is synchronized inside the block, so the top needs no synchronizer.

.. list-table::
   :header-rows: 1

   * - pin
     - synchronized on
     - alone, it
   * - ``core_rst_n``
     - ``core_clk``, and on ``axil_clk`` for the register file
     - ends any stripe, clears the active set, the sequencer and every store
       pointer, drops ``s_axis_tready`` and ``m_axis_tvalid``, stops new
       AXI4-Lite transactions and clears ``APPLY`` and ``STATUS.ACTIVE``; the
       shadow registers keep their values
   * - ``axil_rst_n``
     - ``axil_clk``
     - returns the shadow registers, ``APPLY``, the interrupt status and
       enables to their reset values and holds the AXI4-Lite readies low;
       the active set is kept and a stripe in progress goes on

The ready ports of ``s_axis`` and ``s_axil`` and the valid ports of
``m_axis``, ``s_axil_b`` and ``s_axil_r`` fall as soon as the reset of the
logic behind them is asserted (the core reset for the pixel streams, the
AXI4-Lite reset for the register port), through gates from the
synchronizer's clear.
A core reset alone gates no AXI4-Lite ready: a transaction accepted as it
falls completes with its response, and no new one is taken until the
register file's copy of the reset is released.
After a core reset, software must set ``APPLY`` again before the input takes
a sample.
The pass-through has no reset.
Its outputs are known two ``fab_clk`` cycles after its inputs are, so a
fabric reset needs nothing from the block.
In mode ``shift`` the tester holds both reset pins high.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers,
minimum delays are 0, and every input is driven by a
``BUFx4_ASAP7_75t_L``.
They are the same in both speed grades.
Every port is registered at the boundary, and ``m_axis_tready`` goes to a
skid buffer, so no path runs from an input port to an output port other
than from the reset pins.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input, output (max)
     - load
   * - ``func``
     - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 380 ps, 380 ps
     - 3 fF
   * - ``func``
     - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 1.0 ns, 1.0 ns
     - 10 fF
   * - ``func``
     - ``pt_*``
     - ``fab_clk``
     - 500 ps, 500 ps
     - 5 fF
   * - ``func``
     - ``core_rst_n``, ``axil_rst_n``
     - none
     - one ``axil_clk`` period from the pin to every endpoint (1.886 ns,
       or 1.738 ns in the 1.15 GHz grade), no hold check
     -
   * - ``func``
     - ``scan_in``
     - none
     - 1.0 ns from the pin, no hold check
     -
   * - ``shift``
     - every port, at 100 MHz on all three clocks
     - the port's own clock; ``scan_out`` that of its chain
     - 3.0 ns, 3.0 ns
     - 5 fF
   * - ``shift``
     - ``core_rst_n``, ``axil_rst_n``
     - none
     - 10 ns from the pin, no hold check
     -

In ``func`` the scan outputs are held low by ``test_mode`` and carry no
budget.

The hand-off constraints give each budget against the clock's edge at the
block's clock pin.
Each delay there is the budget plus the block's insertion delay at that
corner (late for ``-max``, early for ``-min``), added to an input delay and
subtracted from an output delay, so that an output delay can be negative.
The clocks stay propagated, because with ideal clocks the timer drops the
abstract's own clock tree from its arcs.
The clock ports have no driver there, since the top's tree drives them.
At the top the delays count from the clock's arrival at the block's pin
(``-reference_pin`` on the instance's clock pin), so the top's own latency
to that pin adds to both sides of each path.

Power
-----

``VDD`` and ``VSS`` are block pins on M9, vertical straps 1.6 um wide from
y 2.151 to 166.869 um (release 1.2's final database, run signoff-1.2;
release 1.3 keeps release 1.2's grid, which its floorplan check holds).
``VSS`` has 13 straps, one every 21.6 um from x 6.16 um to 265.36 um (strap
centers), and ``VDD`` 12, each 3.2 um east of a ``VSS`` strap, from 9.36 um
to 246.96 um.
The M8 straps below them run east to west at the same width and pitch.
The top joins its grid or its bumps to the M9 straps.
The block's signals stop at M7, so M8 and M9 carry supply alone.

The block's own static drop, at the typical corner (0.70 V) with every
macro clocked and each rail held at its M9 pins, as sign-off measured it on
release 1.4's final database (run signoff-1.4):

.. list-table::
   :header-rows: 1

   * - grade
     - workload power
     - ``VDD`` drop
     - ``VSS`` drop
     - share left to the top (``VDD``, ``VSS``)
   * - 1.15 GHz
     - 88.66 mW
     - 1.20% (8.39 mV)
     - 1.29% (9.06 mV)
     - 1.80% (12.6 mV), 1.71% (11.9 mV)
   * - 1.06 GHz
     - 81.96 mW
     - 1.10% (7.73 mV)
     - 1.19% (8.36 mV)
     - 1.90% (13.3 mV), 1.81% (12.6 mV)

Drops of the levels add, so the top's grid and bumps may drop at most the
share in the last column up to the block's M9 pins to keep the 3% per
rail; a top that runs the block at 1.15 GHz must hold the first row.
Release 1.3 read 1.35% and 1.23% at 88.68 mW at 1.15 GHz (run signoff-1.3).

Timing abstract
---------------

``lib/eaw_CORNER.lib`` describes the block as one cell ``eaw`` in mode
``func``: a setup and a hold value from each input to its clock pin, and
clock-to-output delays that include the block's clock tree, as tables in
the output load.
It is read with that corner's cell libraries, one corner a session, and the
LEF gives the cell's layout.
The top's clocks must be propagated, and its 5% derates apply to the
abstract's delay arcs as to any cell.

``write_timing_model`` writes the model from the block's own constraints
without their drivers and without their port loads, which are set only
afterwards for the hand-off constraints.
A driver would be counted into every arc, and the top adds its own.
A load would be counted twice.
The timer keeps an extracted net reduced with the load that it first saw,
so a model written with the loads took each output's arrival with its load
while it built the arc's table from the output driver's delay into the net
alone, and the top then added the load again.
Each pin's capacitance in the model is its net's own, without the load.

The model leaves out the constraints' timing derates and keeps only the
slowest clocked path of each output.
``scripts/views/abstract_margins.tcl`` therefore sets the abstract's
boundary from the same session's derated timing of the flat block.
Every input with a port budget gets its setup and hold values from it.
An output whose fastest clocked path is shorter than its slowest (most of
all the reset-gated ready, valid and interrupt outputs) gets a second
clock-to-output arc, the model's arc made earlier by the difference between
the two paths, which the timer takes for hold.
The timer keeps only one of two alike arcs, so the two arcs carry the
conditions ``!scan_en`` and ``!test_mode``, which hold in mode ``func``.
The reset and scan inputs have no port budget and keep the model's values.

``scripts/views/boundary_check.sh build/views`` compares the two readings of
the boundary at each corner.
It times a wrapper whose only cell is the abstract, under the hand-off
constraints of mode ``func``, and the flat final netlist with its SPEF under
the block's own constraints, and prints the worst setup and hold slack of
every port group on both sides.
On the flat side the clock ports have no driver, as at the top.
The two sides must agree within 10 ps.

Agreement with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.4's final database (run signoff-1.4) the check passes at
every corner for both grades' views, within 5.7 ps at SS, 3.8 ps at TT and
2.7 ps at FF.
The table below gives the per-group figures of release 1.2's final
database (run handoff-1.2, wires extracted by OpenRCX), which were not
redrawn for release 1.3.
A positive difference means that the abstract reads the slack better than
flat timing.

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup and hold (ps)
     - outputs, setup and hold (ps)
     - result
   * - SS
     - +5.4 (``pt_s``), -4.4 (``m_axis``)
     - +1.7 (``s_axil``), -1.9 (``pt_n``)
     - pass, largest 5.4 ps
   * - TT
     - +2.7 (``pt_s``), -2.7 (``m_axis``)
     - +0.9 (``pt_n``), -1.8 (``pt_n``)
     - pass, largest 2.7 ps
   * - FF
     - +1.8 (``pt_s``), -2.1 (``pt_s``)
     - +0.9 (``pt_n``), -2.2 (``pt_n``)
     - pass, largest 2.2 ps

The outputs agree within 2.2 ps.
The inputs' values are taken with an ideal edge at the port, while flat
timing sees the slew of the outside driver, so their setup reads better
and their hold worse through the abstract.

The check does not judge the reset pins and ``scan_in``, which are bounded
only by ``set_max_delay -ignore_clock_latency``.
The abstract's values include the block's clock insertion, which such a
bound leaves out, so it reads them 152 to 327 ps better than flat timing.
The top must time those bounds on the flat netlist.

Given the FF abstract in place of the SS one (``lib/eaw_SS.lib`` replaced by
``lib/eaw_FF.lib`` of the same views), the check fails at SS on all eleven
judged port groups, by up to 247.7 ps (``m_axis`` output setup; run
handoff-1.2).
On release 1.1's signed-off database (run signoff-eco-check) the largest
differences were 5.6, 3.5 and 2.5 ps at SS, TT and FF.

The following figures come from release 1.1's earlier databases, on which
the check and the abstract's margins were developed.
They show the faults that the check must catch, and they were not measured
again on release 1.2, since its scripts no longer write such views.
The views written with the loads (run views-closure-1) read the outputs'
setup up to 23.3 ps worse and their hold up to 21.1 ps better than flat
timing at SS (16.4 and 16.2 ps at TT, 12.3 and 11.8 ps at FF).
A flat side that drove the clock ports as well read the ``pt_s`` inputs'
setup 11.4 ps apart at SS.
Before the derated values and the second output arcs were added, the
clock-tree database read input setup up to 46 ps and output hold up to
168 ps better through the abstract.

Estimates from the macro view
-----------------------------

The kit's ``fakeram_256x64`` has a typical Liberty view only, which is used
at every corner with a 10% derate.
The following figures rest on it and are estimates:

- the macro read of 218 ps clock-to-output and every slack at SS and FF on a
  path into or out of a macro, hold into the macros included;
- the macros' share of the workload power (1.345 pJ on each clock edge,
  2.85 mW at 1.06 GHz, and 0.13 mW of leakage each; 27.30 mW for the nine
  at 1.06 GHz and 29.53 mW at 1.15 GHz in run signoff-1.4) and so the
  workload power and the static drop above.

No port path passes through a macro, so the abstract's arcs do not depend
on the macro view.

Known limits of the function
----------------------------

One fault found by the design review stays open (DR-14, pending row
``high_contrast_wrap``).
At unity gain and zero coring the rebuild is exact for any input, so it
shows only where software sets other gains or thresholds.
Its mend needs more store capacity than the nine macros hold (design
review).
The block is built with weight tables of 16 entries, the one
``WEIGHT_DEPTH`` that the specification offers (``PARAMS`` reads 16).

Coefficients are 16 bits and wrap.
A level is free of wrap while the local contrast of the input stays at or
below 16,383 at level 1, 4,095 at level 2 and 1,023 at level 3 (in input
codes, over the level's support).
Above that a detail can wrap and is then read by the band unit as a
different number: a single white column (65535) at an odd position on
black gives a detail that reads as -1, and any coring threshold of 1 or
more removes the column.
The tone mapping must treat gains and coring as acting on wrapped values
where the input has such contrast, which natural images rarely reach (the
workload image peaks at 9,971 within 29 by 29 samples, with no wrapped
coefficient), while test charts and clipped highlights beside black can.
