Register names kept through synthesis: the rtl check passes
===========================================================

Run ``rtl-kept`` synthesizes the frozen RTL with ``flow/synth_names.tcl``
in the flow's canonicalization hook (commit ``223b1c0``) and runs the rtl
check on that synthesized netlist alone.
The hook maps every register array to one word of flops an element before
synthesis (``memory -nowiden``), so that the flops are named as the RTL
names the elements (``u_inv_l1.u_ll1_queue.entry[3][5]``), and marks every
register that the flattened design reads ``keep``, so that synthesis
neither merges equal registers nor renames them.
The second half is the script of run ``rtl-names``.

Synthesis (``make synth`` through the flow, 2 threads, in ``build/memtry2``)
gave 126,452 cells and 23,935 flops, against 125,595 and 23,168 in run
``closure-1``.
The configuration of the check, kept under ``build/`` and not committed, is
the block's own with ``files.synth`` and ``files.odb`` naming that
synthesis; ``signoff run ... --only rtl -j 2`` took 12 minutes:

::

   FAIL  rtl          7 of 8 items passed, 709 s
     pass ports: the same port bits as the RTL
     pass outputs: 358 of 358 outputs proved equal to the RTL
     pass registers: 24385 of 24387 registers' next states proved equal to the RTL
     pass clocks: 23888 of 23888 registers' clocks and edges proved equal to the RTL
     pass resets: 23888 of 23888 registers' resets and sets proved equal to the RTL
     pass macros: 675 of 675 macro inputs proved equal to the RTL
     pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
     fail pending/*: nothing fails under the pending row eaw:rtl: remove the row
     note: not a full proof: 2 of 73196 compare points rest on 20000 random cycles
       (u_l1i.g_reader[4].target_q[0][1], u_l1i.g_reader[4].target_q[1][1])

The one failing item says that the pending row ``eaw:rtl`` is no longer
needed for this netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - memory inference, widened (run ``signoff-whole``'s probe)
     - arrays flattened (run ``rtl-names``)
     - arrays one word an element, registers kept
   * - synthesized cells
     - 124,861
     - 125,595
     - 126,452
   * - next states not proved
     - 10,101 of 21,659
     - 12,948 of 19,911
     - 2 of 24,387 (random runs pass)
   * - outputs, macro inputs different
     - 12, 12
     - 12, 22
     - 0, 0
   * - check time at 2 threads
     - 124 minutes
     - 111 minutes
     - 12 minutes

The final netlist has not been rebuilt from this synthesis: run
``closure-1`` was synthesized before the change, so the pending row stays
until a whole run on a layout from it.
``signoff run ... --only gatesim -j 3`` on the same configuration, where
this netlist stands as both the synthesized and the final one, passed all
24 runs in 9 minutes (``PASS gatesim 24 of 24 items passed``), with the
macro model's store access check active.
equiv was not run, since it would compare the netlist with itself.
