Final RTL, clock tree and global route
======================================

This run continued r04 through the clock tree and global route with 6 threads, with the flow settings of commit 4d5974a: after the tree the SDC is read again with the tree built, so that every port delay counts from the mean clock arrival at the registers, and timing is repaired there with a hold margin of 15 ps. The two stages were started through ORFS directly (``do-cts do-grt`` in ``build/run3``), because the new clock-tree settings sit in ``flow/config.mk``, whose content also feeds the floorplan stage's hash, and ``make`` would have placed the design again.

The clock tree gives clk a setup skew of 275 ps; the SRAM clock pins sit on their own macro tree (202 sinks) beside the register tree (8,995 sinks behind it, plus the gated branches). After the tree and the repair::

   worst slack max 2.6
   worst slack min 13.9
   [INFO RSZ-0032] Inserted 10926 hold buffers.

Most hold buffers sit on scan inputs. In the functional SDC the scan enable is held at 0, but OpenSTA still times the SI pins, and a chain hops between branches of the tree whose latency differs by up to the skew. Those paths are real in shift mode, so the buffers are needed there too, but stitching each chain within clock-gate groups would need far fewer.

Global route left no overflow::

   M2              665943        308251           46.29%             0 /  0 /  0
   M3              950188        363217           38.23%             0 /  0 /  0
   M4              735415        160068           21.77%             0 /  0 /  0
   M5              722808         38389            5.31%             0 /  0 /  0
   M6              487003         34511            7.09%             0 /  0 /  0
   M7              489426          1321            0.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 721361 um

With global-route parasitics the repair started at -63.4 ps over 170 endpoints (the traceback's window-end registers and an emitter pointer) and ended at +0.94 ps; hold started at -11.0 ps on the price SRAMs' write data and ended at +15.0 ps with 389 more buffers. The stage report::

   wns max 0.00
   worst slack max 1.10
   clk period_min = 1109.90 fmax = 900.98
   hclk period_min = 1638.92 fmax = 610.16
   283.55 setup skew

========================== ================= ================ ============
Stage                      Worst setup (ps)  Worst hold (ps)  Area (um2)
========================== ================= ================ ============
detailed placement (r04)   +43.4, ideal      -9.59, ideal     15,181
clock tree, after repair   +2.6              +13.9            15,960
global route, after repair +1.10             +15.0            16,812
========================== ================= ================ ============

Compared with r03, reading the SDC again after the tree turned a global-route result of -7.3 ps with a -287 ps hold miss into a met one, and the input ports no longer collect chains of hold buffers. These are estimates from placement and global-route parasitics in the functional mode. The flow repairs with the slow and fast libraries loaded in one session, and its setup figures are the slow corner's. Each corner on its own, the shift mode and extracted parasitics come with detailed routing and sign-off, which were not run.
