Index queues finished
=====================

Run index-queue-mend finished the index queues of run index-queues on
``main``'s RTL and ran them on the benches (commits ``272b2d1`` and
``a5e6ca0``).
The horizontal inverse update now weighs every detail by the table index
that the forward formed from the unmodified detail (design review, DR-15).

Causes
------

The queue regions were outside every region of the testbench's macro
model.
The model now lists them as channels with one reader each (``l1f`` words
224-227 and 228-255, ``l23`` 224-255, ``wt`` 224-255), which takes a tenth
channel in ``l23``, and its checks are unchanged.
The testbench then passed 15 of its 17 items, and ``narrow`` and
``backpressure`` stopped on the inverse's own check::

   [2662000] %Error: eaw_inv_l23.sv:417: Assertion failed in eaw_tb.dut.u_inv_l23: eaw_inv_l23: level 3 detail index taken before the forward wrote it

A trace of the level-3 queue in the second stripe of ``narrow`` (64 x 16)
gave the cause.
A level-3 sample holds four indices and a macro word four samples, so a
word holds 16 indices, and a level-3 row of a 64-wide stripe has 8.
Row 2's indices sat in the first half of a word that only row 3's last
index completes, while the inverse needs row 2 as the forward begins row 3
(inverse index 16 taken at 2,662 ns, forward index 28 of 31 written at
2,657 ns).
A word that spans two rows is late whenever the inverse follows the
forward by less than a row, which it does at the bottom of a stripe.

Fixes
-----

Each level-2 and level-3 row now begins a macro word of its own.
After the sample that holds a row's last index, the forward unit pushes
pad samples on the next ticks until the word is full, and the inverse unit
pops them after the row's last index.
The first version of that fix stopped on ``eaw_linestore: reader 6 pops
without a sample`` in the 96-wide stripe of ``narrow``: the level-2 reader
held two words and fetched at a period of 64 ticks, so after a row's pads
were skipped in three ticks the next row's first word was not yet fetched.
That reader now keeps three words and fetches at a period of 32 ticks (the
weight store uses 60 of its 64 slots).
Both units assert that a row ends on a sample's last lane, and the forward
unit that no index meets the pad of the row before.

Commit ``272b2d1`` popped the pads one a tick after a row's last index.
The new width bench (``tests/widths``) found 4 of its 36 stripes off at
widths 96 and 160, by up to 148 codes, and the model gave the design's
output exactly when the first index of level-2 row 1 was taken as 0, a pad.
The inverse's next level-2 row can begin in the tick after the row before
ends, which then reads a pad at every width of an odd multiple of 32.
The store's readers now take ``rd_skip`` with a pop, which ends the word
there, and the level-2 and level-3 index readers raise it with a row's last
pop (commit ``a5e6ca0``).
The RTL assertions could not see this fault, since a pad is a written
sample; only the comparison with the model did.

The specification offers a ``WEIGHT_DEPTH`` of 16 alone, since the queues
carry 4-bit indices and the 2,520 details in flight need 12,600 bits at a
depth of 32 and 15,120 at 64 against the 10,240 free bits.
The RTL stops elaboration at any other depth.
The reference model's default is now the forward's weights, and the
expected outputs of ``workload``, ``edges``, ``narrow``, ``overlap`` and
``gains`` are regenerated from it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - patch of run index-queues, model regions added
     - commit ``272b2d1``
     - commit ``a5e6ca0``
   * - ``signoff run signoff/eaw.toml --only lock,design,bench``
     - 3/3, 14/14, bench 15 of 17
     - 3/3, 14/14, bench 17 of 17
     - 3/3, 14/14, bench 17 of 17 (latency 3,784 cycles, frame 53,111 us)
   * - ``make weights``
     - 0 of 512 off in each run
     - 0 of 512 off in each run
     - 0 of 512 off in each run (release 1.4's RTL: 40, 88, 184)
   * - ``make widths`` (36 stripes)
     - stops in stripe 2 on the level-3 index assertion
     - 3 stripes differ, 50 samples by up to 18 codes
     - 0 of 157,952 samples differ (release 1.4's RTL: 30 stripes, 69,203
       samples)
   * - ``make -C tests/diff all``, the RTL against a copy of itself
     - not run
     - 39 of 39 runs, 346 stripes, 45.2 million cycles, no assertion
     - 39 of 39 runs, 346 stripes, 45.2 million cycles, no assertion

The width bench's figures for ``272b2d1`` come from the final version of
the bench, whose second sequence runs every width at reduced gain; its
first version found the 4 stripes named above.

Not checked here: the gate-level runs, mutants and coverage, which the
whole sign-off run of the new layout makes (run layout-1.5).
