Cusk-EAW floorplan and clocking
===============================

``eaw`` is a flat ASAP7 block with nine ``fakeram_256x64`` macros.
Data flows west to east, from the pixel input through the level-1 forward
unit, the level-2/3 units and the level-1 inverse unit to the pixel output.
The macros stand in four columns across that flow, with the weight macro
near the center.
The 288-bit fabric write path crosses the block south to north through the
center, and its credit return runs north to south beside it.

The floorplan is built by the flow's own scripts, which find every object
by query: ``flow/outline.tcl`` writes the fixed outline, the channels and
the fence boxes, ``flow/pins.tcl`` places the ports, ``flow/macros.tcl``
places the macros and the pass-through fences, ``flow/pdn.tcl`` builds the
power grid, and ``flow/scan_replace.tcl`` and ``flow/scan_stitch.tcl``
insert the scan chains.

Outline
-------

Utilization is the area of the standard cells (without taps, fill and
decap) plus the macros, over the core area.
The target is 54% on a core of 1.6:1, long side east-west, on the final
database, once the clock tree and the hold buffers are in.

The outline of release 1.2 is fixed at its RTL freeze from the
synthesized netlist, whose standard cells are 16.6% smaller than those of
release 1.1.
Its final area is estimated from the growth that release 1.1 showed from
synthesis to the final database (run signoff-eco-check): the synthesis
buffers leave, each flop becomes a scan flop 0.073 um\ :sup:`2` larger,
and the clock tree, the hold buffers and the repair buffers scale with the
number of flops.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - standard cells, synthesized
     - 16,488 um\ :sup:`2`
     - 13,754 um\ :sup:`2`
   * - registers, synthesized
     - 23,935
     - 20,279
   * - standard cells after the tree and repair, planned
     - 20,490 um\ :sup:`2` (run full-flat)
     - 17,094 um\ :sup:`2` (estimate)
   * - macro area (nine of 16.72 by 42.0 um)
     - 6,320 um\ :sup:`2`
     - 6,320 um\ :sup:`2`
   * - core
     - 281.178 by 176.58 um (1.59:1), 49,650 um\ :sup:`2`
     - 263.52 by 164.70 um (1.60:1), 43,402 um\ :sup:`2`
   * - die
     - 285.498 by 180.90 um
     - 267.84 by 169.02 um, 45,270 um\ :sup:`2`
   * - utilization at that area
     - 54.0%
     - 54.0%
   * - standard cells, final database
     - 20,248 um\ :sup:`2` (run signoff-eco-check)
     - 17,032 um\ :sup:`2` (run signoff-1.2)
   * - utilization, final database
     - 53.5%
     - 53.8%

Release 1.2's final database came out 0.4% below the estimate.
Register counts include the six flops of the reset synchronizers.

The core height is a whole number of row pairs (305 of 0.54 um) and the
width a whole number of sites (4,880 of 0.054 um).
The die adds a margin of 2.16 um on every side, which is a whole number of
rows, sites and M4 and M5 tracks.
Two macros stacked in a column take 84 um, which leaves a central band of
80.70 um for logic, the pass-through fences and the clock trunk.
The channel widths, the fences and the pin spreads follow from the outline
and the netlist as below, and the power grid keeps its pitches.

Before release 1.1's freeze the outline followed every synthesis at 54% of
the synthesized area with scan flops.
The planning estimate of 6,800 um\ :sup:`2` of cells gave a core of
196.51 by 123.66 um, and the flat netlist a core of 267.62 by 167.40 um, on
which the final database reached 59.8% (run full-flat).
Synthesis is flat (``SYNTH_HIERARCHICAL = 0``), which lets ABC fold the
inverters behind the flops' ``QN`` outputs into the logic across unit
boundaries (see the run record Trial synthesis and weight-table depth).

In the flat netlist only registers, clock gates and macros keep their
unit's instance name (``u_l1f.``, ``u_inv_l23.`` and so on).
``flow/outline.tcl`` gives every other cell the unit of the nearest named
cell, breadth first through nets of up to 32 pins, so that clock, reset and
enable trees do not carry one unit's area into another's channel.
Each unit's area goes to its channel; the level-1 forward and inverse units
are split half and half between the edge channel and the channel beside
their stores.
``flow/outline.tcl`` prints the cell area, the core size, the band and each
region's width and cell area.

Macros
------

One macro of each pair is flush with the south core edge and the other with
the north edge, so no short rows are left beside a macro.
Every fakeram pin is on the macro's left edge on M4, so ``R0`` puts the pins
west and ``MY`` puts them east.
Each macro's pins face the channel of the unit that owns it.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - store
     - instances
     - orientation
     - pins face
   * - 1
     - level-1 forward lines
     - ``u_l1f_ram0`` south, ``u_l1f_ram1`` north
     - ``MY``
     - channel B
   * - 2
     - level-1 detail delay
     - ``u_l1d_ram0`` south, ``u_l1d_ram1`` north
     - ``R0``
     - channel B
   * - center
     - weight lines
     - ``u_wt_ram`` south
     - ``MY``
     - center channel
   * - 3
     - level-2 and level-3 lines
     - ``u_l23_ram0`` south, ``u_l23_ram1`` north
     - ``MY``
     - channel D
   * - 4
     - level-1 inverse lines
     - ``u_l1i_ram0`` south, ``u_l1i_ram1`` north
     - ``R0``
     - channel D

The weight macro stands at the west side of the center channel, one halo
from the pinless east side of column 2, with its pins facing the rest of the
channel.
A macro's store and half are taken from its instance name, so the placement
does not depend on the wrapper hierarchy.
North macros are placed on the M4 track grid (a multiple of 0.048 um), which
leaves them up to 0.048 um short of the north core edge.

Every macro has a keep-out of 1.08 um (20 sites) east and west and
0.54 um (2 rows) north and south, where the rows are cut so that no cell is
placed.
The keep-out is small on purpose.
Each macro input needs about 50 ps of hold at every corner, and the hold
buffers must stand within a few microns of the pin.

Channels
--------

The regions between the columns hold the units that use the stores on
either side:

.. list-table::
   :header-rows: 1

   * - region
     - units
   * - west
     - ``eaw_regs``, ``eaw_reset_sync``, ``eaw_stream_in``, level-1
       horizontal forward steps
   * - channel B
     - level-1 vertical forward steps, ``eaw_linestore`` of ``l1f`` and
       ``l1d``
   * - center
     - ``eaw_sequencer``, ``eaw_weight``, ``eaw_weightstore``,
       ``eaw_fwd_l23``, the pass-through fences
   * - channel D
     - ``eaw_inv_l23``, ``eaw_band``, level-1 vertical inverse steps,
       ``eaw_linestore`` of ``l23`` and ``l1i``
   * - east
     - level-1 horizontal inverse steps, ``eaw_stream_out``

The level-1 forward and inverse units are counted half in each of their two
regions.
A unit that the table does not name is counted in the center channel, and
the script reports it.

Channel widths give every region the same cell density.
The band over a macro column is shared equally by the two regions beside
it, and the center channel also gives up the weight macro's footprint.
For a region with predicted cell area ``A_r``, average density ``d`` (cells
over the free core area) and ``n`` adjacent columns:

::

   w_r = (A_r / d - n * w_m * B / 2 + (center only) w_m * h_m) / H

where ``w_m`` and ``h_m`` are the macro's width and height and ``B`` the
band height.
The center channel is at least two macro widths and two keep-outs wide, so
the weight macro and its pin channel fit, and every other region at least
one macro width.
Regions held at their minimum keep it and the others share the rest in
proportion.
At 54% utilization the average density of the free area is about 40%, so no
region is planned above the 60% local density that routing between the
columns allows.

On release 1.2's outline the planning density is 0.411 (15,232 um\ :sup:`2`
of cells with scan flops over the free core area), and the regions come
out as below (``build/flow/plan/outline.log`` of run layout-1.2).
The level-2/3 store lost most registers, so channel D lost most width, and
the weight macro's minimum still holds the center channel open.

.. list-table::
   :header-rows: 1

   * - region
     - release 1.1 (x, um)
     - release 1.2 (x, um)
     - release 1.2 cells (um\ :sup:`2`)
   * - west
     - 2.16 to 18.90
     - 2.16 to 21.33
     - 1,572
   * - channel B
     - 35.62 to 69.80
     - 38.05 to 65.43
     - 2,405
   * - center
     - 86.52 to 132.96
     - 82.15 to 128.32
     - 3,387
   * - channel D
     - 149.68 to 249.91
     - 145.04 to 232.25
     - 6,447
   * - east
     - 266.63 to 283.34
     - 248.97 to 265.68
     - 1,179

The pass-through fences keep their span, since the pin pitch fixes it, and
stay at 40% and 60% of the core height inside the 80.70 um band.
The power grid keeps its pitches, since the power density of the smaller
netlist on the smaller core stays close to release 1.1's, whose drop was
1.62%, and release 1.2's drop is 1.17% (run signoff-1.2).

Release 1.2's channels, macro origins and fence boxes were derived by these
rules.
``flow/outline.tcl`` now holds them fixed at release 1.2's values, so that a
new netlist keeps the footprint that chip integration has, and it stops
when a fence would be filled above its 35% density.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports (south to north, or west to east)
     - layer
     - pitch
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, then
       ``s_axis_*``, then ``core_rst_n``, ``core_clk``, ``axil_clk``,
       ``axil_rst_n``, then ``s_axil_*`` and ``irq``
     - M4
     - 0.288 um
   * - east
     - ``m_axis_*``, centered
     - M4
     - 0.288 um
   * - south
     - ``pt_s_data``, ``pt_s_ctrl``, ``pt_s_credit``, with ``fab_clk`` in the
       middle slot, centered
     - M5
     - 0.144 um
   * - north
     - ``pt_n_data``, ``pt_n_ctrl``, ``pt_n_credit``, centered
     - M5
     - 0.144 um

``core_clk`` is at the center of the west edge.
The pass-through uses 297 slots of 0.144 um (three M5 tracks), 42.77 um in
all.
Bit ``k`` of the write path enters south and leaves north in the same slot,
and so does bit ``k`` of the credit return, so every bit runs straight
north-south on M5 and M7 over the weight macro, which blocks only M1 to M4.

Pass-through fences
-------------------

The two register stages of each direction stand in two exclusive fences of
the same span as the pins, centered on the core's vertical axis (release
1.2's boxes, x 112.536 to 155.304 um):

.. list-table::
   :header-rows: 1

   * - fence
     - height
     - contents
   * - ``pt_lower``
     - 40% of the core height, y 63.990 to 72.090 um
     - first stage of ``pt_s_data`` and ``pt_s_ctrl``, second stage of the
       credit return
   * - ``pt_upper``
     - 60% of the core height, y 96.930 to 105.030 um
     - second stage of the write path, first stage of the credit return

The stages are found from the ports through at most a few buffers and
inverters, so each fence holds exactly 296 flops.
A fence holds half the pass-through unit's cell area at 35% density over the
42.77 um span, and at least 8 rows.
296 scan flops of 0.3645 um\ :sup:`2` alone need 27 rows (7.29 um).
The floorplan places each fence's flops as an array, column by column in
the order of their pins from west to east, and holds them firm through
global placement.
The fence groups are made after global placement, so that legalization
keeps the flops inside and every other cell outside.
Global placement stopped as divergent (``GPL-0307``) whenever the fences
took part in it as groups, filled to 50% and again to 35%, because they
converged long before the rest of the core.
Both fences lie in the central band, clear of every macro keep-out.
On the planning outline a port is about 51 um from its fence and the two
fences are 25 um apart, which the 500 ps port budget and the 1.0 ns fabric
period allow.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - lower mesh, joins the macros' M4 pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - lower mesh
   * - M7
     - vertical
     - 0.544
     - 21.6
     - joins M6 to M8 under the M9 straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - main mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - main mesh, block supply pins

The macros have VDD and VSS on M4 across their full width, every 0.768 um.
The M5 straps pass over them and are joined to those pins by vias.
The M6 to M7 and M8 to M9 via arrays use cut pitches of 0.078 um and
0.114 um, because the default arrays break the kit's V6 and V8 spacing.
Signals use M2 to M7, so M8 and M9 carry supply alone.

The grid is sized for 3% static drop per rail (21 mV at the typical
corner's 0.70 V).
It is derived for a current density of 6.0 uA/um\ :sup:`2`
(4.2 W/mm\ :sup:`2`), which is the density of a fakeram macro at its full
3 mW applied to the whole core, so it bounds any workload.
Each strap carries the current of the strip it serves and is fed at both
ends by the straps above, so the largest drop along a strap of length
``2L`` loaded with ``i`` per um is ``i r L^2 / 2``, with ``r`` its resistance
per um.
Sheet resistances are the platform's (M1 1.27, M2 0.83, M5 0.46, M6 0.38,
M7 0.40, M8 0.34 ohm per square).
M9 is fed over its full length by the block pins.

.. list-table::
   :header-rows: 1

   * - segment
     - served strip (um)
     - span ``2L`` (um)
     - ``r`` (ohm/um)
     - drop (mV)
   * - M1 and M2 rails
     - 0.54
     - 5.4
     - 27.9
     - 0.33
   * - M5 strap
     - 5.4
     - 5.4
     - 3.83
     - 0.45
   * - M6 strap
     - 5.4
     - 21.6
     - 1.32
     - 2.49
   * - M7 strap
     - 21.6
     - 21.6
     - 0.735
     - 5.56
   * - M8 strap
     - 21.6
     - 21.6
     - 0.21
     - 1.59
   * - total
     -
     -
     -
     - 10.4 (1.5%)

The worst points of all segments are taken to coincide.
The remaining 10.6 mV covers the via stacks and the macros, whose current
enters the M5 straps over a 16.72 um width.
The M7 straps set most of the drop, and they are kept sparse so that M7
stays free for the pass-through.
These figures are a bound derived before the workload power was measured.
Sign-off measured 1.17% on ``VDD`` and 1.05% on ``VSS`` at 82.03 mW of
workload power on release 1.2's final database (run signoff-1.2), and 1.62%
and 1.40% at 89.34 mW on release 1.1's (run signoff-eco-check).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - enters
     - serves
   * - ``core_clk``
     - west edge, center
     - transform, stores, shadow and active registers, macros
   * - ``axil_clk``
     - west edge, beside ``core_clk``
     - ``eaw_regs``
   * - ``fab_clk``
     - south edge, center of the pass-through slots
     - the two pass-through fences

``core_clk`` enters at the middle of the west edge, which is the middle of
the central band, so the upper levels of its tree run east between the macro
rows without crossing a macro.
The tree builder gives the ungated registers and the clock gates one tree
from that pin, and each clock gate a tree of its own registers.
Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
average of 51 ohm/um, because the tree is routed on M4 and above.
The tree is built of SLVT buffers (``BUFx24`` down to ``BUFx8``): with the
LVT ``BUFx24`` alone, run ``cts-first`` had 575 ps of insertion delay at the
slow corner, and run ``full-flat`` had 443 ps (mean at the crossing
registers) with SLVT.
Clock gates are not balanced against one another by the tree builder, and
in run ``full-flat`` the hold misses left after the tree's repair were
between registers of different gated subtrees.

The tree builder would put the nine macros on a tree of their own, clocked
well ahead of the flops.
Their clock pins are therefore disconnected before the tree is built.
Each macro is then clocked through a ``BUFx12f`` of its own, placed at its
clock pin and fed from the tree net that clocks the gate of most of the
registers that drive the macro's inputs.
The macro so captures about one clock gate and its subtree before those
registers launch, which meets most of its 50 ps of hold without hold
buffers and costs only the short paths from the registers into the macro.
The two macros of a store share that gate; the buffer keeps the far one's
80 um of wire off its 25 fF pin.
In run ``full-flat`` each macro was joined directly to the leaf net of
nearest matching arrival, and the wire to the pin made it capture up to
120 ps after its registers launched at the fast corner; with the buffers
the macros' arrivals fell 16 to 52 ps before their registers' (slow corner,
run ``cts-second``).

``axil_clk`` is ``core_clk`` divided by two outside the block, with rising
edges aligned, and the two are timed as synchronous.
Its tree is short, since the register file lies by the west pins, and its
insertion delay must match ``core_clk``'s at the registers where the two
domains meet, within the port skew that sign-off allows.
The tree builder balances each clock alone, so after the tree is built
``flow/balance_clocks.tcl`` finds the registers of every path between the
two clocks and delays the ``axil_clk`` root by a chain of ``BUFx4f``
buffers beside the port until the mean ``axil_clk`` arrival at those
registers is within half a buffer of the mean ``core_clk`` arrival.
In run ``layout-1.2`` the tree gave 408.3 ps at 668 ``core_clk`` registers
and 304.5 ps at 663 ``axil_clk`` registers, and six buffers brought
``axil_clk`` to 405.8 ps (release 1.1, run ``full-flat``: 443.2 and
298.4 ps, nine buffers to 450.7 ps).
``fab_clk`` enters at the south center and serves only the two fences,
which share no path with the other domains.

After the tree is built the SDC is read again, because the port budgets
count from the mean clock arrival at the registers, and timing is then
repaired at the slow and fast corners.
Hold is repaired with the delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform bars with every other ``*xp*`` cell: with ``BUFx2`` alone the
repair of run ``frozen-outline`` stopped at -58.2 ps on 2,051 fast-corner
endpoints, and with the delay cells it left -34.1 ps on 99.
Slew, setup and hold are repaired again at global route, on the routed
estimate, which shows the long enable and test-enable nets of the clock
gates that placement's estimate does not.

The tree builder can hang a register on a leaf whose buffer and other sinks
lie far away: in run closure-2 one flop sat about 120 um from its leaf and
saw 86.6 ps of slew at TT, where the limit is 60 ps and the leaf's other
sinks saw 30 to 33 ps.
The ECO on the routed database therefore moves each register clock pin
more than 50 um from its leaf buffer to the nearest leaf of the same gated
clock, if that one is at most half as far; clock gates keep their leaf.
Run ``eco-held`` moved two pins, to leaves 3.7 and 3.2 um away.
Their four nets are routed while every other net holds its wire as fixed
special shapes, since on the whole routed database the router stopped on
pins of nets it had not been asked to route (run ``eco-move``).
The moves brought the worst clock pin to 30.1 ps, but the router did not
hold the new wires to the end-of-line and corner rules against the held
ones, and sign-off found 5 router and 2 DRC markers there (run
``signoff-eco-held``).
After each try of the route, a check in a session of its own therefore
runs the router's checker 1 um round the wire of each routed net; a net
that a marker pairs with a routed one is routed again with them in the
next try, so that the router judges the pair in full (run ``eco-check``:
the first try left the 5 markers, on ``net9347`` and ``_058367_``, and the
second try, with those two nets routed again, left none round the routed
nets).
The same checker run in the route's own session found none of the 5.
The moves are on by default (``ECO_CLOCK_MOVES=0`` turns them off).
In release 1.2 the ECO moved one pin, ``u_regs.thr_q[0][4]``, from a leaf
55.3 um away to one 5.5 um away, and its route took two tries, the second
with ``net10043`` and ``_016864_`` routed again; the worst clock pin saw
31.3 ps at TT (run ``signoff-1.2``).

The tree builder closes a leaf when its buffer's load is used up, not on
distance, so a leaf can end with a register on the far side of a gap (run
``cts-leaves``: a 20 um clustering diameter left registers off every leaf
instead, up to 80 um from a branch buffer).
Since release 1.3 the clock tree step itself therefore moves each register
clock pin more than 30 um from its leaf buffer to the nearest leaf of the
same clock at most half as far, right after the tree is built and before
any repair or route.
In run ``grade-2`` it moved 9 pins, the farthest from 64.3 um to 10.4 um,
and left none over 50 um (worst 48.9 um, ``u_l1i.clear_q``, which has no
leaf of its clock within half that), so the ECO moved no clock pin.
The ECO's move stays as a check of the same rule on the routed database.

Scan
----

Every flop without an asynchronous reset is replaced by its ``SDFH`` or
``SDFL`` twin after floorplanning.
The reset synchronizers keep their async-reset flops, which have no scan
twin, and stay off the chains.

The 16 chains are stitched after global placement, and each scan port gets
a buffer of its own beside its pin.
Each chain stays in one clock domain, so no lockup latch is needed.
Chains are shared out in proportion to each domain's flops by largest
remainder, with at least one for every domain, and a chain that a small
domain gets by that minimum is taken from the largest domain.
A domain's chains differ in length by at most one flop.
A chain takes a horizontal band of its domain's flops, runs east along the
lower half of the band and back west along the upper half, so it starts and
ends near its ports on the west edge.
No chain ends on the first stage of a synchronizer.
``scan_out[i]`` is the AND of the last flop's output and ``test_mode``, so it
is low in functional mode.
``SDFH`` has only an inverted output, so data is inverted at every stage of
a chain.

Threshold flavors
-----------------

Synthesis maps to LVT alone, and timing repair swaps in SLVT only where a
path needs it (the requirements cap SLVT at 25% of the cells).
The ECO on the routed database (``flow/eco/hold.tcl``) uses two swaps that
keep every wire, since the kit's LVT, SLVT and RVT twins of a cell have the
same shapes on every routing and cut layer (0 of 212 pairs differ) and
differ only in their implant layers:

- LVT to SLVT on the worst setup paths (14 swaps on run closure-2's routed
  database);
- LVT or SLVT to RVT on hold paths that have at least 100 ps of setup slack
  at SS through the cell, the combinational cells first and the launching
  register only when they are not enough (61 swaps in run ``eco-rvt``, most
  of them on the address and write-enable paths into ``u_l1i_ram1`` and
  ``u_l23_ram0``, whose macro clock arrives about 93 ps after the
  launching registers' clock).

In release 1.2 the ECO made 54 swaps to RVT and none to SLVT, since setup
at SS read +13.3 ps before it, and the SLVT share of the final database is
3.0% (run ``signoff-1.2``).

RVT enters the flow only from the ECO on: the Makefile passes
``ASAP7_USE_VT="LVT SLVT RVT"`` to the ECO, fill, final and view stages,
so the stages before them, and their stamps, stay as they were.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed or routed database to this
document:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - 54% within 2 points once routed, at most 56% before
   * - outline
     - core 263.52 by 164.70 um, die 267.84 by 169.02 um (release 1.2)
   * - aspect
     - core width over height 1.6 within 0.05
   * - slvt
     - at most 25% of the standard cells
   * - macros
     - nine, fixed, inside the core, columns and orientations as above,
       flush south or north
   * - keepout
     - no cell within a macro's keep-out
   * - pins
     - every port on its edge, M7 at most, pass-through groups centered
       within 2 um
   * - layers
     - signal routing on M2 to M7 and no signal wire above M7, supply mesh
       on M8 and M9
   * - scan
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]`` through a
       ``test_mode`` gate, each in one domain, every scan flop on one
       chain, chains per domain as above
   * - fences
     - two fences, every member inside its fence

The block keeps release 1.2's footprint, so the check also compares it with
that release as placed and signed off (runs layout-1.2 and signoff-1.2).
The outline item requires the die and core boxes to be equal, the origins
item every macro's lower-left corner and orientation, and the fences item
the boxes of ``pt_lower`` and ``pt_upper``, all to the database unit
(0.001 um).
A macro or a fence moved by one placement site fails the check (run
fixed-outline).
