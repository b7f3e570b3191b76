Whole sign-off run on the first full pass
=========================================

Run ``signoff-whole``: ``signoff run signoff/eaw.toml --record -j 7`` on
commit ``0c330ef`` (with the next commit's change to the ``func`` SDC in
the tree, which acts only when the flow sets ``EAW_SCAN_FREE``), on the
final database of run ``full-flat`` (the
flow of commit ``5933f0b`` with the net-name ECO stage applied).
It is the first whole run with one verdict.
It took 134.5 minutes beside the placement and clock tree of run
``frozen-outline``, and wrote ``runs/signoff.csv`` (18 figures).

::

   SIGNOFF FAIL eaw (not signed off): 21 passed; failed: rtl; open: routing,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Changes before the run
----------------------

The partial runs of run ``full-flat`` had shown two misses in mode
``shift`` that came from the constraints, not the layout.
Every port was strobed at ``core_clk``'s mean arrival, so the pass-through
outputs, launched by ``fab_clk`` registers at about 120 ps, missed hold by
144.6 ps at SS.
The reset assertion kept the functional bound of one ``axil_clk`` period
(1,886 ps), which the 3,000 ps output budget of shift mode cannot meet
(-1.427 ns from ``core_rst_n`` to ``m_axis_tvalid``).
The shift SDC now strobes each port at its own clock's mean arrival, finds
each ``scan_out``'s clock from the last flop of its chain, and bounds the
reset assertion to one tester period.
Structure passes with the ten constant and 17 unread AXI4-Lite bits listed
under ``[[allow]]``, and parasitics passes since the ECO stage renamed the
four balance nets; both pending rows were removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS
     - hold WNS (ps)
     - hold endpoints below 0
   * - ``func`` SS
     - +23.9
     - 0
     - -58.1
     - 370 of 47,312
   * - ``func`` TT
     - +239.5
     - 0
     - -74.3
     - 946
   * - ``func`` FF
     - +306.8
     - 0
     - -87.0
     - 2,458
   * - ``shift`` SS
     - +6,489
     - 0
     - -85.3
     - 384 of 47,328
   * - ``shift`` TT
     - +6,598
     - 0
     - -74.3
     - 960
   * - ``shift`` FF
     - +6,638
     - 0
     - -87.0
     - 2,473

The shift mode's output and reset items now pass at every corner.
The worst hold miss is a store's address register into its macro, which
the tree clocked 88 ps after the register (from the run's
``timing/func/FF/hold.rpt``):

::

     0.2452 ^ u_l1d.m0_addr[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     0.3064 ^ u_l1d_ram0.u_macro/addr_in[2] (fakeram_256x64)
     0.3334 ^ u_l1d_ram0.u_macro/clk (fakeram_256x64)
     0.0500    0.3934   library hold time
    -0.0870   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 2,971 router violations (1,158 end-of-line keep-out on M2, 597
       spacing on M3, 293 shorts on M2 to M4) and 279 shorts in the trace
   * - drc
     - 48 violations (M4 spacing and bends, V4 spacing) in the 101 windows
       drawn of 504; 46,460 markers in rules that stock blocks also break
   * - lvs
     - 143 shorts
   * - electrical
     - 78 pins over the 0.32 ns slew limit at SS (clock gates' test-enable
       and enable nets, worst 0.6585 ns); 32 scan ports without a buffer
   * - clocks
     - 74.9 ps of slew at TT on 8 of 23,179 register clock pins (at most
       60); port skew 22.6 ps
   * - rtl
     - failed, see below
   * - power
     - 88.0 mW on the workload (macros 27.3, clock 26.7, leakage 1.7)
   * - ir
     - 1.37% (9.62 mV) on VDD
   * - passed
     - lock, design, size, placement, structure, bench, coverage (99.7% of
       lines, 98.6% of branches), crossings, equiv, parasitics, corners,
       grid, power, macros, exceptions, constrained, sdc, ir, gatesim,
       mutants (27 of 30, 18 of 20), goals (``bench_frame_us`` 53,111)

Sign-off measures 60.2% utilization on this database (20,490 um\ :sup:`2`
of cells and 6,320 um\ :sup:`2` of macros over 44,800 um\ :sup:`2`).

The rtl check
-------------

The check compares the final netlist with the RTL register by register.
It failed, where the partial runs of run ``full-flat`` had not reached it:

::

   fail outputs: 12 of 358 outputs differ from the RTL: s_axil_wready,
     s_axil_rdata[20], s_axil_rdata[21], s_axil_rdata[22], ...
   fail registers: 10164 of 21668 registers' next states differ from the RTL
   fail macros: 12 of 675 macro inputs differ from the RTL
   note: 2114 registers of the RTL have no partner
   note: 860 registers of the final netlist have no partner

Of the 10,164 register points, 10,012 are listed in its ``points.txt`` as
unmatched, 152 as different and 6 as undecided (the band units' multiplier
outputs).
The different ones are mostly in the inverse datapaths
(``even_hold``, ``out_data``, ``detail_weight``) and the level-1 forward
store's readers.
Against that, equiv proves the final netlist equal to the synthesized one,
and gatesim passes all twelve bench runs on both netlists from three random
starts and from all ones.
A script over the final netlist and ``points.txt`` (not committed) found
9,834 of the 10,012 unmatched registers in the final netlist under the
RTL's name; 9,448 of them are behind a clock gate, but so are 11,427 of the
registers that matched.
Among the 178 that synthesis removed are registers that a parameter makes
constant, such as the weight store's ``from1_q``, which is 0 with one macro
and steers its readers' ``word_q``.
The unmatched outputs are likewise read-data bits that synthesis turned
into constants or merged (bits 20 to 31 read 0 except the ``ID`` bits).
This points at the register correspondence rather than the function.

A probe after the run (``signoff run --only rtl`` with a configuration
kept under ``build/``, not committed, that names the synthesized database
of run frozen-outline's repeat, ``1_synth.odb``, as the final netlist; 2
threads, 124 minutes) fails the same way before any layout step:

::

   FAIL  rtl          3 of 6 items passed, 7422 s
     fail outputs: 12 of 358 outputs differ from the RTL: s_axil_wready,
       s_axil_rdata[20], s_axil_rdata[21], s_axil_rdata[22], ...
     fail registers: 10101 of 21659 registers' next states differ from the RTL
     fail macros: 12 of 675 macro inputs differ from the RTL
     note: 2090 registers of the RTL have no partner
     note: 818 registers of the final netlist have no partner

So the miss lies between the RTL and synthesis, and scan, the tree and the
repairs add nothing to it.
Its ``points.txt`` lists 9,963 registers unmatched, 138 different and 6
undecided.
A script over it and the synthesized netlist (not committed) sorts the
2,090 RTL registers without a partner:

* 1,385 have flops of the same name in the netlist under other indices.
  Synthesis turned unpacked arrays into a memory and widened it to one
  word, so that the register file's ``thr_q[7][6]`` is the netlist's
  ``thr_q[0][118]`` (``thr_q`` 128, ``gain_q`` 80, the inverse datapaths'
  ``u_odd_data`` stages 128), and it dropped bits that it found constant.
* 705 have no flop of that name: the forward weight units'
  ``active_table`` (384), which synthesis merged with the equal tables of
  the inverse datapaths, registers that a parameter makes constant (the
  weight store's ``from1_q``, 18) and widths' and heights' constant bits.

The 818 netlist registers without a partner have names that synthesis
generated.
The check's own guidance is that proofs match more easily when flops keep
their names through synthesis; that has not been tried, since it changes
the synthesized netlist that the frozen outline and the routed databases
come from.
The cause is thus found in part, and the item stays open (pending row
``eaw:rtl``).

What this run did not cover
---------------------------

The database is the one of run ``full-flat``, made before the outline was
fixed and before the flow's changes since (macro clock buffers, hold cells,
repair at global route), so its timing and routing figures describe the
first pass only.
DRC drew 101 of 504 windows.
