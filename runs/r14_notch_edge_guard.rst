Global and detailed route again with the notch edges closed along their length
==============================================================================

This run copied r13's build folder to ``build/r14`` and ran ``make final`` with commit 1d61a60 (12 threads). The commit changes only ``flow/scripts/route_pre_grt.tcl``, so the stage hashes redid global route, detailed route and the final stage, and kept r13's synthesis, floorplan, placement and clock tree.

r12 and r13 had each left one routing marker at the notch's west edge, 4 to 7 um above its inner corner. r13's was an M4 via under an M5 wire 84 nm from the edge, on ``cand1_data[51]``. The database holds the notch with obstructions of its own that start exactly at its edges, so a wire running along an edge may come closer than the spacing rule allows, and the router sometimes cannot repair it there. Before global route the hook now closes the last 0.2 um before each edge on the layers that run along it: M5 and M7 at the west edge, and M4 and M6 at the south edge. The candidate pins (M4 on the west edge, M5 on the south edge) are then reached along their own layer.

Stages
------

=================== ============================================================================
Stage               Result
=================== ============================================================================
global route        18.8 min; 0 overflow, 754,996 um; setup +15.81 ps, hold met to its margin (144 hold buffers, 48 repair buffers)
detailed route      83 min, passes 0 to 6: 32,341, 3,573, 2,399, 68, 4, 4, then 0 violations
final               finish and GDS with no repair round; the flow's own timing +14.2 ps
=================== ============================================================================

The router reached zero violations at pass 6 and stopped there.

Sign-off run
------------

``signoff run signoff/lzp_slice.toml -D build=build/r14 --out build/r14/signoff -j 8 --record`` on ``6_final.odb`` and ``6_final.gds`` (18 minutes). Verdict SIGNOFF FAIL: routing, because its pending row names a check that now passes, and one hold miss::

   fail hold/func/FF: -0.00952 ns (at least 0), u_regs.lit_write[3]$_SDFF_PP0_/QN to u_lane3.u_price_memory.u_macro/wen_in; 1 of 33345 endpoints miss, by 0.00952 ns in all
   fail hold/shift/FF: -0.00952 ns (at least 0), u_regs.lit_write[3]$_SDFF_PP0_/QN to u_lane3.u_price_memory.u_macro/wen_in; 1 of 49838 endpoints miss, by 0.00952 ns in all

The routing row is replaced by a row for this hold miss in ``signoff/pending``. It wrote ``runs/signoff.csv``.

========================= =============== ===============
Figure                    r13             r14
========================= =============== ===============
routing markers           1               0
setup, func SS            +16.9 ps        +14.2 ps
hold, worst (FF)          +3.9 ps         -9.5 ps, 1 endpoint
static drop VDD / VSS     1.83% / 1.26%   1.83% / 1.26%
slew, DRC, LVS            pass            pass
wire length (sign-off)    564,903 um      565,157 um
cell area                 13,817 um2      13,820 um2
power                     87.2 mW         87.2 mW
========================= =============== ===============

Every other group passes as in r13.

The hold path runs from a register-block flop through two hold buffers, an SLVT inverter and an LVT buffer to the write enable of the lane 3 price SRAM. The SRAM's clock pin is reached through its own leaf buffer 88 ps after the flop's clock, and the SRAM's typical-only view asks 50 ps of hold, with the 10% derate. The obstructions are the only change, and with them the global routes and the repair that followed differ: r14's global route repair added 144 hold buffers where r13's added 326, and this path was left 9.5 ps short at the fast corner. Timed alone with sign-off's fast extraction, the path reads the same -9.52 ps. Swapping the inverter to RVT gives -7.8 ps, the buffer as well -4.7 ps, and the flop as well +3.1 ps. Each swap keeps the cell's footprint, so no wire changes. This swap was not applied to the database, and the repair stage that would apply it is not written yet.

Own checks
----------

============================ ==================================================================
Check                        Result
============================ ==================================================================
``make scan-sim``            PASS, 8 chains flushed end to end with 2,382 bits each
``make gls-reset``           PASS
``flow/check_cells.py``      PASS, 108,224 logic cells, 7,887 SLVT (7.3%)
``make check-floorplan``     60 passed, 2 open: lane 1 stripe 62.6%, register box 28.3%
============================ ==================================================================

The clock report was not run on r14; its tree is r13's.
