# lzp_slice

`lzp_slice` is the windowed LZ optimal-parse selector of a network compression chip. Four independent parse lanes each take one byte position per 900 MHz cycle from the match finder, keep the cheapest cost of every position of a 28-position window in a shifting ring, trace the cheapest path back from each window end and send literal and match tokens in stream order to the entropy coder. Each lane has two 128x64 two-port SRAMs (candidates of the windows in flight, and two banks of literal prices). An AHB-Lite slave on the 400 MHz fabric clock loads the price tables and reports status. The block is implemented flat on ASAP7 with a restricted, yield-approved cell list, in an L-shaped outline notched for the match finder's history buffer.

![Placed layout, lanes coloured: lane 0 blue, lane 1 orange, lane 2 purple, lane 3 red, register block green](runs/layout_placed.png)

The picture is the placed database of run r04 in the run records (`runs/`), drawn by `make picture`.

**Status: not signed off.** The RTL, bench, model and flow through global route exist, and timing is met at global route at the slow corner in functional mode. No routed layout, GDS or sign-off run of the layout exists yet. The function figures come from `signoff run --only lock,design,bench,mutants,coverage` (`make ci-function`) on the RTL and bench of commit 4d5974a, which are unchanged since, and the layout figures from runs r01 to r05 in `runs/`, whose records give the tool lines and the commits they ran.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 positions per cycle, no stall between windows | 4.000 (`bench_positions_per_cycle`) | `signoff run --only lock,design,bench,mutants,coverage`, workload run |
| Bench | every run passes | 12 of 12 | same |
| Coverage | 90% lines and branches | 99.4% lines, 99.2% branches | same |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 85% (17 of 20) | same |
| Core clock at SS | 1.111 ns, 33 ps uncertainty, 5% derate | placed WNS 0 ps (worst slack +43.4 ps, ideal clocks, clk minimum period 1,068 ps) | r04 |
| Core clock after the tree | as above, propagated clocks | global route WNS 0 ps, worst slack +1.10 ps, clk minimum period 1,109.9 ps (slow corner, func, global-route parasitics) | r05 |
| Hold | no violation | +15.0 ps worst after repair at global route, with the slow and fast libraries loaded (func, global-route parasitics) | r05 |
| Size | about 54,000 cells, WINDOW 28 to 40 | 106,760 cells, 14,043 um2 at WINDOW 28 (the locked limits plan 108,000) | r01, r04 |
| Restricted cells | none of the removed cells | 0 removed cells | `flow/check_cells.py` on the synthesized netlist of r04 |
| SLVT | at most 32% of instances | 13.1% | same, r04 |
| Utilization | 53% at start | 52.3% of the L core after detailed placement; lane stripes 48.3 to 56.0% | r04 |
| Routing layers | signals on M1 to M7 | global route uses M2 to M7 with 0 overflow, 721,361 um of wire | r05 |
| Static IR drop | 2% per rail | not analysed | none |
| Sign-off | SIGNOFF PASS in func and shift, slow and fast | not run on a layout | none |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated cases, the full-size RTL at WINDOW 28, the self-checking bench with its twelve runs, the restricted library script and cell check, the constraints of both modes, and the flow from synthesis through scan insertion, floorplan, placement, clock tree and global route.

Open:

- Timing of the shift mode, each corner on its own, and with extracted parasitics: not run. About 11,300 hold buffers were added after the tree, most on scan inputs, because chains hop between branches of the clock tree (r05).
- Detailed route, fill, GDS, extraction, static IR drop, DRC and LVS, the hand-off views and the whole `signoff` run: not run.
- Three control mutants survive (see the specification, section Verification). Two are shown by reasoning and lock-step simulation to change nothing at the ports, and one only changes a wait-state count that the interface leaves free. No formal proof was run.
- The lane stripes are stored as regions but not enforced by the placer; the register block's box reaches 33% instead of 53% (`signoff/pending`).
- The cell count is twice the requirements' estimate at every WINDOW in the accepted range (r01).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, the installed ASAP7 platform, Verilator 5, KLayout with its Python module, and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and case check, `signoff run --only lock,design,bench,mutants,coverage`, the flow from a clean folder through global placement with its checks and `signoff run --early`, and the restricted-cell check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place`, `make cts`, `make route` | the flow stages in `build/orfs`; a stage is redone when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make picture` | draws `runs/layout_placed.png` from the placed database |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
