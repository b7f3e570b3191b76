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

The first whole sign-off run (run signoff-whole, on the final database of
run full-flat) ended `SIGNOFF FAIL`: 21 checks passed, rtl failed, and
routing, drc, lvs, slack, clocks and electrical are open.
Setup is met in both modes at the slow, typical and fast corners with
extracted parasitics.
The misses, each in `signoff/pending` with its figure, are hold (-87.0 ps
at the fast corner, worst from a store's address register into its macro),
the slew of the clock gates' enable nets and of eight register clock pins,
32 scan ports without a buffer, 2,971 router violations and 143 shorts
left after two passes of the detailed router, 48 DRC violations in the
windows drawn, and the rtl check, which finds 10,012 registers unmatched
and 152 different while equiv and the bench on both netlists pass; it
fails the same way on the synthesized netlist, where synthesis changed
the names of 2,090 RTL registers.

Run frozen-outline takes the frozen RTL through the flow's fixes for these
classes: a fixed outline at 54%, a buffer on every scan port, the macros
clocked from their registers' gate nets, the delay cells `HB1xp67` to
`HB4xp67` freed for hold repair, and slew, setup and hold repair at global
route.
It reached global routing with no overflow, setup met and hold met within
its 10 ps margin in the flow's own view.
Its detailed routing, stopped by setting after three passes, left 2,298
router violations (3,981 after two passes, where run full-flat had 4,307).
On its wires as OpenRCX extracts them, setup is met (+116.8 ps at the slow
corner) and hold misses by 59.3 ps at the slow corner and 54.9 ps at the
fast one; the hold ECO, fill, the GDS and a sign-off run on it have not
been run.

## RTL freeze

The RTL is frozen at commit `838eab8`, the last change to `rtl/`.
Changes after it go through an ECO on the routed database.
The outline is fixed with it, sized for 54% at about 1.6:1 from the final
database of run full-flat:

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
| core clock | 1.06 GHz at SS, 0.63 V, 100 C | sign-off setup met in `func` and `shift` at SS, TT and FF with extracted parasitics (WNS +23.9 ps at SS, TNS 0); after the tree +0.8 ps and at global route +1.0 ps in the flow's view | signoff-whole, frozen-outline |
| AXI4-Lite, fabric clocks | 530 MHz, 1.0 GHz | after the tree WNS +496.7 ps, +206.2 ps | full-flat |
| hold | met at every corner | sign-off: -87.0 ps on 2,458 endpoints at FF, -58.1 ps on 370 at SS (mode `func`), worst into a macro; with the frozen outline and the delay cells for repair, -34.1 ps on 99 endpoints at FF after the tree and met with its 10 ps margin at global route (flow's view) | signoff-whole, frozen-outline |
| routing | no overflow, DRC clean | global route: no overflow (frozen-outline, 20.30% of the tracks; full-flat, 22.65%); detailed routing of full-flat stopped after two passes: 2,971 router violations and 279 shorts at sign-off | signoff-whole, frozen-outline |
| testbench on RTL | all runs pass | 12 of 12 pass | signoff bench |
| testbench on the synthesized netlist | all runs pass | 12 of 12 pass (three random starts and all ones) | signoff gatesim, full-flat synthesis |
| final netlist against the synthesized netlist and the RTL | proved equal | equiv passes; rtl fails (10,012 registers unmatched, 152 next states different, 6 undecided), and fails the same way on the synthesized netlist alone: register names that synthesis changed (arrays widened into one memory word, merged and constant registers); open | signoff-whole, rtl probe in its record |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 caught; five survivors, each explained in the verification plan | signoff mutants |
| frame time, 50 MP | under 55 ms | 53.11 ms (`bench_frame_us` 53,111) | bench workload |
| latency | `7 * line_period + C`, `C` at most 200 | `7 * 512 + 200` cycles (3,784) | bench workload |
| cells | about 48,000 (the locked limits plan 96,000) | 124,861 synthesized flat (`WEIGHT_DEPTH` 16), 144,324 on the final database; the size check passes (bar 1.5 times the locked plan) | signoff-whole |
| utilization | 54% | 48.5% placed on the frozen outline; 59.8% on run full-flat's final database (60.2% as sign-off counts), on the outline of before the freeze | frozen-outline, full-flat |
| aspect ratio | about 1.6:1, long side east-west | 1.592 (281.178 x 176.58 um core, fixed at RTL freeze) | frozen-outline |
| SLVT share | at most 25% of cells | 2.6% of 144,324 on the final database (the clock tree's buffers and repair swaps) | full-flat |
| no control output unknown after reset | four-state simulation | `XPROP PASS` on the final netlist (and on the placed one) | full-flat |
| scan chains shift | every chain, bit-exact | `SCAN PASS`: 16 chains, 23,173 flops, on the final netlist (and on the placed one) | full-flat |
| RTL coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage |
| static IR drop | 3% per rail | 1.37% on VDD (9.62 mV), static, at 88.0 mW of workload power; `ir` and `power` pass | signoff-whole |
| DRC, LVS | clean | DRC: 48 violations in the 101 windows drawn of 504; LVS: 143 shorts | signoff-whole |
| 256x128 references | none | the kit copy has no 256x128 view | kit set-up |
| CI | passes, aims at 20 minutes | `ci: 4 passed, 0 failed` in 22.2 minutes from a clean clone, beside another run's synthesis and placement; the flow through placement is the long branch (22.1 of the 22.2 minutes) | ci-frozen |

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
