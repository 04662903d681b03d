Routing-only SRAM channels
==========================

This run rebuilt the design from the floorplan with the routing-only SRAM channels of commit af80990 (``make final BUILD=build/runC NUM_CORES=10``; synthesis taken over from r04, whose inputs are unchanged). It shows the channels and the tie merge at work, meets setup at global route and stops again in detailed route at the same channel as r07.

Floorplan and placement
-----------------------

::

   [INFO FLW-0811] cell area 13031 um2 (scan flops 1189 um2 more), SRAM area 2247 um2, utilization 52.6%
   [INFO FLW-0855] 544 SRAM tie cells merged into one for each SRAM and value
   [INFO FLW-0854] 1000 rows cut at the SRAM channels
   detailed place: worst slack max 37.96, clk period_min = 1073.04

``make check-floorplan`` on ``3_place.odb``: 61 passed, 1 open (the register block's box at 31.6%, ``signoff/pending``), 0 failed.

Clock tree and global route
---------------------------

The scan reorder took the chains from 27.5 mm to 74.9 mm of wire between flops. Hold repair after the tree stopped short::

   [INFO RSZ-0046] Found 1881 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 0.7
   worst slack min -15.6

It started at -125 ps on the lane 3 price SRAM's write data. With no cells left in the channels, the write-data flops and their hold buffers stand beyond the channel mouths, and the SRAM clock comes late off a leaf up to 62 um away. Global route left no overflow (M2 49.12%, M3 42.11%, 773,684 um) and its repair ended at::

   worst slack max 0.36
   clk period_min = 1110.64 fmax = 900.38
   final |       0 |      59 |            0 |    +0.9% |  -8.452 | -17.745 | u_lane0.u_traceback.token_length[144]$_DFF_P_/SI

Timed again with the fast corner alone and placement parasitics, lane 0 shows hold misses of up to 33.7 ps, on functional inputs of the packer and the ring (``u_lane0.u_ring.slot_length[153]/SI`` -33.74, ``u_lane0.u_ring.landing_target[23]/D`` -23.34, ``u_lane0.u_packer.front_word[42]/D`` -21.31). The flow repairs with both corners in one session, and there the fast corner's clock latency is not the one that sign-off, one corner at a time, will see. The scan ports themselves have slack (``scan_in`` paths +24.8 to +33.5 ps, ``scan_out`` +69.6 ps and more).

``make clock-report`` on ``5_1_grt.odb`` (placement parasitics, late rising arrivals)::

   corner slow
   clk    ungated registers    8995    412.7    443.4    524.1    111.4
   clk    gated registers      7213    376.4    410.2    464.7     88.3
   clk    SRAM clock pins        16    465.4    497.7    549.8     84.4
   clk    all sinks           16224    376.4    428.7    549.8    173.4
   hclk   all sinks              99     92.2     96.6    100.1      7.8
   corner fast
   clk    all sinks           16224    259.3    301.0    415.2    155.9

Detailed route
--------------

The router stopped once more, in its first pass, in the channel of the lane 2 price SRAM, although that channel now holds no cell, rail or rail via stack::

   [ERROR DRT-0255] Maze Route cannot find path of net u_lane2.price_word\[2\] in worker of routeBox ( 243390 39900 ) ( 247380 43890 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net413 in worker of routeBox ( 243390 63840 ) ( 247380 67830 ).

Every failing worker is the column from x 243.39 to 247.38 um in front of that SRAM's pins. Two things set this SRAM apart. The core grid's M5 strap pair crosses its channel at x 244.32 and 244.51 um, with M5-M6 vias under each M6 strap. And its pin edge at x 247.2 um is a multiple of the M5 pitch, so an M5 track (x = 12 + 48k nm) runs through the middle of each of its 24 nm wide M4 pins and an M3 track (9 + 36k nm) through them too, which is true of no other SRAM but the lane 0 price SRAM in row A (x 139.2 um). All 210 pins then offer a via up to one and the same M5 track.

The detailed route of this run was started again from its ``5_1_grt.odb`` (ORFS ``do-5_2_route`` and the later steps directly, 12 threads) with two changes: the core M5 straps cut back to the channel ends, and vias allowed to land in M1 pins only (``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` of M1), so that the SRAMs' M4 pins would be reached along M4 from the channel::

   [INFO FLW-0861] 12 M5 straps cut back and 52 M5-M6 vias removed at the SRAM channels
   detailed_route ... -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -droute_end_iter 64

It failed in the same workers after 32 minutes, so neither change is the cause, and both were taken out again::

   Failed to find a path between pin u_lane2.u_price_memory.u_macro/wdata_in[3] and source aps:
   ( 617 573 5 ) (Idx) / ( 247380 49744 ) (coords)
   Failed to find a path between pin u_lane2.u_price_memory.u_macro/wmask_in[16] and source aps:
   ( 597 372 2 ) (Idx) / ( 247149 63840 ) (coords)

The routes come to the pins both from the channel on M3 and from over the SRAM on M6, and neither reaches the pin. The fourth attempt keeps the database and moves the two SRAMs whose pin edges lie on the M5 grid 16 nm east before the router starts (``flow/scripts/route_pre_drt.tcl``), so that all eight stand like the six that routed::

   [INFO FLW-0862] u_lane0.u_price_memory.u_macro moved east by 16 nm off the M5 track grid
   [INFO FLW-0862] u_lane2.u_price_memory.u_macro moved east by 16 nm off the M5 track grid

The fourth attempt passed the part of the die where the first three had stopped, with no DRT-0255, and went on through its first pass::

   Completing 70% with 16464 violations.
   elapsed time = 00:32:03, memory = 29658.85 (MB).
   Completing 80% with 23248 violations.
   elapsed time = 00:36:32, memory = 30994.25 (MB).

   [INFO DRT-0199]   Number of violations = 43410.
   [INFO DRT-0267] cpu time = 10:25:40, elapsed time = 00:55:33, memory = 30382.13 (MB), peak = 33952.87 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

That makes the SRAM's place on the M5 track grid the likely cause. The lasting fix is an SRAM pitch that is a multiple of the M5 pitch in the floorplan (a channel of 5.032 um), which keeps every pin edge off the grid from the start, so that ``route_pre_drt.tcl`` then finds nothing to move. The first pass left 43,410 violations after 55 minutes on 12 threads, and the second pass was running when this record was written. Its later passes, fill, GDS and sign-off are not recorded.
