Flow timing against sign-off on release 1.2's routed database
==============================================================

Run ``correlation`` timed release 1.2's routed databases with the flow's
own parasitics and compared them with sign-off's, net by net and endpoint
by endpoint, in mode ``func`` at the 1.06 GHz grade's period
(``EAW_CORE_PERIOD=943``), one corner a session at 4 threads, at commit
``133ef70`` with the change to ``scripts/timing_setup.tcl`` below.
The references are sign-off's run on the final database of run
signoff-1.2 (its SPEF and each endpoint's slack at SS and FF) and, for the
routed database before the ECO (``5_2_route_drt.odb``), the flow's
extraction after the fix, which gives sign-off's figures for that database
(+13.3 ps setup at SS, -0.655 ps hold at FF on
``u_l1f_ram1.u_macro/wd_in[32]``, as run signoff-1.2 recorded them).

Cause
-----

The gap between the flow's extracted timing and sign-off's came from the
timing scripts, not from the parasitics.
``scripts/timing_setup.tcl`` with ``EXTRACT=1`` ran OpenRCX but never read
its result into the timer: ``extract_parasitics`` keeps the parasitics in
the database, and only ``write_spef`` and ``read_spef`` bring them to
OpenSTA.
Every net was therefore timed with its pin capacitance alone, so setup
read 134 ps better than sign-off at SS, and hold 68 ps worse at SS and
45 ps worse at FF.
The paths in that session show it, here a scan input whose hold buffers
drive 0.5 to 0.7 fF::

   1    0.7075   12.9542    1.1275    1.1275 v scan_in[14] (in)
   1    0.7075   28.3954   77.6505   78.7780 v hold14646/Y (HB4xp67_ASAP7_75t_L)
   1    0.5199   25.8871   78.8818  157.6598 v hold11149/Y (HB4xp67_ASAP7_75t_L)

The cut-layer resistance is not the cause.
``set_layer_rc -via`` in the platform's ``setRC.tcl`` also writes the cut
layer's resistance into the database (``V1`` reads 17.2 ohm in
``6_final.odb``, against none in the kit's technology LEF), and OpenRCX
takes its via resistance from there.
The flow's ``6_final.spef`` and sign-off's ``SS.spef`` of the same database
differ only in their date line (``cmp -l`` finds 3 bytes), and a fit of
the extracted resistance against the routed length of each net gives the
extraction rules' wire resistance and 17.7, 12.3 and 8.6 ohm a via for
``V1`` to ``V3``, ``V4`` and ``V5``, and ``V6``.
Sign-off's extraction script sets the same figures (17.2, 11.8, 8.2 and
6.3 ohm) before it extracts.

A second, smaller difference was the order: the script read the SDC before
the wires, and the SDC takes the mean clock arrival for its port budgets
when it is read.
Sign-off reads the SPEF first.
With the SPEF read after the SDC, sign-off's own SPEF gave +19.3 ps of hold
at SS (sign-off +23.0), +285.3 ps of setup at FF (sign-off +294.2), and
three ``u_passthru`` endpoints 3.3 ps away from sign-off's at FF.

Fix
---

``scripts/timing_setup.tcl`` now annotates the routed wires before it reads
the SDC, and with ``EXTRACT=1`` it writes the extraction to
``RESULTS_DIR`` and reads it back.
The placement estimate is unchanged and still follows the SDC.
Through the flow's environment (``make ... run
RUN_SCRIPT=scripts/timing_report.tcl ODB=.../5_2_route_drt.odb MODE=func
CORNER=slow EXTRACT=1 PROPAGATED=1 EAW_CORE_PERIOD=943 NUM_CORES=4``)::

   [INFO RCX-0045] Extract 111788 nets, 1014642 rsegs, 1014642 caps, 1318909 ccs
   timing: func slow core_clk max worst 13.3 ps total 0.0 ps failing 0
   timing: func slow core_clk min worst 26.6 ps total 0.0 ps failing 0

On the final database every endpoint's slack now equals sign-off's (41,750
setup and 41,726 hold endpoints at SS and at FF, largest difference under
0.001 ps):

.. list-table:: Final database, flow's extraction against sign-off (ps)
   :header-rows: 1

   * - figure
     - sign-off
     - flow, before
     - flow, after
   * - setup WNS, SS
     - +12.8
     - +146.8
     - +12.8
   * - hold WNS, SS
     - +23.0
     - -44.7
     - +23.0
   * - setup WNS, FF
     - +294.2
     - +332.5
     - +294.2
   * - hold WNS, FF
     - +3.7
     - -41.8
     - +3.7
   * - largest difference, 20 worst setup endpoints at SS
     -
     - 364.7
     - 0.0
   * - largest difference, 20 worst hold endpoints at FF
     -
     - 24.8
     - 0.0

On the routed database before the ECO the fixed script reads +13.3 ps of
setup at SS and -0.65 ps of hold at FF on ``u_l1f_ram1.u_macro/wd_in[32]``,
which are sign-off's figures for that database.

Global-route estimate
---------------------

``estimate_parasitics -global_routing`` works on ``5_2_route_drt.odb``,
which keeps the global router's guides (``6_final.odb`` does not, EST-0005),
so the estimate was compared there with the flow's extraction after the
fix.
The estimate cannot follow the routed wires: it connects pins at the
centres of global-routing cells, and it gives the tree's nets, which are
routed with double spacing, the capacitance of single-spaced wires.

.. list-table:: Estimated against extracted wires, all 111,771 nets
   :header-rows: 1

   * - nets
     - capacitance, estimate over extraction
     - resistance, estimate over extraction
   * - signal, under 2 um routed
     - 2.15
     - 1.59
   * - signal, 10 to 20 um
     - 1.13
     - 1.14
   * - signal, 100 to 200 um
     - 1.02
     - 1.03
   * - clock, 20 to 50 um
     - 1.25
     - 1.22
   * - clock, 100 to 200 um
     - 1.19
     - 1.11
   * - all
     - 1.23
     - 1.25

Per unit length the platform's capacitance is within about 10% of the
extraction's on each layer, while its resistance for ``M2`` is 46.2 ohm/um
against the rules' 29.7 (``M3`` 36.3 against 31.3).
Each trial below changed one thing in the estimate's layer figures.
None brought the 20 worst endpoints within 10 ps, so the flow's parasitic
set-up is left as it is:

.. list-table:: Global-route estimate against extraction, ``5_2_route_drt.odb`` (ps)
   :header-rows: 1

   * - layer figures
     - setup WNS, SS
     - largest difference, 20 worst at SS
     - hold WNS, FF
     - largest difference, 20 worst at FF
   * - extraction (reference)
     - +13.3
     -
     - -0.65
     -
   * - platform's ``setRC.tcl``
     - -2.4
     - 37.4 (estimate pessimistic on all 20)
     - +0.8
     - 33.0 (estimate optimistic)
   * - wire resistance of ``M2`` to ``M7`` from the rules
     - +1.3
     - 31.9
     - +3.9
     - 32.2
   * - and capacitance of ``M2`` to ``M7`` times 0.82
     - +30.1
     - 54.6 (now optimistic at the clock-gate enables)
     -
     -
   * - and capacitance of ``M2``, ``M3`` times 0.8
     - +22.6
     - 30.9
     - +3.5
     - 30.2
   * - and capacitance of ``M4`` to ``M7`` times 0.8
     - +11.9
     - 37.5
     - +2.4
     - 33.4

A linear fit between the last two trials leaves at least 18.6 ps at SS for
any pair of factors.
At SS the estimate is late on both sides of each path: on the worst
endpoint (``u_l23.u_tick_gate.u_icg/ENA``), with the platform's figures,
the launching register's clock arrives 32 ps later than extracted and the
capture clock 30 ps later, and the data path takes 10 ps longer.
At FF the estimate is optimistic by 24 to 33 ps at five inputs of
``u_l1f_ram1``: the launching registers' clock arrives 25 ps late, while
the macro's clock buffer, at the far end of the 148 um leaf net
``clknet_leaf_8_core_clk``, is timed 19 ps early.
Hold repair at global route therefore needs those macros' inputs to keep
about 35 ps of margin beyond what the estimate shows, or a repair on the
extracted wires, as the ECO does.

Not checked
-----------

The placement estimate was not compared on the routed database.
Only mode ``func`` was timed, at SS and FF, and only at the 943 ps period,
not at the 1.15 GHz grade's 869 ps.
Sign-off's own slack check on ``5_2_route_drt.odb`` was not available, so
that database's reference is the flow's extraction, whose method gave
sign-off's figures exactly on the final database.
The fit of two capacitance factors was interpolated, not run.
``scripts/slew_report.tcl`` with ``PARASITICS=extract`` and the ECO's
``flow/eco/hold.tcl`` read their parasitics the old way and were not run
here.
