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

*The final database of release 1.2 (run signoff-1.2: run layout-1.2's
route with the ECO's 54 threshold swaps and one clock-pin move): standard
cells, the nine macros, the supply straps and the signal wires. Fill cells
are not drawn.*

## Status

Release 1.2, commit `3908353` (tag `v1.2`), is the signed-off release.
Its whole sign-off run, `make signoff SIGNOFF_ARGS=--record` on run
layout-1.2's route, ended `SIGNOFF PASS` with 28 checks passed (run
signoff-1.2), and its release run, `signoff run signoff/eaw.toml
--release`, ended `SIGNOFF PASS` with 29 (run release-1.2).
Main's head adds the configuration of a 1.15 GHz speed grade
(`signoff/eaw_1150.toml`).
The constraints' periods are now variables that default to that grade's
0.869 ns, and `signoff/eaw.toml` sets 0.943 ns.
The 1.15 GHz grade is work in progress and is not signed off.

These items stay open in `tb/pending`, and no check fails on them:

- `cells_planned`: synthesis gives 104,044 cells, 2.2 times the requirements' first estimate of about 48,000, and the size check plans the locked limits' 96,000.
- `high_contrast_wrap`: details wrap above the wrap-free local contrast (design review DR-14).
- `horizontal_update_weights`: the horizontal inverse update weighs with details rebuilt from modified bands (DR-15).
- `mutant_active_table_bit`: mutant 14 survives the locked testbench and is caught only by the differential comparison.

The release history, with release 1.2's figures beside release 1.1's, is in
the Cusk-EAW release notes, and the classes of miss met in closure, with
their causes and fixes, are in Cusk-EAW closure.

## Targets

Each figure is release 1.2's and names the run that made it; the run table
in `runs/` gives each run's commit.

| target | requirement | release 1.2 | run |
|---|---|---|---|
| core clock | 1.06 GHz at SS, 0.63 V, 100 C | setup met in `func` and `shift` at SS, TT and FF, TNS 0: WNS +12.8 ps at SS (core reset synchronizer to the level-2/3 store's tick-gate enable), +218.0 ps at TT, +294.2 ps at FF | signoff-1.2 |
| AXI4-Lite and fabric clocks | 530 MHz, divided from core and synchronous; 1.0 GHz, asynchronous | signed off at 1.886 ns and 1.000 ns, met within the setup figures above, which are the worst over the three clocks | signoff-1.2 |
| hold | met at SS and FF | `func`: +23.0 ps at SS, +13.4 ps at TT, +3.7 ps at FF; `shift`: +9.6, +6.2 and +3.7 ps | signoff-1.2 |
| uncertainty and port budgets | setup 30 ps (core, fabric) and 60 ps (AXI4-Lite), hold 10 ps; pixel streams 380 ps, AXI4-Lite 1.0 ns, pass-through 500 ps | sign-off's constraint checks pass (periods, uncertainty, port delays, drivers and loads), no endpoint unconstrained; worst output setup +152.8 ps at SS (`m_axis_tvalid`) | signoff-1.2 |
| scan | shift at 100 MHz, full scan | `SCAN PASS`: 16 chains, 20,179 flops, on the final netlist; `shift` setup +6,455.8 ps at SS | signoff-1.2 |
| SLVT share | at most 25% of cells | 3.0% of 112,111 cells (and 54 RVT cells from the ECO) | signoff-1.2 |
| outline | about 1.6:1, long side east-west, 54%, fixed at RTL freeze | core 263.52 x 164.70 um (1.600), die 267.84 x 169.02 um (45,270 um2), fixed at `80bda50`; 53.8% (17,032 um2 of cells, 6,320 um2 of macros, 43,402 um2 of core) | signoff-1.2 |
| pins | pixel in and AXI4-Lite west, pixel out east, pass-through centered south and north | the floorplan check passes on the final database | signoff-1.2 |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, no net above M7; supply mesh on M8 and M9 | signoff-1.2 |
| static IR drop | 3% per rail | 1.17% on VDD (8.21 mV), 1.05% on VSS (7.36 mV), at 82.03 mW of workload power at TT | signoff-1.2 |
| frame time, 50 MP | under 55 ms | 53.11 ms (`bench_frame_us` 53,110.9) | signoff-1.2 |
| latency | `7 * line_period + C`, `C` at most 200 | 3,784 cycles at a 512-sample line (`7 * 512 + 200`) | signoff-1.2 |
| vertical lifting step | at most 13 cycles from store read to write-back | the RTL's 13-tick assertion holds in all 12 testbench runs | signoff-1.2 |
| cells | about 48,000 (the locked limits plan 96,000, bar 144,000) | 104,044 synthesized (104,035 standard cells as sign-off counts them, 99,140 without buffers and ties), 112,111 on the final database | area-rtl, signoff-1.2 |
| routing | no overflow, DRC clean | global route without overflow (20.79% of the tracks); detailed route to its own end, 0 violations, shorts and opens; 681,995 um of wire | layout-1.2, signoff-1.2 |
| DRC, LVS | no class of error beyond a stock block's | DRC: 0 markers in judged rules on 92 of 459 windows; LVS: 0 shorts, 0 of 111,790 nets open, every port labelled, every n-well tapped | signoff-1.2 |
| clock tree | sign-off's clock limits | port skew `core_clk` 18.0 ps of 47.15 at SS; register clock pins at most 31.3 ps of slew at TT (limit 60) | signoff-1.2 |
| electrical | no slew or capacitance miss, a buffer at every port | no pin over its limit, worst slew 280.9 ps of 320 at SS, every port buffered | signoff-1.2 |
| testbench | all runs pass on RTL and netlists | 12 of 12 on RTL, 24 of 24 on the synthesized and final netlists | signoff-1.2 |
| equivalence | final netlist equal to the synthesized netlist and the RTL | equiv passes; rtl: 20,709 of 20,715 next states proved, 6 on 64 random runs of 20,000 cycles | signoff-1.2 |
| mutants | at least 85% of all, 70% of control | 28 of 30 and 19 of 20 caught (survivors 14, 29 and 104) | signoff-1.2 |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff-1.2 |
| no control output unknown after reset | four-state simulation | `XPROP PASS` on the final netlist | signoff-1.2 |
| hand-off views | timing abstract agrees with flat timing | within 5.4 ps at SS, 2.7 ps at TT and 2.2 ps at FF (margin 10 ps) | signoff-1.2, handoff-1.2 |
| 256x128 references | none | the kit copy has no 256x128 view, and the build stops on a planted reference | withdrawn-macro |
| release | sign-off passes on the release | `SIGNOFF PASS`, 29 checks, record 20 of 20 | release-1.2 |
| CI | passes, aims at 20 minutes | `.ci/run` from a clean clone with an empty `HOME` at `f1a52c6`, with both grades' early runs: `ci: 4 passed, 0 failed` in 8.5 minutes (flow branch 508 s) beside run grade-2's global route | grade-2 |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
Only a `SIGNOFF PASS` from `signoff run signoff/eaw.toml` is a sign-off.
Detailed routing of release 1.2 peaks at 40.3 GB as the router counts it
with its pinned 10 threads, 41.3 GB resident (run layout-1.2).
`make signoff` therefore needs a machine of 48 GB; a swap file of 8 GB is
advised as a margin, since the router's memory grows with the share of a
pass done.
From a clean checkout, run layout-1.2 reached the routed database in
2 hours 13 minutes on 15 cores, and the ECO, the final stages and the
sign-off run with the views beside it took 39 minutes more in one call of
make (run signoff-1.2).
The design is flat, so the requirement of flat timing across a hierarchy
does not apply.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, store-table check, `signoff run --only lock,design,bench,mutants,coverage`, and the flow through global placement with the early sign-off runs and the floorplan check (`.ci/run` calls it) |
| `make platform` | run-time ASAP7 platform copy under `build/platform`, without 256x128 views |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, each saving its database under `build/flow` and redone only when its inputs' content changes; `route` goes on from the router's newest pass after a stop; `eco` runs sign-off's slack check on the routed database, the repair on its parasitics (`flow/eco/hold.tcl`) and the ECO's route (`flow/eco/route.tcl`); the repair makes threshold swaps (LVT to SLVT for setup, to RVT for hold), which keep every wire, and moves each register clock pin more than 50 um from its leaf buffer to the nearest leaf of the same gated clock (`ECO_CLOCK_MOVES=0` leaves the moves out); `ECO_HOLD=1` adds hold buffers; the moved and added nets are routed while every other net holds its wire as fixed special shapes, and a check in a session of its own (`flow/eco/check.tcl`) reads the router's checker round each routed net and has the route tried again with any net that a marker pairs with a routed one |
| `make early` | `signoff run --early` on the placed database for both grades, `signoff/eaw.toml` into `build/early` and `signoff/eaw_1150.toml` into `build/early_1150`; CI's early run judges both as well |
| `make views` | hand-off views of the final database, the 1.15 GHz grade's under `build/views` and, with `EAW_CORE_PERIOD=943 make views VIEWS_OUT=build/views_1060`, the 1.06 GHz grade's (`make signoff` writes both; see the integration notes) |
| `make signoff` | the flow to GDS, the whole sign-off run of both configurations on the one final database (`signoff/eaw.toml` into `build/signoff`, `signoff/eaw_1150.toml` into `build/signoff_1150`; `SIGNOFF_ARGS=--record` keeps their figures), the project's own checks on the final database (floorplan and scan targets, scan shift through every chain, four-state check), and the hand-off views with their boundary check |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the reference model |
| `python3 scripts/store_tables.py` | regenerates the store slot tables |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `eaw` |
| `tb/` | top-level testbench, the project's own macro model, the open items |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases and their generator |
| `tests/unit/` | unit benches of the leaf modules and units |
| `tests/diff/` | differential comparison with release 1.2's RTL at the ports, run by hand |
| `tests/xprop/` | four-state check of a netlist in Icarus Verilog |
| `tests/scan/` | scan shift check of a placed or routed netlist in Icarus Verilog |
| `tests/eco/` | check that the ECO swaps a cell only to a twin with the same routing shapes |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | kit set-up, slot-table generator, own checks and reports |
| `signoff/` | sign-off configurations of both grades, locked limits |
| `doc/` | specification, interface, microarchitecture, floorplan and clocking, clocks and resets, verification, design review, integration notes, closure, release notes |
| `runs/` | table of runs and a record of each run that decided something |
