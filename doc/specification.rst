Cusk-EAW specification
======================

Cusk-EAW is the edge-avoiding wavelet detail engine of the still-capture ISP.
It takes a luma stripe of up to 512 samples a line at one sample per
``core_clk`` cycle, decomposes it through three levels of separable 2-D
lifting, applies a gain and a coring threshold to each of the nine detail
bands, and rebuilds the image.
Every lifting step weights its two neighbors by intensity difference, so no
prediction or update averages across an edge.
The block also carries the capture front end's 288-bit write path to the
memory fabric, which is unrelated to the transform.

This document is the reference for the RTL, the reference model
(``model/eaw_model.py``) and the testbench.
Ports and registers are in the interface specification, the floorplan and
clocking in their own documents.

Transform
---------

Notation
~~~~~~~~

All coefficients are 16-bit words.
Every add and subtract in a lifting step wraps modulo 2\ :sup:`16`.
A word is read either as unsigned (0 to 65535) or as two's complement
signed (-32768 to 32767), as stated for each stream below.
``>>`` is an arithmetic shift right (floor division by a power of two).

Level ``l`` (1, 2 or 3) works on a stripe of ``N_l = W / 2^(l-1)`` columns and
``R_l = H / 2^(l-1)`` rows, where ``W`` is the stripe width and ``H`` the stripe
height.
``W`` is a multiple of 32 from 64 to 512 and ``H`` a multiple of 8 from 8 to
8192, so ``N_l`` is a multiple of 8 and ``R_l`` is even at every level.
Level 1 takes the input stripe, and levels 2 and 3 take the approximation
band of the level above.

Each level first transforms every row horizontally, then every column of the
result vertically.
The horizontal transform turns a row of ``N`` samples into ``N/2``
approximations ``s[i]`` and ``N/2`` details ``d[i]``.
They are kept interleaved in *H order*, ``s[0], d[0], s[1], d[1], ...``, so
column ``j`` of the horizontal result is an L column for even ``j`` and an H
column for odd ``j``.
The vertical transform of an L column gives the approximation band ``LL`` and
the detail band ``LH``.
The vertical transform of an H column gives the bands ``HL`` (its
approximation) and ``HH`` (its detail).
``LL`` of level 1 and 2 is the input of the next level; ``LL3`` goes to the
inverse of level 3 unmodified.
The nine detail bands are ``HL``, ``LH`` and ``HH`` of each level.

Signedness.
Input luma and every approximation (``LL`` and the L columns) are unsigned.
Details (``d`` of the horizontal step, the H columns, and every vertical
detail) are signed.
The vertical step on an H column treats its operands as signed, on an L
column as unsigned.

Weights and ratio
~~~~~~~~~~~~~~~~~

Each level has a table ``T_l`` of ``WEIGHT_DEPTH`` entries of 8 bits and a
shift ``S_l`` (0 to 15).
``WEIGHT_DEPTH`` is a parameter of ``eaw`` whose one legal value is 16.
The inverse horizontal update takes the forward's table index of each
detail from the free words of the stores, which hold 4-bit indices for
every detail in flight but not the 5 or 6 bits of a deeper table.
A magnitude ``m`` (0 to 65535) has the weight
``wt_l(m) = T_l[min(m >> S_l, WEIGHT_DEPTH - 1)]``.

The magnitude of a difference ``b - a`` is ``|b - a|`` computed without wrap
on the operands read with the stream's signedness; it lies in 0 to 65535.
The magnitude of a detail is ``|d|`` with ``d`` read as signed; it lies in 0
to 32768.

Two weights ``wa`` and ``wb`` give the 8-bit ratio

::

   S = wa + wb
   r = 64                              if S = 0
   r = floor((256 * wa + S) / (2 * S)) otherwise

which is ``128 * wa / S`` rounded half up and lies in 0 to 128.

Predict and update
~~~~~~~~~~~~~~~~~~

A predict of sample ``x`` from neighbors ``a`` and ``b`` with ratio ``r``:

::

   a', b'  = a, b read as signed (unsigned streams: a' = a - 32768, b' = b - 32768)
   p'      = (r * a' + (128 - r) * b' + 64) >> 7
   p       = p' (signed streams) or p' + 32768 (unsigned streams)
   forward:  d = (x - p) mod 2^16
   inverse:  x = (d + p) mod 2^16

``p'`` lies between ``a'`` and ``b'``, so it needs no wrap, and ``r = 128``
gives ``p = a`` exactly.

An update of sample ``x`` from details ``da`` and ``db`` (signed) with ratio
``r``:

::

   u = (r * da + (128 - r) * db + 128) >> 8
   forward:  s = (x + u) mod 2^16
   inverse:  x = (s - u) mod 2^16

Both forms are the lifting processing element of the reference paper on
low-power DSP hardware for implantable neural interfaces (Section II-B):
two multipliers, two adders and quantized coefficients.
The RTL forms the same sums as ``r * (a' - b') + 128 * b'`` and
``r * (da - db) + 128 * db``, with one 17-by-8 product that it accumulates
as the ratio bits arrive, because that fits the step in four ticks.
The results equal those of the two-product form for every operand.
Because the inverse forms exactly the same ``p`` and ``u`` as the forward, it
rebuilds any input bit for bit with unity gains and zero coring.

Horizontal step
~~~~~~~~~~~~~~~

For a row ``x[0..N-1]`` of level ``l`` (unsigned):

::

   x[N] = x[N-2]                                   (right edge, mirrored)
   d[i] = predict(x[2i+1]; a = x[2i], b = x[2i+2];
                  wa = wt_l(0), wb = wt_l(|x[2i+2] - x[2i]|))
   d[-1] = d[0]                                    (left edge, mirrored)
   s[i] = update(x[2i]; da = d[i-1], db = d[i];
                 wa = wt_l(|d[i-1]|), wb = wt_l(|d[i]|))

The horizontal predict takes ``wa = wt_l(0)``, the weight of a zero
difference, and ``wb`` from the difference of its two even neighbors.
It uses no third even sample, so the inverse support stays short (see
Stripe boundaries).

The horizontal inverse rebuilds ``x[2i] = s[i] - u`` for every ``i`` first,
then ``x[2i+1] = d[i] + p``, with the same mirrored edges.
Its details are those that the vertical inverse rebuilt from the bands
after the band unit.
The update weights are those of the forward update, ``wt_l(|d[i-1]|)`` and
``wt_l(|d[i]|)`` of the unmodified details, so the inverse update selects
the same neighbor as the forward update at any gain.
The predict weights come from the rebuilt even samples, which equal the
forward's at unity gain and zero coring.

Vertical step
~~~~~~~~~~~~~

For one column ``j`` of the horizontal result of level ``l``, rows
``e[0..R-1]`` (``R = R_l``, ``M = R/2``):

::

   approximation row 0:   A[0] = e[0]
   for m = 1 .. M-1 (the pair completed by row 2m):
     wb(m)  = wt_l(|e[2m] - e[2m-2]|)
     wa(m)  = wb(1)           if m = 1
            = wb(m-1)         otherwise
     D[m-1] = predict(e[2m-1]; a = e[2m-2], b = e[2m]; wa(m), wb(m))
     Dp     = D[0]            if m = 1
            = D[m-2]          otherwise
     A[m]   = update(e[2m]; da = D[m-1], db = Dp;
                     wa = wt_l(|D[m-1]|), wb = wt_l(|Dp|))
   last pair (m = M, bottom edge mirrored, e[2M] = e[2M-2]):
     D[M-1] = e[2M-1] - e[2M-2]  (mod 2^16)

``wa(m)`` is the weight of ``e[2m-2]`` against the even row before it,
``wt_l(|e[2m-2] - e[2m-4]|)``, which is ``wb(m-1)``; at the top edge the
mirrored row ``e[-2] = e[2]`` makes ``wa(1) = wb(1)``.
The update of an even row uses the two nearest detail rows above it, so
the transform is causal in rows.
With ``e[2M] = e[2M-2]`` any ratio gives ``p = e[2M-2]``, so the last detail
needs no weight.

Column ``j`` of band ``LL`` or ``HL`` is ``A``, of ``LH`` or ``HH`` is ``D``.
Each band of level ``l`` has ``N_l / 2`` columns and ``M = R_l / 2`` rows.

The vertical inverse follows the same pairs:

::

   row 0:           e[0] = A[0]
   pair m (1..M-1): e[2m]   = update_inverse(A[m]; da = D'[m-1], db = D'p;
                                             weights from |D[m-1]|, |Dp|)
                    e[2m-1] = predict_inverse(D'[m-1]; a = e[2m-2], b = e[2m];
                                              wa(m), wb(m) from the rebuilt rows)
   last pair:       e[2M-1] = D'[M-1] + e[2M-2]

``D'`` is a detail after the band unit.
The update weights come from the unmodified details ``D``, which the inverse
keeps beside the modified ones, so the inverse update selects the same
neighbor as the forward update at any gain.
The predict weights come from rebuilt even rows, which equal the forward's
at unity gain and zero coring.

Band unit
~~~~~~~~~

Every detail ``d`` (signed) of band ``b`` is modified before the inverse uses
it as a value:

::

   d' = 0                                       if |d| <= THR_b
   d' = sat16((d * GAIN_b + 64) >> 7)           otherwise

``GAIN_b`` is a 10-bit unsigned gain with 7 fraction bits (128 is unity) and
``THR_b`` a 16-bit threshold; ``sat16`` clamps to -32768 to 32767.
``GAIN_b = 128`` and ``THR_b = 0`` leave every detail unchanged.
Approximations are never modified.
The band unit sits on the read side of the detail stores, so the stores and
the forward update see unmodified details.

Range without wrap
~~~~~~~~~~~~~~~~~~

At unity gain and zero coring the rebuild is exact for any input, wraps
included.
With other gains a coefficient is meaningful only where it did not wrap,
because the band unit reads a wrapped detail as a different number and the
next level reads a wrapped approximation as a step of nearly full scale.
The reference model computes every step also in unbounded integers and
flags every coefficient whose wrapped and unbounded values differ.

Let the input samples around a coefficient lie in a window ``[L, L + K]``,
where ``K`` is the local contrast.
Three facts of the formulas bound every step, for any table and shift:

* ``p`` lies between its two neighbors, so a detail ``x - p`` is bounded by
  the span of the stream it is taken from.
* ``u`` lies between ``da / 2`` and ``db / 2`` after rounding, so
  ``|u| <= ceil(max(|da|, |db|) / 2)``.
* An approximation ``x + u`` therefore reaches beyond the span of its stream
  by at most half its largest neighboring detail on each side.

At level 1 the horizontal step gives ``|d| <= K`` and ``s`` in
``[L - K/2, L + 3K/2]``.
The L columns then span ``2K``, so ``|LH1| <= 2K`` and ``LL1`` lies in
``[L - 3K/2, L + 5K/2]``.
The H columns span ``2K`` as well, so ``|HH1| <= 2K`` and
``|HL1| <= K + K = 2K``.
``LL1`` spans ``4K``, which is the input span of level 2, and level 3 sees
``16K`` in the same way.
A detail wraps above 32767, so a level is wrap-free while twice its input
span stays at or below 32767.
The approximations must also keep clear of 0 and 65535 by their excursion.

.. list-table::
   :header-rows: 1

   * - level
     - input span
     - largest detail
     - excursion of ``LL`` beyond ``[L, L + K]``
     - wrap-free for ``K`` up to
   * - 1
     - ``K``
     - ``2K``
     - ``1.5K``
     - 16,383
   * - 2
     - ``4K``
     - ``8K``
     - ``7.5K``
     - 4,095
   * - 3
     - ``16K``
     - ``32K``
     - ``31.5K``
     - 1,023

The level-1 figures are exact.
A checkerboard of contrast ``K`` gives ``HH1 = 2K`` with any table, so the
model flags no wrap at ``K = 16383`` and a wrap of ``HH1`` at ``K = 16384``,
and a search over random patterns reaches the excursion of ``1.5K``.
The bounds of levels 2 and 3 are sufficient but not reached.
A search with the model over binary patterns of contrast ``K``, with tables
and shifts chosen to maximize the result, found details of ``5.2K`` at
level 2 and ``10.6K`` at level 3 (with ``K = 1000``).
Straight step edges between two flat areas, at any angle and position, gave
details up to ``2.2K`` and approximations up to ``1.5K`` beyond the two
levels, and lines one to five samples wide gave ``3.3K`` and ``1.4K``.

The inverse wraps in the same way.
A detail raised by a gain above unity can carry an output sample past 0 or
65535, and it then wraps to the other end of the range.
The model flags such output samples as well.

Tests with gains other than unity use data that the model reports
wrap-free, with no flagged coefficient or output sample, and one test shows
the behavior outside that range.
Natural images stay far inside the worst case.
The workload test image has a local contrast of up to 9,971 within any
29 by 29 samples and no flagged coefficient.

Stripe boundaries
~~~~~~~~~~~~~~~~~

Each stripe is transformed with the mirrored edges above, on all four
sides.
A frame is split into stripes that overlap, and the ISP keeps from each
stripe only the columns farther than the support from its cut edges.
The support is the largest distance, in input columns, at which a change of
one input sample changes an output sample.
It is derived in the section Support and frame time below and bounded by 28
columns a side.

Row schedule
------------

Lines and ticks
~~~~~~~~~~~~~~~

The core advances on *ticks*: cycles in which the sequencer raises the
advance enable.
A stripe starts with its first input sample.
Input row ``n`` enters during line ``n``, the ``W`` ticks from ``n * W``, one
sample a tick, with no idle tick between lines.
The line period is therefore ``P = W`` ticks.
A tick is withheld only when the input has no sample (during input lines) or
the output buffer has no room, and all core state then holds.

Forward schedule
~~~~~~~~~~~~~~~~

Level ``l`` processes its input row ``n_l`` as that row streams in.
Row ``n_l`` of level 2 is ``LL1`` row ``n_l``, produced during line
``2 n_l``; row ``n_l`` of level 3 is ``LL2`` row ``n_l``, produced during
line ``4 n_l``.
The vertical step of level ``l`` emits pair ``m`` (``A[m]`` and ``D[m-1]``)
while its even row ``2m`` streams in, so:

==========  ===================================  ==========================
level       pair ``m`` (``A[m]``, ``D[m-1]``)    rate (samples per tick)
==========  ===================================  ==========================
1           line ``2m``                          1
2           line ``4m``                          1/2
3           line ``8m``                          1/4
==========  ===================================  ==========================

The last pair of every level (``m = M``) is formed during line ``H``, the
first line of the drain, from stored rows alone.
Levels 2 and 3 share the units ``eaw_fwd_l23`` and ``eaw_inv_l23``.
Both levels are active in the lines ``4n`` and their combined rate is 3/4 of
a sample a tick, so the units take one sample of either level a tick.

Inverse schedule
~~~~~~~~~~~~~~~~

Output row ``o`` leaves during *output line* ``o``, which starts
``7 * P + C`` ticks after input line ``o`` starts.
The latency from an input sample to the output sample of the same row and
column is therefore ``7 * P + C`` ticks, with ``C`` a constant of the
pipeline, at most 200.

The inverse of level ``l`` delivers its rebuilt rows (``LL2`` for level 3,
``LL1`` for level 2, output rows for level 1) at one row per ``2^(l-1)``
output lines.
Row 0 is rebuilt alone; rows ``2m-1`` and ``2m`` come from pair ``m``; the
vertical inverse forms both rows of a pair in one pass, delivers row
``2m-1`` at once and row ``2m`` one row period later from its store.

=================  ====================================  ==========================
level              job                                   output line
=================  ====================================  ==========================
3                  row 0 of ``LL2``                      0
3                  pair ``m`` (rows ``2m-1``, ``2m``)    ``8m - 7`` and ``8m - 3``
2                  row 0 of ``LL1``                      0
2                  pair ``m``                            ``4m - 3`` and ``4m - 1``
1                  output row 0                          0
1                  pair ``m``                            ``2m - 1`` and ``2m``
=================  ====================================  ==========================

Output line ``8m - 7`` is input line ``8m``, in which level 3 forms
``LL3`` row ``m``, so the level-3 inverse takes that row in the same line,
``C`` ticks later; row 0 of ``LL3`` is held from line 0 to output line 0.
The worst row thus waits for the next level-3 pair, which sets the
7-line latency.
The last pair of each level is rebuilt from its stores alone.

Output line ``H - 1`` is the last of a stripe.
The drain ends, and the next stripe may start, when it has left:
``7 * P + C`` ticks after the last input sample.

Stores
------

Every store is a pair of ``fakeram_256x64`` macros, word-interleaved: words
of even index in macro 0 and of odd index in macro 1, each macro with its own
port.
A word holds four 16-bit samples, the lowest column in bits 15:0.
The weight store is one macro holding eight 8-bit weights a word.
Every channel of a store is a circular FIFO with one writer and one or two
readers; a row buffer is such a FIFO whose delay is one row.
A reader fetches words into a small prefetch buffer ahead of use, and a
writer packs four samples before it writes.

Each port of a channel has a fixed *cadence*: its accesses fall on fixed
cycles of the store's slot table, alternating between the two macros, and
the table gives every cycle of every macro to at most one port.
A port at one sample a tick has an access every 4 cycles, so each macro sees
it every 8 cycles; ports of levels 2 and 3 have half and a quarter of that.
A port skips a slot when it has nothing to do, and no access is ever
retried.

The store contents, with capacities at ``W = 512`` and ``C = 200``:

.. list-table::
   :header-rows: 1

   * - store
     - channels (writer; readers)
     - held (samples)
   * - level-1 forward lines ``u_l1f_ram0/1``
     - even rows of levels 1, 2, 3 (forward; forward), odd rows of levels
       1, 2, 3 (forward; forward)
     - 1,792 of 2,048
   * - level-1 detail delay ``u_l1d_ram0/1``
     - ``HL1`` (forward; inverse), ``HH1`` (forward; inverse, forward
       update), ``LL3`` (forward; inverse)
     - 1,024 + 768 + ``C``/2 + 64 + ``C``/8
   * - level-1 inverse lines ``u_l1i_ram0/1``
     - ``LH1`` (forward; inverse, forward update), level-1 previous details
       (inverse; inverse), rebuilt level-1 even row (inverse; inverse
       replay, inverse next pair)
     - 768 + ``C``/2 + 512 + 512
   * - level-2 and level-3 lines ``u_l23_ram0/1``
     - ``HL``, ``LH``, ``HH`` of levels 2 and 3, previous details and rebuilt
       even rows of levels 2 and 3
     - about 1,700
   * - weight lines ``u_wt_ram``
     - weights ``wb`` of the stored even rows: forward and inverse of each
       level
     - 1,792 weights of 2,048

``HL1`` holds up to four rows, because ``HL1`` row 0 is written in line 0
and read in output line 0 (input line 7).
The forward update reads its previous detail row (``D[m-2]``) from the
detail FIFOs through a second reader.
The inverse writes each unmodified detail row it has used into its
previous-detail channel for the next pair's update.

Every write falls after the last read of the word it replaces, and every
read after the write of its word; the RTL asserts both, and that every
access is in its slot.
The vertical step of level 1 reads a word and writes its result word within
13 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``eaw_stream_in``
     - registered skid buffer on the pixel input
   * - ``eaw_sequencer``
     - advance enable, stripe start and drain, line and row counters,
       TUSER and TLAST checks, inverse job triggers, configuration copy
   * - ``eaw_weight``
     - active weight tables, quantizer and lookup ports
   * - ``eaw_lift_step``, ``eaw_ratio_div``
     - pipelined ratio, two multiplies and two adds, used by every unit
   * - ``eaw_fwd_l1``, ``eaw_fwd_l23``
     - horizontal and vertical forward steps of level 1, and of levels 2 and
       3 time-shared
   * - ``eaw_band``
     - gain and coring of one detail stream
   * - ``eaw_inv_l23``, ``eaw_inv_l1``
     - vertical and horizontal inverse steps
   * - ``eaw_linestore``, ``eaw_weightstore``
     - channel FIFOs, packing, slot table, macro control
   * - ``eaw_stream_out``
     - output buffer and skid, TUSER and TLAST generation
   * - ``eaw_regs``
     - AXI4-Lite slave, shadow registers, status and interrupt
   * - ``eaw_passthru``
     - fabric write path and credit return, two register stages each way
   * - ``eaw_sram_256x64``, ``eaw_clock_gate``, ``eaw_reset_sync``
     - wrappers of the macro, the integrated clock gate and the reset
       synchronizer

Size
----

The block is planned at its measured size.
Flat synthesis of the release 1.2 RTL with ``WEIGHT_DEPTH`` 16 gives 104,044
cells with the nine macros, 20,279 of them registers, and 13,754
um\ :sup:`2` of standard cells besides the macros (6,192 um\ :sup:`2`; run
area-rtl).
Release 1.1 gave 126,452 cells, 23,935 registers and 16,488 um\ :sup:`2`
with the same flow (run baseline-synth), so release 1.2 is 16.6% smaller in
cell area at the same function.
The final database of release 1.2 holds 112,111 cells and 17,032
um\ :sup:`2` of standard cells once scan, the clock tree, the repair and the
ECO are in (run signoff-1.2).
The detail-index queues that mend DR-15 bring flat synthesis to 106,943
cells and 14,169 um\ :sup:`2` of standard cells besides the macros (run
layout-1.5).
The requirements' first estimate was about 48,000 cells, and trial
synthesis put every table depth far above it (see the run record Trial
synthesis and weight-table depth).
The sign-off size check takes the 96,000 cells of the locked limits as its
plan and accepts up to 1.5 times that, 144,000 synthesized cells.
It counted 99,140 on release 1.2's netlist, buffers and ties aside (run
signoff-1.2).

Flat synthesis names only registers, clock gates and macros after their
unit, by the first part of the instance name (``u_fwd_l1``, ``u_inv_l23``
and so on), and gives the other cells generated names.
Each of those is counted with the unit whose registers, clock gates or
macros it drives through logic alone.
A cell that drives into several units is counted with the unit that most of
its readers belong to, and logic into a macro with the macro's store.
The active weight tables stand at the top level.
The table is generated by ``scripts/cells_by_unit.py`` from the netlist of
``make synth`` at the release 1.2 RTL freeze (``1_2_yosys.v``), with the
areas of the LVT Liberty files at the slow corner.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share of cells
     - area (um\ :sup:`2`)
     - registers
   * - ``u_fwd_l1``
     - 13,969
     - 13.4%
     - 1,667
     - 1,746
   * - ``u_fwd_l23``
     - 16,687
     - 16.0%
     - 1,933
     - 1,912
   * - ``u_inv_l1``
     - 18,437
     - 17.7%
     - 2,180
     - 2,011
   * - ``u_inv_l23``
     - 22,375
     - 21.5%
     - 2,605
     - 2,317
   * - ``u_l1f``
     - 4,665
     - 4.5%
     - 810
     - 1,905
   * - ``u_l1d``
     - 2,048
     - 2.0%
     - 348
     - 831
   * - ``u_l1i``
     - 3,455
     - 3.3%
     - 585
     - 1,346
   * - ``u_l23``
     - 9,112
     - 8.8%
     - 1,586
     - 3,872
   * - ``u_wt``
     - 4,639
     - 4.5%
     - 789
     - 1,827
   * - ``u_regs``
     - 2,946
     - 2.8%
     - 427
     - 740
   * - ``u_sequencer``
     - 1,944
     - 1.9%
     - 273
     - 465
   * - ``u_stream_in``
     - 556
     - 0.5%
     - 80
     - 153
   * - ``u_stream_out``
     - 742
     - 0.7%
     - 97
     - 160
   * - ``u_passthru``
     - 1,184
     - 1.1%
     - 199
     - 592
   * - reset synchronizers
     - 9
     - 0.0%
     - 2
     - 6
   * - macros
     - 9
     - 0.0%
     - 6,192
     - 0
   * - top level
     - 1,267
     - 1.2%
     - 173
     - 396
   * - total
     - 104,044
     - 100.0%
     - 19,946
     - 20,279

The four lifting units hold 69% of the cells and the five stores 23%.
The twelve lifting steps, with their ratio divides, are the largest single
function (see the run record Area and power accounting of release 1.1).

Configuration
-------------

Software writes shadow registers over AXI4-Lite and then sets ``APPLY``.
The sequencer copies the whole shadow set into the active registers of
every unit in one ``core_clk`` cycle, at the first moment when no stripe is
in progress: with the core idle at most eight ``core_clk`` cycles after the
``APPLY`` write is taken, otherwise after the current stripe has drained.
No stripe therefore runs with a mixture of two sets.
``APPLY`` reads 1 until the copy is done, and shadow writes are refused with
``SLVERR`` while it is 1, so a copy never takes a half-written set.
The input accepts no sample until an active set has been copied.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain.
A core reset alone ends any stripe, clears the active set, the sequencer and
every store pointer, drops ``s_axis_tready`` and ``m_axis_tvalid``, and
clears ``APPLY`` and ``STATUS.ACTIVE``.
The shadow registers keep their values, so software restarts the engine by
setting ``APPLY`` again.
An AXI4-Lite reset alone returns the shadow registers, ``APPLY``, the
interrupt status and enables to their reset values; the active set is kept
and a stripe in progress goes on.
The AXI4-Lite port raises no ready while either reset is active.
Its readies fall at once with the AXI4-Lite reset, and a transaction that
was accepted before a core reset completes with its response.
The pass-through has no reset.

Stream protocol
---------------

The input carries each stripe as ``H`` lines of ``W`` samples, ``TUSER`` on
the first sample of the stripe and ``TLAST`` on the last sample of each line.
The stripe registers, not ``TUSER`` and ``TLAST``, delimit lines and stripes.
A ``TUSER`` anywhere but on a stripe's first sample, a missing ``TUSER`` on
it, a ``TLAST`` before the end of a line and a missing ``TLAST`` at its end
each set a sticky error bit; the sample is taken as counted.
The output carries the rebuilt stripe in the same form, with ``TUSER`` and
``TLAST`` generated from the counts.

Support and frame time
----------------------

Every vertical step and the band unit work within one column, so the
support follows from the horizontal steps alone.
A sample of level ``l`` stands for ``2^(l-1)`` input columns.

In the forward transform a detail ``d[i]`` reads ``x[2i]``, ``x[2i+1]`` and
``x[2i+2]``.
Its predict weights are ``wt_l(0)`` and the weight of the difference of its
two even neighbors, so no third even sample is read.
An approximation ``s[i]`` reads ``x[2i]``, ``d[i-1]`` and ``d[i]``, which is
``x[2i-2]`` to ``x[2i+2]``.
Level ``l`` reads the approximations of level ``l - 1``, so the reach of a
level-``l`` approximation on each side is ``a_l = a_(l-1) + 2^l`` input
columns with ``a_0 = 0``, and that of a detail is ``a_(l-1) + 2^(l-1)``.

In the inverse a rebuilt even sample ``x[2i] = s[i] - u`` reads ``s[i]``,
``d[i-1]`` and ``d[i]`` and reaches no farther than ``s[i]``.
A rebuilt odd sample ``x[2i+1] = d[i] + p`` needs both rebuilt even
neighbors, the right one included, which stand ``2^(l-1)`` input columns to
either side, so it reaches ``2^(l-1)`` columns farther than they do.
The three inverse levels add 4, 2 and 1 columns to the 14 of ``LL3``.

.. list-table::
   :header-rows: 1

   * - stage
     - reach on each side (input columns)
   * - level-1 approximation, detail
     - 2, 1
   * - level-2 approximation, detail
     - 6, 4
   * - level-3 approximation, detail
     - 14, 10
   * - rebuilt ``LL2`` (level-3 inverse)
     - 18
   * - rebuilt ``LL1`` (level-2 inverse)
     - 20
   * - output (level-1 inverse)
     - 21

The support is 21 columns on each side, within the bound of 28.
The model confirms it.
Single samples of random stripes were changed at random gains, thresholds,
tables and shifts (3,200 changes in stripes of 512 by 32), and the farthest
changed output column lay 21 columns to the left of an input column ``c``
with ``c mod 8 = 6`` and 21 columns to the right of one with
``c mod 8 = 2``.
A stripe's output therefore equals the output of the whole frame in every
column at least 21 columns from the stripe's first and last column, except
where the stripe's edge is the frame's edge.
With two stripes cut from one image of 968 columns at starts 0 and 456 and
gains other than unity, both stripes equal the full-width result from 21
columns inside each cut and agree on columns 477 to 490.
In that test no output column more than 15 columns from a cut differed
from the full-width result.

Overlapping stripes need an overlap of at least ``2 * 21 = 42`` columns,
rounded up to a multiple of 8 because stripe starts are multiples of 8.
The frame plan keeps the overlap of 56 columns that a support of 28 needs.
A frame of 8192 by 6144 samples is then cut into 18 stripes: 17 of 512
columns starting every 456 columns (0 to 7296) and a last one of 448 columns
starting at 7744, which overlaps its neighbor by 64 columns.
Every stripe is ``H = 6144`` lines tall, takes one sample a tick with no idle
tick between lines, and drains for ``7 * W + C`` ticks.
The frame takes

::

   T = sum over stripes of ((H + 7) * W_k + C)
     = 6151 * (17 * 512 + 448) + 18 * 200
     = 56,297,552 ticks

which is 53.11 ms at 1.06 GHz with ``C = 200``.
The limit of 55 ms leaves 2,002,448 ticks, about 18 idle ticks for each of
the 110,592 input lines of the frame.

