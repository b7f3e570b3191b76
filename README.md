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

![final layout](runs/img/full-flat-final.png)

*Placement density of run full-flat's final database (macros dark red, the
two pass-through fences in the center band, hold buffers in the dark
patches).*

## Status

The design is **not signed off**.
The RTL, testbench, reference model, constraints and the flow through global
placement are in place and run in CI; synthesis is flat.
Run full-flat has taken this version through placement, the clock tree,
global routing, two passes of detailed routing, fill and the GDS.
The classes of violation that closure must remove are: a cell count 2.6
times the plan, at which detailed routing needs 45 GB and its first pass
leaves 36,690 violations, two thirds of them on M2 (4,307 after the second
pass); hold misses between
registers of different gated clock subtrees after the tree's repair; and
the hold of the macros' inputs, which the next commit's macro clocking
roughly halves (run cts-second).
Every sign-off check was then run on the final database, as partial runs
side by side for time (run full-flat); no single whole run with one verdict
has been made yet.
Setup is met in mode `func` at the slow, typical and fast corners with
extracted parasitics, and equivalence, crossings, size, the bench on the
synthesized and final netlists, power, placement, grid, macros, corners,
constraints, exceptions, static IR drop, bench, coverage and mutants
pass.
The misses, each in `signoff/pending`, are hold (-87.0 ps at the fast
corner, worst into a macro), the shift mode's reset-to-output and
pass-through output budgets, the slew of the clock gates' test-enable net
and of eight register clock pins,
143 shorts left by the router, ten constant and 17 unread AXI4-Lite bits
not yet listed as allowed, four nets named as their buffers (renamed by an
ECO stage on the final database), and the run record's reference row.
RTL freeze has not been declared: the results call for a smaller netlist
(line stores and lifting steps) and fewer, larger clock gates first.
Measured on the final database of run full-flat, 20,490 um2 of cells and
6,320 um2 of macros would need a core of 281.178 x 176.58 um (die
285.498 x 180.90 um, 1.59:1) for 54%; the core used, sized from the
synthesized area, is 267.62 x 167.40 um, and the tree's hold buffers took
utilization to 59.8%.
Figures below name the run that made them; the run table in `runs/`
gives each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz at SS, 0.63 V, 100 C | sign-off setup met in `func` at SS, TT and FF with extracted parasitics; placed WNS +16.7 ps with ideal clocks | full-flat |
| AXI4-Lite, fabric clocks | 530 MHz, 1.0 GHz | after the tree WNS +496.7 ps, +206.2 ps | full-flat |
| hold | met at every corner | sign-off: -87.0 ps on 2,467 endpoints at FF, -58.1 ps on 370 at SS (mode `func`), worst into a macro; after the tree, -48.6 ps instead of -93.9 ps (placement parasitics) with the macros clocked from their registers' gate net | full-flat, cts-second |
| routing | no overflow, DRC clean | global route: no overflow, 1.02 m of wire, 22.65% of the tracks; detailed routing: 36,690 violations after its first pass, 4,307 after its second (1 hour 55 minutes, 45.5 GB peak), stopped there for time; no antenna violation | full-flat |
| testbench on RTL | all runs pass | 12 of 12 pass | signoff bench |
| testbench on the synthesized netlist | all runs pass | 12 of 12 pass (three random starts and all ones) | signoff gatesim, full-flat synthesis |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 caught; five survivors, each explained in the verification plan | signoff mutants |
| frame time, 50 MP | under 55 ms | 53.11 ms (`bench_frame_us` 53,111) | bench workload |
| latency | `7 * line_period + C`, `C` at most 200 | `7 * 512 + 200` cycles (3,784) | bench workload |
| cells | about 48,000 (the locked limits plan 96,000) | 124,861 synthesized flat (`WEIGHT_DEPTH` 16), 122,063 placed, 143,732 instances after the tree and global routing; the size check passes (bar 1.5 times the locked plan) | full-flat |
| utilization | 54% | 53.7% placed; 59.8% on the final database (20,490 um2 of cells after the tree and 17,742 hold buffers) | full-flat |
| aspect ratio | about 1.6:1, long side east-west | 1.599 (267.62 x 167.40 um core) | full-flat |
| SLVT share | at most 25% of cells | 2.6% of 144,324 on the final database (the clock tree's buffers and repair swaps) | full-flat |
| no control output unknown after reset | four-state simulation | `XPROP PASS` on the final netlist (and on the placed one) | full-flat |
| scan chains shift | every chain, bit-exact | `SCAN PASS`: 16 chains, 23,173 flops, on the final netlist (and on the placed one) | full-flat |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage |
| static IR drop | 3% per rail | 1.37% on VDD (9.62 mV), 1.35% on VSS (9.45 mV), static, at 88.0 mW of workload power (the IR tool's log); `ir` and `power` pass | full-flat |
| DRC, LVS | clean | LVS: 143 shorts; DRC had not finished when the session ended | full-flat |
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
Detailed routing of this netlist peaked at 45.5 GB (run full-flat), so
`make signoff` needs a machine of 48 GB or more; the run here had a 64 GB
swap file beside 47 GB, of which it used 2 GB while a CI test ran beside
it.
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
