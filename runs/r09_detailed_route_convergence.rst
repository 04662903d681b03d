Detailed route of r08, fifth attempt
====================================

This run restarted the detailed route of r08 from its ``5_1_grt.odb`` (commit 503f96d, ORFS ``do-5_2_route`` and the later steps called directly on ``build/runC``, 12 threads), with the two price SRAMs moved 16 nm off the M5 track grid by ``flow/scripts/route_pre_drt.tcl`` as in the fourth attempt, which a stop had ended in its second pass. It is the first detailed route of this design that gets past its first pass, and it shows that the router converges, but slowly.

::

   [INFO FLW-0862] u_lane0.u_price_memory.u_macro moved east by 16 nm off the M5 track grid
   [INFO FLW-0862] u_lane2.u_price_memory.u_macro moved east by 16 nm off the M5 track grid

No DRT-0255 appeared. The first pass repeated the fourth attempt's result exactly (43,410 violations), as the router is deterministic at a fixed thread count.

Passes
------

===== ============ ============== ============= ===========
Pass  Violations   Elapsed (min)  CPU (h)       Peak (GB)
===== ============ ============== ============= ===========
0     43,410       57.9           10.6          33.7
1     7,182        84.2           14.6          38.6
2     5,852        59.5           10.6          38.6
===== ============ ============== ============= ===========

Pass 2 left these, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     81      0    153      0     31      0      1
   EOL                  0    299      0     48      0     42      0    100      0      2      0
   Metal Spacing       14     59      0    679      0    257      0     76      0     12      0
   Recheck             13    301      0    240      0     37      0      1      0      0      0
   Rect Only            0      0      0      0      0    324      0      0      0      0      0
   Short                0    133      5    164      1     52     84     44      0      0      0
   eolKeepOut           0   1458      0    186      0    405      0    540      0      6      0

Passes 1 and 2 removed most of the spacing and short violations on M2 and M3, but the M4 "Rect Only" count rose from 292 to 324 and M5 end-of-line keep-outs stayed at about 540. M4 is the SRAMs' pin layer, and M5 the first layer over the pins, so these two groups point to the SRAM channels. The router writes no violation report before pass 5 (``-drc_report_iter_step 5``), so their places are not yet known.

At about an hour a pass and a fifth fewer violations a pass, the route could not end within a working session, and a stop discards it, since the router saves nothing before it ends. It was stopped by hand about two minutes into pass 3, 3 hours 33 minutes after it started. No routed database, fill, GDS or sign-off run came from it.

What followed
-------------

* Run r10 takes the same database through a detailed route bounded to passes 0 and 1 (``DETAILED_ROUTE_END_ITERATION`` = 1), so that the router ends, writes a routed database and a violation report, and fill, GDS and the complete sign-off run can follow, however dirty the layout.
* If a later route started from such a database keeps its wires and repairs only the violations, the router's passes can be spread over several runs. This has not been tried.
* The lasting fix for the grid alignment remains the SRAM pitch as a multiple of 48 nm in the floorplan.
