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

![placed layout](runs/img/full-flat-place.png)

*Placement density of run full-flat (macros dark red, the two
pass-through fences in the center band).*

## Status

The design is **not signed off**.
The RTL, testbench, reference model, constraints and the flow through global
placement are in place and run in CI; synthesis is flat.
Run full-flat has taken this version through placement, the clock tree,
global routing, two passes of detailed routing, fill and the GDS.
The classes of violation that closure must remove are: a cell count 2.6
times the plan, at which detailed routing needs 44 GB and its first pass
leaves 36,690 violations, two thirds of them on M2 (4,307 after the second
pass); hold misses between
registers of different gated clock subtrees after the tree's repair; and
the hold of the macros' inputs, which the next commit's macro clocking
roughly halves (run cts-second).
@SIGNOFF_STATE@
RTL freeze has not been declared: the results call for a smaller netlist
(line stores and lifting steps) and fewer, larger clock gates first.
Figures below name the run that made them; the run table in `runs/`
gives each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz at SS, 0.63 V, 100 C | placed WNS +16.7 ps, TNS 0 with ideal clocks; +1.9 ps after the clock tree and its repair (placement parasitics, clock wires on M5) | full-flat |
| AXI4-Lite, fabric clocks | 530 MHz, 1.0 GHz | after the tree WNS +496.7 ps, +206.2 ps | full-flat |
| hold, fast corner | met | after the tree's repair (17,742 hold buffers) -93.9 ps on 2,461 endpoints; -48.6 ps on 2,132 with the macros clocked from their registers' gate net (15,888 hold buffers) | full-flat, cts-second |
| routing | no overflow, DRC clean | global route: no overflow, 1.02 m of wire, 22.65% of the tracks; detailed routing: 36,690 violations after its first pass, 4,307 after its second (1 hour 55 minutes, 45.5 GB peak), stopped there for time; no antenna violation | full-flat |
| testbench on RTL | all runs pass | 12 of 12 pass | signoff bench |
| testbench on the synthesized netlist | all runs pass | 12 of 12 pass (three random starts and all ones) | signoff gatesim, full-flat synthesis |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 caught; five survivors, each explained in the verification plan | signoff mutants |
| frame time, 50 MP | under 55 ms | 53.11 ms (`bench_frame_us` 53,111) | bench workload |
| latency | `7 * line_period + C`, `C` at most 200 | `7 * 512 + 200` cycles (3,784) | bench workload |
| cells | about 48,000 (the locked limits plan 96,000) | 124,861 synthesized flat (`WEIGHT_DEPTH` 16), 122,063 placed, 143,732 instances after the tree and global routing; the size check passes (bar 1.5 times the locked plan) | full-flat |
| utilization | 54% | 53.7% placed | full-flat |
| aspect ratio | about 1.6:1, long side east-west | 1.599 (267.62 x 167.40 um core) | full-flat |
| SLVT share | at most 25% of cells | 0.0% of 122,063 placed (the clock tree's buffers are SLVT) | full-flat |
| no control output unknown after reset | four-state simulation | `XPROP PASS` on the placed netlist | full-flat |
| scan chains shift | every chain, bit-exact | `SCAN PASS`: 16 chains, 23,173 flops, on the placed netlist | full-flat |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage |
| static IR drop | 3% per rail | @IR@ | @IR_RUN@ |
| DRC, LVS | clean | @DECKS@ | @DECKS_RUN@ |
| 256x128 references | none | the kit copy has no 256x128 view | kit set-up |
| CI | passes, aims at 20 minutes | `ci: 4 passed, 0 failed` in 26.7 minutes from a clean clone, beside another run; the flow through placement is the long branch | ci-flat |

Open items are listed with their figures in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `eaw` |
| `tb/` | top-level testbench, the project's own macro model |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | generated test cases and their generator |
| `tests/unit/` | unit benches of the leaf modules and units |
| `tests/xprop/` | four-state check of a netlist in Icarus Verilog |
| `tests/scan/` | scan shift check of a placed or routed netlist in Icarus Verilog |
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
Detailed routing of this netlist peaked at 44.4 GB (run full-flat), so
`make signoff` needs a machine of 48 GB or more; the run here had a 64 GB
swap file beside 47 GB, which it did not use.
The design is flat, so the requirement of flat timing across a hierarchy
does not apply.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, store-table check, `signoff run --only lock,design,bench,mutants,coverage`, and the flow through global placement with the early sign-off run and the floorplan check (`.ci/run` calls it) |
| `make platform` | run-time ASAP7 platform copy under `build/platform`, without 256x128 views |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each saving its database under `build/flow` |
| `make signoff` | the flow to GDS, the whole sign-off run, and the project's own checks on the final database (floorplan and scan targets, scan shift through every chain, four-state check) |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the reference model |
| `python3 scripts/store_tables.py` | regenerates the store slot tables |
