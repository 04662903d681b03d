Run r16: release 1.1 synthesis, hierarchy count and unfenced placement
========================================================================

Run r16 took the release 1.1 RTL (commit c439859: window-end queue, token store of start marks, emitter that walks one position a cycle) through synthesis with release 1.0's settings, a hierarchical synthesis for the count by unit, and the flow to global route on the outline that the floorplan step derives from the new area. It decided the new outline and the redrawn lane areas. Its build was a trial in the working checkout and was not routed. Run r17 is the clean rebuild of the resulting commit.

Synthesis
---------

``make synth`` at ``WINDOW`` 28, flat, with the restricted library (lines of ``synth_stat.txt``)::

   74109 1.05E+04 cells

Release 1.0 (r15) had 106,752 cells and 1.41E+04 um2. ``make synth BUILD=build/hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` kept the units:

=============================== ================ ================
Unit, each of four lanes        cells            four lanes
=============================== ================ ================
``lzp_traceback``               6,224 to 6,338   25,158
``lzp_token_emitter``           523              2,092
``lzp_cost_ring``               6,469 to 6,560   25,991
``lzp_pricing``                 4,403 to 4,427   17,684
``lzp_input_packer``            958              3,832
=============================== ================ ================

The register block took 1,883 cells. The four traceback units came to 25,158 cells against r01's 54,436 and the target of 27,218, and the slice to 74,109 against the target of 85,000. The emitters, which r01 did not count, add 2,092. The traceback's count is still about 3,000 cells a lane above its 800 flops, mostly the survivor store's two chained 64-way reads and the token store's three write ports.

Outline
-------

The floorplan step first stopped::

   [INFO FLW-0810] L outline: box 233.28 x 116.64 um, notch from (139.97, 64.26), core 21561 um2
   [ERROR FLW-0804] SRAM row at y 63.180 um is not on the 2.16 um grid of rows and M4 tracks.

Row A stands on the notch's inner corner, which the outline rounded to double rows only. At 270 x 135 um the corner happened to fall on the grid. ``outline.tcl`` now rounds the corner less the core margin to the 2.16 um grid, and the notch came out at (139.97, 63.72) um, 52.92 um tall (0.454 of the height).

Placement and the lane areas
----------------------------

With the release 1.0 stripes as unenforced regions, placement gave this picture (``runs/r16_unfenced_placement.png``, lane 0 blue, lane 1 orange, lane 2 purple, lane 3 red, register block green):

.. image:: r16_unfenced_placement.png

The floorplan check of that placement::

   FAIL  floorplan_lane3_utilization  stripe lane3: 1991 um2 of cells on 4299 um2 free, utilization 46.3%, missed: below the target of 53% by more than 6 points; holds 4392 of its 16585 cells (26%), its own cells are 27% of its cell area
   open  floorplan_regs_utilization  stripe regs: 204 um2 of cells on 506 um2 free, utilization 40.3%, missed: below the target of 53% by more than 6 points; holds 44 of its 1758 cells (3%), its own cells are 4% of its cell area (listed in signoff/pending)

Each lane gathered around its SRAMs and pins instead of a stripe. Lane 3 sits at the east end of the south band, next to row B and its candidate pins on the east half of the notch's south edge. Lane 2 lies along the south edge west of it, lane 1 above lane 2 and in the bottom of the arm, and lane 0 at the top of the arm. The stripes held 66%, 42%, 38% and 26% of their lanes' cells. The register block's fabric half and crossing stayed within 43 um of the AHB pins, and its per-lane held halves and counters went to the middle of the south band, so only 3% of its cells were in its box under row B and 91% in the band from row A's channels to the east edge.

The lanes were therefore redrawn as areas of that shape, sized by cell share (commit 55726bc), and the register block's place became that band section with its fabric half at the AHB pins. Worked on r16's cell positions, the new areas held 68%, 51%, 77% and 77% of their lanes' cells at 48.7% to 54.7% utilization. The check holds each area within 6 points of the L's utilization at the same stage, at least 85% of the register block's cells in its band, and every ``hclk`` register no farther from the AHB pins than their row is long. Placed again with the redrawn regions (``make place BUILD=build/fp2``)::

   pass  floorplan_lane0_utilization  area lane0: 2236 um2 of cells on 4392 um2 free, utilization 50.9%, within 46.7 to 58.7%; holds 11584 of its 16680 cells (69%), its own cells are 64% of its cell area
   pass  floorplan_lane1_utilization  area lane1: 2433 um2 of cells on 4342 um2 free, utilization 56.0%, within 46.7 to 58.7%; holds 8079 of its 16651 cells (49%), its own cells are 43% of its cell area
   pass  floorplan_lane2_utilization  area lane2: 2186 um2 of cells on 4491 um2 free, utilization 48.7%, within 46.7 to 58.7%; holds 12366 of its 16484 cells (75%), its own cells are 73% of its cell area
   pass  floorplan_lane3_utilization  area lane3: 2185 um2 of cells on 4268 um2 free, utilization 51.2%, within 46.7 to 58.7%; holds 12665 of its 16585 cells (76%), its own cells are 73% of its cell area
   pass  floorplan_regs_area  1585 of the register block's 1758 cells (90.2%) in its area, at least 85% required
   pass  floorplan_regs_fabric_side  97 registers on hclk, farthest 40.0 um from the AHB pins (row of 52.0 um), 0 beyond
   63 passed, 0 not judged, 0 open, 0 failed

The changed check was seen to fail on two bad inputs: the stripe placement above (lane 3's stripe at 46.3%, and 2.5% of the register block in its band) and a copy of the new placement with one ``hrdata`` register moved to the north-west corner (``floorplan_regs_fabric_side``, 283.4 um from the AHB pins).

Clock tree and global route of the trial
----------------------------------------

On the stripe placement, the tree step's repair ended at setup +33.4 ps and hold +5.5 ps, and global route at 0 overflow, 549,857 um of wire, setup +15.2 ps over its 15 ps margin and 459 hold buffers::

   Total          2480608        708795           28.57%             0 /  0 /  0

Not run in r16: detailed route, sign-off and the own checks of a final layout. The redrawn regions move no cell, because the placer does not read them, but they move the token pins slightly, so r17 places again.
