Coefficient width against store capacity
========================================

Run coefficient-range measured how wide a coefficient must be to keep its
true value, the condition for a band unit that cores and scales the true
detail of any 16-bit input (design review DR-14), and compared the rows of
the stores at that width with the macros that hold them.
``python3 scripts/coefficient_range.py`` runs the model in unbounded
integers on a full-contrast checkerboard and on 2,000 random binary
stripes of 64 x 64 with random tables and shifts (seed 1, under a second)::

   checkerboard, every weight 255: [(131070, 0, 65535, 65535), (0, 0, 32768, 32768), (0, 0, 32768, 32768)]
   2000 random binary stripes of 64 x 64, random tables and shifts, seed 1
   level  |detail|  approximation range  |horizontal|  bits (detail, approximation)
       1    131070    -131070 to  155646         98303  18, 19
       2    205574    -164927 to  152988        147185  19, 19
       3    231213    -144226 to  148980        143533  19, 19

The search reaches, not bounds, the widths at levels 2 and 3; the
specification's bounds (Range without wrap) allow up to 22 bits at level 3.

Stores
------

Each row store is a pair of ``fakeram_256x64``, 32,768 bits.
With every sample at 18 bits, the smallest width that holds ``HH1``, and
the channel sizes at ``W = 512`` and ``C = 200``:

.. list-table::
   :header-rows: 1

   * - store
     - samples
     - bits at 18
     - at the widths above
   * - level-1 detail delay (``HL1`` 1,024, ``HH1`` 768 + ``C/2``)
     - 1,892
     - 34,056
     - 34,056
   * - level-1 inverse lines (``LH1`` 768 + ``C/2``, ``P1`` 512, ``R1`` 512)
     - 1,892
     - 34,056
     - 34,312 (``R1``'s approximations at 19)
   * - level-1 forward lines (levels 1, 2, 3)
     - 1,792
     - 32,256
     - 33,024 (level 1 at 18, levels 2 and 3 at 19)
   * - level-2 and level-3 lines
     - 1,792
     - 32,256
     - 34,048 (19)

Two stores are over their macros at 18 bits whatever the packing, and all
four are over at the widths the search reached.
The nine macros therefore cannot hold coefficients that keep their true
values at the specified latency, and DR-14 stays open until the stores grow.
Nothing was changed in the design by this run.
