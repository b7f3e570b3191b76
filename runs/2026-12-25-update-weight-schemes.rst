Horizontal inverse update weights against store capacity
========================================================

Run update-weight-schemes counted what each way of giving the horizontal
inverse update the forward's weights (design review DR-15) needs from the
nine macros, at the largest stripe (``W = 512``, ``C = 200``) and the
weight-table depth of 16, whose table index is 4 bits.
It measured on the RTL how many horizontal details of each level are in
flight between the forward and the inverse, and compared each scheme with
the words and slots left free by the store tables.

Details in flight
-----------------

``make -C tests/flight widths`` at commit ``dd3c55a`` (Verilator, one
stripe of 256 rows at each width, unity gains) counted every detail from
the forward update's magnitude lookup to its last use by the inverse
horizontal update::

   width 512: level 1 1,880, level 2 512, level 3 128 details at most
   (413 and 71 once row 0 has been used); delay 3,757 to 3,759 cycles at
   level 1, 3,183 to 3,187 at level 2 and 2,089 to 2,097 at level 3

Row 0 of levels 2 and 3 waits for output line 0 and sets those two peaks.
The bench matches the two paths detail by detail and compares each rebuilt
detail with the forward's.
A copy of the bench with the inverse count shifted by one row failed on
21,499 of 21,504 details.

Schemes
-------

``python3 scripts/update_weight_schemes.py`` reads the free words and
slots from the store tables.
The row stores ``l1f`` and ``l23`` have 64 free words each and the weight
store 32, 10,240 bits in all, with 16, 20 and 8 free slots of their 64-tick
tables.
The level-1 detail delay and inverse lines have free slots but no free
word.

.. list-table::
   :header-rows: 1

   * - scheme
     - needs
     - result
   * - carry the forward's 8-bit weights to the inverse
     - 2,520 details in flight, 20,160 bits
     - over
   * - rebuild the unmodified H columns with a second vertical update and
       predict, keeping a row of even H samples and a row of their 8-bit
       weights a level
     - 448 samples and 448 weights, 10,752 bits
     - over
   * - the same, with two sample rows a level and the weight computed again
     - 896 samples, 14,336 bits
     - over
   * - the same, with 4-bit index rows, and the replay of row ``2m``
       reading the even row again or an index row of its details
     - 8,960 to 10,752 bits and 44 to 50 slots, never both within
       10,240 bits and 44 slots
     - over
   * - carry the forward's 4-bit index of every ``|d|`` through a FIFO a
       level
     - 10,080 bits, FIFOs of 118, 32 and 8 words, at least 8 slots
     - fits, 158 of 160 words

The rebuild schemes need the even H row at three times (the predict of
row ``2m-1``, the replay of row ``2m`` and the next pair), so each level
pays a third access or a third row, and level 1 alone would take the 16
free slots of ``l1f`` with its row and a second reader.

The index FIFOs fit only as placed below, with level 1's 118 words split
over two stores, 2 words to spare, and only at a table depth of 16 or
less::

   placement: level 1 64 words in L1F, level 1 54 words in L23, level 2 32 words in WT, level 3 8 words in L23; words left L1F 0, L23 2, WT 0

Row 0 of levels 2 and 3 stays longer than the later rows, so their FIFOs
need a read pointer of their own instead of the constant delay of the
present detail FIFOs.

Not done
--------

No scheme was built.
The index FIFOs' slot phases were not placed in the tables, and the logic
(index taps in both forward units, four new channels, the inverse lookups
by index, a model and case update) was not written or synthesized.
The counts hold for one stripe without output stalls, which stretch the
delays in cycles but not the counts.
