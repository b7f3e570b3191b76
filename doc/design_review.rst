Design review
=============

The plan was reviewed before design work, and again in a second round
against the requirements.
Each row gives a failing case found by working it through the plan, its
severity, the fix that the specification now carries (or why there is
none), and the test or run that covers it.
Run names are those of the testbench (see the verification plan).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 13-cycle vertical step cannot pass an 8-sample word: the 8th
       sample enters 7 cycles after the read and a 7-cycle sample path
       writes back at cycle 14.
     - serious
     - Four samples a word, pairs interleaved by address; level-1 row
       buffers read at most one word ahead.
     - Store assertion on every level-1 row-buffer word (replaced within
       13 ticks of its read), in every bench run; placed timing of the
       lifting step. Release 1.2 (two-word readers, new reader phases,
       restructured lifting step): the same assertion in every bench run
       and in the differential runs at every width.
   * - DR-2
     - The ratio and the difference overflow at extremes: ``wa = 200``,
       ``wb = 0`` needs ``r = 1.0``; ``wa = wb = 0`` divides 0 by 0;
       ``a - b`` needs 17 bits.
     - serious
     - ``r`` from 0 to 128, ``p = (r a + (128 - r) b + 64) >> 7`` with two
       multiplies and no difference, ``r = 64`` where the weights sum to 0.
     - Unit tests of the lifting step at these corners; ``edges`` run
       (hard edges, zero tables, full-scale operands).
   * - DR-3
     - 16-bit saturating coefficients break the exact rebuild (0, 65535, 0
       gives a detail of 65535).
     - serious
     - Lifting adds wrap modulo 2\ :sup:`16`; the band unit reads details as
       signed and saturates; the model flags wraps.
     - ``exact`` run (full-range random data, unity gains, bit-exact);
       ``edges`` run against the model.
   * - DR-4
     - The inverse cannot recompute even-lattice update weights: undoing
       the update of row 8 needs the weight of row 8.
     - serious
     - Update weights from the two details' magnitudes; predict weights
       from even rows that the inverse holds.
     - ``exact`` and ``edges`` runs.
   * - DR-5
     - The kit's macro model ORs each write into the old word, so no line
       store holds data in simulation.
     - serious
     - The project's own macro model, which overwrites and gives X after
       a cycle with ``ce_in`` low, named for bench and gate-level runs.
     - Store unit test (0x0105 then 0x0210 reads back 0x0210); every
       bench run overwrites every row buffer; gate-level simulation.
       Release 1.2 (writers packing in place): the same tests.
   * - DR-6
     - The level-1 detail delay was sized without the pipeline offset and
       overflows at ``C`` of 200 to 300 cycles.
     - serious
     - Channel sizes restated with ``C``; level-3 bands bypass the store;
       the previous detail rows have their own channels.
     - Store overrun assertion in every run at ``W = 512``;
       ``FIGURE latency_cycles``. Release 1.2 (two-word readers fetch
       later): the same assertion in every bench run and in the
       differential stripes of 6,144 and 8,192 rows at ``W = 512``.
   * - DR-7
     - Configuration writes straddle a stripe start (four new gains, five
       old).
     - serious
     - Shadow registers copied only between stripes after ``APPLY``.
     - ``gains`` run. Release 1.2 (one active copy of each table at the
       top, active registers behind gates that ``cfg_load`` opens): the
       ``gains`` run and the differential runs with ``APPLY`` in mid-frame.
   * - DR-8
     - AXI4-Lite accepts a write while the core alone is in reset, and it
       is lost.
     - serious
     - No new AXI4-Lite transaction while either reset is active, and a
       write of 1 to ``APPLY`` in a core reset answers ``SLVERR``.
     - ``core_reset`` and ``axil_reset`` runs.
   * - DR-9
     - A fabric reset alone loses pass-through writes and credits.
     - serious
     - No reset on the pass-through, a fixed two-cycle delay each way.
     - ``passthru`` run; the four-state check.
   * - DR-10
     - Stripes agree on their overlap only if their starts differ by a
       multiple of 8; a support of 30 needs 19 stripes (56.9 ms).
     - serious
     - Stripe starts on multiples of 8, support at most 28 a side.
     - The specification's support derivation; ``overlap`` run;
       ``FIGURE frame_us``.
   * - DR-11
     - An 8-line drain is too short for 64-wide stripes.
     - minor
     - The drain ends when the stripe's last output sample has left.
     - ``narrow`` run.
   * - DR-12
     - The IR-drop basis counted each macro's power twice.
     - minor
     - The macro power is the view's own with every macro clocked.
     - Sign-off power and IR run.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or status
     - covered by
   * - DR-13
     - The horizontal predict weight of ``a`` from ``|a - a_prev|`` makes
       the support 49 columns on the left, so stripes must overlap by 70
       and the frame takes 55.5 ms; a 440-wide last stripe is not a legal
       width.
     - serious
     - Fixed: the horizontal predict uses ``wt(0)`` for ``a`` and the
       difference of its two even neighbors for ``b``; the last stripe is
       448 wide.
     - The specification's support derivation; ``overlap`` run;
       ``FIGURE frame_us``.
   * - DR-14
     - A one-sample white column (65535) at an odd position on black gives
       a detail that reads as -1 in 16 bits; any coring threshold of 1 or
       more removes it.
     - serious
     - Open: 16-bit coefficients wrap above the specification's wrap-free
       range. A coefficient that keeps its true value needs 18 bits at
       level 1 (a full-contrast checkerboard gives ``HH1 = 131,070``) and
       more below, where random binary stripes of full contrast reached
       205,574 at level 2 and 231,213 at level 3 (run coefficient-range).
       At 18 bits the level-1 detail store and the level-1 inverse lines
       each need 34,056 bits for their rows at ``C = 200`` against the
       32,768 of a pair of macros, whatever the packing, and the other two
       row stores exceed theirs at 19 bits for levels 2 and 3.
       The mend needs store capacity beyond the nine macros.
     - ``edges`` run shows the behavior against the model.
   * - DR-15
     - The inverse update took its weights from modified details (gain
       1/8 turns details 8 and 1000 into 1 and 125, both weighted alike,
       and leaves a dark halo).
     - serious
     - Fixed. The vertical update takes its weights from the unmodified
       details, kept beside the modified ones, and unmodified previous
       details.
       The horizontal inverse update takes the forward's 4-bit table index
       of every detail from a queue a level in the stores' free words and
       looks its weight up by index (Cusk-EAW microarchitecture, Detail
       indices), which holds at a ``WEIGHT_DEPTH`` of 16, the one depth
       that the specification offers.
       The inverse predicts of both directions weigh rebuilt even samples,
       as the specification defines them, so at gains other than unity
       their weights differ from the forward's.
     - ``gains`` and ``edges`` runs against the model; ``tests/weights``
       against the requirements' rule; ``tests/widths`` on stripes of many
       widths in turn.
   * - DR-16
     - ``APPLY`` reaches units at different times on a pipelined bus, so
       one stripe is decomposed with one table and rebuilt with another;
       writes while ``APPLY`` is 1 tear the set.
     - serious
     - Fixed: the copy happens only while no stripe is in progress, in one
       cycle for every unit; shadow writes while ``APPLY`` is 1 answer
       ``SLVERR``.
     - ``gains`` run.
   * - DR-17
     - After a core reset alone the engine runs with a cleared active set
       while the registers still read the old values.
     - serious
     - Fixed: a core reset clears ``APPLY`` and ``STATUS.ACTIVE``, and the
       input takes no sample until a new copy.
     - ``core_reset`` run.
