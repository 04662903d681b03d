WINDOW 28 with scan, through global route
==========================================

The first run at WINDOW 28 took synthesis, scan swap and stitching, floorplan, placement, the clock tree and global route with 8 threads. Its RTL was the WINDOW 28 design with an intermediate version of ``lzp_regs`` that was never committed (the register block's crossing reset changed afterwards), so its figures describe the floorplan and the lanes, not the final register block. The run was recovered by hand once: a watcher process stopped the resize step, and resize and detailed placement were run again.

Synthesis gave 107,691 cells and 14,121 um2 including the SRAMs (check_cells: 107,683 logic cells, 14.8% SLVT, no removed cell). The scan swap replaced 16,304 flops and the stitch built 7 chains of 2,315 flops on clk and one of 96 on hclk. The L sits in a 270.00 x 135.00 um box with the notch 108.00 x 60.48 um; the L core is 29,048 um2.

=========================== ====================== ================ =================
Stage                       Setup WNS / TNS (ps)   Worst hold (ps)  Area (um2), util
=========================== ====================== ================ =================
detailed placement (ideal)  0 / 0 (slack +20.2)    -10.7            15,247, 52.5%
clock tree                  -23.9 / -567           -315             16,803
global route, after repair  -7.30 / -33.1          -287             16,800, 57.8%
=========================== ====================== ================ =================

Global route left no overflow on any layer::

   M2              666365        319942           48.01%             0 /  0 /  0
   M3              950188        378028           39.78%             0 /  0 /  0
   M4              735415        172383           23.44%             0 /  0 /  0
   M5              722808         47055            6.51%             0 /  0 /  0
   Total          4051205        964317           23.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 759929 um

Before its repair pass global route read -409.6 ps over 661 endpoints. The worst paths then were the candidate inputs into each packer's skid buffer (``cand*_data`` into ``spare_word`` and ``front_word``), each padded with about 28 BUFx2 hold buffers, and ``tok3_data[31]``. Hold repair added the buffers because the inputs' minimum delay counted from the ideal clock edge while the capturing flops saw 380 to 440 ps of clock latency, and those buffers then cost setup. The one hold miss left, -287 ps, is ``u_fabric_reset_sync.reset_out`` into ``u_crossing_reset_sync.first_stage``, an hclk-to-clk path with no exception in this RTL.

Lane stripes after detailed placement, with the ceiling at 59% and a miss below 47%:

========= ============= ===================
Stripe    Utilization   Own cells inside
========= ============= ===================
lane 0    51.1%         91%
lane 1    56.3%         64%
lane 2    52.3%         51%
lane 3    47.2%         53%
regs      33.0%         20%
========= ============= ===================

Seven of eight SRAM channels were clean; one cell stood at the off-grid edge of the lane 1 price channel, and the channel fences were snapped to the site grid afterwards.

What followed. The crossing reset is now handed over through a synchronized request with its own exceptions in both SDCs. The port budgets must follow the clock tree (``SKIP_CTS_REPAIR_TIMING`` with the SDC read again after the tree), so that hold repair stops padding the inputs; that change is not made yet. Not run: detailed route, extraction, IR drop, DRC.
