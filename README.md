# lzp_slice

`lzp_slice` is the windowed LZ optimal-parse selector of a network compression chip. Four independent parse lanes each take one byte position per 900 MHz cycle from the match finder, keep the cheapest cost of every position of a 28-position window in a shifting ring, trace the cheapest path back from each window end and send literal and match tokens in stream order to the entropy coder. Each lane has two 128x64 two-port SRAMs (candidates of the windows in flight, and two banks of literal prices). An AHB-Lite slave on the 400 MHz fabric clock loads the price tables and reports status. The block is implemented flat on ASAP7 with a restricted, yield-approved cell list, in an L-shaped outline notched for the match finder's history buffer.

![Routed layout of run r19, cells coloured by lane: lane 0 blue, lane 1 orange, lane 2 purple, lane 3 red, register block green](runs/layout_routed.png)

The picture is the final database of run r19 (release 1.1), drawn by `make picture PICTURE_ODB=.../6_final.odb PICTURE=runs/layout_routed.png`. It shows cells and SRAMs, not wires.

## Release 1.2 (open: not signed off)

Release 1.2 is a functional ECO on release 1.1's routed layout (*lzp_slice Specification*, section Release 1.2 engineering change). Its changes:

- A match token of length 4 whose offset is above 4,096 is no longer sent.
- The `ID` version field is 0x02, each version bit driven by its own tie cell.
- `STATUS.IDLE` reads 1 for every lane from the first `clk` cycle after the core reset, so a `LENPRICE` or `BKTPRICE` write served in that cycle is done. In release 1.1 every lane read busy in that cycle and such writes got ERROR.
- The `shift` constraints keep the setup and hold checks of every path between `clk` and `hclk`, which are in phase in that mode, and the repair round meets hold there with chains of buffers. Release 1.1's dropped 47 of those hold checks, so its integration notes require one clock domain per capture pulse.
- 340 spare cells in 20 groups for later metal-only changes.

The change's RTL, shift constraints, model, cases and bench are `eco/function.patch`, which `make` applies to a copy in `build/eco/src`. `rtl/`, `constraints/` and `flow/` stay release 1.1's, so the Makefile's stages rebuild release 1.1's final database as the ECO's start, and `make eco-start` fails unless the start's netlist and GDS equal release 1.1's views manifest (the GDS compared with its time records set to release 1.1's write time). `make signoff` runs the whole chain: the start, the ECO's logic, placement and routing (`eco/`), the repair round, finish, GDS and views in `build/eco`, sign-off of the ECO's layout with `signoff/lzp_slice.toml` (frozen against the start, with release 1.2's constraints) and the own checks.

Results of run r22 (`runs/r22_release_1_2_repairs_and_eco_logic.rst`), on commits 158898b (start and ECO logic) and 9b939a8 (function):

| Item | Result |
|---|---|
| Start | rebuilt; `make eco-start` passed (netlist equal, GDS equal after restamping), and the same check failed on a start with one shape moved and on one with a cell changed |
| Function (`signoff run --only lock,design,bench,mutants,coverage`) | pass: bench 16 of 16, lines 99.39%, branches 99.22%, mutants 29 of 30 and 19 of 20 in control |
| First cycle after the core reset | the new bench step and the gate-level reset check fail on the 1.2 RTL and netlist without the idle change (80 of 240 releases wrong) and pass with it |
| ECO logic and route | 586 cells added (246 logic, 340 spare), 663 nets routed, router 0 markers after pass 5 |
| Sign-off on the routed ECO database (`5_route_pre_eco`) | placement, routing, frozen, equiv, rtl, structure and crossings pass; frozen: 566 cells added, 0 removed, 0 resized, 0 moved, 652 nets rerouted |
| Repair round | the first stopped: its swap sessions did not settle in four, with the shift mode's hold short by up to 207.5 ps at SS and 160.0 ps at FF before any chain. The second settled in five sessions and placed 670 buffers (47 chains of 15 or 16), and its router left 165 markers after pass 0 with no repair pass, so it was stopped. The third (commit 6b20d65, repair passes above 100 markers) got to 24 markers after pass 9 and failed on them, as it must: every one is on M2 between a new hold-chain net and an unchanged net's held wire, four of them clock nets |

Open for release 1.2: a repair round whose hold chains route with 0 markers (the unchanged nets whose M2 wires cross a new buffer must be routed with the change, as the ECO logic does at its spare flops), finish, GDS and views, the sign-off run with `[frozen]` and its figures, the own checks, the spare-cell map, the integration and release notes of 1.2, and the release run from a clean checkout. **Release 1.1 stays the signed-off release.** Release 1.1 is rebuilt and signed off from commit 0befc8d with its own configuration.

## Release 1.1

**Signed off.** Release 1.1 is run r19. Its release run, `signoff run signoff/lzp_slice.toml --release` on commit 0befc8d in a clean rebuild, gave SIGNOFF PASS (30 checks pass; lock, frozen, antenna and levels not applicable). The project's own checks of that layout pass: scan flush, four-state reset, restricted cells, the floorplan check with no pending row, the views QA test and the acceptance test of the hand-off views. Release 1.0 stays rebuildable from commit 88222ed.

Release 1.1 recovers the traceback's area with the same port behaviour, clocks, modes, budgets and limits, and implements the slice again in the smaller L. The traceback keeps only what its derivation needs (*lzp_slice Specification*, sections Survivor store, Window-end queue, Traceback and Emitter, reviewed in the *lzp_slice Design Review*, findings T1 to T3). Synthesis gives 74,101 cells, with the four traceback units at 25,158 (targets 85,000 and 27,218; run r16), and the outline shrinks to 233.28 x 116.64 um. The lane areas and the register block's place follow r16's unfenced placement, and the floorplan check has no pending row. The tree stage regroups the registers behind each clock gate onto their nearest leaf (*lzp_slice Specification*, section Clock trees), which cured r17's clock slew miss. The repair round's buffer step routes only its own nets and puts a buffer at each input whose net reaches more than 30 um into the slice, the timing models are written at the slew that the budget's driver gives each input, and the views include shift-mode models.

Run r19 (`runs/r19_release_1_1_clean_rebuild.rst`) is a clean rebuild in a fresh clone with `build` linked to an empty folder, at 8 threads. `make droute` ran on commit fc4e1da, whose stage inputs up to detailed route are those of the later commits; `make final` and `make views` on a49445a; and the sign-off part of `make signoff` (`signoff-run signoff-own`, `SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`) on 0befc8d, which adds r19's views. Later commits change records and documents only. The sign-off run gave SIGNOFF PASS with 29 groups passing, and `runs/signoff.csv` holds its figures. Up to detailed route r19 repeats r18 (`runs/r18_release_1_1_signoff.rst`) exactly, and its final stage adds four port buffers, tried first on a copy of r18's build as r18p (`runs/r18p_port_buffers_and_model_slews.rst`).

| Figure | Release 1.0 (r15) | Release 1.1 (r19) |
|---|---|---|
| Cells after synthesis | 106,752 | 74,101 |
| Cell area, final | 13,814 um2 | 9,880 um2 |
| Die (bounding box) | 270 x 135 um, 36,450 um2 | 233.28 x 116.64 um, 27,210 um2 |
| Power | 87.2 mW | 76.4 mW |
| Setup at SS | +27.7 ps | +23.1 ps |
| Hold, worst corner | +5.1 ps (FF) | +9.0 ps (FF) |
| Static IR drop | VDD 1.83%, VSS 1.35% | VDD 1.75%, VSS 1.17% |

## Release 1.0

**Signed off.** Release 1.0 is run r15 (`runs/r15_clean_rebuild.rst`), whose release run was made on commit 4c48efc; later commits change records, documents and CI only. In a fresh clone with `build` linked to an empty folder, `make droute` ran on commit 4b78d2a and `make signoff SIGNOFF_RECORD=--record` then ran on commit 2c879e6. The commits in between change only the final stage's inputs, so the earlier stages' content hashes held and only the final stage ran again. The sign-off run in func and shift at SS, TT and FF gave **SIGNOFF PASS** (29 groups pass; lock, frozen, antenna, levels and record not applicable), and the own checks passed except two floorplan targets of the project's own check, which stay open. `runs/signoff.csv` holds r15's figures. The release run, `signoff run signoff/lzp_slice.toml --release` in the same build folder, also gave SIGNOFF PASS (30 checks pass, the record check included). The hand-off contents and every known miss are listed in the *lzp_slice Release Notes* (`doc/`).

The slice is one flat level, so flat timing of the whole layout is its sign-off timing.

## Targets and measured results

All figures are release 1.1's, run r19, from the sign-off run with `SIGNOFF_RECORD=--record` on commit 0befc8d unless a row names another source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 positions per cycle, no stall between windows | 4.000 (`bench_positions_per_cycle`) | `signoff run`, workload run |
| Bench | every run passes | 16 of 16 items | same |
| Coverage | 90% lines and branches | 99.39% lines, 99.22% branches | same |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% (18 of 20, 1 more proved equivalent by `signoff`); the emitter's `token_length` bit-5 survivor is proved equal by `make formal` under an assumption on the emitter's ports (specification, section Verification) | `signoff run`; `make formal` |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 | `signoff run` |
| Equivalence | final netlist equal to the synthesized one and to the RTL | pass (11,535 registers, 170 outputs, 1,168 macro inputs) | same |
| Core clock at SS | 1.111 ns, 33 ps uncertainty, 5% derate | setup +23.1 ps (func, SS), +263.2 ps at TT, +320.2 ps at FF; global route +16.6 ps | same |
| Hold | no violation | +9.0 ps at FF (func and shift), +31.5 ps at SS, +20.8 ps at TT | same |
| Clock tree | clock slew 60 ps at TT, port register skew | slew 36.7 ps; port registers within 41.6 ps of the mean (limit 55.6 ps) | same |
| Scan | 8 chains, none across domains, flushed on the final netlist | 7 chains of 1,633 to 1,635 clk flops and 1 of 99 hclk flops; flush and four-state reset check pass | `make scan-sim`, `make gls-reset` |
| Size | about 54,000 cells, WINDOW 28 to 40 | 74,101 cells after synthesis at WINDOW 28 (release 1.0: 106,752); 68,146 without buffers and ties | r16; `signoff run` |
| Restricted cells | none of the removed cells | 0 removed cells | `flow/check_cells.py` on the final netlist |
| SLVT | at most 32% of instances | 9.7% (7,409 of 76,614) | same |
| Die area | at most 36,450 um2 (goal) | 27,210 um2, box 233.28 x 116.64 um | `signoff run` |
| Utilization | 53% at start | 56.6% of the L core on the final database; lane areas 52.8% to 61.9% against 50.6% to 62.6%, register block 90.3% in its area; 63 of 63 floorplan checks pass, no pending row | `make check-floorplan` |
| Routing layers | signals on M1 to M7 | signals on M2 to M7, clocks on M4 to M7, none on M8 or M9; global route 0 overflow | r19 |
| Routing | no marker | no marker; router passes 24,077, 3,059, 2,155, 34, 9, 9, 0; repair round 0 markers after its second pass | `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | pass | same |
| Static IR drop | 2% per rail at the bump feed points | VDD 1.75%, VSS 1.17% (76.4 mW in all) | same |
| Hand-off views | accepted by the chip top | `make views-qa` passes; `make acceptance` passes, every port's setup and hold slack from the models within -4.4 to +7.5 ps of flat timing at SS, TT and FF (tolerance 10 ps) | `make signoff` |
| Sign-off | SIGNOFF PASS in func and shift, every corner | SIGNOFF PASS, and SIGNOFF PASS with `--release` | `make signoff`; `signoff run --release` |

## What is closed and what is open

Closed in release 1.0 (r15, commit 88222ed): a clean rebuild signed off in both modes at every corner, with the hand-off views, reports and integration notes of that layout.

Closed in release 1.1 (r19, release run on commit 0befc8d): the specification with the re-derived traceback storage and its review, the RTL at WINDOW 28 with the locked bench, `make unit` and `make formal` passing, the size targets (74,101 cells, traceback units 25,158), the new outline and floorplan with the floorplan check passing with no pending row, the clock slew of the gated leaves, the repair round's buffer step, the views of both modes, the acceptance test of the timing models against flat timing, a clean rebuild with SIGNOFF PASS in both modes at every corner and with `--release`, the hand-off report excerpts in `runs/handoff/` and the integration notes of that layout.

Open:

- Release 1.2 (section Release 1.2 above): the repair round with the hold chains of the shift mode's capture paths, finish, GDS, views, the full sign-off run with `[frozen]`, the own checks, the spare-cell map, the integration notes of 1.2 and the release run from a clean checkout. The whole chain from an empty folder (`make signoff`) takes about 8 to 9 hours on this machine at 8 threads, more than one session, so the release run of 1.2 is at risk of needing a session of its own.
- The bench's step for the first cycle after a reset uses one phase of the two clocks and the end of `rst_n`; the end of `hresetn` has no such step, and the landing cycle is inferred from the bus answers (a probe outside the bench confirmed it on the 1.2 RTL and netlist).
- The ECO script's second router call in one session stops (DRT-0218 in four runs, DRT-0053 in one); nets in the way of the change are therefore listed in `eco/free_nets.tsv` from an earlier run's markers.
- The models' input checks are single values at the slew of the budget's driver; a top that drives an input with a much different edge is not covered by the acceptance test (*lzp_slice Integration Notes*, section Open items).
- The emitter's surviving mutant is proved equal only under an assumption on the emitter's ports, which the unit testbench checks but no proof covers. The proof of the window-end queue's overflow assertion has not closed; its bookkeeping is proved and the bound's two tasks time out at 900 s with k-induction and at 5,400 s with `abc pdr` (`formal/queue_bound.sby`, not in `make formal`).
- The window-end queue keeps one entry a lane more than needed.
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
| `make formal` | the formal miters: proves the emitter's `token_length` mutant equal under the lane's bound on token length, and the traceback's `window_start` mutant and the cost ring's `landing_length` mutant with free inputs, and must catch a mutant that changes the outputs in each |
| `make views` | the hand-off views in `build/views`: abstract LEF, late and early timing models at SS, TT and FF (one corner to a session), stand-alone SDCs of both modes, netlist, GDS, SPEF, removed-cell list and manifest; `make views-commit` copies the committed ones to `views/` |
| `make views-qa`, `make acceptance`, `make acceptance-views` | the views QA test, the chip top's acceptance test against flat timing of the build folder's layout, and its part that needs no build folder |
| `make reports` | the hand-off excerpts in `runs/handoff/` from a run's sign-off folder |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. A run in another folder takes `BUILD=build/NAME`, and `signoff run` judges it with `-D build=build/NAME`. The netlist, GDS and SPEF are rebuilt by `make views` and not committed; `views/manifest.tsv` lists each with its size and checksum from r19.
