Run r22: release 1.2 with the idle, shift-hold, start-check and allowance repairs, to the repair round
======================================================================================================

The build folder of r21 was gone, so ``build`` was linked to an empty folder and everything ran at 8 threads: ``make droute`` on commit 1e369e0 (whose stage inputs equal release 1.1's commit 0befc8d), ``make eco-synth`` on 4350be8, and ``make eco-start`` (with ``make final``) and ``make eco-logic`` on 158898b. The repairs of 4350be8 and 9b939a8 are in the ECO: the lane's idle register set by the core reset, release 1.2's shift constraints without exceptions between the clocks, and the bench step for the first cycle after the core reset.

Start
-----

Detailed route gave r19's passes again (24,077, 3,059, 2,155, 34, 9, 9, 0 markers) in 9,175 s. ``make eco-start`` now fails unless the start equals release 1.1's views manifest, and it passed (``r22/start_check.tsv``)::

   lzp_slice.v    c3365d21...  -           c3365d21...  equal
   lzp_slice.gds  726f93c9...  681b8d97... 681b8d97...  equal    (236 time records set to 2026-12-24 07:47:14)

The same script run by hand on altered copies of this start failed, each in 6 to 9 s: a GDS with the first x coordinate of its first shape moved by one database unit (``r22/start_check_moved_shape.tsv``, GDS different) and a netlist with its first ``BUFx2_ASAP7_75t_R`` named ``BUFx4_ASAP7_75t_R`` (``r22/start_check_changed_netlist.tsv``, netlist different).

``make eco-synth`` gives 74,741 cells for the release 1.2 RTL (with the idle change).

Function
--------

``signoff run --only lock,design,bench,mutants,coverage`` on 9b939a8 passed every group (``r22/signoff_function.txt``): bench 16 of 16, lines 99.39% and branches 99.22%, mutants 29 of 30 (96.7%) and 19 of 20 in control (95%, one more proved equivalent). The survivors are mutant 2 (cost ring ``landing_length``) and mutant 103 (emitter ``token_length`` bit 5), for which ``make formal`` has its proofs (the second under an assumption on the emitter's ports). ``make formal`` was last run in r21's session and was not run again, since the units that it reads are unchanged. The new step of the ``core_reset`` run failed on the patched RTL without the idle change, 80 of 240 releases wrong for the ``STATUS`` read and for the ``LENPRICE`` write, and the gate-level reset check failed the same way on the synthesized netlist without it.

ECO logic
---------

``make eco-logic`` added 586 cells: the 238 logic cells of r21, 8 for the idle change (an INV and a NAND2 a lane, on core-reset tree nets 10.0 to 27.8 um from the register) and 340 spare cells. It routed 482 changed nets and 181 unchanged ones (the 6 of ``eco/free_nets.tsv`` and 175 over the spare scan flops). The router passes were 1,683, 423, 4, 3, 3 and 0 markers (1,375 s) in its first call, so no second call ran. Fill kept 79,765 of the start's fill cells, left out 638 and placed 1,235 new ones. Records: ``r22/5_eco_function_changes.tsv`` and ``r22/5_eco_function_route.tsv``.

Sign-off on that database (``-D stage=5_route_pre_eco --only placement,routing,frozen,equiv,rtl,structure,crossings``, ``r22/signoff_eco_logic.log``) passed all seven groups. Routing has no violation, which r21 had missed with 107 markers at the spare scan flops. Frozen gives::

   cells_added 566   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 652

First repair round
------------------

``make eco`` on 158898b stopped in the repair round: the swap sessions did not settle in four (15, 20, 11 and 19 changes). With the hold checks between the clocks kept, the shift mode had 47 endpoints below the 10 ps margin at SS, worst -207.50 ps (``u_crossing_reset_sync.first_stage``), and 56 at FF, worst -159.96 ps. At SS the paths are shorter of hold than at FF, because the clock trees' latencies scale with the corner. Each shift session swapped 20 or 19 cells on those paths (``held_*`` flops from LVT to RVT, about 22 ps each, and inverters from SLVT to RVT), which is the cap of a session, so the sessions could not settle. Nine endpoints in ``func`` were short by 0.1 to 3.1 ps at FF, at packer flops.

The round now runs up to 12 sessions for the ECO, and a chain has as many ``BUFx2_ASAP7_75t_R`` as the largest shortfall at any corner needs, at 22 ps a buffer at SS and 11 ps at FF (25.2 and 12.4 ps each into another buffer, measured in OpenSTA on the restricted Liberty set). A single step for the worst slack would have given 21 buffers an endpoint where 16 are enough.

Second repair round
-------------------

``make eco-round`` with those settings, run by hand in ``build/eco`` on commit a82ea1b (as ``make eco`` calls it), settled in five sessions (15, 20, 11, 19 and 0 changes, 65 swaps held). The buffer step put 670 buffers before 56 endpoints, chains of 15 or 16 before the 47 capture endpoints and single buffers before the 9 ``func`` endpoints, with 6.7 um of largest displacement and no other cell moved, and routed 726 nets again. The router's pass 0 left 165 markers. The round ran no repair pass above 100 markers, did not fail on the markers left, and then started a design-rule check in a 20 um box around each of the 670 buffers, so it was stopped.

Commit 6b20d65 lets the repair passes go on above 100 markers until four passes in a row do not lower the count (at most 16 in the ECO's round), fails the stage on any marker left, and drops the box check, which reports false markers at its tiles' edges (run r21). A third round with these settings ran on 6b20d65 (by hand, as ``make eco`` calls it). It settled in five sessions again and placed the same 670 buffers. The router's passes gave 165, 66, 32, 27, 27, 24, 24, 24, 24 and 24 markers (1,269 s) and stopped after four without a lower count, and the stage failed on the 24 markers left, as it now must (database kept as ``5_eco_route_markers.odb``, markers in ``r22/repair_round_markers.txt``). All 24 lie on M2 between a new hold-chain net and an unchanged net's held M2 wire: 20 shorts, and a spacing and end-of-line group on one pair. The unchanged nets are 20 signal and scan-enable nets and four clock nets (``clknet_leaf_128_clk_regs``, ``clknet_leaf_149_clk_regs``, ``clknet_leaf_175_clk_regs`` and ``clknet_3_3_0_hclk``). This is the case that the ECO logic meets at its spare scan flops, where the unchanged nets whose M2 wires cross a new cell are routed again with the change. The repair round has no such step yet.

Not run
-------

A repair round that ends with 0 markers (the next step is to route again the unchanged nets whose M2 wires cross a new buffer, or to keep the buffers off such sites, with the clock nets left held), finish, GDS, views, the full sign-off run with ``[frozen]``, the own checks and the release run. The repair round's scripts are inputs of the start's final stage too, so the next build runs that stage again; with the hold chain steps unset it gives one buffer an endpoint as before, and ``make eco-start`` must again find the start equal to release 1.1.
