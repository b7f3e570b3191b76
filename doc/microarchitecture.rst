Cusk-EAW microarchitecture
==========================

This document fixes how the units of ``eaw`` connect: the advance enable,
the sample streams, the store channels and the inverse jobs.
The arithmetic is in the specification.

Advance and clocking
--------------------

The sequencer drives ``adv``, high in every cycle that is a tick.
All transform state (the forward and inverse units, the store channel
pointers, packing and prefetch registers, the slot counters) changes only
in ticks, so the transform does exactly the same work, tick for tick,
whatever stalls the ports impose.
Each unit clocks its pipeline through its own ``eaw_clock_gate`` with the
enable ``adv`` (and, where a pipeline idles within a line, its own activity),
and its registers then need no ``adv`` term.
A macro is enabled only in a tick; its read data is captured in the cycle
after the read whether or not that cycle is a tick.

``tick_phase`` counts ticks modulo 4 and is 0 in a stripe's first tick.
``stripe_start`` is high in a stripe's first tick; every unit clears its
counters then, from a register input only.
``idle`` is the sequencer's closed state, a register: it is high in at
least one cycle between stripes and from reset, never in a tick, and low in
the cycle before a stripe's first tick.
The stores register it again and preset their pointers from that level, so
that ``stripe_start`` reaches no combinational pointer logic (the worst
placed paths of the trial netlist ran through it).

Configuration bus
-----------------

``eaw_regs`` drives the shadow set to the core as flat buses:
``shadow_width`` (10), ``shadow_height`` (14), ``shadow_shift`` (12, ``S_1`` in
bits 3:0), ``shadow_gain`` (90, band ``b`` in bits ``10b+9:10b``),
``shadow_thr`` (144, band ``b`` in ``16b+15:16b``), ``shadow_table1``,
``shadow_table2``, ``shadow_table3`` (``8 * WEIGHT_DEPTH`` each, entry ``e`` in
bits ``8e+7:8e``).
In the one core cycle in which ``cfg_load`` is high, the active registers
copy the fields they hold.
The top holds one active copy of each weight table and shift, which the
forward and inverse units of its level read, and each inverse unit holds
the gains and thresholds of its own bands.
Every active register is clocked through a clock gate that ``cfg_load`` or
the reset opens.
The sequencer raises ``cfg_load`` only between stripes, and the shadow set is
stable while ``APPLY`` is 1, so the copy is never torn.
``act_width`` and ``act_height`` are the sequencer's active copies, given to
every unit.

Sample tokens
-------------

Streams between transform units are tokens of ``eaw_pkg::tok_t``:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``virt``
     - 1
     - a token of the mirrored row after the last row; ``data`` is 0
   * - ``row``
     - 14
     - row index at the token's level
   * - ``col``
     - 9
     - column index at the token's level
   * - ``data``
     - 16
     - sample

A token stream is a ``valid`` bit and a ``tok_t``, registered at the sender,
and is taken in the tick in which ``valid`` is high.
There is no ready: every receiver takes every token, and the rates below
guarantee that it can.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - content
     - rate
   * - level-1 input
     - sequencer, ``eaw_fwd_l1``
     - rows ``0..H-1`` of the stripe, then the virtual row ``H`` (line ``H``)
     - one a tick in lines ``0..H``
   * - ``LL1``
     - ``eaw_fwd_l1``, ``eaw_fwd_l23``
     - ``LL1`` rows ``0..R_2-1``, then the virtual row ``R_2``
     - at most one per 2 ticks
   * - ``LL3``, ``HL3``, ``LH3``, ``HH3``
     - ``eaw_fwd_l23``, ``eaw_inv_l23``
     - level-3 rows of pairs ``m >= 1`` (``A[m]``, ``D[m-1]``), and the last
       pair's details; row 0 goes through the store
     - at most one per 8 ticks each
   * - rebuilt ``LL1``
     - ``eaw_inv_l23``, ``eaw_inv_l1``
     - ``LL1`` rows in output order
     - at most one per 2 ticks
   * - output
     - ``eaw_inv_l1``, ``eaw_stream_out``
     - output samples in raster order (``valid``, ``data``)
     - one a tick in output lines

In ``eaw_fwd_l23`` and ``eaw_inv_l23`` the two levels share the lifting
steps by tick phase: a level-2 sample enters a step only in ticks with
``tick_phase`` 0 or 2, a level-3 sample only with ``tick_phase`` 1.
A short input queue for each level holds a token until its phase comes.

Store channels
--------------

Units see a store only through channel ports, as FIFOs of samples
(16 bits, or 8 bits in the weight store):

.. list-table::
   :header-rows: 1

   * - port
     - signals
     - behavior
   * - writer
     - ``wr_valid``, ``wr_data``
     - pushes one sample in a tick; four (eight) samples form a word
   * - reader
     - ``rd_avail``, ``rd_data``, ``rd_pop``
     - ``rd_data`` is the oldest unread sample and is valid while
       ``rd_avail`` is high; ``rd_pop`` in a tick consumes it
   * - reader skip
     - ``rd_skip``
     - a pop with ``rd_skip`` high also drops the rest of the sample's word
   * - reader start
     - ``rd_start``
     - sample offset at which the reader begins, taken while ``idle`` is high

A pop without ``rd_avail`` and a push that would overwrite a word that a
reader has not fetched are design errors, asserted in the store.
A reader fetches at most one word ahead of the word in use (two for the
readers that keep three words), and a writer writes a packed word at its
first slot.
A level-1 row buffer replaces a word at most 13 ticks after its last
reader fetched it, which the store asserts.

Channels by store, with their rate class (samples a tick at the port):

.. list-table::
   :header-rows: 1

   * - store
     - channel
     - writer
     - readers
     - rate
     - size (samples)
   * - ``l1f``
     - ``E1``, ``O1``: level-1 even and odd rows
     - fwd_l1
     - fwd_l1
     - 1
     - 512 each
   * - ``l1f``
     - ``E2``, ``O2``, ``E3``, ``O3``
     - fwd_l23
     - fwd_l23
     - 1/2, 1/4
     - 256, 128 each
   * - ``l1d``
     - ``HL1``
     - fwd_l1
     - inv_l1
     - 1/2
     - 1,024
   * - ``l1d``
     - ``HH1``
     - fwd_l1
     - inv_l1, fwd_l1 (previous detail)
     - 1/2
     - 1,024
   * - ``l1i``
     - ``LH1``
     - fwd_l1
     - inv_l1, fwd_l1 (previous detail)
     - 1/2
     - 1,024
   * - ``l1i``
     - ``P1``: level-1 previous details, H order
     - inv_l1
     - inv_l1
     - 1
     - 512
   * - ``l1i``
     - ``R1``: rebuilt level-1 even row, H order
     - inv_l1
     - inv_l1 replay (start ``N_1``), inv_l1 next pair
     - 1
     - 512
   * - ``l23``
     - ``HL2``
     - fwd_l23
     - inv_l23
     - 1/4
     - 256
   * - ``l23``
     - ``LH2``, ``HH2``
     - fwd_l23
     - inv_l23, fwd_l23 (previous detail)
     - 1/4
     - 256 each
   * - ``l23``
     - ``F3``: level-3 forward previous details, H order
     - fwd_l23
     - fwd_l23
     - 1/4
     - 128
   * - ``l23``
     - ``P2``, ``P3``: inverse previous details, H order
     - inv_l23
     - inv_l23
     - 1/2, 1/4
     - 256, 128
   * - ``l23``
     - ``R2``, ``R3``: rebuilt even rows, H order
     - inv_l23
     - inv_l23 replay (start ``N_l``), inv_l23 next pair
     - 1/2, 1/4
     - 256, 128
   * - ``l23``
     - ``Z3``: row 0 of ``LL3`` and ``HL3``, in that order
     - fwd_l23
     - inv_l23
     - 1/4
     - 128
   * - ``wt``
     - ``WF1``, ``WI1``, ``WF2``, ``WI2``, ``WF3``, ``WI3``: weights ``wb``
       of the forward and inverse even rows
     - the unit
     - the same unit
     - 1, 1/2, 1/4
     - 512, 256, 128 weights
   * - ``l23``, ``l1f``
     - ``X1A``, ``X1B``: level-1 detail indices, four a sample, 64 words
       in ``l23`` and then 56 in ``l1f`` in turn
     - fwd_l1
     - inv_l1
     - 1/4
     - 256, 224
   * - ``wt``
     - ``X2``: level-2 detail indices, two a sample
     - fwd_l23
     - inv_l23
     - 1/4
     - 256
   * - ``l1f``
     - ``X3``: level-3 detail indices, four a sample
     - fwd_l23
     - inv_l23
     - 1/4
     - 32

Sizes are whole rows at ``W = 512`` and cover the pipeline offset ``C`` up
to 400 ticks in ``HH1``, ``LH1``, ``LH2`` and ``HH2``.
The index queues ``X1A`` to ``X3`` take the words that the line and weight
channels leave free (see Detail indices).
A detail channel holds its band's rows in row order, each row in column
order.

Store controllers
~~~~~~~~~~~~~~~~~

The four line stores are instances of ``eaw_linestore``.
``eaw_weightstore`` is the same module with one macro and eight 8-bit
weights a word.
Channel sizes, regions and slot phases are parameters taken from
``eaw_store_pkg``, which ``scripts/store_tables.py`` writes from the channel
lists above.
The controller drives its macros through ``eaw_sram_256x64`` instances that
the top places, and the macros are clocked by ``core_clk``.

.. list-table:: ``eaw_linestore`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, ungated
   * - ``rst``
     - in
     - 1
     - synchronous reset from the core reset synchronizer
   * - ``test_mode``
     - in
     - 1
     - opens every clock gate of the store
   * - ``adv``, ``idle``
     - in
     - 1 each
     - tick, and the sequencer's closed state between stripes
   * - ``act_width``
     - in
     - 10
     - active stripe width, used only by the row buffer check
   * - ``wr_valid``, ``wr_data``
     - in
     - ``[CHANNELS]``, ``[CHANNELS][16]``
     - writer of each channel
   * - ``rd_avail``, ``rd_data``
     - out
     - ``[READERS]``, ``[READERS][16]``
     - reader ports
   * - ``rd_pop``
     - in
     - ``[READERS]``
     - reader ports
   * - ``rd_skip``
     - in
     - ``[READERS]``
     - with ``rd_pop``, drops the rest of the word after the popped sample
   * - ``rd_start``
     - in
     - ``[READERS][10]``
     - sample offset of each reader, taken while ``idle`` is high
   * - ``m0_ce``, ``m0_we``, ``m0_addr``, ``m0_wd``
     - out
     - 1, 1, 8, 64
     - macro 0 (even words)
   * - ``m0_rd``
     - in
     - 64
     - macro 0 read data
   * - ``m1_ce``, ``m1_we``, ``m1_addr``, ``m1_wd``, ``m1_rd``
     - out, in
     - as macro 0
     - macro 1 (odd words)

``eaw_weightstore`` has the same ports for its seven channels with 8-bit
data, no ``act_width`` or ``rd_start``, and one macro port set ``m_ce``,
``m_we``, ``m_addr``, ``m_wd``, ``m_rd``.
Channel ``c`` is bit ``c`` of ``wr_valid`` and element ``c`` of ``wr_data``,
in the order of the channel table below, and reader ``r`` likewise.

.. list-table:: Instances
   :header-rows: 1

   * - instance
     - macros
     - channels, index 0 first
     - readers, index 0 first
   * - ``u_l1f``
     - ``u_l1f_ram0``, ``u_l1f_ram1``
     - ``E1``, ``O1``, ``E2``, ``O2``, ``E3``, ``O3``, ``X1B``, ``X3``
     - one for each channel, in channel order
   * - ``u_l1d``
     - ``u_l1d_ram0``, ``u_l1d_ram1``
     - ``HL1``, ``HH1``
     - ``HL1``, ``HH1`` inverse, ``HH1`` forward
   * - ``u_l1i``
     - ``u_l1i_ram0``, ``u_l1i_ram1``
     - ``LH1``, ``P1``, ``R1``
     - ``LH1`` inverse, ``LH1`` forward, ``P1``, ``R1`` replay, ``R1`` next
       pair
   * - ``u_l23``
     - ``u_l23_ram0``, ``u_l23_ram1``
     - ``HL2``, ``LH2``, ``HH2``, ``F3``, ``P2``, ``P3``, ``R2``, ``R3``,
       ``Z3``, ``X1A``
     - ``HL2``, ``LH2`` inverse, ``LH2`` forward, ``HH2`` inverse, ``HH2``
       forward, ``F3``, ``P2``, ``P3``, ``R2`` replay, ``R2`` next pair,
       ``R3`` replay, ``R3`` next pair, ``Z3``, ``X1A``
   * - ``u_wt``
     - ``u_wt_ram``
     - ``WF1``, ``WI1``, ``WF2``, ``WI2``, ``WF3``, ``WI3``, ``X2``
     - one for each channel, in channel order

The package names every index (``L1I_R1``, ``L1I_RD_R1_NEXT``) and gives
the parameter vectors of each instance under its prefix (``L1F_CH_WORDS``
and so on).

Regions
~~~~~~~

Word ``k`` of a channel is held in macro ``k mod 2`` at address
``base + (k mod words) / 2``, so a channel has the same region in both
macros of its pair.
In the weight store word ``k`` is at ``base + (k mod words)``.
Regions are placed largest first, which aligns every base to its size,
except ``X1B``, whose 28 words a macro follow ``X3`` and whose writer and
reader keep their own row count.

.. list-table::
   :header-rows: 1

   * - store
     - regions (macro words)
     - used
   * - ``l1f``
     - ``E1`` 0-63, ``O1`` 64-127, ``E2`` 128-159, ``O2`` 160-191, ``E3``
       192-207, ``O3`` 208-223, ``X3`` 224-227, ``X1B`` 228-255
     - 256 of 256
   * - ``l1d``
     - ``HL1`` 0-127, ``HH1`` 128-255
     - 256 of 256
   * - ``l1i``
     - ``LH1`` 0-127, ``P1`` 128-191, ``R1`` 192-255
     - 256 of 256
   * - ``l23``
     - ``HL2`` 0-31, ``LH2`` 32-63, ``HH2`` 64-95, ``P2`` 96-127, ``R2``
       128-159, ``F3`` 160-175, ``P3`` 176-191, ``R3`` 192-207, ``Z3``
       208-223, ``X1A`` 224-255
     - 256 of 256
   * - ``wt``
     - ``WF1`` 0-63, ``WI1`` 64-127, ``WF2`` 128-159, ``WI2`` 160-191,
       ``WF3`` 192-207, ``WI3`` 208-223, ``X2`` 224-255
     - 256 of 256

Writers and readers
~~~~~~~~~~~~~~~~~~~

A writer packs its samples into a word, lowest column first, and holds two
words.
A word is written at the writer's first slot for its macro that starts at
least two ticks after the push that completes it, and at most two completed
words wait for their slots.
The writers of the ``l1f``, ``l1d``, ``l1i`` and ``wt`` stores pack each
sample in place into the word register of its word's parity, because their
older word always leaves before the next word's first push (the parameter
``WR_IN_PLACE``, asserted in the store).
The writers of ``l23`` push in bursts that break that bound, so they pack
three samples in lane registers and move the completed word, with the
fourth sample, into a word register.

A reader holds two words, the word in use and the next one.
In a line store word ``k`` stands in the buffer of its macro, ``k mod 2``,
so that the read data needs no select.
Five readers (``O1``, ``LH1`` forward, ``HH2`` inverse, ``P2`` and ``X2``,
the ``RD_DEEP`` vector of each store) pop faster than any free phase can
serve two words and hold three words in a ring.
A reader fetches a word at its first slot for the word's macro once it has
room for the word and the word has been written, at the earliest in the
slot after the write's slot.
The read data is captured in the cycle after the read, and ``rd_avail``
rises in the second tick after the slot.
A reader that pops every ``I`` ticks without gaps finds every word in time
when each fetch slot falls 1 to ``P + I - 2`` ticks after the pop that
finishes the word before last.
``rd_data`` holds while ``rd_avail`` is high.
``rd_avail`` falls in the cycle after ``idle`` rises and otherwise changes
only at the end of a tick.

The store registers ``idle`` as ``clear_q`` (set by ``rst`` as well), opens
its tick clock while ``clear_q`` is high, and presets there every pointer
to zero and each reader to its ``rd_start``, and drops any access
registered for the next slot.
The stripe's first tick, which comes at the earliest in the second cycle
after ``idle`` falls, therefore finds every pointer at its start, so a
writer may push in that tick.
The store asserts that no tick comes while ``clear_q`` is high.

Macro interface
~~~~~~~~~~~~~~~

Address, write enable and write data are registered in the tick before
their slot.
The enable is registered there as well and gated with ``adv``, which holds
an access through stalls until its slot's tick comes.
A macro is therefore enabled only in a tick.
Both macros of a pair take their write data from one register, so the slot
table allows one write a tick.
Each reader captures ``rd_out`` directly into its own buffer for the word's
parity, through a clock gate opened in the cycle after the read.

The store asserts, in simulation, a pop without ``rd_avail``, a write over a
word that a reader of the channel has not fetched, a word completed while
the one before it still waits for its slot, a tick while the pointers are
cleared, and an unknown ``adv``, ``idle``, push or pop.
In ``E1`` and ``R1`` it also asserts that the write replacing a word of the
previous row falls at most 13 ticks after the last reader fetched it.
Words fetched while that reader waits for a row to begin are read early by
design and are not held to this bound.

Slot tables
-----------

A port of rate 1 has one access every 4 ticks, alternating between the two
macros of the pair, so each macro serves it every 8 ticks; ports of rate
1/2 and 1/4 have one every 8 and 16 ticks.
Each store has a fixed table over 64 ticks that gives each port its ticks
and each macro at most one port a tick.
A word of a reader or writer goes to macro ``(word index) mod 2``; a port
whose next word is for the other macro lets its slot pass.

The weight store has one macro, so its rate-1 ports have one access every
8 ticks and the others every 16 and 32.
The tick count restarts at 0 in a stripe's first tick.
A port of period ``P`` and phase ``f`` has its slots in the ticks ``t``
with ``t mod P = f mod P``, on macro 0 when ``t mod 2P = f`` and on macro 1
otherwise.

Ports of one period are placed in pairs on a residue class of the tick
count modulo ``P``, one starting on each macro.
A class that holds a single port serves no slower port, because that port
would need the free macro in every other slot and the free macro there
never changes.
A pair is a writer with a reader wherever possible, to keep one write a
tick.
The classes left over are split for the next slower rate.
The writer of ``E1`` and of ``R1`` takes the phase one tick after its last
reader, so a word's replacing write comes 1 or 9 ticks after its read
in the unit bench.
These last readers fetch one word ahead, so their phases (6 for ``E1`` and
3 for ``R1``) are chosen to fall just before the units' pops.
The phases of 13 further readers were moved, each to a free phase at which
the reader serves every pop with two words.
Each phase was found by modelling the reader tick by tick against the pop
ticks recorded from the top-level testbench and from differential runs at
every stripe width, and the store's assertion of a pop without a sample
stands in every simulation.
The RTL refuses at elaboration a table that gives two ports one macro in a
tick, two writes one tick, or overlapping regions.

The phases below are printed by ``python3 scripts/store_tables.py --table``
from the same channel lists and placement that write ``eaw_store_pkg``, and
``--report`` adds the regions and the slot counts.

.. list-table:: Slot phases (readers of one channel in reader order, a
   semicolon between channels)
   :header-rows: 1

   * - store
     - channel
     - period
     - writer
     - readers
   * - ``l1f``
     - ``E1``, ``O1``
     - 4
     - 7, 2
     - 6; 3
   * - ``l1f``
     - ``E2``, ``O2``
     - 8
     - 0, 1
     - 8; 9
   * - ``l1f``
     - ``E3``, ``O3``, ``X1B``, ``X3``
     - 16
     - 4, 5, 13, 28
     - 12; 21; 20; 29
   * - ``l1d``
     - ``HL1``, ``HH1``
     - 8
     - 0, 1
     - 15; 3, 2
   * - ``l1i``
     - ``LH1``
     - 8
     - 2
     - 14, 6
   * - ``l1i``
     - ``P1``, ``R1``
     - 4
     - 7, 4
     - 5; 1, 3
   * - ``l23``
     - ``HL2``, ``LH2``, ``HH2``, ``F3``
     - 16
     - 3, 4, 5, 6
     - 30; 31, 15; 22, 19; 20
   * - ``l23``
     - ``P2``
     - 8
     - 0
     - 8
   * - ``l23``
     - ``P3``
     - 16
     - 7
     - 28
   * - ``l23``
     - ``R2``
     - 8
     - 1
     - 9, 10
   * - ``l23``
     - ``R3``, ``Z3``, ``X1A``
     - 16
     - 11, 12, 13
     - 27, 29; 21; 14
   * - ``wt``
     - ``WF1``, ``WI1``
     - 8
     - 0, 1
     - 2; 3
   * - ``wt``
     - ``WF2``, ``WI2``
     - 16
     - 4, 5
     - 6; 7
   * - ``wt``
     - ``WF3``, ``WI3``, ``X2``
     - 32
     - 12, 13, 28
     - 14; 15; 29

The line stores use 128 (``l1f``), 40 (``l1d``), 104 (``l1i``) and 116
(``l23``) of their 128 macro slots in 64 ticks, and the weight store 60 of
64.

Inverse jobs
------------

The sequencer starts a job by a one-tick strobe with the level's row index
``q`` of the row to rebuild:

.. list-table::
   :header-rows: 1

   * - ``q``
     - job
   * - 0
     - row 0: ``e[0] = A[0]``
   * - odd, ``q = 2m - 1``, ``m < M``
     - pair ``m``: rows ``2m-1`` and ``2m``; row ``2m-1`` is delivered
   * - odd, ``q = 2M - 1``
     - last pair: ``e[2M-1] = D'[M-1] + e[2M-2]``
   * - even, ``q = 2m``
     - replay of row ``2m`` from ``R_l``

``eaw_inv_l1`` takes jobs on ``inv1_job`` and ``inv1_row``, ``eaw_inv_l23``
on ``inv2_job``, ``inv2_row`` and ``inv3_job``, ``inv3_row``.
Each unit states its fixed delay from the strobe to its first delivered
sample, and the sequencer issues each strobe that much ahead of the
moment the sample is needed.
The strobe for output row ``o`` of level 1 falls so that its first sample
reaches ``eaw_stream_out`` at tick ``(o + 7) * W + C``.

Forward units
-------------

``eaw_fwd_l1`` and ``eaw_fwd_l23`` are built from the same two blocks,
``eaw_fwd_horizontal`` and ``eaw_fwd_vertical``, with one ``eaw_weight`` and
three ``eaw_lift_step`` in each unit.
The horizontal block has one lifting step and one lookup port for the
differences and detail magnitudes, plus a port for ``wt(0)``.
The vertical block has a predict step, an update step and three lookup
ports.
In ``eaw_fwd_l23`` every block serves both levels 2 and 3, and all state
that belongs to a level (row window, previous detail and weight, serializer
hold, store channels) is kept for each level.
Each unit clocks its logic through one ``eaw_clock_gate`` enabled by
``adv``.
The vertical block has a second gate, enabled in ticks in which a column
enters or is in flight, because it idles in odd rows and between the columns
of levels 2 and 3.
Both gates also open while ``rst`` is high, so that the synchronous reset
reaches the valid bits.

Slots
~~~~~

A level takes a token only in its slots.
In ``eaw_fwd_l1`` every tick is a slot.
In ``eaw_fwd_l23`` level 2 has the ticks with ``tick_phase`` 0 and 2 and
level 3 the ticks with ``tick_phase`` 1.
Each of the two levels has a one-token queue.
The slot of the next tick and the token that it will take are selected a
tick early and registered, so that the lookups start from registers.
A token therefore enters at the first slot of its level after the tick in
which it arrives, which always comes before the next token of that level.
A queue that would overflow is a design error, asserted in simulation.
The early decode of ``tick_phase`` is wrong only in a stripe's first tick,
when no level-2 or level-3 token exists.

Horizontal step
~~~~~~~~~~~~~~~

The block keeps ``x[2i]`` and ``x[2i+1]`` of each level.
Pair ``i`` is triggered in the slot in which ``x[2i+2]`` arrives.
The last pair of a row is triggered in the level's next slot after
``x[N-1]``, with ``b = a``, which gives the mirrored ``x[N] = x[N-2]``.
That slot is free because the first token of a row triggers nothing.
The difference lookup is made in the trigger tick and the predict starts
``WT_LAT`` ticks later with ``wa = wt(0)``.

The update of pair ``i`` starts ``D_u = LIFT_LAT + WT_LAT + PAD`` ticks
after its predict.
``PAD`` is the smallest delay that makes ``D_u`` odd in ``eaw_fwd_l1`` and
equal to 2 modulo 4 in ``eaw_fwd_l23``.
Predicts and updates, and the two levels, then always fall in different
ticks, so that one lifting step and one lookup port serve them all.
With ``WT_LAT = 2`` and ``LIFT_LAT = 4``, ``PAD`` is 1 in ``eaw_fwd_l1`` and
0 in ``eaw_fwd_l23``.
The update of the first pair of a row uses ``da = db = d[0]``, so its ratio
has no effect.

``s[i]`` leaves the update step and goes to the vertical block at once.
``d[i]`` travels in the update's tag and follows one slot of its level
later (1 tick at level 1, 2 at level 2, 4 at level 3).
The vertical block therefore gets one column per slot, continuously across
the rows of level 1.

Vertical step
~~~~~~~~~~~~~

Every column of the horizontal result passes the same stages.
Offsets are in ticks from the entry register, ``W`` is ``WT_LAT`` and ``L``
is ``LIFT_LAT``:

.. list-table::
   :header-rows: 1

   * - tick
     - stage
   * - -1
     - column presented by the horizontal block; even row buffer popped
       (rows ``2m`` with ``m >= 1``, and the virtual row)
   * - 0
     - entry register; even row written (row 0 and rows ``2m``), odd row
       written (odd rows, which end here); difference lookup of
       ``e[2m] - e[2m-2]``
   * - ``W - 1``
     - odd row and weight ``wa`` popped
   * - ``W``
     - predict starts; ``wb`` written to the weight channel
   * - ``W + L - 1``
     - previous detail ``D[m-2]`` popped
   * - ``W + L``
     - ``D[m-1]`` leaves the predict; magnitude lookups of ``D[m-1]`` and of
       ``D[m-2]`` (``D[0]`` at ``m = 1``)
   * - ``2W + L``
     - update starts
   * - ``2W + 2L``
     - ``A[m]`` leaves the update

Detail and approximation outputs are registered once more before they reach
a store channel or a token port, except ``LL2``, which enters the level-3
queue directly.
Row 0 passes the update with both details at zero, which gives
``A[0] = e[0]``.
The virtual row uses ``b = a``, which gives ``D[M-1] = e[2M-1] - e[2M-2]``
exactly, and its update result is dropped.
At ``m = 1`` the predict uses ``wa = wb``.

The row buffer of a column is popped one tick before the same column's new
even sample is written to it.
For level 1, the store's own fetch ahead and write slot make up the rest of
the 13 ticks between the read and the write-back of a word.

Channel use
~~~~~~~~~~~

Reads happen only where the specification needs the value.
The weight channels and previous-detail readers are not read at the
virtual row, so each stripe leaves one row of weights and two rows of
previous details unread, which ``stripe_start`` clears.
``F3`` is written with the details of pairs ``m = 1 .. M-1`` only, because
the last pair's details are never a previous detail.

.. list-table::
   :header-rows: 1

   * - channel
     - written
     - read
   * - ``E1``, ``E2``, ``E3``
     - row 0 and rows ``2m``, ``m = 1 .. M-1``
     - rows ``2m``, ``m = 1 .. M``
   * - ``O1``, ``O2``, ``O3``
     - odd rows
     - rows ``2m``, ``m = 1 .. M``
   * - ``WF1``, ``WF2``, ``WF3``
     - ``wb(m)``, ``m = 1 .. M-1``
     - ``m = 2 .. M-1``
   * - ``HH1``, ``LH1``, ``LH2``, ``HH2`` (previous-detail reader)
     - ``D[m-1]``, ``m = 1 .. M``
     - ``D[m-2]``, ``m = 2 .. M-1``
   * - ``F3``
     - ``D[m-1]``, ``m = 1 .. M-1``, both column kinds in H order
     - ``D[m-2]``, ``m = 2 .. M-1``
   * - ``Z3``
     - level-3 row 0 in H order (``LL3`` then ``HL3`` of each column pair)
     - by ``eaw_inv_l23``

``eaw_fwd_l1`` emits the virtual ``LL1`` row ``R_2`` while level 1 forms its
last pair, and ``eaw_fwd_l23`` forms the virtual ``LL2`` row for level 3 in
the same way.
Token rows and columns of ``LL1``, ``LL2`` and the level-3 bands come from
counters at the outputs, cleared by ``stripe_start``.

Latency
~~~~~~~

A column of the horizontal result reaches the vertical block
``V = q + 2s + 2W + 2L + PAD`` ticks after the token of the same column
enters its unit, where ``s`` is the slot spacing of the level (1, 2 or 4)
and ``q`` the wait for the slot.
The detail is written ``V + W + L + 2`` ticks after that token, and the
approximation leaves ``V + 2W + 2L + 1`` ticks after it, plus one where it
is registered.
With ``WT_LAT = 2`` and ``LIFT_LAT = 4`` the unit testbench measures:

.. list-table::
   :header-rows: 1

   * - level
     - from
     - ``q``
     - detail written
     - approximation out
   * - 1
     - input token
     - 0
     - 23
     - 29 (``LL1`` token)
   * - 2
     - ``LL1`` token
     - 1
     - 25
     - 30 (``LL2`` into the level-3 queue)
   * - 3
     - ``LL2``
     - 2
     - 30
     - 36 (``LL3`` token)

An input sample of row ``8m`` therefore reaches ``LL3`` row ``m`` 95 ticks
later, which is the forward part of ``C``.

Inverse units
-------------

``eaw_inv_l1`` and ``eaw_inv_l23`` are built around the same datapath,
``eaw_inv_datapath``, which holds one ``eaw_weight`` with four lookup ports,
three ``eaw_band`` and three ``eaw_lift_step``: a vertical update, a
vertical predict and a horizontal step that takes both the updates and the
predicts of the horizontal inverse.
``eaw_inv_job`` turns a job strobe into one column slot every 1, 2 or 4
ticks, and ``eaw_inv_queue`` holds approximation samples and level-3 tokens
until their column enters.
In ``eaw_inv_l23`` the datapath is shared by levels 2 and 3, and the values
that belong to a level (held samples, ``wt(0)``, output serializer, store
channels) are kept for each level.
Each unit clocks its logic through one ``eaw_clock_gate`` enabled by ``adv``
or ``rst``.
The active gains and thresholds of the unit's bands are loaded through a
clock gate that ``cfg_load`` or ``rst`` opens.
``wt(0)`` of each level, the ``wa`` of every horizontal predict, is looked
up in the first ticks of each stripe and held.

Column pipeline
~~~~~~~~~~~~~~~

Every column of every job kind passes the same stages, so each level has one
delay for all its jobs.
Row 0 passes the update with both details at zero and the predict with
``a = b = e[0]``.
A replay passes the predict with a zero detail and ``a = b`` equal to the
replayed sample, and the last pair with ``a = b = e[2M-2]``.
A predict with ``a = b`` gives ``p = a`` at any ratio, so these kinds need
no path of their own.
Offsets are in ticks from the column's entry, with ``A`` the larger of
``BAND_LAT`` and ``WT_LAT``, ``L`` for ``LIFT_LAT``, ``W`` for ``WT_LAT`` and
``G`` for the gap pad below:

.. list-table::
   :header-rows: 1

   * - tick
     - stage
   * - 0
     - approximation, detail and previous-detail reads; previous-detail write
   * - 1
     - band units; magnitude lookups of ``D[m-1]`` and ``Dp``
   * - ``1 + A``
     - vertical update issued
   * - ``A + L``
     - next-pair or replay read of ``R``
   * - ``1 + A + L``
     - ``e[2m]`` written to ``R``; lookup of ``|e[2m] - e[2m-2]|``
   * - ``A + L + W``
     - ``WI`` read
   * - ``1 + A + L + W``
     - vertical predict issued; ``wb`` written to ``WI``
   * - ``1 + A + 2L + W``
     - V-row sample; magnitude lookup of a detail column
   * - ``1 + A + 2L + 2W``
     - horizontal update of ``x[2i]`` issued by detail column ``i``
   * - ``1 + A + 3L + 2W + G``
     - lookup of ``|x[2i] - x[2i-2]|``
   * - ``1 + A + 3L + 3W + G``
     - horizontal predict of ``x[2i-1]`` issued
   * - ``2 + A + 4L + 3W + G``
     - ``x[2i-1]`` at the output, ``x[2i]`` one column period later

Reads of ``R`` and ``WI`` fall one tick before the write to the same
position, and the previous-detail channel is read and written in the same
tick, so the level-1 row buffers replace a sample one tick or less after
reading it.
The store's fetch ahead and write slot make up the rest of the 13 ticks that
``R1`` allows between the read and the write-back of a word.

Horizontal inverse
~~~~~~~~~~~~~~~~~~

Detail column ``i`` issues the update of ``x[2i]`` and, once ``x[2i]`` is
out, the predict of ``x[2i-1]`` with ``a = x[2i-2]`` and ``b = x[2i]``.
The predict carries ``x[2i]`` in its tag, and the output sends ``x[2i-1]``
at once and ``x[2i]`` one column period later.
Detail column 0 has no predict and carries ``x[0]`` through its predict slot.
Two columns after the last column of a row a finish slot issues the predict
of ``x[N-1]`` with ``a = b = x[N-2]``, the mirrored ``x[N] = x[N-2]``.
When the next row follows at once, its column 1 falls in the same slot, and
the slot serves both.

Updates and predicts of one level reach the horizontal step
``L + W + G`` ticks apart.
The pad ``G`` makes that distance odd in ``eaw_inv_l1`` and equal to 2
modulo 4 in ``eaw_inv_l23``, so that no two operations of either level meet
in the step or in its lookup port.
With ``WT_LAT = 2`` and ``LIFT_LAT = 4``, ``G`` is 1 in ``eaw_inv_l1`` and
0 in ``eaw_inv_l23``.

Levels 2 and 3 enter their columns in the ticks of their ``tick_phase``
(0 or 2, and 1).
Every later stage is at a fixed offset from the entry, so the two levels
never meet in a lifting step, a band unit or a lookup port.

Detail indices
~~~~~~~~~~~~~~

The horizontal inverse update weighs each detail with the weight that the
forward update gave it, because the band unit can move a modified detail
into another weight.
The forward's lookup port holds the table index ``min(|d| >> S_l, 15)`` of
each detail for a tick after the detail's magnitude lookup, and the forward
unit packs the indices into samples of its level's queue: four in a 16-bit
sample (``X1A``, ``X1B``, ``X3``) or two in an 8-bit sample (``X2``).
The inverse datapath pops one index for each detail column and looks the
weight up by index (lookup kind ``WK_INDEX``) on port 3, where the detail's
magnitude would otherwise go.

A macro word holds 16 indices, more than a level-3 row has below a width of
128 and not a whole number of level-2 rows at widths of an odd multiple of
32.
Each level-2 and level-3 row therefore begins a word of its own.
After the sample that holds a row's last index, the forward unit pushes pad
samples on the following ticks until the word is full, so a row's word goes
to the store as soon as the row is done.
The inverse's next row can begin in the tick after a row ends, so the
inverse unit pops a row's last sample with ``rd_skip``, which drops the
pads with it.
Both units assert that a row ends on a sample's last lane, and the forward
unit that no index meets the pad of the row before.
Level-1 rows fill whole words at every width.

The level-1 queue is 120 words long and fits neither store, so its writer
and reader take 64 words of ``X1A`` and then 56 of ``X1B`` in turn.
Any 120 consecutive words hold 64 and 56 of them, so neither part
overflows while the queue does not.
The queues hold the details in flight at ``W = 512`` (1,880, 512 and 128 at
levels 1, 2 and 3), and every width from 64 to 512 holds in the
differential runs and in the width bench.
Each reader asserts an index taken before the forward wrote it.

Inputs by job kind
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - job
     - column entry
     - even stage
     - weight stage
   * - row 0
     - approximation read (``LL`` or ``HL``)
     - ``e[0]`` written to ``R``
     -
   * - pair ``m``
     - approximation and detail read, ``Dp`` read from ``P`` for ``m >= 2``,
       ``D[m-1]`` written to ``P`` for ``m <= M-2``
     - next-pair read, ``e[2m]`` written to ``R``
     - ``WI`` read for ``m >= 2``, ``wb(m)`` written for ``m <= M-2``
   * - last pair
     - detail read
     - next-pair read
     -
   * - replay
     -
     - replay read
     -

Every sample written to ``P``, ``R`` and ``WI`` is read exactly once in the
stripe, and every band sample exactly once.
Level 1 reads ``LL1`` from its queue and ``HL1``, ``LH1``, ``HH1`` from the
stores.
Level 2 reads ``LL2`` from the level-3 output through a queue and ``HL2``,
``LH2``, ``HH2`` from the store.
Level 3 reads row 0 from ``Z3``, which holds ``A[0]`` of level 3 in H order
as the forward unit writes it.
The later approximations come from the ``LL3`` and ``HL3`` tokens and every
detail from the ``LH3`` and ``HH3`` tokens, each pair of streams merged in H
order into one queue.

Job timing
~~~~~~~~~~

A level's delay counts from the tick of its strobe to the tick in which the
first sample of the row is valid at the unit's output (for level 3, at the
input of the ``LL2`` queue):

.. list-table::
   :header-rows: 1

   * - level
     - parameter
     - delivers
     - ticks per sample
     - delay
     - with current latencies
   * - 1
     - ``INV1_DELAY`` in ``eaw_inv_l1``
     - output row
     - 1
     - ``5 + A + 4L + 3W + G``
     - 30
   * - 2
     - ``INV2_DELAY`` in ``eaw_inv_l23``
     - ``LL1`` row
     - 2
     - ``7 + A + 4L + 3W + G``
     - 31
   * - 3
     - ``INV3_DELAY`` in ``eaw_inv_l23``
     - ``LL2`` row
     - 4
     - ``11 + A + 4L + 3W + G``
     - 35

The sequencer issues the strobes of one output line at ticks ``s1``,
``s2`` and ``s3`` of levels 1, 2 and 3, and the units require:

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - ``s3`` has ``tick_phase`` 0, ``s2`` an odd ``tick_phase``
     - columns of level 3 enter with ``tick_phase`` 1, of level 2 with 0 or 2
   * - ``0 <= s1 - s2 - INV2_DELAY <= 3``
     - ``LL1`` queue of 2 samples, one sample every 2 ticks
   * - ``0 <= s2 - s3 - INV3_DELAY <= 7``
     - ``LL2`` queue of 2 samples, one sample every 4 ticks
   * - an ``LL3`` or ``HL3`` token 1 to 8 ticks before its column enters
     - queue of 2 tokens
   * - an ``LH3`` or ``HH3`` token 1 to 16 ticks before its column enters
     - queue of 4 tokens

Column ``j`` (in H order) of a level-3 job strobed at ``s3`` enters at
``s3 + 1 + 4j``.
A sample or token that is missing when its column enters, and a queue that
overflows, are design errors and are asserted.
The strobe phase, the order of the level-3 tokens, the order of the ``LL1``
tokens and the pops of every store reader are asserted as well.

The forward units bring an input sample of row ``8m`` to ``LL3`` row ``m``
95 ticks later.
With the delays above, the smallest schedule that meets the rules has
``s1 = T - 30``, ``s2 = T - 61`` and ``s3 = T - 96`` for an output line that
starts at tick ``T``, which gives ``C = 95 + 1 + 96 = 192``.
