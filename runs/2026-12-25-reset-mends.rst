Resets against handshakes at the ports
======================================

Run reset-mends judged two changes of ``eaw_regs`` at the ports, with a new
port-level bench (``tests/resets``) run on release 1.3's RTL (``bbf3995``)
and on commit ``1fac935``.
Both are changes of function: each faulty case now ends as the interface
specification gives it.

Causes
------

The sequencer decides a copy from ``apply_req`` on one ``core_clk`` edge
and loads the active set (width, height, tables, shifts, gains and
thresholds) on the next.
The register file cleared ``APPLY`` and returned the shadow set to its
reset values on the same ``axil_clk`` edge, through the synchronous
AXI4-Lite reset.
When that edge was the decision edge, the core saw the request and then
loaded the reset set, and the next 64 x 8 stripe was taken as the first line
of a 512 x 64 one and stalled::

   FAIL sweep1 phase 0 axil_rst_n at +50 ps (893 ps before core edge k+1, not an axil_clk edge): stall: all 512 input samples taken, no output sample within 3000 core cycles; then STATUS.ACTIVE 1 BUSY 1, CTRL.APPLY 0, s_axis_tready 1

The AXI4-Lite readies were gated by the core reset's synchronizer, whose
output rises asynchronously with the pin, and the accept states fell back
to ``IDLE`` on it.
A master that sees the port through its 1.0 ns budget saw the readies still
high at the edge and completed a handshake that the slave had dropped::

   FAIL sweep2 write IRQ_ENABLE, core_rst_n 100 ps before the accept edge: the master completed the write address and data handshake at the accept edge (782547136 ps), the slave never gave BVALID

Fixes
-----

The shadow set and the weight-table entries now return to their reset
values only at an ``axil_clk`` edge where ``APPLY`` is clear.
An AXI4-Lite reset that meets a pending ``APPLY`` clears it at once and the
shadow set one cycle later, so a copy decided on the edge that clears
``APPLY`` loads the applied set.
The AXI4-Lite readies are gated by the AXI4-Lite reset alone, an accepted
transaction always goes on to its response, and ``IDLE`` still takes no
transaction while the register file sees the core in reset.
The other ready and valid ports keep their reset gates, because the logic
behind each is in the reset that gates it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ``bbf3995``
     - ``1fac935``
   * - reset bench, sweep 1 (254 points)
     - 13 failing, all a stall after a copy of the reset set
     - 0 failing (set A in 6 points, set B in 248)
   * - reset bench, sweep 2 (42 points)
     - 38 failing (no response), the two leads of 1,100 and 1,500 ps pass
     - 0 failing
   * - unit bench of the register file
     - ``BENCH FAIL``, 5 errors in the core-reset handshake steps
     - ``BENCH PASS``; the sequencer benches pass as well
   * - locked testbench, ``signoff run --only design,bench``
     - passes (release 1.3)
     - passes, 17 of 17
   * - differential comparison with ``bbf3995``, 39 runs
     -
     - 7 runs stop at their first difference, each an AXI4-Lite ready that
       the candidate holds high where the reference had dropped it; 32 pass

The differential comparison stops at its first difference, so the seven
runs that differ compared nothing after it.
It now takes commit ``1fac935`` as its reference: the set on that RTL
ended ``DIFF PASS`` (39 runs, 45,211,773 cycles, 239 s at four at a time),
and the planted difference was found against it
(``PLANTED PASS: MISMATCH cycle 3747 (3533.9 ns) m_axis_tdata``).
The unit bench was also seen to fail on a copy of the new RTL whose ``IDLE``
takes transactions in the core reset (4 errors).
The bound on how soon a transaction waiting for the core reset is taken
after it ends was never seen to fail, since no faulty copy delays it.
No layout was made of this RTL.
