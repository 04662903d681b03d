Detailed route of r08 with bounded passes
=========================================

This run routes r08's ``5_1_grt.odb`` again (ORFS ``do-5_2_route DETAILED_ROUTE_END_ITERATION=1`` and the later steps called directly on ``build/runC``, 12 threads), with the two price SRAMs moved off the M5 track grid as in r09. The bound makes the router stop and write its database and violation report, so that fill, GDS and the sign-off run can follow on a dirty layout. A bound of 1 runs passes 0 and 1, because the router stops only once its pass count exceeds the bound::

   detailed_route -output_drc .../5_route_drc.rpt -output_maze .../maze.log -droute_end_iter 1 -verbose 1 -drc_report_iter_step 5

Detailed route
--------------

========= ============ ============== ===========
Pass      Violations   Elapsed (min)  Peak (GB)
========= ============ ============== ===========
0         43,410       45.4           33.9
1         7,182        70.9           38.2
========= ============ ============== ===========

The counts equal r09's, pass for pass. The violation report places them as follows (centres of the marker boxes)::

   all                         7,182
   SRAM row B (lanes 2, 3)     1,562   at x 220.5, 233.8, 247.2 and 260.6 um, the four pin edges
   SRAM row A (lanes 0, 1)         2
   elsewhere                   5,618   M2 end-of-line keep-out 1,824, M3 spacing 891, spread over the lanes

Every one of the 292 M4 "Rect Only" violations and 482 of the 530 M5 end-of-line keep-outs lie at row B's pin edges, and row A has almost none. The difference is the rows' height. The M4 tracks lie at y = 12 + 48k nm, and an SRAM's M4 pins have their centres 10,332 nm above its origin plus multiples of 48 nm. Row A stands at y 73.44 um, where pin wdata_in[5] is at 83.772 um, exactly on a track. Row B stands at 39.69 um (the highest row boundary under the notch), where the same pin is at 50.022 um, 6 nm below a track, and so is every other pin of the row. The router can reach an off-track M4 pin only with a jog, which the M4 "Rect Only" rule forbids, and the end-of-line rules on M5 above then fail too.

The floorplan is changed to match, in the commit of this record: each SRAM row's bottom is now a multiple of 2.16 um, which is both a row boundary and a multiple of the M4 pitch (row B moves to 38.88 um), and the channel becomes 5.032 um, so that the SRAM pitch of 13.392 um is a multiple of the M5 pitch and every pin edge lies 16 nm past an M5 track. No run has used that floorplan yet.

Fill and finish
---------------

Fill stopped at once::

   [ERROR DPL-0050] No fillers found for RVTN.

The flow filled with LVT cells only, and the placer fills a gap only with cells of its neighbours' implant. ``FILL_CELLS`` now names the fill and decap cells of all three Vts (``flow/synth.mk``), and fill then passed. The flow's final report stopped next::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The flow deletes every routing obstruction before it writes the DEF, and the L outline's notch is held by 24 obstructions, one a layer, that the database owns. ``flow/scripts/pre_final_report.tcl`` now passes those over, and the final report wrote ``6_final.odb``, the DEF, the netlist and the SPEF.

Timing on the routed layout
---------------------------

The first half of the hold round (``flow/scripts/eco_hold.tcl`` up to its detailed route, run once from a copy that stops there and writes nothing) extracted the routed wires and timed them with both corners loaded::

   worst slack max -19.64
   worst slack min 11.23
   tns max -111.33
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0871] 0 cells added, 0 nets routed again

So the routed layout misses setup by 19.6 ps at the slow corner, where global route had +0.36 ps, and the round finds no hold to repair at its 5 ps margin in that session. The same report shows 186 slew violations, all on the ``SE`` pins of the clock gates, at about 3,980 ps against a limit of 320 ps. ``test_mode`` reaches all 186 gates as one unbuffered net, because the SDC holds it at 0 by case analysis and the flow's repair does not buffer a net under case analysis. It needs a buffer tree of its own, built with the case analysis lifted.

Own checks of the final netlist
-------------------------------

The own checks ran on ``6_final.v`` and ``6_final.odb`` of this run::

   logic cells 110287: LVT 24047, RVT 78296, SLVT 7944 (7.2%)
   check_cells: PASS
   scan-sim: PASS, 8 chains flushed end to end with 2382 bits each
   unknown control outputs: 0
   RESET_CHECK PASS
   Error: check_floorplan.tcl, 132 invalid command name "_808bacfce8550000_p_std__optionalT_odb__Rect_t"

The chains hold 2,315 to 2,318 ``clk`` flops and 99 ``hclk`` flops, as placed. ``make check-floorplan`` stops at its check that no wire enters the notch, because a wire's bounding box comes back as a type that the Tcl interface cannot use. It is the first routed database that the check has read, and the check fails rather than passing it.

Sign-off run
------------

``signoff run signoff/lzp_slice.toml -D build=build/runC --out build/signoff_r10 -j 8 --record`` started at 05:10, when the first attempt at the final report had written ``6_final.odb`` but no GDS, and went on while the second attempt wrote the same database again from the same inputs and then the GDS. Its verdict is SIGNOFF FAIL. It wrote ``runs/signoff.csv``. Every failing item stands in ``signoff/pending``.

============ ======== =============================================================================
Group        Result   Figures
============ ======== =============================================================================
lock         pass
design       pass     14 of 14
bench        pass     12 runs, 4.0 positions a cycle
coverage     pass     lines 99.40%, branches 99.19%
mutants      pass     30 of 30 (this draw) and 17 of 20
gatesim      pass     24 of 24 on the synthesized and the final netlist
size         pass     106,752 cells after synthesis
equiv        pass
rtl          pass     6 of 6
structure    pass
crossings    pass     87 crossings
placement    pass     110,287 cells, 13,979 um2 of cells, 45.8% of the core
macros       pass
grid         pass
routing      fail     6,195 rule markers and 534 shorts (see Detailed route)
antenna      n/a
power        pass     87.3 mW, of which 63.8 mW in the SRAMs
ir           fail     VSS 6.76%, VDD 5.67% (at most 2%)
drc, lvs     error    no GDS when the run started
corners      pass
parasitics   pass
slack        fail     setup func SS -19.6 ps (17 endpoints); hold +7.4 ps worst (FF)
clocks       fail     port skew 73 ps (at most 55.6), clock slew 161.8 ps at TT (at most 60)
electrical   fail     ``test_mode`` unbuffered: 3.9 ns slew at the clock gates' ``SE`` pins, 220 fF
sdc          pass
constrained  pass
exceptions   pass
goals        pass
============ ======== =============================================================================

Slack in ns by mode and corner::

   setup_slack_func_SS  -0.019641   hold_slack_func_SS  0.011378
   setup_slack_func_TT   0.209786   hold_slack_func_TT  0.013148
   setup_slack_func_FF   0.273621   hold_slack_func_FF  0.007375
   setup_slack_shift_SS  5.026426   hold_slack_shift_SS 0.011378

Hold is met at every corner with each corner timed alone, so the hold misses of up to 34 ps that placement parasitics had shown at the fast corner do not appear on the routed layout. The worst setup path runs in lane 1's traceback (``cursor[0]`` to ``next_end[7]``). The port-skew miss comes from one late ``clk`` leaf in lane 1's packer (427 ps against a mean of 354 ps at SS), and the clock slew miss from the same leaf.

The static drop is worst at the lane 3 SRAMs of row B, which stand under the notch, where no bump feeds the mesh, and each of which the run takes at 3 mW.

The DRC and LVS checks found no GDS, because they started before it was written. They were run again alone (``--only drc,lvs``, ``build/signoff_r10_decks``). LVS, which traces the GDS's metal and vias to the cells' pins since the kit has no LVS deck, fails on the router's shorts::

   FAIL  lvs          6 of 7 items passed, 350 s
           fail shorts: 295 shorts: cand1_data[38] to net14646, test_mode to u_lane0.u_pricing.length_entry[8].entry_clk, VDD to VSS to _000001_ to _000455_, _094139_ to _096038_, _032676_ to net14715 and 290 more

The kit's DRC deck, on 76 of the die's 378 windows (the run's own draw), fails 8 rules with 67 markers, all of kinds that the router's report also shows, and it does not judge 54,703 markers in 17 rules that stock blocks break too::

   FAIL  drc          3 of 11 items passed, 1661 s
           fail rule/M4.AUX.3: 12 of 'M4 may not bend'
           fail rule/M4.S.1: 16 of 'Min. vertical spacing between M4 : 24nm'
           fail rule/M4.S.2: 21 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M5.S.2: 6,  V3.S.1: 1,  V3.S.2: 2,  V4.S.1-2-3: 6,  V5.S.1-2-3: 3
