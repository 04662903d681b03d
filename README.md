# lzp_slice

`lzp_slice` is the windowed LZ optimal-parse selector of a network compression chip. Four independent parse lanes each take one byte position per 900 MHz cycle from the match finder, keep the cheapest cost of every position of a 28-position window in a shifting ring, trace the cheapest path back from each window end and send literal and match tokens in stream order to the entropy coder. Each lane has two 128x64 two-port SRAMs (candidates of the windows in flight, and two banks of literal prices). An AHB-Lite slave on the 400 MHz fabric clock loads the price tables and reports status. The block is implemented flat on ASAP7 with a restricted, yield-approved cell list, in an L-shaped outline notched for the match finder's history buffer.

![Routed layout of run r17, cells coloured by lane: lane 0 blue, lane 1 orange, lane 2 purple, lane 3 red, register block green](runs/layout_routed.png)

The picture is the final database of run r17 (release 1.1, not signed off), drawn by `make picture PICTURE_ODB=.../6_final.odb PICTURE=runs/layout_routed.png`. It shows cells and SRAMs, not wires.

## Release 1.1, in progress

Release 1.1 recovers the traceback's area with the same port behaviour, clocks, modes, budgets and limits, and implements the slice again in the smaller L. It is not signed off. Until a clean rebuild of it gives SIGNOFF PASS, release 1.0 below stays the signed-off release, rebuildable from commit 88222ed.

Landed: the re-derived traceback storage in the specification and its design review (*lzp_slice Design Review*, findings T1 to T3), the RTL (locked bench 16 of 16 items, 4.000 positions per cycle, coverage 99.39% of lines and 99.22% of branches, mutants 29 of 30 and 18 of 20 with 1 more proved equal by `signoff`), `make unit` and the new `make formal`, synthesis at 74,101 cells with the four traceback units at 25,158 (targets 85,000 and 27,218; run r16), the outline of 233.28 x 116.64 um, the lane areas and the register block's place redrawn from r16's unfenced placement, shift-mode timing models, and the repair round's buffer step, which routes only its own nets and completed its first run on the slice in r17 (1 buffer, 2 nets, 44 s, no marker).

Run r17 (`runs/r17_release_1_1_rebuild.rst`), a clean rebuild in a fresh clone, routed with no marker. Its last sign-off run, on commit 6b9a0f7 after the final stage ran again with the repair round's 10 ps hold margin, gave **SIGNOFF FAIL**. 28 groups pass, among them setup (+13.5 ps at SS), hold (+9.7 ps at FF), static IR drop (VDD 1.73%, VSS 1.17%), DRC, LVS, routing, equivalence and the gate-level bench. Two groups fail:

- `clocks`: two leaves of lane 2's emitter clock, driven from about 90 um away from most of their registers, reach 106.3 ps of clock slew at TT against 60 ps. Not fixed.
- `record`: `runs/signoff.csv` still holds r15's figures, since it is renewed only by a passing run with `--record`.

The own checks of r17 pass: scan flush, four-state reset, restricted cells (9.6% SLVT), the floorplan check with no pending row (63 of 63), the views QA test, the acceptance test against the flat layout and its build-free part. The views in `views/` are r17's (6b9a0f7). The release run has not been made, and the integration notes still describe release 1.0.

| Figure | Release 1.0 (r15) | Release 1.1 (r17, not signed off) |
|---|---|---|
| Cells after synthesis | 106,752 | 74,101 |
| Cell area, final | 13,814 um2 | 9,879 um2 |
| Die (bounding box) | 270 x 135 um, 36,450 um2 | 233.28 x 116.64 um, 27,210 um2 |
| Power | 87.2 mW | 76.4 mW |
| Setup at SS | +27.7 ps | +13.5 ps |
| Hold at FF | +5.1 ps | +9.7 ps |
| Static IR drop | VDD 1.83%, VSS 1.35% | VDD 1.73%, VSS 1.17% |

## Release 1.0

**Signed off.** Release 1.0 is run r15 (`runs/r15_clean_rebuild.rst`), whose release run was made on commit 4c48efc; later commits change records, documents and CI only. In a fresh clone with `build` linked to an empty folder, `make droute` ran on commit 4b78d2a and `make signoff SIGNOFF_RECORD=--record` then ran on commit 2c879e6. The commits in between change only the final stage's inputs, so the earlier stages' content hashes held and only the final stage ran again. The sign-off run in func and shift at SS, TT and FF gave **SIGNOFF PASS** (29 groups pass; lock, frozen, antenna, levels and record not applicable), and the own checks passed except two floorplan targets of the project's own check, which stay open. `runs/signoff.csv` holds r15's figures. The release run, `signoff run signoff/lzp_slice.toml --release` in the same build folder, also gave SIGNOFF PASS (30 checks pass, the record check included). The hand-off contents and every known miss are listed in the *lzp_slice Release Notes* (`doc/`).

The slice is one flat level, so flat timing of the whole layout is its sign-off timing.

## Targets and measured results

All figures are r15's unless a row names another source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 positions per cycle, no stall between windows | 4.000 (`bench_positions_per_cycle`) | `signoff run` on r15, workload run |
| Bench | every run passes | 16 of 16 items | same |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | same |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 85% (17 of 20); of the three control survivors, one is proved equivalent by `make formal`, the `link_length` proof is undecided (specification, section Verification) | `signoff run` on r15; `make formal` |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 | `signoff run` on r15 |
| Equivalence | final netlist equal to the synthesized one and to the RTL | pass | same |
| Core clock at SS | 1.111 ns, 33 ps uncertainty, 5% derate | setup +27.7 ps (func, SS), +269 ps at TT, +324 ps at FF; global route +15.6 ps | same |
| Hold | no violation | +5.1 ps at FF (func and shift), +10.3 ps at SS, +13.4 ps at TT | same |
| Clock tree | clock slew 60 ps at TT | 56.0 ps; skew 73.7 ps; clk at FF (extracted): ungated registers 228.9 to 267.9 ps, SRAM clock pins 234.4 to 272.6 ps (mean 2.4 ps after the registers') | `signoff run`, `make clock-report` on r15 |
| Scan | 8 chains, none across domains, flushed on the final netlist | 7 chains of 2,315 to 2,318 clk flops and 1 of 99 hclk flops; flush and four-state reset check pass | `make scan-sim`, `make gls-reset` on r15 |
| Size | about 54,000 cells, WINDOW 28 to 40 | 106,752 cells after synthesis at WINDOW 28 (the locked limits plan 108,000) | r01; `signoff run` on r15 |
| Restricted cells | none of the removed cells | 0 removed cells | `flow/check_cells.py` on r15's final netlist |
| SLVT | at most 32% of instances | 7.3% (7,900 of 108,146) | same |
| Die area | at most 36,450 um2 (goal) | 36,450 um2, box 270 x 135 um | `signoff run` on r15 |
| Utilization | 53% at start | 52.6% of the L core at the floorplan; on the final database 60 floorplan checks pass, lane 1's stripe reaches 62.5% against a ceiling of 59% and the register block's box 28.3% | `make check-floorplan` on r15 |
| Routing layers | signals on M1 to M7 | signals on M2 to M7, clocks on M4 to M7, none on M8 or M9; global route 0 overflow | r15 |
| Routing | no marker | no marker; router passes 19,760, 2,878, 2,039, 38, 1, 0 | `signoff run` on r15 |
| DRC and LVS | no class of error beyond a stock block's | pass | same |
| Static IR drop | 2% per rail at the bump feed points | VDD 1.83%, VSS 1.35% (87.2 mW in all, 8.0 mW for each SRAM) | same |
| Hand-off views | accepted by the chip top | `make views-qa` and `make acceptance` pass: abstract routed to all 512 pins with no marker, models within 10 ps of flat timing at SS, TT and FF | r15 |
| Sign-off | SIGNOFF PASS in func and shift, every corner | SIGNOFF PASS | `make signoff` on r15 |

## What is closed and what is open

Closed in release 1.0 (r15, commit 88222ed): a clean rebuild signed off in both modes at every corner, with the hand-off views, reports and integration notes of that layout.

Closed for release 1.1 at the head: the specification with the re-derived traceback storage and its review, the RTL at WINDOW 28 with the locked bench, `make unit` and `make formal` passing, the size targets (74,101 cells, traceback units 25,158), the new outline and floorplan with the floorplan check passing with no pending row on the placed and final databases of r17, the repair round's buffer step, the shift-mode models, and r17's views with the views QA and acceptance tests passing.

Open:

- Clock slew of two leaves of lane 2's emitter clock in r17: 106.3 ps at TT against 60 ps, so release 1.1 is not signed off, and the release run has not been made.
- The integration notes and `runs/handoff/` still describe release 1.0 (r15), and `runs/signoff.csv` holds r15's figures.
- The emitter's surviving mutant is proved equal only under an assumption on the emitter's ports, which the unit testbench checks but no proof covers. The proof of the window-end queue's overflow assertion did not close.
- The cell count, 74,101, is still above the requirements' estimate of about 54,000.
- Timing at the SRAM pins rests on the kit's typical-only SRAM view with a 10% derate and is an estimate. The SRAMs have no layout in the GDS.
- The GDS carries the signal pins on the pin purpose only, so the chip top's wires must overlap the slice's drawn metal (*lzp_slice Integration Notes*, section Outline and pins).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, the installed ASAP7 platform, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and for `make formal` SymbiYosys with Yices.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and case check, the unit testbench, the views QA test and the build-free acceptance test on the committed views, `signoff run --only lock,design,bench,mutants,coverage`, the flow from a clean folder through global placement with its checks and `signoff run --early`, and the restricted-cell check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make cts`, `make route`, `make droute`, `make final` | the flow stages in `build/orfs` (`route` is global route, `droute` detailed route and fill, `final` the repair round on the routed database, finish and GDS); a stage is redone when the content of its inputs changes |
| `make signoff` | every stage from an empty folder to GDS, the views, then `signoff run signoff/lzp_slice.toml` and the own checks of the final layout side by side (`SIGNOFF_JOBS`, and `SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`) |
| `make scan-sim`, `make gls-reset` | the scan flush through every chain of the final netlist at the shift period, and the four-state reset check in Icarus |
| `make clock-report` | skew and insertion delay of both trees by sink group, and each SRAM's clock offset against the registers that launch its inputs, one corner at a time |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make picture` | draws `runs/layout_placed.png` from the placed database (`PICTURE_ODB` and `PICTURE` for another) |
| `make unit` | the unit testbench of the traceback and emitter (`tests/unit/`), every token checked, in CI |
| `make formal` | the formal miters: proves the emitter's `token_length` mutant equal under the lane's bound on token length and the traceback's `window_start` mutant with free inputs, and must catch a mutant that changes the outputs in each |
| `make views` | the hand-off views in `build/views`: abstract LEF, late and early timing models at SS, TT and FF (one corner to a session), stand-alone SDCs of both modes, netlist, GDS, SPEF, removed-cell list and manifest; `make views-commit` copies the committed ones to `views/` |
| `make views-qa`, `make acceptance`, `make acceptance-views` | the views QA test, the chip top's acceptance test against flat timing of the build folder's layout, and its part that needs no build folder |
| `make reports` | the hand-off excerpts in `runs/handoff/` from a run's sign-off folder |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. A run in another folder takes `BUILD=build/NAME`, and `signoff run` judges it with `-D build=build/NAME`. The netlist, GDS and SPEF are rebuilt by `make views` and not committed; `views/manifest.tsv` lists each with its size and checksum from r17.
