Register names and the rtl check on the synthesized netlist
===========================================================

Run ``rtl-names`` repeats the rtl check of run ``signoff-whole``'s probe on
the synthesized netlist of run ``closure-1`` (commits ``764a3a4`` and
``8cfcd9f``, 125,595 cells), which keeps unpacked arrays as registers
(``SYNTH_SLANG_ARGS = --no-implicit-memories``).
The configuration, kept under ``build/`` and not committed, has every
setting of the block's own configuration but names ``1_2_yosys.v`` and
``1_synth.odb`` of that synthesis as ``files.synth`` and ``files.odb``.
It ran as ``signoff run ... --only rtl -j 2`` in 111 minutes:

::

   OPEN  rtl          3 of 6 items passed, 6654 s
     fail outputs: 12 of 358 outputs differ from the RTL: s_axil_wready,
       s_axil_rdata[20], s_axil_rdata[21], s_axil_rdata[22], ...
     fail registers: 12948 of 19911 registers' next states differ from the RTL
     fail macros: 22 of 675 macro inputs differ from the RTL
     note: 3707 registers of the RTL have no partner: u_l1i.g_reader[0].target_q[0][0], ...
     note: 2638 registers of the final netlist have no partner:
       u_fwd_l1.u_horizontal.g_mid_line.mid[0], ...

Clocks and resets of all 19,911 paired registers are proved equal.

.. list-table::
   :header-rows: 1

   * - figure
     - probe of run ``signoff-whole`` (arrays as memories)
     - run ``rtl-names`` (arrays as registers)
   * - registers whose next state fails
     - 10,101 of 21,659
     - 12,948 of 19,911
   * - of them unmatched, different, undecided
     - 9,963, 138, 6
     - 7,385, 5,563, 4
   * - outputs different
     - 12 of 358
     - 12 of 358
   * - macro inputs different or unmatched
     - 12 of 675
     - 22 of 675
   * - RTL registers without a partner
     - 2,090
     - 3,707
   * - netlist registers without a partner
     - 818
     - 2,638
   * - time at 2 threads
     - 124 minutes
     - 111 minutes

Cause
-----

The check names an element of an unpacked array by its index and then its
bit (``u_inv_l1.u_ll1_queue.entry[3][5]``, the lines ``only in the RTL`` of
its ``points.txt``).
With ``--no-implicit-memories`` the front end flattens every unpacked array
into one vector, element 3 of a four-entry queue in its lowest bits, so the
netlist calls that flop ``entry[5]``.
The sorting of the 3,707 RTL registers without a partner:

.. list-table::
   :header-rows: 1

   * - cause
     - registers
     - largest groups
   * - array element whose flop carries a flat index, with a netlist register of that array left over
     - 2,658
     - ``u_ll1_queue.entry`` 256, ``u_detail3_queue.entry`` 128,
       ``queue_tok`` 80, the stream buffers 148
   * - merged with an equal register (a flop of that name exists once
       registers are kept, below)
     - 651
     - the forward weight units' ``active_table`` 384, ``b_1`` 32, the
       copies of ``width_last_q`` and ``height_last_q`` 48
   * - constant, or folded into another bit of the same register
     - 398
     - carry and sum bits of the lifting steps, the weight store's
       ``from1_q`` 18, read-data bits 20 to 31
   * - total
     - 3,707
     -

2,585 of the 2,638 netlist registers without a partner are the other side
of the first row.
Most of the 12,948 failing next states are the stores' ``word_q`` and
``sample_q`` (9,728 in the writers and readers), whose inputs
include array elements without a partner.
The macro inputs found different are enables, write enables and addresses
of ``u_l1d``, ``u_l1f`` and ``u_l23``, and the outputs are ``s_axil_wready``
and read-data bits 20 to 31, as in the probe before.
The unpacked arrays that memory inference widened before (``thr_q``,
``gain_q``) now pair, through their other RTL names (``shadow_thr``).

A comparison of names alone, over every register bit of the RTL as the same
front end elaborates it (24,641 bits) and the 23,168 flops of the netlist,
gives 21,484 equal names and 1,680 flops named after a wire that the
register drives.
210 bits are read by nothing and are removed, 722 bits are merged with an
equal register and 545 are constant or folded, and 4 flops of the netlist
have no RTL name (``u_regs.state_q``, recoded as a state machine).

Registers kept through synthesis
--------------------------------

Merged registers can be kept.
A script for the flow's canonicalization hook numbers every register,
flattens a copy of the design to find the registers that something reads,
and marks those ``keep`` in the hierarchical design, so that synthesis
neither merges nor drops them and still removes the ones that nothing
reads.
Synthesized with ``make synth`` and ``SYNTH_CANONICALIZE_TCL`` given on the
command line:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``closure-1``
     - registers kept
   * - cells
     - 125,595
     - 127,281
   * - flops
     - 23,168
     - 23,890
   * - area with macros (um\ :sup:`2`)
     - 22,435
     - 22,739
   * - RTL register bits without a flop of their name
     - 1,267
     - 545

All 722 merged bits come back.
The 545 constant bits stay removed: Yosys replaces a register whose input
is constant and equal to its reset value by that constant whether or not
it is marked ``keep``.
Three other forms were tried and dropped.
Flattening the design in the hook named 1,080 flops after nets of the top
level, keeping registers in the hierarchy alone kept 103 bits that nothing
reads, and keeping the registers' wires as well cost 16,000 cells, because
the inverters on the flops' ``QN`` outputs could no longer be folded into
the logic.
A second hook that gave each array element a wire of its own, to name its
flops ``entry[3][5]``, lost 2,593 flops in synthesis (21,297 of 23,890) and
is not used.

What was not run
----------------

The rtl check has not been run on the netlist with registers kept, so the
effect of the 722 kept bits on the failing next states is not measured.
Array elements keep their flat names, which remain the largest cause, and
no synthesis setting that names them as the check does was found.
Gate simulation and equivalence were not run on the netlist with registers
kept.
