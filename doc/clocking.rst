Cusk-EAW clocks, resets and modes
=================================

``eaw`` has three clocks.
``core_clk`` runs the transform and ``axil_clk`` the register file, and the
two are related by a fixed phase.
``fab_clk`` runs only the fabric pass-through and shares no signal with the
other two.
The physical clock trees are described in the floorplan document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - ``core_clk``
     - 0.943 ns (1.06 GHz) or 0.869 ns (1.15 GHz)
     - port
     - sequencer, stream units, transform units, stores, active registers
   * - ``axil_clk``
     - twice ``core_clk``'s, 1.886 ns or 1.738 ns
     - port, ``core_clk`` divided by two outside the block
     - ``eaw_regs``: AXI4-Lite slave, shadow set, interrupt registers
   * - ``fab_clk``
     - 1.000 ns
     - port, asynchronous to the others
     - ``eaw_passthru``

The block is sold in two speed grades from one layout.
The 1.06 GHz grade is signed off by ``signoff/eaw.toml`` and the 1.15 GHz
grade by ``signoff/eaw_1150.toml``, and the flow closes the layout to the
faster one.
The functional constraints take ``core_clk``'s period from the environment
variable ``EAW_CORE_PERIOD`` in picoseconds, 869 when it is not set, and
derive ``axil_clk``'s period and waveform and the reset bound from it.
``fab_clk`` is 1.000 ns in both grades, and so are every port budget and
uncertainty.

Every rising edge of ``axil_clk`` coincides with a rising edge of
``core_clk``, so the two are timed as synchronous clocks.
A path from ``core_clk`` to ``axil_clk`` may start on the ``core_clk`` edge
between two ``axil_clk`` edges, and a path from ``axil_clk`` to ``core_clk``
ends on the next ``core_clk`` edge, so every path between the two domains
has one ``core_clk`` period.
The constraints and the crossing check must declare the pair as related.

Gated clocks
~~~~~~~~~~~~

Every clock gate is an ``ICGx1_ASAP7_75t_L`` behind ``eaw_clock_gate``, with
its test enable on ``test_mode``.
The cell latches its enable while the clock is low, so the enable must
settle before the rising edge at the gate, which is earlier than at the
registers behind it.
A gated clock belongs to its master clock.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - enable
   * - transform units and stores
     - one for each unit or pipeline
     - ``adv``, and the pipeline's own activity where it idles within a line
   * - ``eaw_sequencer``
     - one (``u_tick_gate``)
     - ``adv``, or the sequencer closed between stripes, when the tick
       counters are preset
   * - ``eaw_regs``
     - one for each weight table entry, ``3 * WEIGHT_DEPTH``
     - a write to that entry, or ``axil_rst`` while ``APPLY`` is clear

The table entries have no hold multiplexer, because their clock runs only
when they are written.

No register is clocked early or late on purpose: the trees are built for
zero skew, and no useful skew is applied in either grade.

Resets
------

Each reset pin is active low and is synchronized by an ``eaw_reset_sync``
in the domain that it resets.
A synchronizer output rises with the pin asynchronously and falls on the
second rising edge of its clock after the pin goes high.
Its two flops are the only flops of the design with an asynchronous reset,
and they stay off the scan chains.
Every other flop has a synchronous reset or none.

.. list-table::
   :header-rows: 1

   * - pin
     - synchronizer
     - clock
     - resets
   * - ``core_rst_n``
     - ``u_core_reset_sync``
     - ``core_clk``
     - sequencer, stream units, transform units, store pointers
   * - ``axil_rst_n``
     - ``u_axil_reset_sync``
     - ``axil_clk``
     - ``eaw_regs``: transaction state, shadow set, control and interrupt
       registers
   * - ``core_rst_n``
     - ``u_core_reset_axil_sync``
     - ``axil_clk``
     - ``eaw_regs``: raises no AXI4-Lite ready, clears ``APPLY``
       and ``STATUS``

The register file sees the core reset through its own synchronizer on
``axil_clk``.
That copy is released on ``axil_clk`` edges, one or two ``core_clk`` cycles
after the core's own, so no request reaches the core while it is still in
reset.

The readies of ``s_axis`` and ``s_axil`` and the valids of ``m_axis``,
``s_axil_b`` and ``s_axil_r`` are the AND of their register and the inverse
of the synchronized reset of the logic behind them: the core reset for the
pixel streams, the AXI4-Lite reset for the register port.
They fall as soon as the pin is asserted, and the state behind them is
cleared at the next edge, so the handshake is lost on both sides.
The core reset gates no AXI4-Lite ready, because the register file stays out
of it.
A master sees a port up to its output budget late, so an asynchronous fall
there would let it complete a handshake that the register file had dropped.
The register file instead raises no ready at an edge where it sees the core
in reset, and a transaction whose ready was high completes with its response.
The assertion is an asynchronous event and is not timed.
The release is an ordinary path of the synchronizer's clock.

The pass-through has no reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - behavior
   * - ``func``
     - 0
     - 0
     - at their rates
     - synchronizers active, gates follow their enables, ``scan_out`` low
   * - ``shift``
     - 1
     - 1
     - all three at 100 MHz from the tester
     - reset outputs follow the pins, every gate open, the 16 chains shift

``test_mode`` and ``scan_en`` are static in each mode and are set by case
analysis.
In ``shift`` the tester holds both reset pins high, and each chain stays in
one clock domain.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - scheme
   * - ``axil_clk``, ``core_clk``
     - ``shadow_*`` buses
     - static: the core copies them only with ``cfg_load``, and they cannot
       change from the request to the acknowledge
   * - ``axil_clk``, ``core_clk``
     - ``apply_req``
     - level, held until acknowledged
   * - ``core_clk``, ``axil_clk``
     - ``apply_ack``, ``active``, ``busy``
     - levels, registered at the first ``axil_clk`` edge in ``eaw_regs``
   * - ``core_clk``, ``axil_clk``
     - ``stripe_done``, ``apply_done``, ``tuser_err``, ``tlast_early``,
       ``tlast_late``
     - pulses of two ``core_clk`` cycles
   * - pins, ``core_clk`` and ``axil_clk``
     - ``core_rst_n``, ``axil_rst_n``
     - reset synchronizers
   * - ``fab_clk``
     - none
     - no signal crosses

No signal between the two related clocks needs a synchronizer.

Core events
~~~~~~~~~~~

The sequencer and ``eaw_stream_out`` hold each event high for two
``core_clk`` cycles from their own flops.
Exactly one of the two rising edges that end those cycles is an
``axil_clk`` edge, so ``eaw_regs`` sets the status bit once for each event.
Two events of one kind in consecutive cycles give a pulse of three cycles,
which may be seen twice and still sets the bit only once.

Copy handshake
~~~~~~~~~~~~~~

``APPLY`` is a four-phase handshake between ``eaw_regs`` and the sequencer.

.. list-table::
   :header-rows: 1

   * - step
     - domain
     - action
   * - 1
     - ``axil_clk``
     - a write of 1 to ``APPLY`` sets ``apply_req``
   * - 2
     - ``core_clk``
     - the sequencer, closed between stripes with no sample of the next
       stripe taken, raises ``cfg_load`` for one cycle, then ``apply_ack``,
       ``ACTIVE`` and the ``APPLY_DONE`` event
   * - 3
     - ``axil_clk``
     - ``eaw_regs`` registers ``apply_ack`` and then clears ``apply_req``
   * - 4
     - ``core_clk``
     - the sequencer drops ``apply_ack`` once ``apply_req`` is low

``APPLY`` reads as the OR of ``apply_req`` and the registered acknowledge,
so it reads 1 from step 1 until the acknowledge has fallen, and a copy is
never requested twice.
``APPLY`` reads 0 at most two ``axil_clk`` cycles after ``APPLY_DONE`` is
set.

Before step 2 the sequencer holds its input closed for three ``core_clk``
cycles, the time from ``in_enable`` through the registered
``s_axis_tready`` and the port register to the input buffer.
A sample taken at the port in that time shows in the buffer, and the stripe
then runs with the old set before the copy is made.
The input stays closed for three more cycles after ``cfg_load``, so the
stream units and the sequencer's precomputed limits take the new width and
height before the first sample.

Pass-through stages
-------------------

``eaw_passthru`` has two register stages each way, named by the fence they
are placed in.

.. list-table::
   :header-rows: 1

   * - path
     - first stage
     - second stage
   * - ``pt_s_data``, ``pt_s_ctrl`` to ``pt_n_data``, ``pt_n_ctrl``
     - ``stage_south_data``, ``stage_south_ctrl``
     - ``stage_north_data``, ``stage_north_ctrl``
   * - ``pt_n_credit`` to ``pt_s_credit``
     - ``stage_north_credit``
     - ``stage_south_credit``
