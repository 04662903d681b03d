Scan order by clock leaf and SRAMs on the register tree
=======================================================

This run took the placement of r04 (``build/run3`` copied to ``build/runB`` through ``3_place.odb``) through the clock tree and global route with 8 threads, with the tree-step scripts of commit 65d046e. The placement scripts changed in that commit only by moving shared procedures into ``flow/scripts/scan_lib.tcl``, and the flop that a procedure returns is the same, so the placement was not run again. The stages were started through ORFS directly (``do-cts do-grt``).

Cause
-----

In r05 the repair after the tree added 10,926 hold buffers, most of them on scan inputs. The chains were stitched by placement before the tree existed, so neighbouring flops in a chain often sat on different leaves, gated and ungated, whose arrivals differ by up to 270 ps. The SRAM clock pins sat on a macro tree of their own (202 sinks with its delay buffers) that the tree builder balanced against the registers only coarsely.

Fix
---

``flow/scripts/sram_clock.tcl`` takes the 16 SRAM clock pins off before the tree and hangs each SRAM on the nearest ungated leaf of the register tree afterwards, one SRAM to a leaf. ``flow/scripts/scan_reorder.tcl`` then keeps each chain's flops but orders them leaf by leaf, from the latest mean arrival to the earliest, and walks each leaf by nearest neighbour. A shift path then ends on a flop clocked no later than its launch, apart from the skew inside one leaf. Global routing routes clock nets on M5 to M7 (``flow/scripts/route_pre_grt.tcl``)::

   [INFO FLW-0949] scan chain 0: 2315 flops in 136 clock leaves, 7999 um between flops (4033 before)
   [INFO FLW-0949] scan chain 7: 99 flops in 8 clock leaves, 313 um between flops (251 before)
   [INFO FLW-0950] scan chains: 74585 um between flops after the reorder, 27842 before
   [INFO RSZ-0046] Found 1722 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1121 hold buffers.

Global route left no overflow (M2 48.95%, M3 41.87%, M5 8.16%) with 763,880 um of wire. Its repair started at -119 ps on ``u_regs.response_data[4]`` and at -72 ps of hold on the lane 3 price SRAM's write address, and ended with::

   worst slack max 0.33
   clk period_min = 1110.67 fmax = 900.36
   final |       0 |     385 |            0 |    +0.6% |  15.000 |   0.000 | u_lane1.u_pricing.bucket_entry[14].price[11]$_DFF_P_/SI

================================ ================ ================
Figure                           r05              r06
================================ ================ ================
hold buffers after the tree      10,926           1,121
hold buffers at global route     389              385
clock tree step                  18 min 28 s      11 min 34 s
global route step                50 min 22 s      41 min 52 s
worst setup at global route      +1.10 ps         +0.33 ps
worst hold at global route       +15.0 ps         +15.0 ps
area at global route             16,812 um2       16,264 um2
wire at global route             721,361 um       763,880 um
================================ ================ ================

``make clock-report`` on ``5_1_grt.odb`` (one corner loaded at a time, placement parasitics, late arrivals of the rising edge)::

   corner slow
   clk    ungated registers    8995    416.6    447.8    475.3     58.6
   clk    gated registers      7213    383.8    429.0    471.7     87.9
   clk    SRAM clock pins        16    464.0    485.7    534.7     70.6
   clk    all sinks           16224    383.8    439.5    534.7    150.8
   hclk   all sinks              99     94.1    103.2    108.5     14.4

The SRAMs now come 20 to 90 ps after their neighbouring registers, because the nearest ungated leaf of the lane 2 and lane 3 price SRAMs is 45 and 60 um from their clock pins. This costs setup on the SRAM read paths, which the repair met, and helps hold on their write paths. A leaf of their own would bring them level with the registers.

The run r05 continued as a detailed route (``build/run3``, 6 threads) was stopped halfway through the router's first pass, at 8,248 violations and 24 GB, once this run had met timing at global route with a tenth of the hold buffers. Extracted timing, the shift mode on its own and each corner on its own come with the detailed route of this run.
