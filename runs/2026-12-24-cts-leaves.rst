Clock tree leaves: register clock pins far from their leaf buffer
=================================================================

Run ``cts-leaves``: the flow's clock tree step (``do-cts``, 4 threads) on
release 1.2's placed database (``3_place.odb`` of run layout-1.2), in a work
folder of its own, four times.
The first try (``base``) used the flow as committed at ``996df08``, and each
later one changed a single thing.
The func SDC gave ``core_clk`` its default period of 869 ps.
Each step took 7 to 8 minutes and peaked at 2.3 GB.

The ECO on release 1.2's routed database moved one register clock pin,
``u_regs.thr_q[0][4]``, which lay 55.3 um from its leaf buffer.
Release 1.1 needed two such moves.

Release 1.2's tree
------------------

``scripts/clock_leaf_distance.tcl`` measures, for every register clock pin,
the Manhattan distance to the driver of its clock net (a leaf buffer or a
clock gate).
On release 1.2's ``4_cts.odb`` it found 23 of the 20,185 pins over 30 um and
one over 50 um::

   leaf distance: 20185 register clock pins, worst 55.3 um, 23 over 30 um, 1 over 50 um

.. list-table::
   :header-rows: 1

   * - register
     - distance (um)
     - leaf
     - fanout
     - clock gate
   * - ``u_regs.thr_q[0][4]``
     - 55.3
     - ``clknet_leaf_16_axil_clk_regs``
     - 12
     - none
   * - ``u_fwd_l1.hl1_wr_data[6]``
     - 48.9
     - ``clknet_leaf_37_u_fwd_l1.gclk``
     - 18
     - ``u_fwd_l1.u_gate.u_icg``
   * - ``u_inv_l23...u_ratio.ratio_top[0]``
     - 48.1
     - ``clknet_leaf_112_u_inv_l23.gclk``
     - 11
     - ``u_inv_l23.u_clock_gate.u_icg``
   * - ``u_l23.clear_q``
     - 41.1
     - ``clknet_leaf_24_core_clk_regs``
     - 15
     - none
   * - ``u_fwd_l23.u_weight...level_1``
     - 39.7
     - ``clknet_leaf_47_u_fwd_l23.gclk``
     - 18
     - ``u_fwd_l23.u_gate.u_icg``

Each of these leaves is a tight group with one or two registers added at
its end.
Leaf 16 of ``axil_clk_regs`` holds ten registers of ``u_regs`` (``word_q``
and ``s_axil_rdata``) between (54.0, 91.9) and (70.4, 97.9) um, with its
buffer at (70.2, 96.8), and ``thr_q[0][4]`` at (114.7, 107.6).
Leaf 37 of ``u_fwd_l1.gclk`` holds sixteen registers of the horizontal step
within 23 um of its buffer, and ``hl1_wr_data[6]`` 48.9 um away to the east.
Leaf 112 of ``u_inv_l23.gclk`` holds eight entries of the ``u_ll2_queue``
beside its buffer, and the two ``ratio_top`` registers 26 and 48 um from it
to the south.

Cause
-----

The flow calls the tree builder with ``-sink_clustering_enable`` and no
cluster size or diameter, and the builder then clusters on load alone::

   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
   [INFO CTS-0206] Best clustering solution was found from clustering size of 30 and clustering diameter of 50.
   [INFO CTS-0019]  Total number of sinks after clustering: 19.

The size and diameter in the second line are not applied in this mode.
Leaf 16 above spans 60.7 by 15.7 um, and leaves of up to 25 sinks appear
on ``axil_clk_regs``, ``u_inv_l23.gclk`` and ``core_clk_regs``.
In OpenROAD's public source (``SinkClustering``; the installed build's own
source was not read) the builder takes the sinks of one clock net in the
order of a space-filling curve and closes a leaf once the buffer's load
budget is used, so a leaf whose run crosses a gap ends with a register from
the far side.
The buffer is placed at the mean of its sinks and stays with the group.
The sparse trees are hit most: ``axil_clk_regs`` (360 registers over
113.5 by 32.7 um), ``core_clk_regs`` (the 629 ungated registers, spread
over the whole core) and the edges of the large gated trees.
The option ``-sink_buffer_max_cap_derate`` only chooses the leaf buffer and
was not tried, because the buffer list is fixed.
``-balance_levels`` is obsolete in this release (CTS-0132).

Trials
------

``d20`` added ``set_cts_config -sink_clustering_max_diameter 20`` to
``flow/pre_cts.tcl``.
With a diameter the builder drops the load limit and clusters by count
and diameter, and it chose the largest count it tries::

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 20.0 um.
   [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 20.

Leaves grew to 30 sinks, and 500 leaf buffers replaced 656.
The diameter does not bound the distance along the long side of a tree.
Leaf 9 of ``u_fwd_l1.u_vertical.clk``, a tree of 870 registers over about
133 by 30 um, spans 52.0 by 10.8 um and has a register 48.3 um from its
buffer.
In the same source each axis is scaled to the tree's sink box and the
diameter is taken against the shorter side, which matches this.
Registers with no neighbour within the diameter are left out of every
leaf, and the tree hangs them on its nearest bottom branch.
``u_wt.u_store.clear_q`` went so onto a branch net whose long wire the
step's net repair split, and the new buffer ``wire9327`` sits 80.0 um from
the pin.

``d20s20`` added ``-sink_clustering_size 20`` to the same line.
Leaves kept to 20 sinks and the longest leaf pin fell to 39.9 um, but
more registers were left out of every leaf.
``u_fwd_l23.z3_wr_valid`` hung on a bottom branch 65.9 um away, and the
``core_clk`` arrivals at the registers spread to 132 ps.

No setting of the builder bounds the distance from a leaf buffer to its
registers, so the tree is built as before and the far pins are moved
straight after it.
``rehang`` kept ``flow/pre_cts.tcl`` as committed and added a step at the
start of ``flow/post_cts.tcl`` that applies the ECO's own rule at 30 um: a
register clock pin more than 30 um from its leaf buffer moves to the
nearest leaf of the same clock whose buffer is at most half as far.
The leaves are not routed yet, so the moves cost no routing and the
repair that follows sees them::

   cts: clock pin u_regs.thr_q\[0\]\[4\]$_SDFFCE_PN0P_/CLK from clknet_leaf_16_axil_clk_regs (55.3 um) to clknet_leaf_11_axil_clk_regs (5.5 um)
   cts: clock pin u_fwd_l1.hl1_wr_data\[6\]$_DFF_P_/CLK from clknet_leaf_37_u_fwd_l1.gclk (48.9 um) to clknet_leaf_36_u_fwd_l1.gclk (12.8 um)
   cts: 13 register clock pins moved to a nearer leaf

The ten pins still over 30 um (worst ``u_l23.clear_q``, 41.1 um) have no
leaf of their clock within half the distance.
At SS the clock slew at ``thr_q[0][4]`` fell from 35.0 to 22.1 ps and its
arrival from 344.5 to 334.6 ps, against a mean of 334.2 ps for
``axil_clk``.

Results
-------

Distances from ``scripts/clock_leaf_distance.tcl``, hold cells from
``scripts/hold_cells.tcl``, and arrivals and skew from one session with
the slow Liberty files, the func SDC after the tree, M5 clock wires and
placement parasitics.
Arrivals are the rising arrival at register clock pins (clock gates and
macros aside), mean with minimum and maximum, in ps.
Skew is ``report_clock_skew -setup``, whose worst pair for ``core_clk`` ends
on a clock gate's pin.
The hold repair's own count (RSZ-0032) covers only its last pass, so hold
cells are counted in the database.
Release 1.2's tree is the same as that of run ``base``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - d20
     - d20s20
     - rehang
   * - worst pin to driver (um)
     - 55.3
     - 80.0
     - 75.7
     - 41.1
   * - pins over 30 um, over 50 um
     - 23, 1
     - 15, 1
     - 18, 2
     - 10, 0
   * - leaf buffers
     - 656
     - 500
     - 670
     - 656
   * - tree buffers (``clkbuf*``), delay buffers, dummy loads
     - 1,782, 97, 1,303
     - 1,772, 92, 903
     - 1,782, 100, 902
     - 1,782, 97, 1,303
   * - ``core_clk`` arrival
     - 412.4 (377.3 to 482.0)
     - 415.4 (365.0 to 464.1)
     - 416.0 (370.2 to 502.2)
     - 412.4 (377.3 to 478.4)
   * - ``axil_clk`` arrival
     - 334.3 (323.2 to 344.5)
     - 332.9 (320.8 to 344.3)
     - 335.0 (322.9 to 344.3)
     - 334.2 (323.2 to 344.3)
   * - ``fab_clk`` arrival
     - 143.6 (137.6 to 147.5)
     - 142.8 (138.8 to 146.6)
     - 138.8 (136.1 to 141.3)
     - 143.6 (137.6 to 147.5)
   * - setup skew ``core_clk``, ``axil_clk``, ``fab_clk``
     - 316.2, 163.2, 47.2
     - 265.7, 161.0, 44.4
     - 283.4, 162.9, 44.2
     - 316.2, 161.8, 47.2
   * - hold cells after the step
     - 4,865
     - 4,779
     - 5,283
     - 4,865

Release 1.2's ``4_cts.odb`` holds 4,862 hold cells (its log's RSZ-0032 line
reads 920).
Every try ended its setup repair with no violating endpoint.
The hold repair met its 10 ps margin in ``base`` and ``rehang`` and stopped
at +7.2 and +8.4 ps in ``d20`` and ``d20s20`` (RSZ-0064).
Every try also has the same 20 slew misses at SS, on the scan-enable pins
of ``u_l23``'s clock gates and two placement buffers, none on a clock net.

Not checked
-----------

The moves were not taken through global route, detailed route and the
ECO, so that the ECO moves no pin is inferred from the tree step's
database, where no register clock pin lies over 50 um from its driver.
The repair at global route may still move leaf buffers by a few microns.
Sign-off timing, the fast corner and the typical-corner clock slew were not
run on any try.
Each setting was tried once, on one placement, so how often a leaf of the
next netlist ends far from its buffer is not known.
