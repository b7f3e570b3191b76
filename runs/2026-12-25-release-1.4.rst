Release runs of release 1.4
===========================

Run ``release-1.4``: ``signoff run signoff/eaw_1150.toml --release`` and
``signoff run signoff/eaw.toml --release``, side by side at 7 threads each,
at commit ``1b8820c`` on run signoff-1.4's final database, 11:50 to 12:25.
Both ended ``SIGNOFF PASS`` with 29 checks passed, the record check among
them::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eaw_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eaw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of both runs lay within its tolerance of ``runs/signoff.csv``
as run signoff-1.4 wrote it; the 1.15 GHz grade has one figure more
(``frame_us_1150``). The DRC deck ran on the same 92 of 459 windows.
