Final RTL through placement
===========================

This run rebuilt the committed design from an empty folder through detailed placement with 6 threads (``make place BUILD=build/run3 NUM_CORES=6``, RTL and constraints of commit f15cfa8, flow scripts of commit c8b856f). It is the run that gives the placement figures of the README.

Synthesis gave 106,760 cells and 14,043 um2 including the SRAMs. The cell check on the synthesized netlist::

   fill, decap and tap cells 0, SLVT share with them 13.1%
   macros 8: fakeregfile_128x64 8
   check_cells: PASS

The scan swap replaced 16,307 flops. The stitch built chains 0 to 6 of 2,315 to 2,318 clk flops and chain 7 of 99 hclk flops, each running up the west half of its strip and down the east half. Legalization kept 447 SRAM pin cells in the fenced channels and moved cells by 0.2 um on average.

Timing at the slow corner after detailed placement, with ideal clocks, scan flops, clock gates, 5% derate and 33 ps setup uncertainty::

   detailed place report_wns
   wns max 0.00
   detailed place report_worst_slack
   worst slack max 43.44
   clk period_min = 1067.56 fmax = 936.71

The worst hold path before any hold repair was -9.59 ps, from ``u_regs.lit_write[1]`` into the lane 1 price SRAM. Hold is repaired after the clock tree.

Floorplan check, 61 passed, 1 open, 0 failed. The L core holds 52.3% (cells 12,808 um2, taps 126 um2, SRAMs 2,247 um2).

========= ============= ===================
Stripe    Utilization   Own cells inside
========= ============= ===================
lane 0    50.0%         89%
lane 1    56.0%         60%
lane 2    51.9%         44%
lane 3    48.3%         54%
regs      30.3%         18%
========= ============= ===================

The register block's box stays below target because its cells are not fenced and follow their connections into the lanes (listed in signoff/pending). Lane 2's stripe holds under half of its own cells, since lanes 2 and 3 share the south band and the SRAM row under the notch draws lane 3's logic eastward (see the layout picture).
