CI from a clean clone, and the power grid check once a net
==========================================================

Run ``ci-power-grid``: ``.ci/run`` from a clean clone of commit ``9fba045``
with an empty ``HOME`` (``env -i PATH=... HOME=$(mktemp -d) ... bash -c
'time .ci/run'``), on a new machine of the same kind (15 cores, 47 GB),
beside the main flow's clock tree and global route (load average about 8).

::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 349 s
   flow: early sign-off, flow reports and floorplan check after 438 s
   flow: done after 594 s
   ci: 4 passed, 0 failed
   real	9m54.098s

The whole ``.ci/run`` took 9.9 minutes here, the flow branch 594 s of it:
synthesis 196 s (Yosys 176 s), outline 28 s, floorplan 42 s, placement
169 s (global placement 79 s, scan stitching and repair 58 s, detailed
placement 19 s), then the tool reports and the early run side by side.
The CI service measured 1,259 s (21.0 minutes) for the landing at
``c7d3aa5``, which already ran one synthesis (``.ci/flow.sh`` unsets the
jobserver since ``fb0f080``), so its machine ran the same work about twice
as slowly as this one; its figures for this landing are not known here.

Change
------

Each of the two mode sessions of the tool reports ran ``check_power_grid``
on both supply nets, which reads no constraints and gives the same answer
in either mode. The tool reports now run four sessions side by side: the
two modes (``read_sdc`` and ``check_placement``) and one for each supply
net. In the same clone, ``.ci/flow.sh`` run again (every stage reused) had
all four reports written 57 s after placement, where the two mode sessions
had ended 117 and 131 s after it; the early run, 144 s, stays the longer
branch, so on this machine the flow's length does not change, and the work
saved is two of the four power grid checks (about 100 s of one core).

With 4 kB of random bytes in place of ``3_place.odb``, ``.ci/flow.sh`` in
the same clone printed ``flow: FAIL`` for both sections of each mode, both
supply nets (``the check_power_grid section is missing`` and ``is not
connected``), the floorplan check and the early run (``SIGNOFF FAIL``), and
exited with 1 after 14 s.

Not measured: ``.ci/run`` on an idle machine, and on the CI service after
this change.

After the change
----------------

``.ci/run`` from a clean clone of ``2054771`` with an empty ``HOME``
passed (``ci: 4 passed, 0 failed``) in 12.5 minutes, beside a sign-off
run of 12 threads (``--release``), so not as a time measure: the tool
reports ended 93 s after placement and the early run 187 s after it, and
the flow branch took 751 s.
