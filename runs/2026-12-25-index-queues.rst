Index queues for the horizontal inverse update
==============================================

Run index-queues built the one scheme of run update-weight-schemes that
fits the nine macros by count, a queue a level that carries the forward's
4-bit table index of every horizontal detail to the inverse update
(design review, DR-15), and ran it on the benches.
It works in simulation but needs words that lie outside every region of
the stores, so the locked testbench fails it, and it is not on ``main``.
``2026-12-25-index-queues.patch`` holds the change of ``rtl/`` and
``scripts/store_tables.py``, and it applies to ``rtl/`` as at ``1fac935``
(``git apply``; it carries the store package that the script writes).

Design
------

The forward's weight lookup keeps the index ``min(|d| >> S_l, 15)`` of
every detail for a tick after its magnitude lookup, and the forward units
pack four indices into a line-store sample and two into a weight-store
sample.
The virtual row's indices are written too and pad the last word of a
stripe.
The inverse datapath looks up the weight by index on lookup port 3 where
it looked up the magnitude of the rebuilt detail.

.. list-table::
   :header-rows: 1

   * - queue
     - words
     - store and place
     - period (ticks)
   * - level 1, ``X1A`` then ``X1B`` in turn
     - 64 + 56
     - ``l23`` words 224-255; ``l1f`` words 228-255, a region of no power
       of two with its own row count
     - 16
   * - level 2, ``X2``
     - 32
     - ``wt`` words 224-255
     - 64
   * - level 3, ``X3``
     - 8
     - ``l1f`` words 224-227
     - 16

Any 120 words in a row of the level-1 queue hold 64 of ``X1A`` and 56 of
``X1B``, so neither part overflows while the queue does not.
The placement of run update-weight-schemes (level 1 in ``l1f`` then
``l23``, level 3 in ``l23``) found no slot table: in ``l23`` every free
tick is free on the same macro 32 ticks later, and a queue at a period of
32 needs the other macro there.
At a period of 16 the queues take every free slot of ``l1f`` (128 of 128),
and ``l23`` and ``wt`` use 116 of 128 and 58 of 64.

Results
-------

``signoff run signoff/eaw.toml --only lock,design,bench -j 8`` on the
scheme::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   FAIL  bench        7 of 17 items passed, 43 s
           fail run/test=workload: %Error: fakeram_256x64.sv:155: Assertion failed
           in eaw_tb.dut.u_l23_ram0.u_macro.unnamedblk5: store l23: access to
           word 224 outside every region

Every run that sends a stripe fails in the same way.
The testbench's macro model holds each access to the regions of the
Cusk-EAW microarchitecture (Regions), which leave words 224 to 255 of
``l1f``, ``l23`` and ``wt`` outside every region.

The same testbench was then built outside the repository with a copy of
the macro model that adds the four regions, and run on the cases as the
model with the forward's weights gives them.
Ten of the twelve runs passed (``workload``, ``exact``, ``edges``,
``overlap``, ``gains``, ``core_reset``, ``axil_reset``, ``framing``,
``passthru``, ``regs``), and no store assertion fired, so the level-1
queue held at width 512 (``workload``, 512 x 64).
``narrow`` and ``backpressure`` stopped on the inverse's own check::

   %Error: eaw_inv_l23.sv:417: Assertion failed in eaw_tb.dut.u_inv_l23:
   eaw_inv_l23: level 3 detail index taken before the forward wrote it

At width 64 a level-3 row has eight details, so a queue word spans two
rows, and after its write slot and the reader's fetch slot it can reach the
inverse later than the first detail of the row needs it.
That fault was not mended.

``make -C tests/weights`` passes on the scheme (0 of 512 samples off in
each run; columns 20 to 22 of run 1 read 1000, 1125 and 2000) and fails on
``main`` (40, 88 and 184 samples off, by up to 31 codes).

Weights in the cases
--------------------

``python3 scripts/weight_differences.py tests/cases/*/`` runs the model on
every stripe and counts, for each level, the horizontal update weights of
the inverse that differ from the forward's and the horizontal predict
weights ``wb`` formed from rebuilt even samples that differ from those of
the forward's even samples::

   case, level, positions, update weights differing, predict weights differing
   workload, 1, 16384, 6665, 10133
   workload, 2, 4096, 2152, 1735
   workload, 3, 1024, 92, 44
   overlap, 1, 11776, 5658, 7475
   narrow, 1, 6656, 3422, 3510
   gains, 1, 4096, 34, 626
   edges, 2, 768, 72, 203

The cases at unity gain (``exact``, ``tiny``) give 0 in every column.
At other gains the rebuilt samples differ from the input by intent, so a
predict weight that differs is what the specification defines, while an
update weight that differs is the fault of DR-15.

Conclusion
----------

The queues need 160 words outside the stores' regions, and they put weight
data into the level-1 forward lines and the level-2 and level-3 lines,
whose roles the requirements fix, while the weight store has 32 free words
against the 10,080 bits.
No scheme of run update-weight-schemes fits the stores as they are mapped,
so DR-15 stays open.
No layout, gate-level run or mutant run was made of the scheme.
