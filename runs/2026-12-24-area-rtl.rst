Area recovery in the RTL
========================

Run area-rtl changed the RTL at unchanged function, one change at a time,
and measured each with ``make synth`` (the flow of commit ``05d7ab5``,
``WEIGHT_DEPTH`` 16) against run baseline-synth, which is release 1.1's RTL
with the same flow.
Each change passed the locked testbench (12 runs) before it was committed.
The accounting of release 1.1 (run record Area and power accounting of
release 1.1) put 46% of the registers in the stores' word buffers and the
next largest share in the twelve lifting steps, so the changes start there.

Store readers held three words, and writers two words and three packing
lanes, for every port.
Each port now holds what its schedule needs.
A reader keeps two words, each in the buffer of its macro, so that the read
data needs no select; a reader model, run tick by tick against the pop
ticks recorded from the testbench and from differential runs at every
stripe width, found which readers fetch in time with two words, and moved
13 reader phases to free slots where they do.
Four readers still need a third word at any free phase.
The writers of four stores pack in place, since their older word always
leaves before the next word begins; the level-2/3 store's writers push in
bursts that break this and keep their lanes.
The forward and inverse units each copied the level's weight table; one
copy at the top now serves both, and the active registers load behind
clock gates that ``cfg_load`` opens, which removes their hold muxes.
The inverse queues were sized for schedules that the sequencer never uses;
they now hold 2, 2, 2 and 4 entries against a measured 1, 1, 1 and 2.
The lifting step formed four finished totals so that the late ratio bits
only selected one, each from two rows of compressors; it first sent the
late multiple into one adder, which placement at SS read at -31.9 ps, and
now adds the early rows once and forms the four totals from that sum with
one adder each, so the late bits again drive only the final select.

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - registers
     - area with macros (um\ :sup:`2`)
   * - release 1.1 (run baseline-synth)
     - ``838eab8`` RTL
     - 23,935
     - 22,679.4
   * - two-word readers, 18 readers deep (alone)
     - ``96b1b7a``
     - 22,935
     - 21,921.5
   * - writers packing in place (alone)
     - ``9f175dc``
     - 23,071
     - 22,460.5
   * - one active weight table a level (alone)
     - ``4c5ddb1``
     - 23,539
     - 22,566.4
   * - lifting step (one step alone, generic synthesis)
     - ``4ec6566``
     -
     - 279.9 to 222.3 a step
   * - the four above together
     -
     - 21,315
     - 20,524.7
   * - with the queues and the ``E2`` reader at two words
     -
     - 21,241
     - 20,403.7
   * - with 13 reader phases and gated active registers
     - ``a9bf167``
     - 20,279
     - 19,357.3
   * - lifting step with four totals from one sum (the RTL freeze)
     - ``bbf3995``
     - 20,279
     - 19,945.9

At the freeze standard cells alone went from 16,487.6 to 13,754.2
um\ :sup:`2`, 16.6% less, and cells from 126,452 to 104,044.
The late adder would have kept 20.1% (13,165.5 um\ :sup:`2`), and the
timing it cost is described below.
Registers are counted with the six asynchronous-reset flops of the reset
synchronizers.

::

   release 1.1   126452 2.27E+04 cells   23929 6.98E+03 DFFHQNx1   317 ICGx1   Chip area 22679.371620
   a9bf167        97458 1.94E+04 cells   20273 5.91E+03 DFFHQNx1   367 ICGx1   Chip area 19357.274880
   bbf3995       104044 1.99E+04 cells   20273 5.91E+03 DFFHQNx1   367 ICGx1   Chip area 19945.884060

Every committed change passed the locked testbench (``signoff run --only
bench``); the lifting step passed its unit bench with 1,046,600 operations
against the model.
The reader phases rest on simulated pop ticks, not on a proof: the store's
assertion of a pop without a sample, and of a write over a word that a
reader has not fetched, run in every simulation and are the check.
A first try with every reader at two words failed the testbench on
``O1`` (``eaw_linestore: reader 1 pops without a sample``), and the model
reproduced exactly the 17 readers that failed in simulation before it was
used to choose phases.
One writer change was tried and dropped: a single pending word failed on
``HL1`` (``channel 0 completes a word while the one before waits for its
slot``).
A shorter first stage of the ratio divide saved 0.8 um\ :sup:`2` in
generic synthesis and was not kept.
Placement of ``a9bf167`` on its first outline (core 260.064 by 162.54 um)
read -31.9 ps at SS with ideal clocks, TNS -150 ps on 15 endpoints, all in
the lifting steps' last stage:

::

   timing: func slow core_clk max worst -31.9 ps total -150.0 ps failing 15
   Startpoint: u_fwd_l1.u_vertical.u_update.u_ratio.sum_3[4]$_DFF_P_
   Endpoint: u_fwd_l1.u_vertical.u_update.y[8]$_DFF_P_
     470.6 ^ _101154_/Y (NAND2x2_ASAP7_75t_L)      ratio bits r[1:0] settled
     921.6 v u_fwd_l1.u_vertical.u_update.y[8]$_DFF_P_/D

That is within 5% of the period, but the 450 ps after the ratio bits are
one adder long, and routed wires would only lengthen it, so the step went
back to selecting finished totals, which costs 588 um\ :sup:`2` over the
twelve steps in the flow's synthesis (generic synthesis of one step had
estimated 15).
The differential comparison ran on the freeze (below) and on ``a9bf167``
(``DIFF PASS: 39 runs``).
