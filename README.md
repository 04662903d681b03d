# lzp_slice

`lzp_slice` is the windowed LZ optimal-parse selector of a network compression chip. Four independent parse lanes each take one byte position per 900 MHz cycle from the match finder, keep the cheapest cost of every position of a 28-position window in a shifting ring, trace the cheapest path back from each window end and send literal and match tokens in stream order to the entropy coder. Each lane has two 128x64 two-port SRAMs (candidates of the windows in flight, and two banks of literal prices). An AHB-Lite slave on the 400 MHz fabric clock loads the price tables and reports status. The block is implemented flat on ASAP7 with a restricted, yield-approved cell list, in an L-shaped outline notched for the match finder's history buffer.

![Routed layout of run r14, cells coloured by lane: lane 0 blue, lane 1 orange, lane 2 purple, lane 3 red, register block green](runs/layout_routed.png)

The picture is the final database of run r14 in the run records (`runs/`), drawn by `make picture PICTURE_ODB=.../6_final.odb PICTURE=runs/layout_routed.png`. It shows cells and SRAMs, not wires. `runs/layout_placed.png` is the placed database of r04.

**Status: not signed off.** The RTL is frozen (section RTL freeze). Run r13 (commits d86ee43 to 98fa808 with the sign-off configuration of f270d19, `runs/r13_grid_and_margins.rst`) rebuilt the design from an empty build folder to GDS, and `make signoff` then ran the complete sign-off run on it, in both modes at every corner, and the own checks. Setup, hold, static IR drop, slew, DRC, LVS and every other group passed, and one routing marker at a candidate pin on the notch's edge stayed open: with the pending list updated, a second complete run gave SIGNOFF OPEN (28 groups pass, routing open). Run r14 (commit 1d61a60, `runs/r14_notch_edge_guard.rst`) routed r13's clock-tree database again with the notch edges closed along their length. Its complete sign-off run finds no routing marker and one hold miss, -9.5 ps at one SRAM write-enable pin at the fast corner. Every other group passes. That miss stands in `signoff/pending`, with two floorplan targets of the project's own check, and `runs/signoff.csv` holds r14's figures. The figures below are r14's unless a row names r13. The later commits change only records, documents and one comment. The function figures come from `signoff run --only lock,design,bench,mutants,coverage` on commit aa4dcf4, whose RTL is the frozen one, and were passed again by the sign-off runs of r13 and r14.

The slice is one flat level, so flat timing of the whole layout is its sign-off timing. There is no block inside it with a timing view of its own.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 positions per cycle, no stall between windows | 4.000 (`bench_positions_per_cycle`) | `signoff run --only lock,design,bench,mutants,coverage` on aa4dcf4, workload run; again in `signoff run` on r13 and r14 |
| Bench | every run passes | 12 of 12 | same |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | `signoff run` on r13 (the same on aa4dcf4) |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 85% (17 of 20); of the three control survivors, one is proved equivalent by `make formal`, and the others are discussed in the specification, section Verification | `signoff run` on r13; `make formal` |
| Gate-level bench | every run on the synthesized and the placed and routed netlist | 24 of 24 (synthesized and final netlists) | `signoff run` on r13 and r14 |
| Equivalence | final netlist equal to the synthesized one and to the RTL | equiv and rtl pass | same |
| Core clock at SS | 1.111 ns, 33 ps uncertainty, 5% derate | routed and extracted: setup +14.2 ps (func, SS), +270 ps at TT and +324 ps at FF; global route +15.81 ps | `signoff run` on r14 |
| Hold | no violation | -9.5 ps at 1 endpoint (an SRAM write enable, FF, func and shift); r13: +3.9 ps, every mode and corner met, each corner timed alone | `signoff run` on r14 and r13 |
| Clock tree | clock slew 60 ps at TT, skew and insertion delay measured by `make clock-report` | clock slew and port skew pass; clk at SS (extracted): registers 311 to 390 ps, SRAM clock pins 380 to 421 ps; hclk 83 to 89 ps | `signoff run` and `make clock-report` on r13 (r14 has the same tree) |
| Scan | 8 chains, none across domains, flushed on the final netlist | 7 chains of 2,315 to 2,318 clk flops and 1 of 99 hclk flops; flush and four-state reset check pass on the final netlist | `make scan-sim`, `make gls-reset` on r13 and r14 |
| Size | about 54,000 cells, WINDOW 28 to 40 | 106,752 cells after synthesis at WINDOW 28 (the locked limits plan 108,000) | r01, r04; `signoff run` on r13 |
| Restricted cells | none of the removed cells | 0 removed cells | `flow/check_cells.py` on the final netlist of r14 |
| SLVT | at most 32% of instances | 7.3% (7,887 of 108,224) | `flow/check_cells.py` on the final netlist of r14 |
| Utilization | 53% at start | 52.6% of the L core at the floorplan; on the final database 60 floorplan checks pass, lane 1's stripe reaches 62.6% against a ceiling of 59% and the register block's box 28.3% | `make check-floorplan` on r14 |
| Routing layers | signals on M1 to M7, clocks on a stated layer | signals on M2 to M7, clock nets on M4 to M7; global route with 0 overflow and 754,996 um; none on M8 or M9 | r14 |
| Routing | no marker | no marker; the router's own passes went 32,341, 3,573, 2,399, 68, 4, 4, 0 (r13: 1 marker at a notch-edge net) | `signoff run` on r14 |
| DRC and LVS | no class of error beyond a stock block's | drc and lvs pass | `signoff run` on r13 and r14 |
| Static IR drop | 2% per rail at the bump feed points | VDD 1.83%, VSS 1.26% (87.2 mW in all, 8.0 mW for each SRAM) | `signoff run` on r13 and r14 |
| Sign-off | SIGNOFF PASS in func and shift, every corner | not signed off: r14 misses hold at one endpoint and passes every other group; r13 gave SIGNOFF OPEN with routing open | `signoff run` on r14 and r13 |

## Layout status

Run r13 is the first layout in which timing, static drop and slew all pass. Four causes found in r12's figures were removed together. The rows are now cut through the SRAM halos at the channel mouths, which left r12 with 3 um row slivers whose ground rails reached no strap (VSS 3.90%). M6 and M7 straps on a 2.7 um pitch cover each SRAM, whose 11 mA had reached it through six M6 to M7 joins (VDD 2.93%), and the M8 and M9 straps are 1.7 um wide. The grid was chosen by drop analysis of r12's layout before the run. The repair after the tree and at global route keeps 15 ps of setup margin and 15% of slew margin, since r12 lost 6.8 ps of setup in detailed routing and broke the slew limit at 22 pins.

r13's one routing marker was an M4 spacing between the notch's obstruction and a via of `cand1_data[51]`, whose route ran on M5 along the notch's west edge, 84 nm from it, above the inner corner. r12's marker was an M2 jog 3 um away. The database's own obstructions over the notch start exactly at its edge. r14 closes the last 0.2 um before each notch edge on the layers that run along it before global route, and its router reached zero violations at pass 6. With the changed global routes, one hold path to the lane 3 price SRAM's write enable was left 9.5 ps short at the fast corner. In own timing on sign-off's fast extraction, swapping three cells of that path to their RVT twins (same footprints, no wire changed) gives +3.1 ps. The repair stage that applies such swaps on the routed database is not written yet.

The repair round on the routed database (`flow/scripts/eco_extract.tcl`, `flow/scripts/eco_hold.tcl`) is switched off. In its attempts on r12 its router call ran track assignment on every net and counted thousands of violations in its first pass, so it costs about as much as a full detailed route. r13 needed no repair. The hand-off views of r13 and r14 were written by `make views`.

## RTL freeze

The RTL is frozen at commit af80990. Its files last changed in commit f15cfa8, and none of the runs of the first full pass (r05 to r08, the gate-level bench, the equivalence and structure checks, the scan flush and the four-state reset check) called for a change, and neither did the directed steps for the review cases S1 to S5, which pass on it. A later RTL change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated cases, the full-size RTL at WINDOW 28, the self-checking bench with its twelve runs and the directed steps for the review cases S1 to S5 (*lzp_slice Design Review*), the restricted library script and cell check, the constraints of both modes, the flow from synthesis to GDS, the scan chain tracer and flush, the four-state reset check, the clock report, the hand-off views, and complete sign-off runs on a full rebuild in both modes at every corner: r13 passes setup, hold, static drop, slew, DRC and LVS, and r14 also routing.

Open:

- Hold at one SRAM write-enable pin in r14, -9.5 ps at the fast corner (`signoff/pending`). A repair by threshold-voltage swaps on the routed database is the next step.
- Lane 1's stripe reaches 62.6% on the final database against a ceiling of 59%, and the register block's box 28.3% instead of 53% (`signoff/pending`). The lane stripes are stored as regions but not enforced by the placer.
- Three control mutants survive (see the specification, section Verification). `make formal` proves the `window_start` one equivalent at the traceback's outputs. The `link_length` one is shown by reasoning and simulation only, since its proof is undecided. The crossing one only changes a wait-state count that the interface leaves free.
- The cell count is twice the requirements' estimate at every WINDOW in the accepted range (r01).
- Timing at the SRAM pins rests on the kit's typical-only SRAM view and is an estimate.
- No typical-corner timing model is planned.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, the installed ASAP7 platform, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and for `make formal` SymbiYosys with Yices.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants,coverage`, the flow from a clean folder through global placement with its checks and `signoff run --early`, and the restricted-cell check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make cts`, `make route`, `make droute`, `make final` | the flow stages in `build/orfs` (`route` is global route, `droute` detailed route and fill, `final` the repair round on the routed database, finish and GDS; the round is off in `flow/final.mk`, and r13's GDS was made that way); a stage is redone when the content of its inputs changes |
| `make signoff` | every stage from an empty folder to GDS, then `signoff run signoff/lzp_slice.toml` and the own checks of the final layout; leaves SIGNOFF PASS or the pending list (`SIGNOFF_JOBS`, and `SIGNOFF_RECORD=--record` to renew `runs/signoff.csv`) |
| `make scan-sim`, `make gls-reset` | the scan flush through every chain of the final netlist at the shift period, and the four-state reset check in Icarus |
| `make clock-report` | skew and insertion delay of both trees by sink group, one corner at a time |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make picture` | draws `runs/layout_placed.png` from the placed database (`PICTURE_ODB` and `PICTURE` for another) |
| `make formal` | the formal miter of the traceback: proves the surviving `window_start` mutant equivalent and must catch a mutant that changes the outputs |
| `make views` | the abstract LEF, the netlist and the timing models at the slow and fast corners, one corner to a session, with the GDS, the final SPEF and both SDCs |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files. A run in another folder takes `BUILD=build/NAME`, and `signoff run` judges it with `-D build=build/NAME`.
