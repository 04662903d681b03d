Detailed route of r08 with bounded passes
=========================================

This run routes r08's ``5_1_grt.odb`` again (commit a555604, ORFS ``do-5_2_route DETAILED_ROUTE_END_ITERATION=1`` and the later steps called directly on ``build/runC``, 12 threads), with the two price SRAMs moved off the M5 track grid as in r09. The bound makes the router stop and write its database and violation report, so that fill, GDS and the sign-off run can follow on a dirty layout. A bound of 1 runs passes 0 and 1, because the router stops only once its pass count exceeds the bound::

   detailed_route -output_drc .../5_route_drc.rpt -output_maze .../maze.log -droute_end_iter 1 -verbose 1 -drc_report_iter_step 5
   [INFO DRT-0195] Start 1st optimization iteration.

Pass 0 ended with 43,410 violations as in r09, in 45 minutes with the machine to itself (58 in r09, which shared it).

The rest of this record (pass 1, fill, GDS, the sign-off run and the own checks) is written when the run has ended.
