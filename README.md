# Cusk-EAW

Cusk-EAW is the edge-avoiding wavelet detail engine of a still-capture ISP.
It takes 16-bit luma stripes up to 512 samples wide at one sample per
`core_clk` cycle, decomposes them through three levels of 2-D lifting whose
predict and update steps weight each neighbor by intensity difference,
applies a gain and a coring threshold to each of the nine detail bands, and
rebuilds the image.
The block is flat on ASAP7 with nine `fakeram_256x64` line stores, and it
also carries the capture front end's 288-bit write path to the memory fabric
through two `fab_clk` register stages each way.

![routed layout](runs/img/signoff-1.2-final.png)

*The final database of run signoff-1.2 (release 1.2: run layout-1.2's
route with the ECO's 54 threshold swaps and one clock-pin move): standard
cells, the nine macros, the supply straps and the signal wires. Fill cells
are not drawn.*

## Status

The signed-off release is **release 1.2**, commit `3908353` (tag `v1.2`;
main's head adds only run records and documents after it): `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12` on run
layout-1.2's route ended `SIGNOFF PASS` with 28 checks passed (run
signoff-1.2), and the project's own checks and the boundary check of the
hand-off views passed beside it (section Release 1.2).
Its RTL keeps release 1.1's function, latency and targets with 16.6% less
standard-cell area after synthesis (13,754 against 16,488 um2, runs
baseline-synth and area-rtl) on an outline of its own (core 263.52 x
164.70 um, die 267.84 x 169.02 um).
`signoff run signoff/eaw.toml --release` on it ended `SIGNOFF PASS` with
29 checks passed, the record check 20 of 20 (run release-1.2).
Release 1.1, commit `05fefb5` (tag `v1.1`), stays buildable from its own
commit, and its whole sign-off run is run signoff-eco-check.

The rest of this section is release 1.1's sign-off (release 1.2's figures
are in section Release 1.2).
`make signoff SIGNOFF_ARGS=--record` at
commit `08fa4ab` rebuilt the final database through the ECO and ended
`SIGNOFF PASS` with 28 checks passed (run signoff-eco-check, on run
eco-check's final database), and the project's own checks and the
boundary check of the hand-off views passed beside it.

- Setup and hold are met in both modes at SS, TT and FF: setup +8.6 ps at
  SS, hold +5.0 ps at FF in `func` and `shift`, after the ECO swapped 61
  cells on hold paths to RVT, whose layouts differ from LVT and SLVT only
  in the implant layers, and 14 on setup paths to SLVT.
- The worst register clock pin sees 30.1 ps of slew at TT (limit 60 ps),
  after the ECO moved two register clock pins that the tree had hung about
  120 and 90 um from their leaf buffers to leaves 3.7 and 3.2 um away.
  Their nets are routed while every other net holds its wire, and a check
  in a session of its own routes again any neighbour that the router's
  checker pairs with them in a marker (run eco-check).
- Routing (no router violation, short or open), DRC (no marker in a rule
  that stock blocks keep), LVS, rtl (names kept through synthesis), the
  gate-level runs, electrical, IR drop (1.62%), power and the project's own
  checks (floorplan, scan shift through all 16 chains, four-state check)
  pass, and the hand-off views agree with flat timing within 5.6 ps.

Three rows stay in `tb/pending`, none of them judged by a failing
check: `high_contrast_wrap` and `horizontal_update_weights` (the design
review's DR-14 and DR-15, kept with the frozen RTL) and `cells_planned`
(the planned size against the measured one).

Closure works through these classes at their causes (each figure names its
run, and the run table gives the run's commit):

| class | cause found | fix | effect |
|---|---|---|---|
| hold cells | scan hops between clock gates' subtrees share only the clock root, so the derates on both branches cost each hop about 40 ps of hold | chains ordered by clock gate within 30 um tiles | after the tree 5,373 hold cells against 12,356 stitched by location, hold met with its 10 ps margin (run closure-1); 6,371 in run closure-2, whose store writers' lane and word clock gates fell on different branches of the tree (998 more cells, two thirds of them on those hops; not yet fixed) |
| hold on routed wires | the flow's own extraction reads hold about 40 ps worse and setup 130 ps better than sign-off on the same database; the kit's technology LEF gives the cut layers no resistance, which sign-off sets (likely cause, not isolated by a run); the last misses sat behind a macro clock buffer 171 um from its leaf, 93 ps after the launching flops' clock | the ECO (`make eco`) repairs on sign-off's parasitics of the routed database, by swaps to RVT on hold paths with at least 100 ps of setup slack, which keep every wire | 29 hold buffers did not fit a route (run closure-2-eco); 61 swaps to RVT took hold at FF from -9.3 to +5.0 ps with no router (runs eco-rvt, signoff-eco-rvt) |
| setup on routed wires | the flow's estimate at global route read +0.5 ps where sign-off read -12.5 ps at SS on the routed database | the ECO swaps cells on the worst paths from LVT to SLVT, whose layouts differ only in the implant layers, on the routed database by odb, with no router | 14 swaps, setup +8.6 ps at SS in run signoff-closure-2 |
| ECO route | on the whole routed database the router's incremental passes count violations among wires they may not touch and stop on pins without an access point (DRT-1231) on nets that the ECO had not touched; with the other wires held as fixed shapes the router does not judge end-of-line and corner rules against them | the route runs in a session of its own; every net that keeps its wire holds it as special shapes while the ECO's nets are routed; a check in a new session runs the router's checker round each routed net, and a net that a marker pairs with a routed one is routed again with them in the next try | hold buffers: 3,073 violations after the first pass (run closure-2-eco); clock-pin moves on the whole database: 2,710 violations after two passes and DRT-1231 after 2 hours 11 minutes at 47.7 GB (run eco-move); with the wires held: 0 router violations in 2 minutes at 8.2 GB (run eco-held), but sign-off found 5 end-of-line and corner markers against held wires (run signoff-eco-held); with the check: 5 markers after the first try, none after the second with `net9347` and `_058367_` routed again, 5.7 minutes in all, and sign-off's routing and drc checks pass (runs eco-check, signoff-eco-check) |
| rtl check | synthesis widened register arrays into one memory word and merged equal registers, so 2,090 to 3,707 RTL registers had no partner | arrays mapped one word an element and read registers kept before synthesis | the check passes on the final netlist (run signoff-closure-2) |
| clock-gate enable slew | no design repair between placement and global route | the repair at global route fixes it | sign-off's electrical check passes, worst slew 292.5 ps of 320 at SS (run signoff-closure-2) |
| clock-pin slew | tree leaves not limited; then one flop hung on a leaf about 120 um away | 70 ps limit on the tree at the slow corner; the ECO moves a register clock pin more than 50 um from its leaf to the nearest leaf of the same gated clock | 8 pins over 60 ps at TT in run full-flat; one pin at 86.6 ps after the tree's limit (run signoff-eco-rvt); with the moves the worst pin is 30.1 ps, first with routing and DRC markers (run signoff-eco-held), then with the ECO route's check clean (run signoff-eco-check) |
| router violations | end-of-line keep-out between the access wires of one cell's pins on M2 | placement padding tried, with no effect | run closure-2 reached zero violations at the router's own end in its eighth pass (37,015, 4,524, 2,769 and 85 after the first four) in 198 minutes, with no antenna violation; routing, DRC and LVS pass on its final database (run signoff-closure-2) |
| router memory | the router's memory grows with the share of a pass done, not with threads | pinned at 10 threads | 45.8 GB as the router counts it and 46.9 GB resident in run closure-2; 46.7 GB as the router counts it and 45.6 GiB resident in run rebuild, on a 47 GB machine whose swap file stayed unused |
| route longer than a session | the router keeps its work in memory until its end, so a stop loses every pass | the router writes its database after each pass, and `make route` goes on from the newest one under the same stamp | tried on the flow's small gcd design (63 violations in the snapshot, none after the continued route); not yet used on this design, nor in the ECO's route |
| timing abstract | the abstract counted each output's load twice, since the model was written after the loads were set | the abstract is written without the port loads | the boundary check passes on the final database at SS, TT and FF, largest difference 5.6 ps against a 10 ps margin (run signoff-closure-2) |

## RTL freeze

Release 1.2's RTL is frozen at commit `bbf3995`, the last change to `rtl/`,
and its outline at commit `80bda50`.
The changes save area at unchanged function (run area-rtl): store readers
keep two words where their slot phases allow (28 of 32), writers of four
stores pack in place, one active copy of each weight table serves the
forward and inverse units of its level, the active registers load behind
clock gates, the inverse queues are sized to the sequencer's schedule, and
the lifting step adds its early rows once.
Each change passed the locked testbench; the whole set also passes the
unit benches, coverage (99.7% of lines, 98.6% of branches) and mutants, and
`make -C tests/diff all` compared it with release 1.1's RTL at every port
and clock edge (`DIFF PASS: 39 runs`), a comparison that finds a planted
one-bit narrower row count.
The outline is sized for 54% at 1.6:1 from the cell area that the netlist
is expected to reach after the tree and hold repair (see the floorplan
document):

| item | release 1.2 |
|---|---|
| standard cells, synthesized | 13,754 um2 (release 1.1: 16,488 um2) |
| standard cells after the tree and hold repair | 17,094 um2 (estimate) |
| macro area (nine `fakeram_256x64`) | 6,320 um2 |
| core (width x height) | 263.52 x 164.70 um (1.60:1) |
| die (width x height) | 267.84 x 169.02 um |
| utilization at that area | 54.0% |

Release 1.1's RTL was frozen at commit `838eab8`, and its outline was sized
for 54% at about 1.6:1 from the final database of run full-flat:

| item | value |
|---|---|
| standard-cell area after the tree and hold repair | 20,490 um2 |
| macro area (nine `fakeram_256x64`) | 6,320 um2 |
| core (width x height) | 281.178 x 176.58 um (1.59:1) |
| die (width x height) | 285.498 x 180.90 um |
| utilization at that area | 54.0% |

The specification plans the measured size, 125,595 cells after flat
synthesis in run closure-1, 23,168 of them registers, which is 2.6 times
the requirements' first estimate of 48,000 (pending row `cells_planned`).
The four lifting units hold 63% of the cells (`u_inv_l23` 20.4%, `u_inv_l1`
16.8%, `u_fwd_l23` 14.4%, `u_fwd_l1` 11.7%) and the five stores 31% (`u_l23`
12.3%), as the specification's section Size lists by unit.
A smaller netlist needs fewer store readers or five-tick lifting steps,
which the single-port schedule and the latency constant C = 200 do not
allow, so the freeze keeps it, and the outline is sized to it.
Two faults found by the design review stay open with the freeze, because
their fixes need wider coefficients or stored weights for which the nine
macros have no room (DR-14 and DR-15 in the design review, pending rows
`high_contrast_wrap` and `horizontal_update_weights`).

Figures below name the run that made them; the run table in `runs/`
gives each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz at SS, 0.63 V, 100 C | setup met in `func` and `shift` at SS, TT and FF: WNS +8.6 ps at SS (`u_stream_out.room` to `u_l1f.g_reader[4].load_q[2]`), +205.7 ps at TT, +269.8 ps at FF, TNS 0 | signoff-eco-check |
| AXI4-Lite, fabric clocks | 530 MHz, 1.0 GHz | met within the setup figures above (sign-off reports the worst over the clocks); after the tree WNS +496.7 ps and +206.2 ps in run full-flat | signoff-eco-check, full-flat |
| hold | met at every corner | +21.6 ps at SS in `func` and +21.2 ps in `shift`, +13.7 ps at TT and +5.0 ps at FF in both modes (from -9.3 ps on 10 endpoints before the ECO's swaps to RVT) | signoff-eco-check |
| routing | no overflow, DRC clean | global route without overflow (21.23% of the tracks); detailed routing to the router's own end, 0 violations, 0 shorts, 0 opens, 0 antenna violations; 806,419 um of wire (806,214 um as sign-off counts it) | closure-2, rebuild, signoff-eco-check |
| DRC, LVS | clean (no class of error beyond a stock block's) | DRC: no marker in a rule that stock blocks keep, on 111 of 551 windows; LVS: 0 shorts, 0 opens, every port labelled, every n-well tapped | signoff-eco-check |
| clock tree | sign-off's clock limits | port skew within its limits (`core_clk` 41.2 ps of 47.15 at SS); register clock pins at most 30.1 ps of slew at TT (limit 60) with the ECO's two clock-pin moves (one pin at 86.6 ps without them, run signoff-eco-rvt) | signoff-eco-check |
| electrical | no slew or capacitance miss, a buffer at every port | no pin over its limit at any corner, worst slew 292.5 ps of 320 at SS, every port buffered | signoff-eco-check |
| testbench on RTL | all runs pass | 12 of 12 pass | signoff-eco-check |
| testbench on the netlists | all runs pass | 24 of 24 (synthesized and final netlists, three random starts and all ones) with the store access check in the macro model | signoff-eco-check |
| final netlist against the synthesized netlist and the RTL | proved equal | equiv passes; rtl passes with register names kept through synthesis (24,349 of 24,351 next states proved, 2 on 64 random runs of 20,000 cycles) | signoff-eco-check |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 caught; survivors 28, 90 and 104 change nothing at any port or macro pin, as the verification plan shows | signoff-eco-check |
| frame time, 50 MP | under 55 ms | 53.11 ms (`bench_frame_us` 53,111) | signoff-eco-check |
| latency | `7 * line_period + C`, `C` at most 200 | `7 * 512 + 200` cycles (3,784) | signoff-eco-check |
| cells | the specification's measured 125,595 (the locked limits plan 96,000) | 126,443 synthesized with register names kept, about 119,000 as the size check counts them (buffers and ties aside; bar 144,000), 135,054 on the final database | signoff-eco-check |
| utilization | 54% | 53.5% on the final database (20,248 um2 of cells and 6,320 um2 of macros in a 49,650 um2 core) | signoff-eco-check |
| aspect ratio | about 1.6:1, long side east-west | 1.592 (281.178 x 176.58 um core, die 285.498 x 180.90 um) | signoff-eco-check |
| SLVT share | at most 25% of cells | 2.8% of 135,054 on the final database (and 61 RVT cells from the ECO) | signoff-eco-check |
| no control output unknown after reset | four-state simulation | `XPROP PASS` on the final netlist | signoff-eco-check |
| scan chains shift | every chain, bit-exact | `SCAN PASS`: 16 chains, 23,835 flops, on the final netlist | signoff-eco-check |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff-eco-check |
| static IR drop | 3% per rail | 1.62% on VDD (11.3 mV) and 1.40% on VSS (9.81 mV), static, at 89.34 mW of workload power at TT | signoff-eco-check |
| hand-off views | timing abstract agrees with flat timing | within 5.6 ps at SS, 3.5 ps at TT and 2.5 ps at FF against a 10 ps margin | signoff-eco-check |
| 256x128 references | none | the kit copy has no 256x128 view, and the build stops on a planted reference | withdrawn-macro |
| CI | passes, aims at 20 minutes | the CI service measured 21.3 minutes at commit `f7ee93b`, where its make ran the flow's synthesis twice at once, and 21.0 minutes at `c7d3aa5`, with that fixed; `.ci/run` from a clean clone with an empty HOME: `ci: 4 passed, 0 failed` in 9.9 minutes at `9fba045` on a newer machine of this kind beside the main flow (flow branch 594 s); since `18d85c9` the power grid check runs once a supply net, not once a mode, which saves work but not time on this machine; the service measured 7.5 minutes (452 s) at `05fefb5`; at `0a8b8d5`, with release 1.2's smaller netlist, a clean clone took 7.1 minutes here (flow branch 426 s) beside the release 1.2 clock tree and global route | ci-time, ci-power-grid, layout-1.2 |

Open items are listed with their figures in `tb/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `eaw` |
| `tb/` | top-level testbench, the project's own macro model |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases and their generator |
| `tests/unit/` | unit benches of the leaf modules and units |
| `tests/diff/` | differential comparison with release 1.1's RTL at the ports, run by hand |
| `tests/xprop/` | four-state check of a netlist in Icarus Verilog |
| `tests/scan/` | scan shift check of a placed or routed netlist in Icarus Verilog |
| `tests/eco/` | check that the ECO swaps a cell only to a twin with the same routing shapes |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | kit set-up, slot-table generator, own checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, microarchitecture, floorplan, clocking, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
Only a `SIGNOFF PASS` from `signoff run signoff/eaw.toml` is a sign-off.
Detailed routing of release 1.2's netlist peaks at 40.3 GB as the router
counts it with its pinned 10 threads, 41.3 GB resident, and the machine's
used memory at 41.0 GB, with no swap used (run layout-1.2); release 1.1's
peaked at 45.8 to 46.7 GB (runs closure-2 and rebuild).
The ECO's route, which holds every other wire, peaked at 8.3 GB in release
1.1 (runs eco-held and eco-check).
`make signoff` therefore needs a machine of 48 GB; a swap file of 8 GB is
advised as a margin, since the router's memory grows with the share of a
pass done.
From a clean checkout, run layout-1.2 reached the routed database in
2 hours 13 minutes on 15 cores (the detailed route 102 minutes of it), and
the ECO, the final stages and the sign-off run with the views beside it
took 39 minutes more in one call of make (run signoff-1.2).
The design is flat, so the requirement of flat timing across a hierarchy
does not apply.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, store-table check, `signoff run --only lock,design,bench,mutants,coverage`, and the flow through global placement with the early sign-off run and the floorplan check (`.ci/run` calls it) |
| `make platform` | run-time ASAP7 platform copy under `build/platform`, without 256x128 views |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, each saving its database under `build/flow` and redone only when its inputs' content changes; `route` goes on from the router's newest pass after a stop; `eco` runs sign-off's slack check on the routed database, the repair on its parasitics (`flow/eco/hold.tcl`) and the ECO's route (`flow/eco/route.tcl`); the repair makes threshold swaps (LVT to SLVT for setup, to RVT for hold), which keep every wire, and moves each register clock pin more than 50 um from its leaf buffer to the nearest leaf of the same gated clock (`ECO_CLOCK_MOVES=0` leaves the moves out); `ECO_HOLD=1` adds hold buffers; the moved and added nets are routed while every other net holds its wire as fixed special shapes, and a check in a session of its own (`flow/eco/check.tcl`) reads the router's checker round each routed net and has the route tried again with any net that a marker pairs with a routed one |
| `make views` | hand-off views of the final database under `build/views` (see the integration notes) |
| `make signoff` | the flow to GDS, the whole sign-off run (`SIGNOFF_ARGS=--record` keeps its figures), the project's own checks on the final database (floorplan and scan targets, scan shift through every chain, four-state check), and the hand-off views with their boundary check |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the reference model |
| `python3 scripts/store_tables.py` | regenerates the store slot tables |

## Release 1.2

Release 1.2 is the signed-off design, commit `3908353`, tagged `v1.2`.
Its design is the final database of run signoff-1.2, which `make signoff`
rebuilds from a clean checkout (runs layout-1.2 and signoff-1.2): run
layout-1.2's route (0 router violations after pass 7) with the ECO's 54
threshold swaps to RVT and one clock-pin move.
Its whole sign-off run is run signoff-1.2 (`SIGNOFF PASS`, 28 checks
passed, figures in `runs/signoff.csv`).
`signoff run signoff/eaw.toml --release` on the same database at commit
`3908353` ended `SIGNOFF PASS` with 29 checks passed, the record check
among them (20 of 20 figures within their tolerance of `runs/signoff.csv`;
run release-1.2, 12 threads, 22 minutes).
The hand-off views are built by `make signoff` under `build/views` and are
not committed; their boundary check passed against flat timing within
5.4 ps at SS, 2.7 ps at TT and 2.2 ps at FF.
The pending rows `high_contrast_wrap` and `horizontal_update_weights` (the
design review's DR-14 and DR-15), `cells_planned` and
`mutant_active_table_bit` stand in `tb/pending`; no check fails on them.

| figure | release 1.2 (runs layout-1.2, signoff-1.2) | release 1.1 (runs rebuild, signoff-eco-check) |
|---|---|---|
| cells, synthesized | 104,035 (with register names kept; 104,044 in the synthesis report) | 126,443 |
| cells, final database | 112,111 | 135,054 |
| registers, synthesized | 20,279 | 23,935 |
| standard-cell area, synthesized | 13,754 um2 | 16,488 um2 |
| standard-cell area, final | 17,032 um2 | 20,248 um2 |
| core, die | 263.52 x 164.70 um, 267.84 x 169.02 um (45,270 um2) | 281.178 x 176.58 um, 285.498 x 180.90 um (51,647 um2) |
| utilization, aspect | 53.8%, 1.600 | 53.5%, 1.592 |
| setup WNS at SS, TT, FF (`func`) | +12.8, +218.0, +294.2 ps | +8.6, +205.7, +269.8 ps |
| hold WNS at SS, TT, FF (`func`) | +23.0, +13.4, +3.7 ps | +21.6, +13.7, +5.0 ps |
| TNS | 0 in every mode and corner | 0 |
| workload power at TT | 82.03 mW | 89.34 mW |
| of it clock network | 24.10 mW | 27.73 mW |
| of it macros | 27.30 mW | 27.43 mW |
| of it leakage | 1.61 mW | not split in the record |
| static IR drop, `VDD` and `VSS` | 1.17% (8.21 mV), 1.05% (7.36 mV) | 1.62%, 1.40% |
| SLVT share | 3.0% of 112,111 | 2.8% of 135,054 |
| register clock-pin slew at TT | 31.3 ps | 30.1 ps |
| wire length | 681,995 um | 806,214 um |
| DRC, LVS | 0 judged markers (92 of 459 windows), clean | 0 (111 of 551 windows), clean |
| detailed route at 10 threads | 102 minutes, peak 40.3 GB as the router counts it, 41.3 GB resident | 127 minutes, 46.7 GB (45.6 GiB resident) |
| clean checkout to routed database | 2 hours 13 minutes | 2 hours 51 minutes |
| ECO, final stages and sign-off run | 39 minutes in one call of make | about 50 minutes in two calls |

The output stall, which set release 1.1's worst setup path at SS
(`u_stream_out.room` to `u_l1f.g_reader[4].load_q[2]`, +8.6 ps), now
ends at store writers' clock-gate enables: +168.0 ps at placement with
ideal clocks and +28.7 ps on the final database with sign-off's SS
parasitics (`scripts/stall_path.tcl`); the room register drives four gates
and reaches 463 endpoints. Sign-off's worst setup path at SS is now the
core reset synchronizer into the level-2/3 store's tick gate (+12.8 ps).

## Release 1.1

Release 1.1 was the signed-off design before release 1.2, tagged `v1.1`.
Its design is the final database of run eco-check, which `make signoff`
rebuilds from a clean checkout (runs rebuild, eco-check and
signoff-eco-check), with the ECO's 75 threshold swaps and two clock-pin
moves. Its whole sign-off run is run signoff-eco-check (commit `08fa4ab`,
`SIGNOFF PASS`, 28 checks passed), and `signoff run signoff/eaw.toml
--release` on the same database ended `SIGNOFF PASS` with 29 checks
passed, the record check among them (20 of 20 figures within their
tolerance of `runs/signoff.csv`; run release-1.1).
The hand-off views (GDS, LEF, netlists, SPEF, Liberty and SDC at SS, TT
and FF) are built by `make signoff` under `build/views` and are not
committed; their boundary check passed against flat timing within 5.6 ps.
The pending rows `high_contrast_wrap` and `horizontal_update_weights` (the
design review's DR-14 and DR-15) and `cells_planned` stand with the frozen
RTL; no check fails on them.

## Release 1.0

Release 1.0 is commit `a3e3394`, tagged `v1.0`.
Its design is the final database of run eco-rvt, which `make signoff`
rebuilds from the tagged commit with the clock-pin moves off (the rebuilt
`6_final.def` was compared with run eco-rvt's, see the record of run
signoff-eco-held), and its whole sign-off run is run signoff-eco-rvt
(commit `a0f7783`, `SIGNOFF OPEN`, 27 checks passed).
The design is not signed off. One miss stays open, as the requirements
allow for a target that three different attempts have missed: one
register clock pin at 86.6 ps of slew at TT against 60 ps (pending row
`eaw:clocks`, with its cause). Every path meets setup and hold at SS, TT
and FF with that slew.
The pending rows `high_contrast_wrap` and `horizontal_update_weights` (the
design review's DR-14 and DR-15) and `cells_planned` stand with the
frozen RTL.
`signoff run signoff/eaw.toml --release` was not run to its end, since an
item is open (a start on run eco-held's database was stopped once its drc
check had failed).
