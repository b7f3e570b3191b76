Lifting step with one adder in its last stage
=============================================

Run lift-step-1150 tried a change of the last stage of ``eaw_lift_step``
for the 0.869 ns ``core_clk`` of the faster speed grade and checked it at
unchanged function against release 1.2's RTL (``bbf3995``).
The change was not kept (section Decision): the flow's own repair closed
the same paths by threshold swaps, which cost no area, and the change
would have taken the fixed outline above its utilization band.
The differential comparison keeps release 1.2's RTL as its reference.

Cause
-----

A path report at 0.869 ns on release 1.2's placed database (SS, ideal
clocks, placement parasitics) had its worst setup paths in the fourth stage
of the lifting step::

   -66.0 ps  u_fwd_l1.u_vertical.u_update.delta_3[12] -> u_fwd_l1.u_vertical.u_update.y[15]
   -52.3 ps  u_inv_l23.u_datapath.u_vertical_update.u_ratio.lower_select[2] -> ...u_vertical_update.y[15]
   -30.1 ps  u_fwd_l23.u_horizontal.u_step.u_ratio.lower_select[1] -> ...u_step.y[14]

That stage compressed the registered partial sum and carry with the row of
r[3:2] and added them in one carry-propagate adder (``base``), and each of
the four totals then added ``multiple[low]`` in a second adder before
r[1:0] selected one. Every path from ``delta_3`` or ``lower_select`` to
``y`` therefore passed two adders in series.

Fix
---

The registered partial sum and carry are now compressed with each nonzero
multiple of r[1:0] (three compressor rows, and ``total[0]`` takes the
registered rows as they are), the row of r[3:2] enters a second
compressor level, and each total has one adder. r[1:0] still only selects
a finished total. This puts the row of r[3:2], which is formed behind a
select, through a single compressor level. The other order, with the row
of r[3:2] compressed once into the registered rows and each multiple
added after it, was also synthesized and arrives 36 to 41 ps later for 3
to 14 um\ :sup:`2` less a step, so it was not kept.

Every add still wraps modulo 2\ :sup:`24` and only bits [23:8] leave the
step. The step keeps its four cycles, its registers (273 flops at
``TAG_W`` 1, 333 at ``TAG_W`` 16 in both versions) and its ports.

Step alone
----------

One step with its ratio divide was synthesized with Yosys as the flow maps
it (``read_slang``, ``synth -flatten -noabc`` with the flow's Kogge-Stone
carry map, no adder map file, ABC's area script at ``-D 869``, LVT SS
libraries and the flow's don't-use list) and timed with OpenSTA at
869 ps with ideal clocks and no wire load. The figures are for comparison
only, since placement parasitics are missing.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - area (um\ :sup:`2`)
     - worst arrival at ``y`` (ps)
     - worst slack (ps)
   * - ``bbf3995``, ``TAG_W`` 1
     - 3,114
     - 365.2
     - 633.6
     - +218.9
   * - this change, ``TAG_W`` 1
     - 3,991
     - 458.0
     - 472.7
     - +377.8
   * - ``bbf3995``, ``TAG_W`` 16
     - 3,316
     - 393.3
     - 645.6
     - +207.0
   * - this change, ``TAG_W`` 16
     - 4,204
     - 483.4
     - 480.5
     - +372.3

The worst path still starts at ``u_ratio.lower_select`` and is 161 to
165 ps shorter. The paths of the ratio divide now follow closely: at
``TAG_W`` 16 its late select from ``u_ratio.sum_3`` to ``y`` has
+395.6 ps and its third stage into ``u_ratio.partial_2_q`` +422.7 ps.

The area grows by 90 to 93 um\ :sup:`2` a step, about 1,090 um\ :sup:`2`
over the block's twelve steps (four at ``TAG_W`` 1, eight at 16) in this
synthesis. Added to release 1.2's routed cells (17,032 um\ :sup:`2`) in
its fixed core, that would move utilization from 53.8% to about 56.3%,
above the floorplan's 54 +- 2%. This is an estimate only. The flow's
synthesis of the whole block was not run, and run area-rtl found the
flow's figure for an earlier change of this stage far from that of one
step synthesized alone.

Function
--------

A Yosys equivalence check of the new step against ``bbf3995``'s
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct`` at ``TAG_W``
1) proved all 1,188 of its equivalence points.

::

   PASS tb_lift_step: 1046600 operations, latency 4
   PASS  bench        17 of 17 items passed, 56 s

The unit bench ran with ``ARITH_COUNT=1000000``, and the locked testbench
(``signoff run signoff/eaw.toml --only design,bench``) passed its 12 runs
at the 0.943 ns period of ``signoff/eaw.toml``.

The differential comparison now takes release 1.2's RTL as its reference
and ran with ``BUILD`` under a scratch folder::

   total: 45901527 cycles, 23821588 output samples (451 TUSER, 67789 TLAST), 2119104 register reads, 1136 irq edges, 346 stripes, 170 resets
   wall time: 249 s for 39 runs at 4 at a time
   DIFF PASS: 39 runs
   PLANTED PASS: MISMATCH cycle 3747 (3533.9 ns) m_axis_tdata: candidate 0xb421, reference 0xb3a4

The planted one-bit narrower row count of ``eaw_inv_job`` is caught
against the new reference, so it stays the planted difference.

Mutants and coverage (``signoff run signoff/eaw.toml --only
mutants,coverage``) passed with the same survivors as release 1.2, which
Cusk-EAW verification already lists (14, 29 and 104), and no mutant
of the lifting step survived::

   mutants pass all - 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants pass control - 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   coverage pass lines - 99.686 % (at least 90), 1270 of 1274 covered
   coverage pass branches - 98.622 % (at least 90), 501 of 508 covered

The forward and inverse unit benches, which contain the step, also passed
(8 of 8 and 6 of 6 cases).

Not run
-------

The block was not synthesized, placed or timed with the change, so the
slack at 0.869 ns after placement is not known. Gate-level simulation,
equivalence of the netlist and the rest of sign-off were not run. The
differential bench runs ``core_clk`` at 943 ps, which does not change a
cycle-by-cycle comparison.

Decision
--------

The first placement at the grade (run grade-1) synthesized and placed
release 1.2's RTL at 0.869 ns. It read -21.5 ps at SS after placement
(17 endpoints below zero, all in the lifting steps' last stage), and the
repair after the clock tree and at global route met setup in the flow's
estimate by 552 threshold swaps to SLVT and 115 buffers, with no
overflow. The change above would have added about 1,090 um\ :sup:`2`
of cells to an outline that holds at most about 17,985 um\ :sup:`2`
within the floorplan's band, against release 1.2's 17,032, so
``rtl/`` stays at ``bbf3995``. The change is described here so that it
can be taken up if a later grade needs the margin.

