Cusk-EAW verification
=====================

The top-level testbench ``eaw_tb`` exercises ``eaw`` through its ports,
and every rule it checks comes from the specification and the interface
specification.
The project's model of the store macro adds a check of every store access
against the channel rules of the microarchitecture.
Expected pixel data comes from the reference model through the case files
described in the test cases document.
The same testbench runs on the RTL and, at sign-off, on the synthesized and
final netlists.
A separate four-state simulation checks that no control output is unknown
after reset.

Testbench
---------

Each run is selected with ``+test=NAME`` and starts by holding both resets
for 16 ``core_clk`` cycles.
``core_clk`` takes its period from ``+period_ns`` (0.943 ns by default).
``axil_clk`` toggles on every rising edge of ``core_clk`` in the same
process, so its rising edges coincide with every other ``core_clk`` rising
edge.
``fab_clk`` has a period of 1.000 ns and starts 0.37 ns after
``core_clk``.

The testbench changes its inputs on falling edges of ``core_clk`` and
samples the outputs 50 ps later, so no input moves at a rising edge and a
combinational path from a valid to a ready is sampled after it settles.
AXI4-Lite signals change only on the falling edge before a rising edge of
``axil_clk``.

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - pixel source
     - offers the case's input samples in order, holds a sample until it is
       taken, and can leave random gaps in ``s_axis_tvalid``
   * - pixel sink
     - drives ``m_axis_tready`` (always high, or low at random), compares
       every output sample with the expected file, and records the cycle of
       the first input and output sample of every line
   * - register master
     - one process for the write channels and one for the read channel, so a
       write and a read can be presented in the same cycle; a mirror of the
       register map gives the expected response and read value of every
       access
   * - reset monitor
     - checks the port levels of the interface specification's reset table
       in every cycle of a reset
   * - watchdog
     - ends a run that exceeds its cycle budget with ``BENCH FAIL``
   * - store access check
     - in the macro model ``fakeram_256x64``, judges every access of each
       of the nine macros against its store's channels

A case is loaded from ``tests/cases/NAME`` (``+cases=DIR`` moves the root).
``config.hex`` is written before the first stripe and ``APPLY`` is set by the
testbench itself, so a ``CTRL`` line in a list is skipped.
A list ``configK.hex`` is written, with ``APPLY``, after the first sample of
stripe ``K - 2`` has been taken, and stripe ``K - 1`` is offered once those
writes are done.
Every other stripe follows the one before without a gap in
``s_axis_tvalid``.
The testbench reads ``PARAMS`` after reset and takes ``WEIGHT_DEPTH`` from it
to decide which table addresses are mapped.
The case files are generated for a depth of 16, the depth the block is built with.

A run passes when every check has passed, and its last line is then
``BENCH PASS``.
Otherwise it prints ``BENCH FAIL`` with the run name and the first error.
The first 20 errors are printed with their time and cycle.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every output sample equals the expected file, in order, with none
       missing or extra
     - specification, Transform and Band unit
   * - ``m_axis_tuser`` on the first sample of each stripe and
       ``m_axis_tlast`` on the last sample of each line, and nowhere else
     - interface specification, Pixel streams
   * - ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold, and
       ``m_axis_tvalid`` stays high, while ``m_axis_tready`` is low
     - interface specification, Pixel streams
   * - a stripe's first sample is taken only after the previous stripe's last
       output sample has left
     - interface specification, Pixel streams
   * - ``s_axis_tready`` and ``m_axis_tvalid`` low in every cycle of a core
       reset, the AXI4-Lite readies low during either reset, and
       ``s_axil_bvalid`` and ``s_axil_rvalid`` low during the AXI4-Lite reset
     - interface specification, Resets
   * - no write response before its address and data are taken, no read
       data before its address, and no response with none outstanding
     - AXI4-Lite
   * - every write answers ``OKAY`` or ``SLVERR`` as the register map and
       its rules give, and every read returns the mirror's value
     - interface specification, Register access
   * - ``STRIPE_DONE`` set and no framing error bit after a correct stream,
       ``STATUS.BUSY`` cleared once the last stripe has left
     - interface specification, Register map
   * - every access of a store macro falls in a channel's region, a write
       goes to the word after the channel's previous write or to the
       region's base (a stripe start), and a word is read only after a
       write and at most once for each reader of its channel before the
       next write
     - microarchitecture, Store channels, Regions, and Writers and readers

The store access check takes each store's regions and the readers of each
channel from the microarchitecture.
It is a part of the macro model because the model is the only part of the
testbench inside ``dut`` that the mutation check keeps (see Mutants).
The model takes its store from its instance name (``u_l1f_ram0`` and so
on), and judges only under ``eaw_tb``, so the unit, scan and four-state
benches, which drive the macro in other ways, are not judged.
Under ``eaw_tb`` a macro that belongs to no store is an error.
Judging starts after eight cycles without an access, which the reset
gives, because a gate-level run starts from random flops and may access a
macro before its reset has acted.
The first error of a run is reported as ``store NAME:`` with the rule
broken, and fails the run.
At gate level the check has passed all 24 runs of ``signoff run --only
gatesim`` on the synthesized netlist and the clock-tree netlist of run
closure-1, and on the synthesized netlist of run rtl-kept.

In runs without stalls each stripe must take its ``H * W`` samples in
``H * W`` consecutive cycles, and every line must leave ``7 * W + C`` cycles
after it entered, with the same ``C`` for every line and stripe of the run
and ``0 <= C <= 200`` (specification, Row schedule).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it drives
     - what it checks
     - covers
   * - ``workload``
     - ``workload``
     - one 512 by 64 stripe without stalls, then the first sample of a
       next stripe
     - every output sample, latency of every line, the input cycles per
       line, the drain, ``STATUS.BUSY`` mid-stripe; prints the figures below
     - throughput and latency, DR-6, DR-10, DR-13; the activity for power
   * - ``exact``
     - ``exact``
     - full-range random data at unity gain and zero coring
     - every output sample equals its input sample bit for bit, and the
       gains and thresholds read back at unity
     - Range without wrap, DR-3, DR-4
   * - ``edges``
     - ``edges``
     - hard edges, zero tables, full-scale operands and dark noise, a table
       change before stripe 1
     - every output sample against the model, including the wrapped
       details the model flags
     - DR-2, DR-3, DR-14, DR-15
   * - ``narrow``
     - ``narrow``
     - five stripes back to back, 64 wide and 8, 16 and 8 high, then 96 by
       64 and 160 by 32, set by the later lists
     - every stripe drains before the next is taken, and every line of the
       five stripes has the same ``C``
     - DR-11
   * - ``overlap``
     - ``overlap``
     - three stripes of 16 rows cut from one image of 1,352 columns, 512
       wide at columns 0 and 456 and 448 wide at 904, so the last two share
       64 columns as at the end of the frame plan
     - each stripe against its expected samples
     - Stripe boundaries, Support and frame time, DR-10, DR-13
   * - ``gains``
     - ``gains``
     - stripe 0 held at half its input while the second list (every gain and
       threshold, ``TABLE2``) and ``APPLY`` are written, a shadow write while
       ``APPLY`` is 1, then both stripes
     - ``CTRL.APPLY`` reads 1 during stripe 0 and after its last input,
       the refused writes answer ``SLVERR`` and change nothing,
       ``APPLY_DONE`` only after the copy, each stripe matches its own set
     - Configuration, DR-7, DR-16
   * - ``core_reset``
     - ``edges``
     - a core reset alone while input and output are both busy and a copy is
       pending, a shadow write presented during it, a read and a new first
       sample offered in the first cycle after it, then ``APPLY``
     - the reset table (readies low, ``APPLY`` and ``STATUS`` cleared,
       shadow set, ``IRQ_STATUS`` and ``IRQ_ENABLE`` kept), the held write
       taken only after the reset, no sample taken before ``APPLY``, and the
       restarted stripe
     - Resets, DR-8, DR-17
   * - ``axil_reset``
     - ``edges``
     - an AXI4-Lite reset alone in mid-stripe, a read in the first cycle
       after it
     - readies and valids low during it, every register back at its reset
       value, ``STATUS`` still busy, the stripe completes unchanged with the
       same latency, ``irq`` low with the enables cleared
     - Resets, DR-8
   * - ``backpressure``
     - ``edges``, ``narrow``
     - gaps in 25% of input cycles and ``m_axis_tready`` low in 35% of
       output cycles, a 1,500-cycle output stall during stripe 0
     - no sample lost, repeated or changed; input acceptance stops during
       the long stall
     - Pixel streams
   * - ``framing``
     - ``tiny``
     - five stripes: a correct one, an early ``TLAST``, a missing
       ``TLAST``, a ``TUSER`` in mid-stripe, and a missing ``TUSER``
     - ``IRQ_STATUS`` holds ``STRIPE_DONE`` and exactly the bit of the
       fault, ``irq`` follows the enables, write-one-to-clear, and every
       stripe still gives ``H * W`` correct output samples
     - Stream protocol
   * - ``passthru``
     - none
     - random data both ways on every ``fab_clk`` cycle, with the period
       drifting between 955 and 1,045 ps in the last two thirds; a core
       reset and an AXI4-Lite reset in between
     - ``pt_n_data``, ``pt_n_ctrl`` and ``pt_s_credit`` equal the inputs of
       two ``fab_clk`` cycles before, from the third cycle after the inputs
       are first driven
     - Pass-through, DR-9
   * - ``regs``
     - none
     - every register of the map
     - reset values, every field at all ones and at a distinct value,
       unused bits read 0, byte strobes, the two low address bits ignored,
       ``SLVERR`` and a 0 read on unmapped addresses (table entries at and
       above ``WEIGHT_DEPTH`` among them), widths and heights out of range,
       a write and a read of one register in the same cycle, ``APPLY``
       with the core idle, ``IRQ_ENABLE`` and write-one-to-clear, writes to
       the read-only registers
     - Register access, Register map

Figures
-------

The ``workload`` run prints the following lines.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``latency_cycles``
     - cycles from the first input sample of a stripe to its first output
       sample
   * - ``line_cycles``
     - input cycles per line, from the stripe's first to last sample
   * - ``drain_cycles``
     - cycles between the stripe's last input sample and the next stripe's
       first, not counting either
   * - ``frame_us``
     - the frame of the specification's section Support and frame time,
       projected from the two figures above
   * - ``cycles``
     - ``core_clk`` cycles of the run (every run prints it)

With ``i`` the idle cycles per line (``line_cycles - 512``) and ``D`` the
drain, a 512-wide stripe of 6,144 rows takes ``6144 * (512 + i) + D`` cycles
and the 448-wide stripe ``6144 * (448 + i) + D - 7 * 64``, since the drain
is ``7 * W + C``.
``frame_us`` is the sum over 17 stripes of the first kind and one of the
second, divided by 1,060 cycles per microsecond.

Four-state check
----------------

``tests/xprop/run.sh NETLIST`` simulates a netlist of ``eaw`` in Icarus
Verilog with the kit's cell models, copied at run time under
``build/xprop`` with their names changed for the L and SL flavors, and the
project's macro model.
Both resets are held for 24 ``core_clk`` cycles with every data input
unknown (``s_axis_tdata``, ``TUSER``, ``TLAST``, AXI4-Lite addresses, data
and strobes, ``scan_in`` and the pass-through inputs).
The valids are then low, the readies high, ``scan_en`` and ``test_mode``
low, and the data inputs stay unknown.
After both resets are released together, every ``core_clk`` cycle for 400
cycles must show known levels on ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast``, the AXI4-Lite readies, valids and
responses, ``irq`` and ``scan_out``.
The pass-through inputs are driven with known values 20 ``fab_clk`` cycles
after the release, and its outputs must be known from the second
``fab_clk`` edge after that.
The script prints ``XPROP PASS`` or ``XPROP FAIL`` and exits 1 on a failure,
a missing file or a netlist that does not compile.

Scan shift check
----------------

``tests/scan/run.sh NETLIST`` shifts a pattern through every scan chain of a
placed or routed netlist, written from its database by
``scripts/write_netlist.tcl`` without tap, fill and decap cells.
The script first traces each chain back from ``scan_out[i]`` through the
``test_mode`` gate, buffers, inverters and the scan flops' ``SI`` pins to
``scan_in[i]``, which gives the chain's length and polarity.
A chain that starts anywhere else, a net with no driver or two, a loop, or a
scan flop on no chain fails the check.

The netlist is then simulated in Icarus Verilog with the kit's cell models,
copied at run time under ``build/scan``, in which flops and latches are
given 0.1 ns from clock to output.
Without that delay a flop behind a deep clock tree takes its neighbor's new
value in the same time step, and a chain comes out short.
With ``test_mode`` and ``scan_en`` high and both resets inactive, the three
clocks run at 100 MHz, a quarter period apart (``core_clk``, then
``axil_clk``, then ``fab_clk``), so a chain that runs from one domain into a
later one loses a cycle and fails.
A chain that crosses in the other direction is not detected.
256 pseudo-random bits and then zeros are shifted into all 16 inputs, and
every output must match, bit for bit and never unknown, from the end of its
chain's fill on.
A pattern as long as the chains ran for over 30 minutes, so the shorter
pattern is used.
The script prints one line a chain and ``SCAN PASS`` or ``SCAN FAIL``, and
exits 1 on a failure, a missing file, a compile error, an unparsed line or a
time-out.

On the placed database of run ``place-idle`` every chain passed in 5
minutes 46 seconds: 11 core_clk chains of 1,610 flops and three of 1,611
(those three inverted), one ``axil_clk`` chain of 736 and one ``fab_clk``
chain of 592, 23,871 flops in all.
Two broken copies of that netlist failed as they should.
With one ``SI`` pin tied low, chain 9 began at a constant and 22 flops were
on no chain.
With one ``SE`` pin tied low, which the trace cannot see, chain 14 gave 182
of 258 bits wrong in simulation.

Reset bench
-----------

``tests/resets`` sweeps a reset of one domain alone across a handshake of
the other at the ports of ``eaw``, with an AXI4-Lite master that sees the
slave's outputs 1,000 ps late, the port budget of ``s_axil``.
Sweep 1 asserts ``axil_rst_n`` at 254 points around the copy of a set
applied during a stripe, and the next stripe must come out as the reference
model gives it under the old set or under the applied one.
Sweep 2 asserts ``core_rst_n`` 100 to 1,500 ps before the end of an
AXI4-Lite accept cycle, 42 points of a write and a read, and every
transaction must be taken and answered exactly once.
``make ci`` runs it (about 20 seconds of simulation).
On the RTL of release 1.3 it fails 13 points of sweep 1 and 38 of sweep 2
(run reset-mends),
and on the current RTL none.
Its two configurations have the same shape, so a copy that took the width or
height of one set and the rest of the other would pass sweep 1.

Weight bench
------------

``tests/weights`` drives ``eaw`` at its ports with a luma step and a gain
of 1/8 on the ``HL`` and ``HH`` bands of one level, three runs of one
64 x 8 stripe.
Each run must give the reference model's output, whose horizontal inverse
update weighs the forward's details as the requirements ask, and the values
that rule gives beside the step (1000, 1125 and 2000 in columns 20 to 22 of
run 1, 1000 in column 40 of runs 2 and 3).
``make ci`` runs it.
It passes on the current RTL and fails on release 1.4's RTL (commit
``1fac935``), which weighed the rebuilt details (design review, DR-15):
there 40, 88 and 184 of the 512 samples of runs 1 to 3 differ, each by up
to 31 codes, and column 20 of run 1 reads 969.

Width bench
-----------

``tests/widths`` drives ``eaw`` at its ports with 36 stripes of widths 64
to 512 and heights 8 to 32 in three sequences, wide and narrow in turn and
every width once in a shuffled order, 30 of them with random tables and
gains below unity, and two sequences with random output stalls and input
gaps.
Every output sample must equal the reference model's, with the stream's
framing, and in the sequence at full rate every line must leave
``7 * W + C`` cycles after its input with ``C`` at most 200.
``make ci`` runs it (about 35 seconds with the build).
It passes on the current RTL, and it fails on release 1.4's RTL (30 stripes
differ), on the patch of run index-queues (a level-3 index taken before the
forward wrote it, in the first narrow stripe after a wide one) and on the
first version of the mend at commit ``272b2d1`` (3 stripes, the first index
of a level-2 row read from a pad; run index-queue-mend).
The README of ``tests/widths`` gives the sequences and the checks.

Coverage
--------

``signoff run --only coverage`` measures the line and branch coverage of
the twelve runs on the RTL, and CI runs it with the function checks.
On the release 1.2 RTL (commit ``a9bf167``) the runs cover 1,270 of 1,274
lines (99.7%) and 501 of 508 branches (98.6%), against a bar of 90% for
both; release 1.1's RTL gave 1,260 of 1,264 and 505 of 512.
The tool leaves out 28 points in constant functions or in code that
constants switch off; the project excludes nothing of its own.

Differential comparison
-----------------------

A change of the RTL that must keep the function is compared at the ports
with the RTL of commit ``a5e6ca0`` (release 1.4's with the mend of DR-15)
by ``tests/diff``, a
Verilator build of both designs under one top whose C++ bench feeds them the
same random stimulus and compares every output port at every clock edge.
The stimulus covers every legal stripe width, stripes of 6,144 and 8,192
rows, random tables, shifts, gains and thresholds, stalls on both streams,
register writes and ``APPLY`` in mid-frame, and each reset in mid-stream;
the README of ``tests/diff`` lists it with its limits.
It runs by hand, outside CI, in about five minutes at four threads
(``make -C tests/diff all``).
``make -C tests/diff planted`` narrows the inverse job's row count by one
bit in a copy of the RTL and passes only if the comparison finds the
difference, which it does in the 8,192-row stripe
(``MISMATCH cycle 3747 (3533.9 ns) m_axis_tdata``).
Release 1.2's RTL was itself compared with release 1.1's in run area-rtl,
and it was the reference from run lift-step-1150 until run reset-mends,
which changed the register file's function and moved the reference to
commit ``1fac935``.
The mend of DR-15 changed the output at gains other than unity and moved
it to commit ``a5e6ca0``, whose set of 39 runs against a copy of itself
passed with the RTL's assertions active (346 stripes, 45.2 million cycles;
run index-queue-mend).

Open items
----------

``tb/pending``, the project's one list of open items (a narrowing of the
locked list), lists each run that fails on the RTL as it stands, one row a
run, with the key ``eaw:bench:test=NAME`` and the reason; on this version no
run fails.

The following rules are not checked by any run:

- an interrupt event in the same cycle as its clear, which cannot be aligned
  from the ports;
- the ``SLVERR`` response to a write to ``ID``, ``STATUS`` or ``PARAMS``,
  which the interface specification gives (the values are checked
  unchanged);
- how many samples the output buffer holds before the input stops, which no
  document gives;
- the store's slot, overrun, underflow and 13-tick assertions, which are the
  RTL's own; they are active in every run, and a run that trips one fails.

The reset monitor of ``eaw_tb`` lets an AXI4-Lite ready that is high when
``core_rst_n`` falls stay high to the end of that ``axil_clk`` cycle, and
fails a ready that changes in that cycle or is high later in the core
reset.
During an AXI4-Lite reset every ready must be low.
No run of the testbench asserts a core reset in an accept cycle, so the
reset bench and the unit bench of the register file judge that case.


Mutants
-------

``signoff run --only mutants`` draws its mutants from the RTL as Yosys reads
it, without assertions, and runs the twelve runs on each.
The mutated design is flattened into one module in which only the macros
(with the project's macro model) and the clock-gate cells remain instances,
and every run starts with all flops at 1.
A mutant is therefore caught only at the ports or by the store access
check.
The RTL's own assertions are not there, and a hierarchical name from the
testbench into ``dut`` would not survive the flattening.

On the version that added the store access check, the mutation check
caught 29 of the 30 mutants of the whole draw and 18 of the 20 in control
logic, against bars of 26 and 14.
Before it, the same draw left five survivors (27 of 30 and 18 of 20).
An earlier survivor, the write ready of the register file inverted, was
answered by writes whose data channel leads or trails the address channel
and whose data changes after its handshake.

Two of the five changed no port but broke the channel rules of their store,
and the store access check catches both.
Mutant 2 (in ``u_l23``, a read of reader 7, ``P3``, on macro 1 also enables
macro 0 with its address) reads the even word before it a second time.
Mutant 22 (the write enable of ``u_l1f_ram0`` stuck at 1) turns every read
of that macro into a write of stale data, out of the channel's address
order.
Applied by hand to a copy of the RTL, mutant 2 failed six of the twelve
runs with ``store l23: read 2 of word 176 since its write, for 1 readers``,
and mutant 22 failed ten with ``store l1f: write to word 1 after word 1``.
The runs that pass have no stripe or, for mutant 2, only stripes of 16
rows or fewer.
In the mutation check ``axil_reset`` caught mutant 2 and ``framing``
caught mutant 22.

On the release 1.2 RTL (commit ``bbf3995``) the same check caught 28 of 30
mutants of the whole draw and 19 of 20 in control logic.
Survivor 104 is the one below.
On commit ``1fac935`` it again caught 28 of 30 and 19 of 20, with 99.7% of
lines and 99.0% of branches covered (``make ci`` at ``1f548ae``), and the
register file's new expressions moved survivor 104's number to 105.
Survivor 29 inverts bit 5 of ``u_l23`` reader 2's next fetch pointer, as
survivor 28 did in release 1.1; the reader now has phase 15, so it decides
each fetch in a tick with an even slot count, where the pointer is right,
and the argument below holds unchanged.
Survivor 14 holds bit 0 of entry 6 of the level-3 weight table
(``active_table3[48]``) at 0.
That changes the output: applied by hand to a copy of the RTL, it failed
the differential comparison with release 1.1 in two of three random runs
(``MISMATCH cycle 12067 (11379.7 ns) m_axis_tdata``), but no run of the
locked testbench loads an odd value there and reaches it.
Since the testbench is locked, it stands in the open items as
``mutant_active_table_bit``.
On commit ``a5e6ca0``, which added the detail-index queues, the check
caught 29 of 30 and 19 of 20, with 99.7% of lines and 99.1% of branches
covered (``make function`` at ``a5e6ca0``).
The same table bit survives as mutant 15, and survivor 105 is the one
below; the queues' new expressions changed the draw, which no longer holds
a mutation of ``u_l23`` reader 2's fetch pointer (survivor 29 before).

In release 1.1 the three survivors below change neither a port nor a macro
pin, from any state that the reset leaves, so no test at the ports or at
the macros can catch them.
Each was applied by hand to a copy of the RTL beside an unmutated copy of
the same logic and run in the twelve runs, which all passed.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - conclusion
   * - 28
     - in ``u_l23``, bit 5 of the next fetch pointer of reader 2 (``LH2``
       forward) inverted
     - The pointer and the slot counter share the tick clock and the clear
       level, so the pointer is 32 words off exactly when the slot counter
       is odd.
       In such a tick the reader has no slot and its pointer holds, so the
       next inversion restores it.
       The reader's slots (phase 21, period 16) fall where the counter is
       even, and the pointer is used only in a slot (address, macro and the
       written test).
       Beside an unmutated pointer, the two differed in up to 18,275 ticks
       of a run, each with an odd counter, and none of the up to 451
       fetches of a run used a wrong value.
       In RTL simulation the store's overwrite assertion, which reads the
       pointer in the writer's slot at an odd count, fires in ``overlap``,
       but the mutation check runs without assertions.
       Equivalent, but not proved.
   * - 90
     - in ``u_l23``, bit 0 of the next buffer tail of reader 0 (``HL2``)
       inverted
     - As for 28, the tail is wrong exactly when the slot counter is odd,
       the reader's slots (phase 19, period 16) fall where it is even, and
       the tail is used only in a slot (buffer state and capture target).
       Beside an unmutated tail, none of the up to 512 fetches of a run
       used a wrong value.
       Equivalent, but not proved.
   * - 104
     - ``live[k]`` stuck at 1 in ``busy``, the activity term of the
       level-1 vertical step's clock gate
     - The gate then opens in every tick rather than only while a column
       enters or a sample is in the pipeline.
       In the added ticks every valid bit is 0 and stays 0, and every data
       and control register that moves is loaded again in the tick in which
       the next sample reaches it, before that sample uses it.
       Beside an unmutated step with its own weight lookups, every valid,
       pop and write enable leaving the step matched in every cycle, and
       every value under a valid matched (17,082 valid cycles of 37,326 in
       ``workload``).
       The added ticks cost power alone, which no check measures.
       Equivalent, but not proved.

ECO twin check
--------------

The ECO on the routed database swaps a cell to another threshold flavor
only when the twin's shapes on the routing and cut layers equal the cell's,
so that every wire stays valid.
``tests/eco/rvt_twin.sh`` runs that comparison from ``flow/eco/hold.tcl``
on the kit's RVT abstracts, where ``BUFx3`` must get its RVT twin, and on a
copy with one pin rectangle of the RVT ``BUFx3`` widened by 7 nm, where it
must get none.
It prints ``RVT TWIN PASS`` or ``RVT TWIN FAIL`` and exits 1 on a failure
or a missing platform copy.
