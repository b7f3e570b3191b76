CI time and stage stamps
========================

Run ``ci-time``: ``.ci/flow.sh`` from clean clones, 8 threads, alone on the
machine's share of this work, with ``SYNTH_SLANG_ARGS =
--no-implicit-memories`` in ``flow/config.mk``. The function checks were run
apart with their own 6 threads, because the measurement had 8 threads in
all. Other runs shared the 15 cores throughout (load average 5 to 15), so
every figure below carries a few percent of noise.

Where the time went
-------------------

Run ``ci-frozen`` took 22.2 minutes, and 22.1 of them were the flow. The
repeat on ``238585b`` took 1,324 s for the flow and 489 s for the function
checks, so the flow alone sets the length of CI. Its log, step by step:

- Synthesis (272 s) is the flow's own script on the flat design. Of the
  242 s in Yosys, ``abc`` took 98 s and the 112 ``opt_expr`` passes 54 s
  (``Time spent: 36% 1x abc (98 sec), 20% 112x opt_expr (54 sec)``). Every
  later check reads this netlist, so it was left as it is.
- Every OpenROAD step of the flow first read 22 Liberty files for the slow
  and fast corners, 14 to 21 s each time, in ten steps. The two steps
  before global placement do nothing else here, because the pins are
  already placed (``All pins are placed. Skipping global placement without
  IOs``), yet they took 16 and 18 s.
- Global placement took 287 s, 213 of them in 1,160 Nesterov iterations at
  the step of 1.02 that ``flow/config.mk`` sets for the routability passes,
  which CI leaves out.
- The early sign-off run (281 s) waited for detailed placement, and the
  floorplan check (21 s) waited for the early run. Most of the early run is
  its two audits, one for each mode, which start after all six STA jobs and
  take about 170 s alone, so more threads do not shorten it.
- The tool reports spend 260 s of their 290 in ``check_power_grid`` (97 s on
  ``VDD``, 162 s on ``VSS``), so they are as long as the early run.
- The platform copy took under a second, and the model tests 3 s.

Fix
---

``.ci/flow.sh`` now passes ``CORNERS=`` (the slow corner alone) and
``MAX_PLACE_STEP_COEF=1.05`` to the flow, on top of the settings CI already
had. CI judges no timing, and the tool reports and the early run read both
corners themselves. Without the routability passes, whose growth made global
placement diverge at 1.05, the default step converged in 417 iterations. The single corner also halves the estimate of parasitics and
the design repair after scan stitching. CI uses its own work folder,
``build/ci/flow``, so that these settings never reach the sign-off database
in ``build/flow``. The floorplan check now runs beside the early run, after
the tool reports, and the model tests run beside the other two parts.

Global placement at the new step (``Took 144 seconds: global_placement ...
-max_phi_coef 1.05``) gives a wire length 2.9% above the old one
(4.977e+05 um against 4.836e+05 um), and
detailed placement still ends with ``Placement violations .`` (none).

.. list-table::
   :header-rows: 1

   * - part of the flow
     - before, ``238585b`` (s)
     - after, ``238585b`` (s)
     - after, ``8cfcd9f`` (s)
   * - synthesis
     - 272
     - 314
     - 303
   * - outline and layout
     - 47
     - 58
     - 64
   * - floorplan (four steps)
     - 126
     - 105
     - 84
   * - steps before global placement
     - 34
     - 13
     - 11
   * - global placement
     - 287
     - 138
     - 167
   * - scan stitching and design repair
     - 177
     - 119
     - 86
   * - detailed placement
     - 66
     - 44
     - 31
   * - tool reports and early run, side by side
     - 281
     - 299
     - 253
   * - floorplan check
     - 21
     - 24
     - 23
   * - flow in all
     - 1,324 (22.1 min)
     - 1,116 (18.6 min)
     - 1,028 (17.1 min)

The function checks took 489 s (8.2 minutes) on ``238585b`` and 461 s
(7.7 minutes) on ``8cfcd9f``, so ``.ci/run`` with its 8 and 6 threads ends
with the flow, at about 17 to 19 minutes. The whole ``.ci/run`` was also run once from a clean clone with
an empty ``HOME`` within the same 8 threads (``NUM_CORES=5``,
``SIGNOFF_CORES=3``): ``ci: 4 passed, 0 failed`` after 20.96 minutes,
with the function checks at 873 s on 3 threads and the early run at 411 s
on 3. Every part passed in every run, with ``check_floorplan: all checks
passed`` and the early run at ``SIGNOFF PARTIAL`` with its four checks
passed.

The waits on the early run and the reports were seen to fail once: with
4 kB of random bytes in place of ``3_place.odb``, a second ``.ci/flow.sh``
in the same clone redid no stage and printed ``flow: FAIL`` for every
report section, the floorplan check and the early run (``SIGNOFF FAIL``),
and exited with 1 after 17 s.

Not measured: ``.ci/run`` as one run with 8 and 6 threads, which exceeded
the threads available here; its length above is the longer of its parts.

Stage stamps
------------

The stage rules of the Makefile depended on file dates, so a new checkout
made every stage look out of date, and the flow's own make would then redo
the stages before the one asked for, because the hook files it tracks were
newer than its databases. Each stage's output now depends on a stamp
in ``WORK/stamps`` that lists the digests of the stage's input files,
``flow/config.mk``, the platform copy and the previous stage's stamp. A stamp
is rewritten only when that list changes, and each stage runs the flow's
``do-`` targets, which check no dates. Settings given on the command line
are not in the stamps. A work folder made before this change has no stamps,
so its first run starts at synthesis, and ``make -t STAGE`` marks it as it
stands instead.

The stamps were tried in a scratch work folder on ``8cfcd9f`` with the
flow's calls replaced by a touch of each stage's output
(``ORFS='touch $@ && echo flow'``), while the outline step ran for real:

.. list-table::
   :header-rows: 1

   * - action
     - what ``make final`` then did
   * - every tracked file touched
     - nothing
   * - new clone with ``build`` kept
     - nothing
   * - a line added to ``flow/post_cts.tcl``
     - ``stamp: cts changed``, then ``do-cts``, ``do-route``, ``do-finish``,
       ``do-gds``
   * - a line added to ``flow/outline.tcl``, the run stopped during the
       outline step, and a new clone made
     - the outline step, then ``do-floorplan`` to ``do-gds``
   * - ``make cts`` after a change to ``flow/outline.tcl``, then a new
       clone
     - ``stamp: route changed``, then ``do-route``, ``do-finish``,
       ``do-gds``
   * - a line added to ``rtl/eaw_band.sv`` under ``make -n``, then removed
     - ``stamp: synth restored`` through ``stamp: final restored``, and
       nothing to do

The stamp recipes carry ``+``, so ``make -n`` lists the stages a real run
would redo. A change undone before its stage has run again gets back the
old stamp and its date, as the last row shows. On a checkout that lacked
``flow/padding.tcl``, which the place stage reads, make stopped at that
stage's stamp (``make: *** [Makefile:74: .../stamps/place] Error 1``).
