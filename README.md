# lzp_slice

`lzp_slice` is the windowed LZ optimal-parse selector of a network compression chip. Four independent parse lanes each take one byte position per 900 MHz cycle from the match finder, keep the cheapest cost of every position of a 28-position window in a shifting ring, trace the cheapest path back from each window end and send literal and match tokens in stream order to the entropy coder. Each lane has two 128x64 two-port SRAMs (candidates of the windows in flight, and two banks of literal prices). An AHB-Lite slave on the 400 MHz fabric clock loads the price tables and reports status. The block is implemented flat on ASAP7 with a restricted, yield-approved cell list, in an L-shaped outline notched for the match finder's history buffer.

![Routed layout of run r23, cells coloured by lane: lane 0 blue, lane 1 orange, lane 2 purple, lane 3 red, register block green](runs/r23/layout_routed.png)

The picture is the final database of run r23 (release 1.2's ECO on release 1.1's layout), drawn by `make picture BUILD=build/eco PICTURE_ODB=build/eco/orfs/results/asap7/lzp_slice/base/6_final.odb PICTURE=runs/r23/layout_routed.png`. It shows cells and SRAMs, not wires. Release 1.1's picture (run r19) is `runs/layout_routed.png`.

## Release 1.2 (signed off in run r23; release run open)

Release 1.2 is a functional ECO on release 1.1's routed layout (*lzp_slice Specification*, section Release 1.2 engineering change). Its changes:

- A match token of length 4 whose offset is above 4,096 is no longer sent.
- The `ID` version field is 0x02, each version bit driven by its own tie cell.
- `STATUS.IDLE` reads 1 for every lane from the first `clk` cycle after the core reset, so a `LENPRICE` or `BKTPRICE` write served in that cycle is done.
- The `shift` constraints keep the setup and hold checks of every path between `clk` and `hclk`, which are in phase in that mode, and the layout meets them, so a capture pulse on both clocks is timed.
- 340 spare cells in 20 groups for later metal-only changes (`runs/spare_map.rst`).

The change's RTL, shift constraints, model, cases and bench are `eco/function.patch`, which `make` applies to a copy in `build/eco/src`. `rtl/` and `constraints/` stay release 1.1's. The flow's later changes leave the result of release 1.1's stages as it was, so the Makefile's stages rebuild release 1.1's final database as the ECO's start, and `make eco-start` fails unless the start's netlist and GDS equal release 1.1's views manifest. `make signoff` runs the whole chain: the start, the ECO's logic, placement and routing (`eco/`), the repair round with its hold chains, run again on its own result while hold endpoints are left below the 10 ps margin, finish, GDS and views in `build/eco`, sign-off of the ECO's layout with `signoff/lzp_slice.toml` (frozen against the start, with release 1.2's constraints) and the own checks. `views/` holds release 1.2's views.

Run r23 (`runs/r23_release_1_2_signoff.rst`): `make eco` on commit 766e66e (the start's final stage, `eco-start`, `eco-logic` and the ECO's repair round and finish), `make views` on b36c49b, and the sign-off part of `make signoff` (`signoff-run signoff-own` with `SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`) on 2da808c, which adds r23's views. The start of r23 was built from an empty folder in run r22 (`make droute` on 1e369e0) and its final stage ran again in r23. The sign-off run gave **SIGNOFF PASS** (31 groups pass, `[frozen]` included; antenna, levels and record not applicable), and `runs/signoff.csv` holds its figures. The own checks pass: scan flush, four-state reset, restricted cells, the floorplan check (73 of 73, spare cells within 21.1 um of every logic cell), the clock report, views QA and the acceptance test. Later commits change records and documents, add the bench's `hresetn` step to `eco/function.patch` and the formal proofs below, and move the net procedures of the repair round and the ECO logic into one file (run r24 repeated r23's start and ECO logic with it).

| Figure | Release 1.1 (r19) | Release 1.2 (r23) |
|---|---|---|
| Cells after synthesis | 74,101 | 74,733 |
| Cells placed | 76,614 | 77,872 |
| Cell area, final | 9,880 um2 | 9,987 um2 |
| Die (bounding box) | 233.28 x 116.64 um, 27,210 um2 | the same outline |
| Power | 76.4 mW | 76.4 mW |
| Setup at SS | +23.1 ps | +18.5 ps |
| Hold, worst corner | +9.0 ps (FF) | +10.6 ps (FF, func and shift) |
| Static IR drop | VDD 1.75%, VSS 1.17% | VDD 1.75%, VSS 1.17% |
| SLVT | 9.7% | 9.5% (7,381 of 77,872) |
| ECO against the start (`[frozen]`) | | 1,238 cells added as `[frozen]` counts them (566 at the ECO logic step, whose own record lists 586 new cells, and the repair round's 672 hold buffers; the 20 left out are the spare `TIEHIx1` cells, which connect no pin), 0 removed, 72 resized (threshold-voltage swaps), 0 moved, 1,402 nets rerouted; ports, pins, pin order, outline, clock tree and placement unchanged |
| Repair round | 4 port buffers, one hold buffer an endpoint | pass 1: 65 swaps and 670 hold buffers (47 chains of 15 or 16 before the shift mode's capture endpoints), routed with 20 freed unchanged nets, 0 markers after router pass 3; 11 endpoints left at +6.7 to +10.0 ps at FF. Pass 2: 7 swaps, 2 buffers, 0 markers, worst hold +10.01 ps |
| Hand-off views | | abstract byte-equal to release 1.1's; largest change of any model arc 100.92 ps (`hready` setup at SS, through the version bits' logic); models within -4.4 to +7.5 ps of flat timing |

Open for release 1.2: its release run, run r24 (`runs/r24_release_1_2_release_run.rst`). In a fresh clone with `build` linked to an empty folder, `make droute` (commit ab61386), `make eco-logic` (f264eb6) and the repair round of `make eco` (c27c904) repeated r22's and r23's start, ECO logic and both round passes, with a final netlist byte-equal to r23's, and `make eco-start` found the start equal to release 1.1's manifest. The views, the sign-off run with `--record`, the own checks and `signoff run signoff/lzp_slice.toml --release` are still to run in that folder. Commits after r23 change the net procedures that the final stage and the ECO logic share (with the same results), the bench (the `hresetn` step), the formal proofs and documents, so r24's sign-off will run a bench that r23's did not. **Release 1.1 stays the released version** until that run passes, and it is rebuilt and signed off from commit 0befc8d with its own configuration.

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

All figures are release 1.2's, run r23, from the sign-off run with `SIGNOFF_RECORD=--record` on commit 2da808c unless a row names another source. Release 1.1's (run r19) are in the table of section Release 1.2 and in its run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 positions per cycle, no stall between windows | 4.000 (`bench_positions_per_cycle`) | `signoff run`, workload run |
| Bench | every run passes | 16 of 16 items | same |
| Coverage | 90% lines and branches | 99.39% lines, 99.22% branches | same |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20, 1 more proved equivalent by `signoff`). The survivors are the cost ring's `landing_length` mutant, which `make formal` proves equal with free inputs, and the emitter's `token_length` bit-5 mutant, which it proves equal under an assumption on the emitter's ports that `formal/token_span.sby` proves on the traceback and emitter together (specification, section Verification); `make formal` passed on commit c27c904, on units that release 1.2's patch leaves unchanged | `signoff run`; `make formal` |
| Gate-level bench | every run on the synthesized and the final netlist | 24 of 24 | `signoff run` |
| Equivalence | final netlist equal to the synthesized one and to the RTL | pass (11,535 registers, 170 outputs, 1,168 macro inputs) | same |
| Core clock at SS | 1.111 ns, 33 ps uncertainty, 5% derate | setup +18.5 ps (func, SS), +262.1 ps at TT, +320.2 ps at FF | same |
| Hold | no violation | +10.6 ps at FF (func and shift), +27.8 ps at SS, +20.8 ps at TT | same |
| Clock tree | clock slew 60 ps at TT, port register skew | slew 36.5 ps; port registers within 43.6 ps of the mean (limit 55.6 ps) | same |
| Scan | 8 chains, none across domains, flushed on the final netlist | 7 chains of 1,633 to 1,635 clk flops and 1 of 99 hclk flops, and the 40 spare scan flops in no chain; flush and four-state reset check pass | `make scan-sim`, `make gls-reset` |
| Size | about 54,000 cells, WINDOW 28 to 40 | 74,733 cells after synthesis at WINDOW 28 (release 1.1: 74,101; 1.0: 106,752); 68,789 without buffers and ties | `signoff run` |
| Restricted cells | none of the removed cells | 0 removed cells | `flow/check_cells.py` on the final netlist |
| SLVT | at most 32% of instances | 9.5% (7,381 of 77,872) | same |
| Die area | at most 36,450 um2 (goal) | 27,210 um2, box 233.28 x 116.64 um | `signoff run` |
| Utilization | 53% at start | 57.1% of the L core on the final database; lane areas 52.9% to 62.2% against 51.1% to 63.1%, register block 90.3% in its area; 73 of 73 floorplan checks pass, no pending row | `make check-floorplan` |
| Spare cells | about 25 um from any logic cell | 340 cells in 20 groups (0.38% of the cell area), farthest logic cell 21.1 um from a spare cell | `make check-floorplan`, `make spare-map` |
| Routing layers | signals on M1 to M7 | signals on M2 to M7, none on M8 or M9 | `signoff run` |
| Routing | no marker | no marker; the ECO logic's router 0 markers after pass 5, the repair round's 0 after pass 3 and 0 after pass 0 of its second pass | `signoff run`; r23 |
| DRC and LVS | no class of error beyond a stock block's | pass | `signoff run` |
| Static IR drop | 2% per rail at the bump feed points | VDD 1.75%, VSS 1.17% (76.4 mW in all) | same |
| Hand-off views | accepted by the chip top | `make views-qa` passes; `make acceptance` passes, every port's setup and hold slack from the models within -4.4 to +7.5 ps of flat timing at SS, TT and FF (tolerance 10 ps) | `make signoff` |
| Sign-off | SIGNOFF PASS in func and shift, every corner | SIGNOFF PASS with `[frozen]`; the release run with `--release` not made | `make signoff` |

## What is closed and what is open

Closed in release 1.0 (r15, commit 88222ed): a clean rebuild signed off in both modes at every corner, with the hand-off views, reports and integration notes of that layout.

Closed in release 1.1 (r19, release run on commit 0befc8d): the specification with the re-derived traceback storage and its review, the RTL at WINDOW 28 with the locked bench, `make unit` and `make formal` passing, the size targets (74,101 cells, traceback units 25,158), the new outline and floorplan with the floorplan check passing with no pending row, the clock slew of the gated leaves, the repair round's buffer step, the views of both modes, the acceptance test of the timing models against flat timing, a clean rebuild with SIGNOFF PASS in both modes at every corner and with `--release`, the hand-off report excerpts in `runs/handoff/` and the integration notes of that layout.

Closed for release 1.2 (run r23, sign-off run on commit 2da808c): the function change with its bench items, the spare cells and the version bits, the lane's idle register set by the core reset, the shift constraints with every hold check between the clocks kept and met, the start check that fails on a start unlike release 1.1's, the ECO on release 1.1's layout with SIGNOFF PASS and `[frozen]`, the own checks, views and their change against release 1.1, the spare-cell map and the hand-off report excerpts in `runs/handoff/`. After r23: the window-end queue's overflow proof (`make formal-queue` passed on f264eb6), the proof of the emitter's port assumption on the traceback and emitter together (`formal/token_span.sby`; `make formal` with it passed on c27c904 in 32 minutes), the bench's first-cycle step for `hresetn`, and one set of net procedures for the repair round and the ECO logic (`flow/scripts/eco_nets.tcl`).

Open:

- Release 1.2's release run (r24): `make eco` is done (start, ECO logic, repair round, finish and GDS); views, sign-off with `--record`, own checks and the `--release` run are not.
- The unchanged nets that the ECO routes again because they stood in the way of new cells are lists from an earlier run's markers (`eco/free_nets.tsv` for the ECO logic, `eco/round_free_nets.tsv` for the repair round), since the ECO script's second router call in one session stops (DRT-0218 in four runs, DRT-0053 in one). A change that moves the new cells can put them under other wires: the step then fails, and the repair round writes the unchanged nets in its markers out in the list's form.
- The bench's step for the first cycle after `rst_n` uses one phase of the two clocks, and its landing cycle is inferred from the bus answers (a probe outside the bench confirmed it on the 1.2 RTL and netlist). The step for `hresetn` was added after run r23. It passed sign-off's `gatesim` check on r23's synthesized and final netlists (`signoff run --only gatesim` on commit b64719d, 24 of 24 items), and has no counterpart in `make gls-reset`.
- The models' input checks are single values at the slew of the budget's driver; a top that drives an input with a much different edge is not covered by the acceptance test (*lzp_slice Integration Notes*, section Open items).
- The emitter's surviving mutant is proved equal under an assumption on the emitter's ports, and `formal/token_span.sby` (in `make formal`) proves that assumption on the traceback and emitter together. That proof and the window-end queue's overflow proof (`make formal-queue`, 75 tasks, 42 minutes three at a time) rest on the cost ring's and packer's behaviour at the traceback's inputs, which is assumed, not proved on those units. The emitter proof takes the stall rule as no position becoming final more than 128 positions after the emitter's next read, while the specification's section Traceback derives positions up to r + 127; the difference has not been resolved.
- A `signoff run --only lock,design,bench,mutants,coverage` on commit c27c904, made while a layout run loaded the machine, left control mutant 94 (the traceback's `finishing` stuck at 0) as a survivor, where r23's sign-off had proved it equivalent; the check passed at 18 of 20. `make formal` proves that mutant equal (`window_start_kept_prove`).
- The window-end queue keeps one entry a lane more than needed.
- The cell count, 74,733 after synthesis, is still above the requirements' estimate of about 54,000.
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
| `make signoff` | every stage from an empty folder to release 1.1's GDS (the ECO's start), the ECO to its GDS (`make eco`), the views of the ECO's layout, then `signoff run signoff/lzp_slice.toml` and the own checks of that layout side by side (`SIGNOFF_JOBS`, and `SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`) |
| `make eco-src`, `make eco-synth`, `make eco-start`, `make eco-logic`, `make eco` | the ECO's stages in `build/eco`: the patched sources, their synthesis (the reference of equivalence), the start compared with release 1.1's manifest, the logic change with its placement and route, and the repair round (in passes), finish and GDS (*lzp_slice Specification*, section Sources and stages) |
| `make spare-map`, `make views-change` | the spare-cell map `runs/spare_map.rst` and `.png` of the ECO's final database, and the committed views' change against release 1.1's in `runs/views_1_1_to_1_2.txt` |
| `make scan-sim`, `make gls-reset` | the scan flush through every chain of the final netlist at the shift period, and the four-state reset check in Icarus |
| `make clock-report` | skew and insertion delay of both trees by sink group, and each SRAM's clock offset against the registers that launch its inputs, one corner at a time |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make picture` | draws `runs/layout_placed.png` from the placed database (`PICTURE_ODB` and `PICTURE` for another) |
| `make unit` | the unit testbench of the traceback and emitter (`tests/unit/`), every token checked, in CI |
| `make formal` | the formal miters: proves the emitter's `token_length` mutant equal under the lane's bound on token length, and the traceback's `window_start` mutant and the cost ring's `landing_length` mutant with free inputs, and must catch a mutant that changes the outputs in each; proves that bound on the traceback and emitter together (`formal/token_span.sby`) |
| `make formal-queue` | the window-end queue's overflow proof in 74 staged tasks, three at a time, and the 14-entry queue that it must catch |
| `make views` | the hand-off views in `build/views`: abstract LEF, late and early timing models at SS, TT and FF (one corner to a session), stand-alone SDCs of both modes, netlist, GDS, SPEF, removed-cell list and manifest; `make views-commit` copies the committed ones to `views/` |
| `make views-qa`, `make acceptance`, `make acceptance-views` | the views QA test, the chip top's acceptance test against flat timing of the build folder's layout, and its part that needs no build folder |
| `make reports` | the hand-off excerpts in `runs/handoff/` from a run's sign-off folder |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. A run in another folder takes `BUILD=build/NAME`, and `signoff run` judges it with `-D build=build/NAME`. The netlist, GDS and SPEF are rebuilt by `make views` and not committed; `views/manifest.tsv` lists each with its size and checksum from r23.
