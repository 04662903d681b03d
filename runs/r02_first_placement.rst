First placement without scan
============================

This run took the WINDOW 32 RTL through floorplan, global and detailed placement (``make place NUM_CORES=6 LZP_SCAN=0``), to try the outline, pins, SRAM rows, lane stripes and grid before the scan scripts existed.

Results. The die is the L in a 274.32 x 137.16 um box with the notch 109.73 x 61.56 um, built as a rectilinear die by ``initialize_floorplan`` with a six-vertex polygon. Placed utilization of the L core was 48.0% without scan flops. Detailed placement moved cells by 0.2 um on average and 10.8 um at most. At the slow corner with ideal clocks the worst slack was +41.7 ps and the minimum clk period 1,069 ps. The placer's own estimate overflowed 16% of its tiles, with the top 0.5% at 1.05. No global route was run.

Floorplan check, 53 items passed and 9 failed. Six SRAM pin channels held logic cells of other nets, because the soft blockages keep global placement out but detailed placement still legalizes cells into them. Three stripes were off their target of 53% plus or minus 6 points:

========= ============= ===================
Stripe    Utilization   Own cells inside
========= ============= ===================
lane 0    42.4%         84%
lane 1    53.1%         63%
lane 2    48.3%         45%
lane 3    42.9%         49%
regs      20.6%         13%
========= ============= ===================

Cause. The lane stripes are stored as suggested regions. With the cells grouped into exclusive regions, global placement counted every fixed cell of the core against each region and reported utilizations of -10%, -203% and -1,357%, and its density penalty stopped converging near 1e23. Without groups neither placer reads the regions, so the stripes are only as good as the pin and SRAM placement makes them.

What followed. Hard blockages over the channels during placement, released before the clock tree, and the scan scripts in the flow, for the run at WINDOW 28.
