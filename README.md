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

![routed layout](runs/img/route-check-final.png)

*The final database of run route-check, the layout of the RTL here: run
layout-1.5's route with the ECO's 24 threshold swaps, one delay cell, two
drivers upsized for slew and 88 nets routed again. Standard cells, the nine
macros, the supply straps and the signal wires; fill cells are not drawn.*

## Status

The RTL here is signed off at 1.06 GHz (`signoff/eaw.toml`) and at
1.15 GHz (`signoff/eaw_1150.toml`): `make signoff SIGNOFF_ARGS=--record`
ended `SIGNOFF PASS` with 28 checks under each configuration on one final
database, with the own checks and both grades' views passing (run
route-check).
It is release 1.4's RTL with the mend of DR-15: the horizontal inverse
update weighs each detail by the forward's table index, carried in the
stores' free words (run index-queue-mend; design review, DR-15).
No release run (`signoff run --release`) has been made of it, so release
1.4, commit `1b8820c`, stays the current release (run release-1.4).
The constraints take `core_clk`'s period from `EAW_CORE_PERIOD`, 869 ps
unless it is set, and `signoff/eaw.toml` sets 943.

These items stay open in `tb/pending`, and no check fails on them:

- `cells_planned`: synthesis gives 106,943 cells (run layout-1.5), 2.2 times the requirements' first estimate of about 48,000, and the size check plans the locked limits' 96,000.
- `high_contrast_wrap`: details wrap above the wrap-free local contrast (design review DR-14); coefficients that keep their true values do not fit the nine macros (run coefficient-range).
- `mutant_active_table_bit`: mutant 15 (14 in earlier draws) survives the locked testbench and is caught only by the differential comparison.

The release history is in the Cusk-EAW release notes, and the classes of
miss met in closure, with their causes and fixes, are in Cusk-EAW closure.

## Targets

Each figure names the run that made it; the run table in `runs/` gives
each run's commit. Release 1.4's figures come from one final database,
judged under both grades (run signoff-1.4 unless named).

The layout of the RTL here read as follows in its sign-off run (run
route-check, both grades on one final database).

| figure | at 1.15 GHz | at 1.06 GHz |
|---|---|---|
| verdict | `SIGNOFF PASS`, 28 checks | `SIGNOFF PASS`, 28 checks |
| setup WNS `func` SS, TT, FF | +18.9, +137.5, +173.9 ps; TNS 0 | +92.9, +211.5, +247.9 ps; TNS 0 |
| setup WNS `shift` SS, TT, FF | +6,447.0, +6,551.7, +6,598.9 ps | the same |
| hold WNS `func` and `shift` SS, TT, FF | +23.3, +14.1, +0.6 ps | the same |
| cells, area | 106,943 synthesized (run layout-1.5), 116,732 placed; 17,926 um2 of standard cells, 56.3% of the core with the macros | the same |
| workload power at TT, IR drop | 91.50 mW; 1.81% | 84.58 mW; 1.67% |
| frame time, latency | 48.92 ms; 3,784 cycles | 53.11 ms; 3,784 cycles |
| routing | 713,534 um; global route without overflow (21.71%), router clean after pass 8 (run layout-1.5); the route check's two markers and the ECO's nets routed again in five tries, 0 markers at sign-off | the same |
| hand-off views | boundary check within 4.8, 3.0 and 2.1 ps at SS, TT and FF | the same |

The table below gives release 1.4's figures.

| target | requirement | release 1.4 at 1.15 GHz | release 1.4 at 1.06 GHz | release 1.3 (signoff-1.3), 1.15 GHz |
|---|---|---|---|---|
| core clock | 1.06 GHz at SS, 0.63 V, 100 C (and the 1.15 GHz grade's 0.869 ns) | setup WNS +11.0 ps at SS, +122.7 at TT, +174.3 at FF; TNS 0 | +85.0, +196.7, +248.3 ps; TNS 0 | +17.2, +154.0, +221.5 ps |
| AXI4-Lite, fabric clocks | divided by two, synchronous; 1.0 GHz asynchronous | 1.738 ns and 1.000 ns, within the figures above | 1.886 ns and 1.000 ns | the same as release 1.4 |
| hold | met at SS and FF | `func` +24.2, +12.6, +0.6 ps at SS, TT, FF; `shift` +14.6, +12.6, +0.6 ps | the same | `func` +23.8, +14.7, +5.0; `shift` +22.7, +11.5, +2.0 ps |
| uncertainty and port budgets | setup 30 ps (core, fabric) and 60 ps (AXI4-Lite), hold 10 ps; pixel 380 ps, AXI4-Lite 1.0 ns, pass-through 500 ps | sign-off's constraint checks pass, no endpoint unconstrained; `core_clk` port skew 37.6 ps in `shift`, 16.8 in `func` | the same | port skew 23.3 ps |
| scan | shift at 100 MHz, full scan | `SCAN PASS`, 16 chains; `shift` setup +6,484.1 ps at SS | the same | `SCAN PASS`; +6,475.7 ps |
| SLVT share | at most 25% of cells | 3.59% of 112,821 cells (16 RVT and one SLVT from the ECO) | the same | 3.44% of 112,857 (30 RVT) |
| cells, cell area | about 48,000 (the locked limits plan 96,000) | 103,789 synthesized (run layout-1.4), 112,821 final; 17,065 um2 of standard cells | the same | 104,044; 112,857; 17,090 um2 |
| outline, utilization | about 1.6:1, long side east-west, 54% | release 1.2's die 267.84 x 169.02 um (45,270 um2), macros and fences held (floorplan check); 53.9% of the core (17,065 + 6,320 um2 of 43,402) | the same | 53.9% |
| pins, layers | pixel in and AXI4-Lite west, out east, pass-through centered; signals M1 to M7, power M8 and M9 | the floorplan check passes; no signal above M7 | the same | the same |
| workload power at TT | (for the drop) | 88.66 mW: clock 25.82, registers 19.42, combinational 13.89, macros 29.53, leakage 1.61 | 81.96 mW: 23.89, 17.96, 12.81, 27.30, 1.61 | 88.68 mW |
| static IR drop | 3% per rail | 1.20% on VDD (8.39 mV), 1.29% on VSS (9.06 mV) | 1.10%, 1.19% | 1.35%, 1.23% |
| frame time, 50 MP | under 55 ms (1.15 GHz grade: under 50 ms) | 48.92 ms (`frame_us_1150`) | 53.11 ms (`bench_frame_us`) | 48.92 ms |
| latency | `7 * line_period + C`, `C` at most 200 | 3,784 cycles (`7 * 512 + 200`) | the same | the same |
| routing | no overflow, DRC clean | global route without overflow (20.72%, run layout-1.4); 0 router violations after pass 8, 0 shorts and opens, 680,366 um | the same | 20.81%; 0; 682,984 um |
| DRC, LVS | no class of error beyond a stock block's | 0 markers in judged rules on 92 of 459 windows; LVS clean | the same | the same |
| clock tree | sign-off's clock limits | register clock pins at most 27.9 ps of slew at TT (limit 60), after the ECO moved `u_l1f.clear_q` from a tree net to a leaf (run signoff-1.4) | the same | 30.8 ps, no pin moved |
| testbench, equivalence | all runs pass; netlists equal | 12 of 12 on RTL, 24 of 24 on the netlists; equiv and rtl pass | the same | the same |
| mutants, coverage | 85% and 70% caught; 90% of lines and branches | 28 of 30 and 19 of 20 (survivors 14, 29, 105); 99.7% lines, 99.0% branches | the same | 28 of 30 and 19 of 20; 99.7%, 98.6% |
| four-state check | no control output unknown after reset | `XPROP PASS` | the same | the same |
| hand-off views | abstract agrees with flat timing | within 5.7, 3.8 and 2.7 ps at SS, TT and FF (margin 10) | the same, on the 1.06 GHz views | 6.4, 4.3, 2.9 ps |
| flow against sign-off | the flow closes to sign-off's figures | the flow's extraction equals sign-off's at every endpoint (run correlation); its global-route estimate reads setup 12 to 37 ps pessimistic | | |
| detailed route | | 1 h 44 min at 10 threads, peak 43.6 GB as the router counts it, 44.7 GB resident (run layout-1.4) | | 1 h 59 min, 41.6 GB (grade-2) |
| release | sign-off passes on the release | `SIGNOFF PASS`, 29 checks, record 21 of 21 (run release-1.4) | `SIGNOFF PASS`, 29 checks, record 20 of 20 | `SIGNOFF PASS`, 29 checks, record 21 of 21 (release-1.3) |
| 256x128 references | none | the kit copy has no 256x128 view, and the build stops on a planted reference (run withdrawn-macro) | | |
| CI | passes, aims at 20 minutes | `.ci/run` from a clean clone with an empty `HOME` at `84d4796`, both grades' early runs and the reset, weight and width benches: `ci: 7 passed, 0 failed` in about 10 minutes (run route-check) | | |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
Only a `SIGNOFF PASS` from `signoff run signoff/eaw.toml` (1.06 GHz) and
`signoff run signoff/eaw_1150.toml` (1.15 GHz) is a sign-off.
Detailed routing of release 1.4 peaks at 43.6 GB as the router counts it
with its pinned 10 threads and 44.7 GB resident (run layout-1.4).
`make signoff` therefore needs a machine of 48 GB; a swap file of 8 GB is
advised as a margin, since the router's memory grows with the share of a
pass done.
The stages of release 1.4 took 10 minutes to placement, 6 for the tree,
16 for global route and 1 hour 44 minutes for the detailed route, all at
8 threads but the route (run layout-1.4), and the ECO, the final stages
and both sign-off runs with the views beside them 73 minutes in one call
of make, about 25 of them in the ECO's route (run signoff-1.4).
The design is flat, so the requirement of flat timing across a hierarchy
does not apply.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, store-table check, `signoff run --only lock,design,bench,mutants,coverage`, the reset, weight and width benches (`make resets`, `make weights`, `make widths`), and the flow through global placement with the early sign-off runs and the floorplan check (`.ci/run` calls it) |
| `make platform` | run-time ASAP7 platform copy under `build/platform`, without 256x128 views |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `route_check`, `eco`, `final` | flow stages, each saving its database under `build/flow` and redone only when its inputs' content changes; `route` goes on from the router's newest pass after a stop; `route_check` runs the router's checker on the whole routed die and looks for each marker again in a box 1 um round it (`flow/route_check.tcl`), since the whole-die run also reports markers at the edges of its own tiles, and lists the nets of the markers found again; `eco` runs sign-off's slack check on the routed database, the repair on its parasitics (`flow/eco/hold.tcl`) and the ECO's route (`flow/eco/route.tcl`); the repair makes threshold swaps (LVT to SLVT for setup, to RVT for hold), which keep every wire, gives the driver of a net over its slew limit on extracted wires a stronger cell of its family, puts a delay cell before a hold pin that the swaps leave below zero, and moves each register clock pin more than 50 um from its leaf buffer to the nearest leaf of the same gated clock (`ECO_CLOCK_MOVES=0` leaves the moves out); `ECO_HOLD=1` adds hold buffers; the moved and added nets and those of `route_check`'s list are routed while every other net holds its wire as fixed special shapes, and a check in a session of its own (`flow/eco/check.tcl`) reads the router's checker round each routed net and has the route tried again with any net that a marker pairs with a routed one |
| `make early` | `signoff run --early` on the placed database for both grades, `signoff/eaw.toml` into `build/early` and `signoff/eaw_1150.toml` into `build/early_1150`; CI's early run judges both as well |
| `make views` | hand-off views of the final database, the 1.15 GHz grade's under `build/views` and, with `EAW_CORE_PERIOD=943 make views VIEWS_OUT=build/views_1060`, the 1.06 GHz grade's (`make signoff` writes both; see the integration notes) |
| `make signoff` | the flow to GDS, the whole sign-off run of both configurations on the one final database (`signoff/eaw.toml` into `build/signoff`, `signoff/eaw_1150.toml` into `build/signoff_1150`; `SIGNOFF_ARGS=--record` keeps their figures), the project's own checks on the final database (floorplan and scan targets, scan shift through every chain, four-state check), and the hand-off views with their boundary check |
| `make weights`, `make widths` | the weight bench (`tests/weights`) and the width bench (`tests/widths`), both part of `make ci` |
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
| `tests/diff/` | differential comparison with the RTL of commit `a5e6ca0` at the ports, run by hand |
| `tests/xprop/` | four-state check of a netlist in Icarus Verilog |
| `tests/scan/` | scan shift check of a placed or routed netlist in Icarus Verilog |
| `tests/resets/` | reset bench: each reset asserted across the other domain's handshakes, judged at the ports (in CI) |
| `tests/eco/` | check that the ECO swaps a cell only to a twin with the same routing shapes |
| `tests/common/` | ports, clocks, AXI4-Lite master and pixel stream shared by the port-level benches |
| `tests/weights/` | weight bench: the horizontal inverse update at a low gain against the requirements' rule, judged at the ports (in CI) |
| `tests/widths/` | width bench: 36 stripes of every width in turn, with stalls, against the model at the ports (in CI) |
| `tests/flight/` | count of the horizontal details of each level held between the forward and the inverse, run by hand |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | kit set-up, slot-table generator, own checks and reports |
| `signoff/` | sign-off configurations of both grades, locked limits |
| `doc/` | specification, interface, microarchitecture, floorplan and clocking, clocks and resets, verification, design review, integration notes, closure, release notes |
| `runs/` | table of runs and a record of each run that decided something |
