Cusk-EAW interface
==================

This document gives what is seen at the ports and registers of ``eaw``.
Behavior inside the transform is in the specification.

Ports
-----

Every port is registered at the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``core_clk`` divided by two, rising edges aligned
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz, asynchronous to the others
   * - ``s_axis_tdata``
     - in
     - 16
     - core
     - input luma
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     -
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - first sample of a stripe
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last sample of a line
   * - ``m_axis_tdata``
     - out
     - 16
     - core
     - output luma
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     -
   * - ``m_axis_tready``
     - in
     - 1
     - core
     -
   * - ``m_axis_tuser``
     - out
     - 1
     - core
     - first sample of a stripe
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last sample of a line
   * - ``s_axil_awaddr``
     - in
     - 12
     - axil
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axil
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - axil
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axil
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - axil
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axil
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - axil
     - byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axil
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - axil
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - axil
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axil
     -
   * - ``irq``
     - out
     - 1
     - axil
     - level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - all
     - test mode; holds scan outputs low when 0
   * - ``scan_in``
     - in
     - 16
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - all
     - scan chain outputs
   * - ``pt_s_data``
     - in
     - 256
     - fab
     - fabric write data from the front end (south)
   * - ``pt_s_ctrl``
     - in
     - 32
     - fab
     - fabric write address and control (south)
   * - ``pt_s_credit``
     - out
     - 8
     - fab
     - credit return to the front end (south)
   * - ``pt_n_data``
     - out
     - 256
     - fab
     - fabric write data to the memory fabric (north)
   * - ``pt_n_ctrl``
     - out
     - 32
     - fab
     - fabric write address and control (north)
   * - ``pt_n_credit``
     - in
     - 8
     - fab
     - credit return from the memory fabric (north)


Pixel streams
-------------

Both streams follow AXI4-Stream.
A sample is taken in a cycle in which its valid and ready are both high,
and ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

A stripe is ``H`` lines of ``W`` samples (``STRIPE_HEIGHT``,
``STRIPE_WIDTH`` of the active set).
It is in progress from the cycle in which its first sample is taken at
``s_axis`` until its last output sample has been taken at ``m_axis``.
The input takes exactly ``H * W`` samples for a stripe, and the next
stripe's first sample is taken only after the stripe's last output sample
has left.
The stripe registers, not ``TUSER`` and ``TLAST``, delimit lines and
stripes.

``s_axis_tready`` is low:

- while ``core_rst_n`` is asserted, and after it until an active set has
  been copied (``STATUS.ACTIVE``);
- after a stripe's last input sample has been taken, until the stripe's last
  output sample has left;
- while a copy is pending and no sample of the next stripe has been taken;
- while the input buffer is full, which happens a few cycles after the
  output stops taking samples;
- for one cycle after each cycle in which it was high and no sample was
  taken, while the stripe's last sample is awaited.

The input buffer takes at most four samples ahead of the transform, and the
output buffer holds at most four samples including the one on the port.
Back-pressure on ``m_axis`` therefore stops the transform within a few
cycles, and no sample is dropped or repeated.

Each input sample is checked against the counts.
``TUSER`` must be high on the first sample of a stripe and low on every
other sample, and ``TLAST`` must be high exactly on the last sample of each
line.
A sample that breaks a rule sets its bit in ``IRQ_STATUS`` (``TUSER_ERR``,
``TLAST_EARLY`` for a ``TLAST`` before the end of a line, ``TLAST_LATE`` for
a missing one) and is taken as counted, so the stripe still produces exactly
``H * W`` output samples.
The output carries ``TUSER`` on the first sample of each stripe and
``TLAST`` on the last sample of each line, generated from the counts.
Each stripe is one frame of the stream, so ``TUSER`` marks the first sample
of every stripe on both ports.

Without stalls, the output sample of row ``n``, column ``c`` leaves
``7 * W + C`` cycles after the input sample of the same row and column (the
specification gives ``C``), and a stripe's ``H * W`` samples enter in
``H * W`` consecutive cycles.

Pass-through
------------

``pt_n_data`` and ``pt_n_ctrl`` equal ``pt_s_data`` and ``pt_s_ctrl`` two
``fab_clk`` cycles earlier, and ``pt_s_credit`` equals ``pt_n_credit`` two
``fab_clk`` cycles earlier.
The path has no reset and no other state, so its outputs are known two
``fab_clk`` cycles after its inputs are known.

Register access
---------------

Registers are 32 bits wide at word addresses, and the two low address bits
are ignored.
The slave serves one transaction at a time.
It takes a write only when the address and the data are valid together, and
takes both in the same cycle.
When a write and a read are presented in the same cycle, the write is served
first, so the read returns the written value.
A read presented while a write is in progress waits until the write
response has been taken, and the other way round.
When the slave is free and both a write, with its address and data, and a
read are waiting, the write is taken first.
A read returns each register as it stands after the ``axil_clk`` edge that
takes its address, and ``STATUS`` shows the core as it stood one
``core_clk`` cycle before that edge, or 0 when the core is in reset at the
next ``axil_clk`` edge.

``s_axil_wstrb`` enables each byte of a write, and a byte with its strobe
low keeps its value.
Range checks apply to the value after the strobes are merged.
Bits outside a register's fields are ignored on write and read as 0.

A write answers ``SLVERR`` and changes nothing in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - registers
   * - the address is not in the map
     - any
   * - the register is read-only
     - ``ID``, ``STATUS``, ``PARAMS``
   * - ``CTRL.APPLY`` reads 1
     - every shadow register
   * - the merged width is not a multiple of 32 from 64 to 512
     - ``STRIPE_WIDTH``
   * - the merged height is not a multiple of 8 from 8 to 8192
     - ``STRIPE_HEIGHT``
   * - a write of 1 to ``APPLY`` while the core is in reset at the
       ``axil_clk`` edge after the one that takes its address and data
     - ``CTRL``

A read of an address that is not in the map answers ``SLVERR`` and returns 0.
Every other access answers ``OKAY``.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4541_5701
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``APPLY``: writing 1 requests a copy of the shadow set, writing 0
       has no effect, and it reads 1 until the copy is done
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ACTIVE``: an active set has been copied since the last core
       reset; bit 1 ``BUSY``: a stripe is in progress
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``STRIPE_DONE``, bit 1 ``APPLY_DONE``, bit 2 ``TUSER_ERR``,
       bit 3 ``TLAST_EARLY``, bit 4 ``TLAST_LATE``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0, one for each bit of ``IRQ_STATUS``
   * - 0x014
     - ``STRIPE_WIDTH``
     - RW shadow
     - 512
     - bits 9:0, a multiple of 32 from 64 to 512
   * - 0x018
     - ``STRIPE_HEIGHT``
     - RW shadow
     - 64
     - bits 13:0, a multiple of 8 from 8 to 8192
   * - 0x01C
     - ``WEIGHT_SHIFT``
     - RW shadow
     - 0x0008_0808
     - bits 3:0 ``S_1``, bits 11:8 ``S_2``, bits 19:16 ``S_3``
   * - 0x020
     - ``PARAMS``
     - RO
     - ``WEIGHT_DEPTH``
     - bits 7:0 ``WEIGHT_DEPTH``, the number of entries of each weight table
   * - 0x040 + 4b
     - ``GAIN[b]``
     - RW shadow
     - 128
     - bits 9:0, gain with 7 fraction bits, for band ``b`` (0 to 8)
   * - 0x080 + 4b
     - ``THR[b]``
     - RW shadow
     - 0
     - bits 15:0, coring threshold for band ``b`` (0 to 8)
   * - 0x100 + 4e
     - ``TABLE1[e]``
     - RW shadow
     - 0
     - bits 7:0, weight table entry ``e`` of level 1 (``e`` below
       ``WEIGHT_DEPTH``)
   * - 0x200 + 4e
     - ``TABLE2[e]``
     - RW shadow
     - 0
     - level 2
   * - 0x300 + 4e
     - ``TABLE3[e]``
     - RW shadow
     - 0
     - level 3

Bands are numbered ``HL1``, ``LH1``, ``HH1``, ``HL2``, ``LH2``, ``HH2``,
``HL3``, ``LH3``, ``HH3`` (0 to 8).
A table address at or above ``WEIGHT_DEPTH`` is not in the map.
Reads of shadow registers return the shadow value, which may differ from the
active set until the next copy.
``BUSY`` rises within four ``core_clk`` cycles after a stripe's first
sample is taken and falls within four ``core_clk`` cycles after its last
output sample has been taken.

Configuration copy
------------------

Software writes the shadow registers and then writes 1 to ``APPLY``.
The copy of the whole shadow set into the active set takes one
``core_clk`` cycle and is made at the first moment when no stripe is in
progress and no sample of the next stripe has been taken.
With the core idle, the copy is made at most eight ``core_clk`` cycles after
the ``APPLY`` write's address and data are taken, and at most four when the
input was already closed.
A copy requested during a stripe is therefore made after that stripe's last
output sample has left and before the next stripe's first sample is taken.
``APPLY_DONE`` is set when the copy is made, and ``APPLY`` reads 0 at most
two ``axil_clk`` cycles later.
Shadow writes are accepted again once ``APPLY`` reads 0.
A source that needs the new set for its next stripe holds
``s_axis_tvalid`` low until ``APPLY`` reads 0.

Interrupts
----------

``STRIPE_DONE`` is set when a stripe's last output sample has been taken,
``APPLY_DONE`` when a copy is made, and each framing bit when an input
sample breaks its rule.
``STRIPE_DONE`` is set within two ``core_clk`` cycles after the stripe's
last output sample is taken, ``APPLY_DONE`` within two after the copy, and a
framing bit within three after the sample leaves the input buffer for the
transform (four or five after the port took it when the buffer was empty).
A bit stays set until software writes 1 to it.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, one
``axil_clk`` cycle after the bits that make it so.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write and a read presented in the same cycle
     - the write is served first, and the read returns the written value
   * - a write to ``IRQ_STATUS`` that clears a bit, and an event that sets it
       in the same ``axil_clk`` cycle
     - the bit is set
   * - two events of one kind before software clears the bit
     - the bit is set once, and the number of events is not kept
   * - a shadow register write and a copy
     - cannot meet, because the write is refused while ``APPLY`` reads 1
   * - a write of 1 to ``APPLY`` while it reads 1
     - ``OKAY``, no second copy
   * - ``APPLY`` and a stripe in progress
     - the copy follows the stripe's drain
   * - ``APPLY`` and the first sample of the next stripe arriving at
       ``s_axis``
     - with the core idle, a first sample taken up to four ``core_clk``
       cycles after the ``APPLY`` write's address and data are taken starts
       a stripe with the old set, and the copy follows its drain.
       A later first sample waits for the copy.
   * - a read of ``STATUS`` or ``CTRL`` and the change it reports (copy,
       stripe start or end)
     - the read returns the value before or after, and the order is free
   * - ``core_rst_n`` while ``APPLY`` reads 1
     - ``APPLY`` is cleared and no copy is made
   * - ``axil_rst_n`` while ``APPLY`` reads 1
     - ``APPLY`` is cleared, and a copy that the core has already taken
       completes with the applied set, so whether the copy is made is free.
       The shadow set returns to its reset values one ``axil_clk`` cycle
       after ``APPLY``.
   * - a ``TUSER`` error and a ``TLAST`` error on one sample
     - both bits are set
   * - ``axil_rst_n`` and a core event
     - an event in the reset is lost
   * - ``core_rst_n`` and a stripe in progress
     - the stripe ends, its remaining output samples are lost, and
       ``STRIPE_DONE`` is not set for it
   * - both reset pins released in the same cycle
     - each domain leaves reset on its own clock as given under Resets

Resets
------

Each reset pin is asserted asynchronously, and the readies, valids and
``irq`` that the table below names fall at once.
A domain leaves reset on the second rising edge of its clock after its pin
goes high.
For the AXI4-Lite port both resets are counted on ``axil_clk``.
From the first cycle after a reset ends, every port behaves as in any later
cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - registers
     - engine
     - ports
   * - ``axil_rst_n`` alone
     - shadow set, ``CTRL``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` to reset
       values; ``STATUS`` follows the core
     - keeps its active set, and a stripe in progress goes on
     - AXI4-Lite readies, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq``
       low
   * - ``core_rst_n`` alone
     - ``APPLY`` and ``STATUS`` cleared; shadow set, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` kept
     - stripe ended, active set cleared, stores emptied
     - ``s_axis_tready`` and ``m_axis_tvalid`` low, and no new AXI4-Lite
       transaction taken
   * - both
     - all registers to reset values
     - as for the core reset
     - as for both resets alone

A transfer is never accepted while the logic behind it is in reset.
An AXI4-Lite reset discards a transaction in progress, and no response is
given for it.
A core reset alone lets a transaction whose address was taken complete
with its response.
The core reset gates no AXI4-Lite ready, so a ready that is high when
``core_rst_n`` falls stays high to the end of that ``axil_clk`` cycle, and
its transaction completes.
The register file sees the core in reset from the assertion of
``core_rst_n`` to the second rising edge of ``axil_clk`` after its release,
and raises no ready at an edge within that time.
A write of 1 to ``APPLY`` answers ``SLVERR`` when the core is in reset at
the ``axil_clk`` edge after the one that takes its address and data.
