Area and power accounting of release 1.1
========================================

Run ``baseline-synth`` is ``make synth`` of release 1.1's RTL (commit
``838eab8``, whose ``rtl/`` is unchanged at the current commit) with the
flow of commit ``05d7ab5``, ``WEIGHT_DEPTH`` 16, in a checkout of its own
with 4 threads (3 minutes 7 seconds).
Its netlist, and the final netlist of run signoff-eco-check
(``6_final.v``, which the flow writes with ``6_final.odb`` and which equals
the netlist that sign-off exported from it), were counted by unit and by
register group, and the workload power of the same run's power check was
split by unit and by kind.
Nothing in the design was changed.
The aim is to find where the netlist can shrink at unchanged function.

Registers keep their RTL names through synthesis, so a register group is a
register's name without its bit index and with generate indices written
``[*]`` (``u_l23.g_reader[*].g_buffer[*].word_q``).
``scripts/area_by_function.py`` gives each group a function by patterns on
the name and gives every other cell to the group that most of its readers
belong to, taking the logic from the registers backwards.
A group thus carries its fan-in cone up to other registers, ports and
macros, and logic that serves several groups goes with the majority reader.
An inverter on a register's ``QN`` goes with that register's group.
These inverters, clock gates, buffers, hold buffers and clock-tree cells
are counted apart from the logic.
Areas are those of the SS Liberty files (LVT, with RVT and SLVT for the
cells that timing repair swapped in the final netlist), macros aside.

Baseline
--------

::

   126452 2.27E+04 cells
    23929 6.98E+03   DFFHQNx1_ASAP7_75t_L
        6    2.274   DFFASRHQNx1_ASAP7_75t_L
        9 6.19E+03   fakeram_256x64
   Chip area for module '\eaw': 22679.371620
     of which used for sequential elements: 6979.970880 (30.78%)
   standard cells 126,443, registers 23,935, area 16,487.6 um2; macros 9, 6,191.7 um2

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis report
     - ``scripts/area_by_function.py``
   * - cells
     - 126,452, nine of them macros
     - 126,443 standard cells and 9 macros
   * - registers
     - 23,929 ``DFFHQNx1`` and 6 ``DFFASRHQNx1``
     - 23,935
   * - area (um\ :sup:`2`)
     - 22,679.37 with the macros
     - 16,487.6 standard cells and 6,191.7 macros (9 of 687.971)

The last line is the script's.
The counts equal those of run rtl-kept.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - cells
     - area (um\ :sup:`2`)
     - registers, final
     - cells, final
     - area, final
     - final over synthesized area
   * - ``u_fwd_l1``
     - 1,875
     - 15,148
     - 1,817
     - 1,850
     - 15,762
     - 2,079
     - 1.14
   * - ``u_fwd_l23``
     - 2,173
     - 18,676
     - 2,200
     - 2,153
     - 19,732
     - 2,527
     - 1.15
   * - ``u_inv_l1``
     - 2,374
     - 20,547
     - 2,462
     - 2,353
     - 21,197
     - 2,763
     - 1.12
   * - ``u_inv_l23``
     - 2,713
     - 24,390
     - 2,880
     - 2,692
     - 25,428
     - 3,265
     - 1.13
   * - ``u_l1f``
     - 2,563
     - 8,084
     - 1,222
     - 2,562
     - 9,102
     - 1,653
     - 1.35
   * - ``u_l1d``
     - 1,149
     - 3,800
     - 562
     - 1,147
     - 4,316
     - 771
     - 1.37
   * - ``u_l1i``
     - 1,718
     - 6,135
     - 879
     - 1,716
     - 6,691
     - 1,165
     - 1.33
   * - ``u_l23``
     - 4,689
     - 16,273
     - 2,365
     - 4,688
     - 17,411
     - 3,099
     - 1.31
   * - ``u_wt``
     - 2,565
     - 5,489
     - 1,002
     - 2,564
     - 6,679
     - 1,468
     - 1.47
   * - ``u_regs``
     - 740
     - 3,430
     - 449
     - 740
     - 2,917
     - 556
     - 1.24
   * - ``u_sequencer``
     - 465
     - 1,987
     - 272
     - 465
     - 2,120
     - 334
     - 1.23
   * - ``u_stream_in``
     - 153
     - 558
     - 80
     - 153
     - 668
     - 107
     - 1.33
   * - ``u_stream_out``
     - 160
     - 732
     - 96
     - 160
     - 816
     - 120
     - 1.25
   * - ``u_passthru``
     - 592
     - 1,184
     - 198
     - 592
     - 2,185
     - 339
     - 1.71
   * - reset synchronizers
     - 6
     - 10
     - 2
     - 6
     - 20
     - 3
     - 1.21
   * - top level
     - 0
     - 0
     - 0
     - 0
     - 10
     - 0.4
     -
   * - total
     - 23,935
     - 126,443
     - 16,488
     - 23,841
     - 135,054
     - 20,248
     - 1.23

The final netlist has 94 registers fewer, which the flow removed after
synthesis as constant or unread (39 of ``u_vertical.ctrl`` in the forward
units, 36 low bits of the band units' ``product_sum_1``, 12 of the ratio
divides' ``lower_select`` and 7 bits of the stores' slot counters).
The stores grow most from synthesis to the final netlist, because most of
their registers stand behind clock gates of their own and the tree reaches
each gate's flops apart.

By function
-----------

Summed over the units:

.. list-table::
   :header-rows: 1

   * - function
     - registers
     - cells
     - area (um\ :sup:`2`)
     - cells, final netlist
     - area, final netlist
   * - lifting steps
     - 2,372
     - 25,975
     - 3,184
     - 25,847
     - 3,352
   * - reader word buffers
     - 6,272
     - 16,768
     - 2,736
     - 16,774
     - 3,196
   * - writer pending words
     - 3,328
     - 3,452
     - 982
     - 4,362
     - 1,265
   * - weight lookups
     - 233
     - 9,325
     - 936
     - 9,305
     - 952
   * - store read registers
     - 256
     - 9,330
     - 934
     - 9,844
     - 1,000
   * - ratio divides
     - 816
     - 6,726
     - 870
     - 6,536
     - 917
   * - band units
     - 390
     - 6,439
     - 789
     - 6,367
     - 800
   * - reader pointers and states
     - 964
     - 4,891
     - 643
     - 4,960
     - 717
   * - macro ports and slot counter
     - 505
     - 4,306
     - 569
     - 4,311
     - 603
   * - writer packing lanes
     - 1,296
     - 2,558
     - 488
     - 2,063
     - 538
   * - data delay lines
     - 1,053
     - 1,555
     - 352
     - 1,592
     - 430
   * - active weight tables
     - 792
     - 1,605
     - 336
     - 1,990
     - 411
   * - inverse datapath registers
     - 663
     - 1,955
     - 310
     - 1,954
     - 358
   * - queues
     - 616
     - 1,927
     - 296
     - 1,926
     - 341
   * - horizontal step registers
     - 431
     - 1,376
     - 215
     - 1,380
     - 246
   * - row and column counters
     - 368
     - 1,428
     - 211
     - 1,433
     - 238
   * - writer pointers
     - 316
     - 1,395
     - 189
     - 1,382
     - 211
   * - pass-through stages
     - 592
     - 592
     - 173
     - 628
     - 217
   * - lifting-step tags
     - 512
     - 576
     - 155
     - 606
     - 194
   * - control delay lines
     - 421
     - 681
     - 146
     - 651
     - 163
   * - sequencer state
     - 260
     - 805
     - 132
     - 829
     - 152
   * - AXI4-Lite registers and status
     - 86
     - 1,054
     - 129
     - 1,062
     - 136
   * - shadow gains, thresholds and sizes
     - 270
     - 743
     - 128
     - 767
     - 148
   * - shadow weight tables
     - 384
     - 466
     - 119
     - 469
     - 147
   * - buffers
     - 0
     - 7,402
     - 543
     - 4,220
     - 384
   * - QN inverters
     - 0
     - 10,424
     - 456
     - 8,808
     - 392
   * - clock gates
     - 0
     - 317
     - 83
     - 317
     - 83
   * - clock tree
     - 0
     - 0
     - 0
     - 4,582
     - 1,454
   * - hold buffers
     - 0
     - 0
     - 0
     - 7,348
     - 750
   * - other functions
     - 739
     - 2,372
     - 384
     - 2,741
     - 454
   * - total
     - 23,935
     - 126,443
     - 16,488
     - 135,054
     - 20,248

The stores' word registers come first.
The readers' word buffers, the writers' pending words and their packing
lanes hold 10,896 registers, 46% of all, and 4,206 um\ :sup:`2`, 26% of
the cell area.
The twelve lifting steps and their ratio divides follow with 4,054
um\ :sup:`2`.
The store read registers are the units' registers that take a reader's
``rd_data``, and most of their cells are the reader's output multiplexer,
which selects one sample of the reader's three words.

Within each unit, functions of at least 150 um\ :sup:`2`, and the rest of
the unit in one row:

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - registers
     - cells
     - area (um\ :sup:`2`)
     - area, final netlist
   * - ``u_fwd_l1``
     - lifting steps
     - 592
     - 6,484
     - 794
     - 836
   * - ``u_fwd_l1``
     - ratio divides
     - 204
     - 1,656
     - 215
     - 227
   * - ``u_fwd_l1``
     - weight lookups
     - 60
     - 1,904
     - 192
     - 196
   * - ``u_fwd_l1``
     - store read registers
     - 56
     - 1,447
     - 152
     - 156
   * - ``u_fwd_l1``
     - the rest, with the QN inverters, clock gates and buffers
     - 963
     - 3,657
     - 465
     - 664
   * - ``u_fwd_l23``
     - lifting steps
     - 592
     - 6,294
     - 780
     - 822
   * - ``u_fwd_l23``
     - weight lookups
     - 65
     - 2,817
     - 281
     - 286
   * - ``u_fwd_l23``
     - store read registers
     - 56
     - 2,663
     - 264
     - 267
   * - ``u_fwd_l23``
     - ratio divides
     - 204
     - 1,675
     - 219
     - 231
   * - ``u_fwd_l23``
     - the rest, with the QN inverters, clock gates and buffers
     - 1,256
     - 5,227
     - 656
     - 921
   * - ``u_inv_l1``
     - lifting steps
     - 594
     - 6,599
     - 804
     - 846
   * - ``u_inv_l1``
     - band units
     - 195
     - 3,204
     - 393
     - 398
   * - ``u_inv_l1``
     - ratio divides
     - 204
     - 1,721
     - 220
     - 232
   * - ``u_inv_l1``
     - store read registers
     - 72
     - 2,030
     - 206
     - 224
   * - ``u_inv_l1``
     - weight lookups
     - 52
     - 1,862
     - 190
     - 194
   * - ``u_inv_l1``
     - the rest, with the QN inverters, clock gates and buffers
     - 1,257
     - 5,131
     - 649
     - 870
   * - ``u_inv_l23``
     - lifting steps
     - 594
     - 6,598
     - 806
     - 848
   * - ``u_inv_l23``
     - band units
     - 195
     - 3,235
     - 397
     - 402
   * - ``u_inv_l23``
     - store read registers
     - 72
     - 3,190
     - 313
     - 353
   * - ``u_inv_l23``
     - weight lookups
     - 56
     - 2,742
     - 274
     - 277
   * - ``u_inv_l23``
     - ratio divides
     - 204
     - 1,674
     - 216
     - 228
   * - ``u_inv_l23``
     - inverse datapath registers
     - 372
     - 1,283
     - 191
     - 218
   * - ``u_inv_l23``
     - the rest, with the QN inverters, clock gates and buffers
     - 1,220
     - 5,668
     - 685
     - 940
   * - ``u_l1f``
     - reader word buffers
     - 1,152
     - 3,520
     - 540
     - 625
   * - ``u_l1f``
     - writer pending words
     - 768
     - 798
     - 227
     - 295
   * - ``u_l1f``
     - the rest, with the QN inverters, clock gates and buffers
     - 643
     - 3,766
     - 455
     - 734
   * - ``u_l1d``
     - reader word buffers
     - 576
     - 1,792
     - 272
     - 314
   * - ``u_l1d``
     - the rest, with the QN inverters, clock gates and buffers
     - 573
     - 2,008
     - 291
     - 457
   * - ``u_l1i``
     - reader word buffers
     - 896
     - 2,752
     - 421
     - 486
   * - ``u_l1i``
     - the rest, with the QN inverters, clock gates and buffers
     - 822
     - 3,383
     - 458
     - 679
   * - ``u_l23``
     - reader word buffers
     - 2,496
     - 7,552
     - 1,167
     - 1,351
   * - ``u_l23``
     - writer pending words
     - 1,152
     - 1,197
     - 340
     - 431
   * - ``u_l23``
     - reader pointers and states
     - 385
     - 1,905
     - 251
     - 282
   * - ``u_l23``
     - writer packing lanes
     - 432
     - 1,247
     - 198
     - 195
   * - ``u_l23``
     - macro ports and slot counter
     - 117
     - 1,253
     - 169
     - 175
   * - ``u_l23``
     - the rest, with the QN inverters, clock gates and buffers
     - 107
     - 3,119
     - 239
     - 665
   * - ``u_wt``
     - reader word buffers
     - 1,152
     - 1,152
     - 336
     - 420
   * - ``u_wt``
     - writer pending words
     - 768
     - 792
     - 226
     - 294
   * - ``u_wt``
     - the rest, with the QN inverters, clock gates and buffers
     - 645
     - 3,545
     - 440
     - 754
   * - ``u_regs``
     - the rest, with the QN inverters, clock gates and buffers
     - 740
     - 3,430
     - 449
     - 556
   * - ``u_sequencer``
     - the rest, with the QN inverters, clock gates and buffers
     - 465
     - 1,987
     - 272
     - 334
   * - ``u_stream_in``
     - the rest, with the QN inverters, clock gates and buffers
     - 153
     - 558
     - 80
     - 107
   * - ``u_stream_out``
     - the rest, with the QN inverters, clock gates and buffers
     - 160
     - 732
     - 96
     - 120
   * - ``u_passthru``
     - pass-through stages
     - 592
     - 592
     - 173
     - 217
   * - ``u_passthru``
     - the rest, with the QN inverters, clock gates and buffers
     - 0
     - 592
     - 26
     - 121
   * - reset synchronizers
     - the rest, with the QN inverters, clock gates and buffers
     - 6
     - 10
     - 2
     - 3
   * - top level
     - cells that feed output ports alone
     - 0
     - 0
     - 0
     - 0
   * - total
     -
     - 23,935
     - 126,443
     - 16,488
     - 20,248

The ten largest of these, by synthesized area, are the word buffers of
``u_l23`` (2,496 registers, 1,167 um\ :sup:`2`), the lifting steps of
the four units (592 or 594 registers and 780 to 806 um\ :sup:`2` each), the
word buffers of ``u_l1f`` (1,152, 540) and ``u_l1i`` (896, 421), the band
units of both inverse units (195, 397 and 393) and the pending words of
``u_l23`` (1,152, 340).

Final netlist
-------------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um\ :sup:`2`)
   * - registers and the logic they are fed by
     - 109,779
     - 17,186
   * - inverters on ``QN``
     - 8,808
     - 392
   * - clock gates
     - 317
     - 83
   * - repair, port and scan buffers
     - 4,220
     - 384
   * - hold buffers
     - 7,348
     - 750
   * - clock-tree buffers, inverters and loads
     - 4,582
     - 1,454
   * - total
     - 135,054
     - 20,248

The total is the sign-off report's (135,054 cells, 20,248.5 um\ :sup:`2`).
The 23,833 scan flops add 0.0729 um\ :sup:`2` each to the flops of
synthesis, 1,737 um\ :sup:`2` in all.
The 7,402 synthesis buffers (543 um\ :sup:`2`) are removed at the
floorplan, and repair adds 4,220.
The clock-tree cells are exactly the 4,582 that the power check lists as
clock cells besides the 317 clock gates.

Power
-----

``scripts/power_by_unit.py`` reads the power check's table of every
instance (internal, switching and leakage power, from OpenSTA on the final
database with the TT parasitics and the activity of the workload run) and
its grouping (every register, and every cell with a clock on an output).
It reproduces the check's figures:

::

   the check's groups: clock 27.729 mW, combinational 14.064 mW, macro 27.430 mW, sequential 20.116 mW, total 89.339 mW

The check counts a register's clock pin with the register.
``scripts/register_clock_power.tcl`` repeats the check's session, holds the
data pins of every register still at their duty, and reads each register's
internal power again.
What is left, 14.64 of the registers' 18.43 mW of internal power, is drawn
by the clock pins, and it is counted here with the clock network.

.. list-table::
   :header-rows: 1

   * - kind
     - power (mW)
     - share
   * - clock tree and clock gates, internal and switching
     - 27.37
     - 30.6%
   * - register clock pins, internal
     - 14.64
     - 16.4%
   * - registers, data pins and outputs
     - 5.42
     - 6.1%
   * - combinational cells and buffers
     - 13.97
     - 15.6%
   * - macros, internal and switching
     - 26.27
     - 29.4%
   * - leakage, 1.16 mW of it in the macros
     - 1.67
     - 1.9%
   * - total
     - 89.34
     - 100%

By unit, with the tree cells and clock gates counted with the unit whose
registers they serve (the fill, tap and decap cells and the ten cells that
feed only output ports draw none that shows):

.. list-table::
   :header-rows: 1

   * - unit
     - clock network (mW)
     - registers (mW)
     - combinational (mW)
     - macros (mW)
     - leakage (mW)
     - total (mW)
   * - ``u_fwd_l1``
     - 6.29
     - 1.32
     - 3.52
     - 0.00
     - 0.03
     - 11.16
   * - ``u_fwd_l23``
     - 5.52
     - 0.74
     - 2.06
     - 0.00
     - 0.03
     - 8.35
   * - ``u_inv_l1``
     - 7.11
     - 1.20
     - 3.74
     - 0.00
     - 0.03
     - 12.08
   * - ``u_inv_l23``
     - 8.68
     - 0.74
     - 2.14
     - 0.00
     - 0.04
     - 11.61
   * - ``u_l1f``
     - 1.88
     - 0.36
     - 0.63
     - 5.88
     - 0.32
     - 9.07
   * - ``u_l1d``
     - 1.17
     - 0.12
     - 0.21
     - 5.76
     - 0.29
     - 7.55
   * - ``u_l1i``
     - 1.61
     - 0.30
     - 0.64
     - 5.91
     - 0.30
     - 8.76
   * - ``u_l23``
     - 2.98
     - 0.27
     - 0.61
     - 5.78
     - 0.38
     - 10.03
   * - ``u_wt``
     - 1.85
     - 0.24
     - 0.17
     - 2.95
     - 0.20
     - 5.41
   * - ``u_regs``
     - 0.78
     - 0.00
     - 0.00
     - 0.00
     - 0.03
     - 0.81
   * - ``u_sequencer``
     - 1.40
     - 0.05
     - 0.08
     - 0.00
     - 0.00
     - 1.54
   * - ``u_stream_in``
     - 0.51
     - 0.03
     - 0.06
     - 0.00
     - 0.00
     - 0.60
   * - ``u_stream_out``
     - 0.57
     - 0.04
     - 0.11
     - 0.00
     - 0.00
     - 0.71
   * - ``u_passthru``
     - 1.65
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 1.66
   * - reset synchronizers
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - total
     - 42.01
     - 5.41
     - 13.97
     - 26.27
     - 1.67
     - 89.34

The clock network draws 47% of the power, so a register costs power
whether or not its data change.
Registers on clocks that run in every tick cost most: the four units'
active weight tables (768 registers) draw 3.1 mW with their tree cells,
and the level-1 queue's entries (256) 0.86 mW, while the 6,272 reader word
buffers, each behind a gate that opens only for a load, draw 3.2 mW.
The pass-through carries no traffic in the workload, so its registers draw
only clock power (0.74 mW, and 0.91 mW in its tree).

Store ports and queues
----------------------

``scripts/occupancy.py`` builds the testbench as the bench check does
(Verilator, with the gate model of the clock gate), binds a probe into it
and runs eleven of its twelve runs (all but ``passthru``).
For each writer it counts the completed words that find the word before
still waiting for its slot, with no write in that tick, which is when the
second pending word is used.
Beside each reader it runs a model of the reader with two words, fed by
the same pops, slot counter and writer pointer.
With the reader's own depth the same model made exactly the RTL's fetch
decision in every tick of every run.

.. list-table::
   :header-rows: 1

   * - ports
     - figure over the eleven runs
   * - writers ``E1``, ``E2``, ``E3``, ``O3``, ``HH1``, ``LH1``, ``P1``,
       ``R1``, ``P2`` and the six weight writers
     - never a word pending when the next completes
   * - writers ``O1``, ``HL1``, ``R2``, ``O2``, ``HL2``, ``LH2``, ``HH2``,
       ``R3``, ``F3``, ``P3``, ``Z3``
     - 14,895, 7,304, 3,669, 3,647, 1,751, 1,744, 1,744, 899, 588, 331 and
       291 words completed with one pending
   * - readers ``E1``, ``E2``, ``O2``, ``O3``, ``HH1`` forward, ``R1``
       replay, ``P3``, ``R2`` replay, ``R3`` next pair and the six weight
       readers
     - no pop without a word and no word overwritten before its fetch, with
       two words
   * - readers ``O1``, ``P1``, ``LH1`` inverse, ``HH1`` inverse, ``R2`` next
       pair, ``HL1``, ``LH1`` forward, ``HL2``, ``LH2`` inverse, ``HH2``
       inverse, ``P2``, ``LH2`` forward, ``HH2`` forward, ``E3``, ``Z3``,
       ``R3`` replay, ``F3``
     - 43,748, 36,168, 20,802, 13,868, 10,422, 7,006, 5,836, 4,950, 3,840,
       3,840, 2,324, 1,074, 1,074, 796, 786, 534 and 296 pops without a word
       with two words, and 258 and 256 words overwritten before their fetch
       in ``LH2`` inverse and ``HH2`` inverse
   * - queues ``LL1``, ``LL2``, level-3 approximations, level-3 details
     - at most 1 of 16, 1 of 4, 1 of 4 and 2 of 8 entries held

Every reader of three words used its third word, and the ``R1`` next-pair
reader, which has two, never needed more.
The microarchitecture's section Writers and readers still describes the
first version of the stores, with two words a reader and one pending word a
writer, which run integration replaced by three and two.

Candidate changes
-----------------

Savings are arithmetic on the groups of both netlists, the final ones with
the hold buffers and tree cells that serve them.
Power is that of the same groups in the workload.

.. list-table::
   :header-rows: 1

   * - change
     - registers
     - cells
     - area (um\ :sup:`2`)
     - area, final netlist
     - power (mW)
   * - a. readers hold two words, all 32 readers of three
     - -2,192
     - -9,914
     - -1,321
     - -1,682
     - about -1.1
   * - a. the 15 readers that were never short of a word
     - -1,028
     - -4,257
     - -585
     - -748
     - about -0.5
   * - b. writers keep one pending word, all 26
     - -1,664
     - -4,845
     - -799
     - -1,159
     - -0.46
   * - b. the 15 writers that never used the second word
     - -960
     - -3,145
     - -492
     - -683
     - about -0.26
   * - c. one active copy of each weight table, the inverse units' copies
       removed
     - -396
     - -1,267
     - -191
     - -245
     - -1.48
   * - d. inverse queues of 2, 2, 2 and 3 entries
     - -368
     - -2,765
     - -323
     - -380
     - -1.28
   * - d. duplicate registers merged
     - -262
     - -384
     - -82
     - about -100
     -
   * - d. token row and column as class bits
     - about -80
     -
     - about -30
     -
     -
   * - d. inverters on ``QN`` folded into the logic
     -
     - -10,424
     - -456
     - -392
     -

Together the changes that keep the present schedule (a and b for 15 ports
each, c and the queues) remove 2,752 registers, 11,434 cells and 1,591
um\ :sup:`2` of synthesized area (9.6%), 2,056 um\ :sup:`2` of the final
netlist (10.2%) and about 3.5 mW.

a.
Each reader loses one of its three word buffers (64 registers with the
capture multiplexer and the buffer's clock gate, 207 cells and
31.1 um\ :sup:`2` in a line store, 65 cells and 18.9 um\ :sup:`2` in the
weight store).
Pointers and states shrink by 4.5 registers, 42 cells and
4.1 um\ :sup:`2`, the difference between the ``R1`` next-pair reader and
the other readers of ``l1i``.
The output multiplexer in the unit shrinks from 12 inputs to 8: the
``R1`` next-pair reader's (224 cells, 21.3 um\ :sup:`2`) is 0.76 of the
others' in cells and 0.75 in area, and in the weight store 16 of 24
inputs is taken as 15/23.
The 17 readers that came up short would fail as the first store version
did, so they keep three words unless a new slot table fetches their words
in time, which was not tried.
The other 15 need a depth for each reader from the store package in place
of ``ROW_DEPTH``.
Their fetch decisions differ from the RTL's in 18 to 610 ticks a reader,
each a fetch made later, but every word arrives in time.
The latency and the schedule do not change, and the shorter multiplexer
shortens the read paths from store to unit.

b.
Each writer loses one of its two words (64 registers, one of its two word
gates) and the word select in the write-data multiplexer, about 64 cells
that only its words feed.
The 11 writers whose words completed with one pending would lose those
words, so they keep two unless the slot table writes each word before the
next completes.
The other 15, all six of the weight store among them, need only a depth
for each channel, and the latency does not change.

c.
The inverse units' copies are counted with their ``QN`` inverters and
buffers (132 and 264 registers).
The forward units' copies carry more tree cells in the final netlist
(2,679 cells and 356 um\ :sup:`2` for the two), so removing those instead
saves more there.
The one copy then feeds the 16-input lookup multiplexers of both units of
its level.
Tables 2 and 3 cross macro column 3 from ``eaw_fwd_l23`` in the center
channel to ``eaw_inv_l23`` in channel D, and table 1 joins the level-1
units, which stand west and east of the middle (channels B and D).
That is 396 nets through the band between the macro columns, where
congestion is highest.
Each table bit must reach the lookup registers of both units in one
cycle of 943 ps, as such paths are constrained today.
The tables change only when ``cfg_load`` copies the shadow set between
stripes, so a multicycle exception with that reason could take those paths
if they fail.
The latency does not change.
Independently of the copy count, the active tables, gains and thresholds
are loaded on the ungated clock, and a clock gate opened by ``cfg_load``
would save most of their 3.1 mW of clock power.

d.
The inverse queues are sized for the ranges of the microarchitecture's
section Job timing (``0 <= s1 - s2 - INV2_DELAY <= 31`` for the 16 ``LL1``
entries), and the sequencer's strobes sit at the low end of every range.
At 2, 2, 2 and 3 entries the ranges narrow to about the schedule in use,
the latency does not change, and the 16-input read multiplexer into the
level-1 inverse datapath becomes a 2-input one.
The duplicate registers repeat another register's input on the same clock
(the height and width limits in ``u_sequencer``, ``u_stream_in`` and
``u_stream_out``, ``tag_1`` beside ``b_1`` in the forward vertical
predicts, bits of ``delta_3`` beside ``delta_triple_3``, the five stores'
``clear_q``).
Synthesis keeps them because every named register is kept for the rtl
check, and merging the limits would carry them across the block.
The five token registers (``l1_tok``, ``ll1_tok``, ``staged_tok`` and the
two ``queue_tok``) carry a 14-bit row, a 9-bit column and ``virt``, 120
registers, while ``eaw_fwd_horizontal`` reads only row 0, row 2, the row's
parity, ``virt``, columns 0 and 2, the column's parity and the last
column, which eight bits formed at the sender would carry.
The inverters on ``QN`` are 8.2% of the synthesized cells.
They follow from the only scan flop having an inverted output, and only
storing inverted values removes them (run closure-1 left them).
The largest logic otherwise is the arithmetic itself: the lifting steps and
ratio divides (4,054 um\ :sup:`2`) and the weight lookups' 16-input
multiplexers (936 um\ :sup:`2`), which sharing the tables does not reduce.

Commands
--------

::

   make synth NUM_CORES=4        # baseline-synth, in its own checkout
   python3 scripts/area_by_function.py BASELINE/1_2_yosys.v --groups build/accounting/baseline_groups.tsv \
       --fanout 'u_\w+(\.u_store)?\.g_reader\[\d+\]\.g_buffer'
   python3 scripts/area_by_function.py BASELINE/1_2_yosys.v --indices --groups build/accounting/baseline_indices.tsv
   python3 scripts/area_by_function.py BASELINE/1_2_yosys.v \
       --fanout 'u_\w+(\.u_store)?\.g_writer\[\d+\]\.word_q|u_inv_l\w+\.u_\w+_queue\.entry|u_\w+(\.u_datapath)?\.u_weight\.active_(table|shift)'
   # the same three on build/flow/results/asap7/eaw/base/6_final.v, 25 s each
   POWER=build/release/power OUT=build/accounting/register_clock.tsv \
       openroad -no_init -no_splash -threads 1 -exit scripts/register_clock_power.tcl    # 2 minutes, 2.4 GB
   python3 scripts/power_by_unit.py build/flow/results/asap7/eaw/base/6_final.v \
       --clock-pins build/accounting/register_clock.tsv --functions --groups build/accounting/power_groups.tsv
   python3 scripts/occupancy.py --work build/accounting/occupancy                      # 51 s

``scripts/area_by_function.py`` takes the unit names, the Liberty folder
and the vote from ``scripts/cells_by_unit.py``, which is unchanged.
Both give the same totals, and the unit split differs somewhat, because
``cells_by_unit.py`` counts ``QN`` inverters and buffers with the units
that read them.

What was not measured
---------------------

No candidate was synthesized, placed or timed, so every saving is an
estimate from the two netlists, and those of the readers' pointers and
multiplexers rest on the one reader of two words.
The occupancy figures cover the eleven testbench runs, not every stripe
width and configuration, and the RTL's assertions over the whole bench
would be the check of any change.
A smaller netlist would be placed, repaired and clocked anew, so the final
figures hold only as a scale.
Power is the workload at TT alone.
The specification's section Size still gives the table of run closure-1.
