Floorplan check held to release 1.2's footprint
===============================================

Run ``fixed-outline``: ``scripts/check_floorplan.tcl`` as committed with
this record, on release 1.2's placed and final databases (runs layout-1.2
and signoff-1.2) and on two copies of the placed database with one object
moved.
The check ran with the flow's settings (``HALO_X=1.08``, ``HALO_Y=0.54``,
``MIN_ROUTING_LAYER=M2``, ``MAX_ROUTING_LAYER=M7``) in OpenROAD 26Q2, as
``.ci/flow.sh`` and ``scripts/own_checks.sh`` call it.

A new speed grade keeps release 1.2's die, pins, macros and power grid, and
``flow/outline.tcl`` now writes that release's channel edges, macro corners
and fence boxes.
Until this run the check held only the die and core sizes, the macro
columns, their order and orientations, flush edges and the fence members,
so a column or fence that moved by a few sites without breaking a keep-out
or leaving a member outside would have passed.

Both release 1.2 databases hold 1000 units per um.
For a macro placed ``MY``, ``getOrigin`` returns the master's origin after
the mirror, which lies on the macro's east edge (38050 for ``u_l1f_ram0``,
whose box starts at 21330), while ``getLocation`` returns the lower-left
corner that ``place_macro -location`` sets and that ``flow/outline.tcl``
writes.
The check therefore compares ``getLocation`` and the orientation of each
macro, by the store key taken from its instance name, with a table of
release 1.2's values in database units.
The same table gives the die and core boxes, which the outline item now
compares exactly, and the boxes of ``pt_lower`` and ``pt_upper``, which the
fences item compares beside its member test.

Release 1.2
-----------

Both databases passed, the placed one in 8.6 s and the final one in 26.6 s
(peak 0.43 and 0.91 GB)::

   check outline: PASS core 2.160 2.160 265.680 166.860 um (263.520 x 164.700), die 0.000 0.000 267.840 169.020 um, 1000 units per um (release 1.2: core 2.160 2.160 265.680 166.860, die 0.000 0.000 267.840 169.020)
   check macros: PASS 9 macros
   check origins: PASS 9 of 9 macros checked against release 1.2, 0 moved
   check fences: PASS 2 fences, 0 off release 1.2's boxes, 0 members outside
   check_floorplan: all checks passed

The other items read as before: utilization 49.5% placed (not routed, at
most 56) and 53.8% final (routed, 54 within 2), SLVT 0.0% and 3.0%, no
cell in a keep-out, no misplaced pin, 16 chains.

Moved copies
------------

Each copy was written from ``3_place.odb`` by a short OpenROAD session.
``u_wt_ram.u_macro`` was moved east by one site (0.054 um) with its
status set to ``PLACED`` and then back to ``LOCKED``.
The box of a region has no setter, so ``pt_upper`` was removed with its
group and made again one site east with the same type and 296 members::

   moved u_wt_ram.u_macro from 83228 2160 to 83282 2160 MY
   moved pt_upper from 112536 96930 155304 105030 to {112590 96930 155358 105030} with 296 members

Both failed, with exit status 1::

   check origins: FAIL 9 of 9 macros checked against release 1.2, 1 moved u_wt_ram.u_macro (wt) at 83.282 2.160 MY, not 83.228 2.160 MY
   check keepout: FAIL 158 cells within 1.08 x 0.54 um of a macro {PHY_EDGE_ROW_157_4_Left_2347 at u_wt_ram.u_macro} ...
   check_floorplan: 2 checks failed

   check fences: FAIL 2 fences, 1 off release 1.2's boxes, 22 members outside pt_upper at 112.590 96.930 155.358 105.030 um, not 112.536 96.930 155.304 105.030; u_passthru.pt_n_data\[10\]$_DFF_P_; ...
   check_floorplan: 1 checks failed

.. list-table::
   :header-rows: 1

   * - database
     - check before (``80bda50``)
     - check after
   * - ``3_place.odb``, release 1.2
     - passed
     - passed
   * - ``6_final.odb``, release 1.2
     - passed
     - passed
   * - weight macro one site east
     - failed keepout only (158 cells)
     - failed origins and keepout
   * - ``pt_upper`` one site east
     - failed fences (22 members outside)
     - failed fences (box and 22 members)

In both moved copies the older items also failed, because the placement
around the moved object was not made again: the edge cells west of the
weight macro now lie in its keep-out, and the westmost column of
``pt_upper``'s flops lies outside the moved box.
The new items name the moved object and its release 1.2 place directly.
A move that keeps every keep-out and member clear, such as a whole macro
column or a fence with its members shifted together, was not built and
not run; the comparison is exact to the database unit, so the table, not
the placement around it, decides such a case.
The pins are held to their edges and centers as before and are not
compared with release 1.2's positions.
