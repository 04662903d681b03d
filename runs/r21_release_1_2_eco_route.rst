Run r21: routing release 1.2's change on the final database
============================================================

``make eco-logic NUM_CORES=8`` on r20's start (release 1.1's final database, rebuilt by ``make final``), five times, each on a new commit of ``eco/``. Every run added the same cells and changed the same nets:

* 238 logic cells and 340 spare cells in 20 groups (38.20 um2), 466 nets routed again, 80,403 fill cells of the start taken out.
* 76,655 other nets held as special nets with 141,374 patches (76,650 with 141,280 when five more nets are routed).

The router's first call always gave the same passes (529, 175, 13, 11, 11, 6, 6, 6, 6, 6 markers from pass 0 to 9). The six markers that stay are M2 shorts between a new tie net and an unchanged net's wire, which is fixed while held::

   srcs: net:_006055_ net:_016748_        (179.878, 2.268) M2   _016748_ feeds eco_version_bit_12
   srcs: net:net6709 net:eco_version_tie_12
   srcs: net:net6709 net:eco_version_tie_14
   srcs: net:net8142 net:spare_g10_tie
   srcs: net:_002425_ net:spare_g19_tie
   srcs: net:net7057 net:spare_g02_tie

The passes now stop after four without a lower count (r20's trial ran to pass 16 at 6 markers).

Second router call
------------------

The script then routes the five unchanged nets in those markers again. In four runs the router's second call in the same session stopped on DRT-0218 (guide not connected to the design) for ``_002425_``, ``net8142`` and ``net6709``, each after DRT-0215 (pin not covered by guide) on some of their pins, such as ``place8311/A`` and ``u_lane0.u_packer.spare_valid$_SDFF_PP0_/QN``:

=========== ============================================================== ==========================
Commit      Guides of the freed nets                                        Result
=========== ============================================================== ==========================
0bf35ca     drawn gcell by gcell along their old wires                      DRT-0218
854c3b9     a global route of those nets alone (``grt::add_net_to_route``) DRT-0218
00c5046     as 854c3b9, with M1 and M2 guides over every gcell of each pin   DRT-0218
c4cf337     as 00c5046, with the pins' stored access points cleared          DRT-0218
=========== ============================================================== ==========================

An incremental global route keeps a net's stored guides unchanged when its pins have not moved, even with a connection taken off and put back. In a test session on the start alone, the five nets freed with the guides of 00c5046, with and without their access points cleared, passed the router's guide processing (pass 0: 63 markers, no DRT-0215 or DRT-0218, about 4 minutes). The cause of the refusal in the second call of one session was not found.

Commit 2980e71 therefore lists the five nets in ``eco/free_nets.tsv``, with the marker each stood in, and frees them before the first call. Their wires are destroyed and they are routed with the changed nets, which makes 471 rerouted nets.

Result of 2980e71
-----------------

Router passes: 573, 177, 7, 6, 6, 0 markers (1,690 s). The fill step kept 79,773 fill cells of the start in place, left out 630 that new cells displaced and placed 1,211 new ones. The router's own check in 33 boxes around the new cells, after fill, then found 30 markers, and the stage stopped without writing a database::

   Lef58EolKeepOut     net:u_lane3.u_packer.length_truncated\[3\]          M2   (145.949, 39.870)
   Lef58EolKeepOut     net:net7057                                         M5   (83.808, 20.051)
   Lef58EolKeepOut     net:spare_g10_tie                                   M3   (103.752, 45.959)
   Lef58EolKeepOut     net:spare_g16_tie                                   M2   (17.447, 103.752)
   Lef58EolKeepOut     net:_003586_ net:clknet_leaf_130_clk_regs           M3   (135.054, 59.851)
   Min Width           net:eco_far_short_1_1_low_01                        M3   (125.928, 59.837)
   Corner Spacing      net:spare_g15_tie                                   M2   (71.591, 75.798)

Most are end-of-line and width rules on a single changed net, which the router's passes had not reported. The same check, ``drt::check_drc -box`` over 16 um boxes at the seven places above, found 10, 17, 38, 13, 10, 5 and 30 markers on the untouched start, of the same kinds (for example ``Lef58EolKeepOut`` and ``Metal Spacing`` on ``net7550`` alone, on M5). The start passed sign-off's routing check in release 1.1, and sign-off leaves out the false markers that a bare check reports at its tiles' edges, so the script's own check was stricter than sign-off and wrong. Commit 2dc0c55 (checks before and after fill, database written on failure) was stopped after a few minutes, and commit 81ea039 drops the own check after fill: the stage fails on router markers and unrouted nets, and sign-off's routing check judges the written database.

Result of 81ea039
-----------------

Router passes 573, 177, 7, 6, 6, 0 markers again (1,802 s), the same fill, and ``5_route_pre_eco.odb`` written. A first sign-off run on it (``--only placement,routing,structure,frozen,equiv,rtl,crossings -D stage=5_route_pre_eco``) passed placement (4 of 4), and equiv, rtl, structure, crossings and frozen stopped in Yosys on the layout's netlist::

   final.v:288159: ERROR: Cannot add cell `\eco_far_short_0_0_kept' because a signal with the same
   name was already created at final.v:76449.7-76449.29!

The script named each new cell's output net after the cell, and Verilog gives nets and instances one namespace. Commit 60cad01 names them ``<cell>_out`` and fails on a taken name. The repair round started on the 81ea039 database was stopped.

Sign-off's routing check on the same database (``--only placement,routing,frozen`` in a copy of the build folder, 1,493 s) failed with 107 markers and 30 shorts::

   FAIL  routing      4 of 10 items passed, 1493 s
         fail rules/Short/M2: 82 ... _000022_ and inst:spare_g12_sdfh_0 at 165.240 47.061 um, ...
         fail rules/Lef58EolKeepOut/M2: 12 ... _004824_ and spare_g13_tie at 15.975 76.176 um, ...
         fail rules/Corner_Spacing/M2: 8, rules/Metal_Spacing/M2: 3, rules/Lef58SpacingEndOfLine/M2: 2
         fail shorts: 30 shorts: _027353_ to spare_g07_tie on M2 at 16.488 49.095 um, ...

Every marker involves one of the 40 spare scan flops: 59 name a flop's obstruction and the rest its tie net. Of the spare and new masters, only ``SDFHx1_ASAP7_75t_L`` has metal on M2 (the D, SE and SI pins and an obstruction), and the spare flops were placed under the start's M2 wires, which the router held as fixed shapes and did not report against. The new logic cells, all M1-only, have no marker. Commit c7d2afb routes again every unchanged net whose M2 wires or vias cross a new cell with M2 metal (widened by 50 nm). On the 81ea039 database that rule finds 199 nets, among them 68 of the 69 unchanged nets in the markers; the one it misses is the clock net ``clknet_2_1__leaf_u_regs.g_lane[0].u_half_gate.gated_clk``, in an M2 short with ``spare_g11_tie`` at (136.035, 45.945) um.

Result of 60cad01
-----------------

The same router passes (573, 177, 7, 6, 6, 0; 1,775 s) and fill as 81ea039, with the new net names. Sign-off's logic checks on this database, in a copy of the build folder (``--only structure,frozen,equiv,rtl,crossings -D stage=5_route_pre_eco``, ``runs/r21/``)::

   PASS  structure    7 of 7 items passed, 73 s
   PASS  crossings    8 of 8 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 173 s
   FAIL  frozen       5 of 6 items passed, 296 s
         fail clock_tree: 40 changes: spare_g00_sdfh_0 (added), spare_g00_sdfh_1 (added), ...
   PASS  rtl          6 of 6 items passed, 297 s

Equivalence proves all 170 outputs and the next states, clocks and resets of all 11,535 registers equal to the resynthesized release 1.2 RTL, and ``rtl`` proves the netlist against the RTL itself, with no point left to random runs. The frozen figures: 558 cells added, 0 removed, 0 resized, 0 moved, 471 nets rerouted. Ports, pins, pin order, outline and placement are unchanged. The clock tree item counts the 40 spare scan flops as added, although their clock pins are tied low, so the configuration now lists them under ``[frozen] except`` with that reason (the sign-off command's closing notes give the same entry for added flops).

Bench and proofs of release 1.2
-------------------------------

``signoff run signoff/lzp_slice.toml --only design,bench,coverage,mutants,size -D build=build/eco`` on the patch of 1ea2e06: design 14 of 14, size 2 of 2 (73,824 cells), bench 16 of 16, coverage passing, mutants 29 of 30 and 17 of 20 in control, with survivors 2 (cost ring), 92 (the crossing request's reset gate), 94 (the traceback's ``window_start``) and 103 (the emitter's token length). Survivor 92 changes the wait states of the next read when ``hresetn`` falls in a write's first data cycle, which no run had swept. The fabric-reset run now does (commit 67a490a), and the same group in a clone then gave mutants 29 of 30 and 18 of 20, coverage 99.389% of lines and 99.219% of branches. Survivor 94 is the mutant that ``formal/traceback.sby`` proves equal. Survivor 2 is now proved equal by ``formal/ring.sby`` (commit a41030e); ``make formal`` in a clone passed all eight tasks as expected.

Not run
-------

The repair round, finish, GDS, views, the full sign-off of the ECO layout, the own checks and the spare-cell map have not run. ``make eco-logic`` on cc36250 (the rule of c7d2afb, after a stamp fix) found 40 new cells with M2 metal and 175 unchanged nets over them, and routed 646 nets with 76,474 held. Router passes: 1,613, 383, 9, 4, 4, 1, then 1 marker to pass 9 (2,163 s). The marker is an M2 short at (82.093, 18.468) um between ``_021469_``, a net routed again over a spare flop, and the unchanged ``_021592_``. The script then routed ``_021592_`` again in a second router call, which stopped, this time on ``[ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.``, so no database was written. ``_021592_`` is added to ``eco/free_nets.tsv`` (commit b721ae5) for the next run, which has not been made. A run of ``make eco-logic`` on c7d2afb itself did nothing, since the stage's stamp was not recomputed when only the script changed; commit cc36250 recomputes the logic and final stamps on every call.
