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

![routed layout](runs/img/signoff-1.3-final.png)

*The final database of release 1.3 (run signoff-1.3: run grade-2's route
with the ECO's 31 threshold swaps): standard cells, the nine macros, the
supply straps and the signal wires. Fill cells are not drawn.*

## Status

Release 1.3, commit `3d00f95`, is the signed-off release: one layout signed
off at 1.06 GHz (`signoff/eaw.toml`) and at 1.15 GHz
(`signoff/eaw_1150.toml`) on release 1.2's footprint (die, pins, macros,
fences and power grid unchanged) and release 1.2's RTL.
Its whole run, `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7` on run
grade-2's route, ended `SIGNOFF PASS` with 28 checks passed under each
configuration (run signoff-1.3), and `signoff run --release` under each
ended `SIGNOFF PASS` with 29 checks, the record check among them (run
release-1.3).
Release 1.2 (`3908353`, run signoff-1.2) stays buildable from its own
commit.
The constraints take `core_clk`'s period from `EAW_CORE_PERIOD`, 869 ps
unless it is set, and `signoff/eaw.toml` sets 943.

The RTL here differs from release 1.3's in the register file
alone, and it is not laid out or signed off: an AXI4-Lite reset no longer
lets a pending copy load the shadow set's reset values, and the core reset
no longer gates the AXI4-Lite readies (run reset-mends; the release notes
give both).
It passes the locked testbench, the unit benches, the reset bench and CI's
flow through global placement, and `make signoff` would build a new layout
from it.
The figures below are release 1.3's.

These items stay open in `tb/pending`, and no check fails on them:

- `cells_planned`: synthesis gives 104,044 cells, 2.2 times the requirements' first estimate of about 48,000, and the size check plans the locked limits' 96,000.
- `high_contrast_wrap`: details wrap above the wrap-free local contrast (design review DR-14); coefficients that keep their true values do not fit the nine macros (run coefficient-range).
- `horizontal_update_weights`: the horizontal inverse update weighs with details rebuilt from modified bands (DR-15); carrying the forward's 4-bit table indices through a FIFO a level fits the nine macros by count (158 of 160 free words, run update-weight-schemes) and is not built.
- `mutant_active_table_bit`: mutant 14 survives the locked testbench and is caught only by the differential comparison.

The release history is in the Cusk-EAW release notes, and the classes of
miss met in closure, with their causes and fixes, are in Cusk-EAW closure.

## Targets

Each figure names the run that made it; the run table in `runs/` gives
each run's commit. Release 1.3's figures come from one final database,
judged under both grades (run signoff-1.3 unless named).

| target | requirement | release 1.3 at 1.15 GHz | release 1.3 at 1.06 GHz | release 1.2 (signoff-1.2) |
|---|---|---|---|---|
| core clock | 1.06 GHz at SS, 0.63 V, 100 C (and the 1.15 GHz grade's 0.869 ns) | setup WNS +17.2 ps at SS, +154.0 at TT, +221.5 at FF; TNS 0 | +91.2, +228.0, +295.5 ps; TNS 0 | +12.8, +218.0, +294.2 ps |
| AXI4-Lite, fabric clocks | divided by two, synchronous; 1.0 GHz asynchronous | 1.738 ns and 1.000 ns, within the figures above | 1.886 ns and 1.000 ns | 1.886 ns and 1.000 ns |
| hold | met at SS and FF | `func` +23.8, +14.7, +5.0 ps at SS, TT, FF; `shift` +22.7, +11.5, +2.0 ps | the same | `func` +23.0, +13.4, +3.7; `shift` +9.6, +6.2, +3.7 ps |
| uncertainty and port budgets | setup 30 ps (core, fabric) and 60 ps (AXI4-Lite), hold 10 ps; pixel 380 ps, AXI4-Lite 1.0 ns, pass-through 500 ps | sign-off's constraint checks pass, no endpoint unconstrained; `core_clk` port skew 23.3 ps | the same | port skew 26.3 ps |
| scan | shift at 100 MHz, full scan | `SCAN PASS`, 16 chains; `shift` setup +6,475.7 ps at SS | the same | `SCAN PASS`; +6,455.8 ps |
| SLVT share | at most 25% of cells | 3.44% of 112,857 cells (30 RVT from the ECO) | the same | 3.0% of 112,111 (54 RVT) |
| cells, cell area | about 48,000 (the locked limits plan 96,000) | 104,044 synthesized (run grade-1), 112,857 final; 17,090 um2 of standard cells | the same | 104,044; 112,111; 17,032 um2 |
| outline, utilization | about 1.6:1, long side east-west, 54% | release 1.2's die 267.84 x 169.02 um (45,270 um2), macros and fences held (floorplan check); 53.9% of the core (17,090 + 6,320 um2 of 43,402) | the same | 53.8% |
| pins, layers | pixel in and AXI4-Lite west, out east, pass-through centered; signals M1 to M7, power M8 and M9 | the floorplan check passes; no signal above M7 | the same | the same |
| workload power at TT | (for the drop) | 88.68 mW: clock 25.77, registers 19.42, combinational 13.97, macros 29.52, leakage 1.61 | 81.98 mW: 23.84, 17.96, 12.88, 27.30, 1.61 | 82.03 mW: 24.10, 18.00, 12.63, 27.30, 1.61 |
| static IR drop | 3% per rail | 1.35% on VDD (9.42 mV), 1.23% on VSS | 1.24%, 1.14% | 1.17%, 1.05% |
| frame time, 50 MP | under 55 ms (1.15 GHz grade: under 50 ms) | 48.92 ms (`frame_us_1150`) | 53.11 ms (`bench_frame_us`) | 53.11 ms |
| latency | `7 * line_period + C`, `C` at most 200 | 3,784 cycles (`7 * 512 + 200`) | the same | the same |
| routing | no overflow, DRC clean | global route without overflow (20.81%, run grade-2); 0 router violations after pass 7, 0 shorts and opens, 682,984 um | the same | 20.79%; 0; 681,995 um |
| DRC, LVS | no class of error beyond a stock block's | 0 markers in judged rules on 92 of 459 windows; LVS clean | the same | the same |
| clock tree | sign-off's clock limits | register clock pins at most 30.8 ps of slew at TT (limit 60); no pin over 50 um from its leaf, so the ECO moved none (run grade-2) | the same | 31.3 ps, one pin moved by the ECO |
| testbench, equivalence | all runs pass; netlists equal | 12 of 12 on RTL, 24 of 24 on the netlists; equiv and rtl pass | the same | the same |
| mutants, coverage | 85% and 70% caught; 90% of lines and branches | 28 of 30 and 19 of 20 (survivors 14, 29, 104); 99.7% lines, 98.6% branches | the same | the same |
| four-state check | no control output unknown after reset | `XPROP PASS` | the same | the same |
| hand-off views | abstract agrees with flat timing | within 6.4, 4.3 and 2.9 ps at SS, TT and FF (margin 10) | the same, on the 1.06 GHz views | 5.4, 2.7, 2.2 ps |
| flow against sign-off | the flow closes to sign-off's figures | the flow's extraction equals sign-off's at every endpoint (run correlation); its global-route estimate reads setup 12 to 37 ps pessimistic | | 130 ps apart before the fix |
| detailed route | | 1 h 59 min at 10 threads, peak 41.6 GB as the router counts it, 42.6 GB resident, no swap (run grade-2) | | 1 h 42 min, 40.3 GB (layout-1.2) |
| release | sign-off passes on the release | `SIGNOFF PASS`, 29 checks, record 21 of 21 (run release-1.3) | `SIGNOFF PASS`, 29 checks, record 20 of 20 | `SIGNOFF PASS`, 29 checks (release-1.2) |
| 256x128 references | none | the kit copy has no 256x128 view, and the build stops on a planted reference (run withdrawn-macro) | | |
| CI | passes, aims at 20 minutes | `.ci/run` from a clean clone with an empty `HOME` at `785b291`, both grades' early runs and the reset bench: `ci: 5 passed, 0 failed` in 7.7 minutes (flow branch 465 s) on an idle machine | | |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in),
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
Only a `SIGNOFF PASS` from `signoff run signoff/eaw.toml` (1.06 GHz) and
`signoff run signoff/eaw_1150.toml` (1.15 GHz) is a sign-off.
Detailed routing of release 1.3 peaks at 41.6 GB as the router counts it
with its pinned 10 threads, 42.6 GB resident, and the machine's used memory
at 42.3 GB, with no swap used (run grade-2).
`make signoff` therefore needs a machine of 48 GB; a swap file of 8 GB is
advised as a margin, since the router's memory grows with the share of a
pass done.
The stages of release 1.3 took 13 minutes to placement, 8 for the tree,
18 for global route and 2 hours 5 minutes for the detailed route, all at
8 threads but the route (runs grade-1 and grade-2), and the ECO, the final
stages and both sign-off runs with the views beside them 47 minutes in one
call of make (run signoff-1.3).
The design is flat, so the requirement of flat timing across a hierarchy
does not apply.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, store-table check, `signoff run --only lock,design,bench,mutants,coverage`, the reset bench (`make resets`, `tests/resets`), and the flow through global placement with the early sign-off runs and the floorplan check (`.ci/run` calls it) |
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
| `tests/resets/` | reset bench: each reset asserted across the other domain's handshakes, judged at the ports (in CI) |
| `tests/eco/` | check that the ECO swaps a cell only to a twin with the same routing shapes |
| `tests/flight/` | count of the horizontal details of each level held between the forward and the inverse, run by hand |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | kit set-up, slot-table generator, own checks and reports |
| `signoff/` | sign-off configurations of both grades, locked limits |
| `doc/` | specification, interface, microarchitecture, floorplan and clocking, clocks and resets, verification, design review, integration notes, closure, release notes |
| `runs/` | table of runs and a record of each run that decided something |
