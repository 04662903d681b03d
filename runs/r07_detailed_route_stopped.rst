Detailed route of r06 stopped at the SRAM channels
==================================================

This run continued r06 (``build/runB``) with the detailed router on 12 threads, with the settings of commit 65d046e. The router's first pass stopped after 45 minutes at 70% of the die, with 31.9 GB at its peak::

   Completing 70% with 17009 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net u_lane2.price_word\[7\] in worker of routeBox ( 243390 39900 ) ( 247380 43890 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net12730 in worker of routeBox ( 243390 47880 ) ( 247380 51870 ).
   Failed to find a path between pin u_lane2.u_price_memory.u_macro/wmask_in[23] and source aps:
   Error: detail_route.tcl, 54 DRT-0255

Every failing worker lies in the 5 um channel in front of the lane 2 price SRAM (x 242.2 to 247.2 um), whose 210 pins sit on M4 at 0.144 um spacing along its west edge. The channel held standard-cell rows, and in them 254 tap cells, 62 buffers and 64 tie cells, one for each write-mask pin. The core grid's VDD and VSS straps on M5 ran through it at x 244.3 and 244.5 um, with an M2 to M5 via stack on every rail, so that M3 and M4 were blocked every 0.27 um on a line 2.7 um in front of the pins. Global routing, which counts capacity by tile, saw no overflow there. The other channels differ only in where the straps cross them.

Fix
---

The channels became routing channels (commit af80990). ``flow/scripts/tapcell.tcl`` cuts the rows out of each channel before the taps are placed, so no cell, rail or rail via stack is left in it, and hard blockages keep global placement out. The buffers and hold buffers on SRAM pins now stand at the channel mouths. ``flow/scripts/post_floorplan.tcl`` merges the tie cells that ``repair_tie_fanout`` put on the constant SRAM pins into one tie cell for each SRAM and value, so the 64 write-mask pins of an SRAM share one net along the pin edge instead of 64 nets through the channel::

   [INFO FLW-0854] 1000 rows cut at the SRAM channels
   [INFO FLW-0855] 544 SRAM tie cells merged into one for each SRAM and value

The design was placed again from the floorplan (run r08). The run of r05 in detailed route, stopped earlier at 50% of the first pass, had not yet reached this channel, so it does not show whether the old clock tree would have routed there.
