Release run on the signed-off database
======================================

Run ``release-1.1``: ``signoff run signoff/eaw.toml --release --out
build/release -j 12`` on run eco-check's final database, started at 01:14
on the checkout that became commit ``2054771`` a minute later (the files
that the run reads were already as committed: the configuration, the
pending list, the locked limits, the RTL, the testbench and
``runs/signoff.csv`` from run signoff-eco-check). It took 29 minutes, with
a CI check from a clean clone beside it.

::

   PASS  clocks       22 of 22 items passed, 1461 s
   PASS  routing      6 of 6 items passed, 1749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eaw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the whole run passed again, and the record check compared
the run's figures with ``runs/signoff.csv``: none missing, none
unmeasured, each within its tolerance (for example ``bench_frame_us``
53,111 against 53,111 recorded).
The release is tagged ``v1.1``; the README's section Release 1.1 names
what it holds.
