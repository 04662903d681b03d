Run r17: clean rebuild of release 1.1, first sign-off run
==========================================================

Run r17 rebuilt the release 1.1 design in a fresh clone with ``build`` linked to an empty folder. ``make droute NUM_CORES=7`` ran on commit 55726bc. The clone was then brought forward, which changed only the final stage's inputs and files outside the stages: ``make final`` ran on a5ed472, ``make views`` on 459db16, and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on f596bb4 (views, then ``signoff run`` and the own checks side by side). The sign-off run gave SIGNOFF FAIL with three groups failing. It is not the release run.

Flow
----

Global route: 0 overflow, 554,884 um, setup +15.5 ps over the 15 ps margin, 731 hold buffers. Detailed route converged in 111 minutes at 7 threads::

   [INFO DRT-0199]   Number of violations = 23871.
   [INFO DRT-0199]   Number of violations = 3089.
   [INFO DRT-0199]   Number of violations = 2128.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The repair round on the routed database first stopped in its buffer step::

   Error: eco_route.tcl, 427 invalid command name "NULL"

One scan input, ``u_lane0.u_traceback.token_select[22]$_DFF_P_/SI``, was 13.20 ps short of hold at FF after the swaps, and the buffer step looked its pin up in the database by the timer's name, whose brackets the database escapes. With the pin found through the timer (a5ed472), the buffer step completed its first run on the slice (``5_eco.rpt``)::

   buffer eco_hold_buffer11674: - -> BUFx2_ASAP7_75t_R, for hold at u_lane0.u_traceback.token_select[22]$_DFF_P_/SI, -13.20 ps after the swaps
   2 nets lost their wires and were routed again:
   other nets without wires: 0; nets held as special nets during the call: 76851, with 141997 patches (11.494 s)
     pass 0       8 markers       11.9 s
     pass 1       0 markers       15.9 s
   router: 44.332 s in 1 call(s), passes 0 to 1, 0 markers left
   design-rule check around the buffers with fill (31.47 -8.65 51.74 11.62 um): 0 markers

Hold at FF went from -13.20 to +4.54 ps, and sign-off's own timing then read +4.46 ps.

Sign-off run on f596bb4
-----------------------

============================ ===========================================
Figure                       r17
============================ ===========================================
synthesized cells            74,101
placed cells, cell area      76,604, 9,879 um2
die                          233.28 x 116.64 um box, 27,210 um2
setup, func, SS / TT / FF    +13.6 / +265.0 / +320.8 ps
hold, SS / TT / FF           +34.9 / +16.6 / +4.5 ps
power                        76.4 mW (63.8 mW of it the eight SRAMs)
routing, DRC, LVS            0 markers, pass, pass
clock slew at TT             106.3 ps against 60 ps (failed)
static IR drop               not measured (failed, see below)
============================ ===========================================

Groups that failed:

* ``ir``: ``power.sources: ['M9', 143.48, 92.0] lies on no wire of VSS``. The sign-off configuration still held r15's bump feed points, some of which lie in the new notch. The points are now taken from r17's floorplan stage (commit 911660e), which places them on the M9 straps of the new outline. The drop itself has not been measured yet.
* ``clocks``: ``slew/func/TT: 106.28 ps (at most 60), u_lane2.u_emitter.word_valid$_SDFF_PP0_/CLK; 25 of 11535 pins over``. The leaf ``clknet_3_5__leaf_u_lane2.u_emitter.emitter_clk``, behind lane 2's emitter clock gate, drives 10 registers spread from x 29 to 128 um from one BUFx24 at x 118 um. The tree builder clustered the few registers of this gated branch across lane 2's area, from its token pins at the west edge to its SRAM read path. Not fixed.
* ``record``: ``runs/signoff.csv`` still holds r15's figures. It is renewed only by the run with ``--record``.

Own checks on the final database: ``make scan-sim`` PASS (8 chains, 11,535 scan flops, 1,699 bits flushed), ``make gls-reset`` PASS, ``check_cells`` PASS (9.6% SLVT of 76,604 logic cells, no removed cell), ``make check-floorplan`` 63 of 63 pass with no pending row (lane areas at 54.7%, 61.9%, 52.8% and 56.6% against 50.6% to 62.6%, register block 90.3% in its band, ``hclk`` registers at most 40.0 um from the AHB pins), and ``make acceptance`` ACCEPTANCE PASS (every port within 10 ps of the flat layout at every corner). The views QA test passed on r17's views. The build-free acceptance test on the same views failed one budget: the fast model gives ``scan_in[3]`` -0.1 ps of hold where the repair round's flat timing gives +4.8 ps.

What followed
-------------

* The repair round's hold margin was raised from 2 to 10 ps, the models' tolerance at the ports (f39ea35). A first try on a copy of r17's routed database found 23 endpoints under 10 ps at FF, and the swaps closed 19 of them. The buffer step inserted 4 buffers and routed 8 nets again, with no marker after pass 1. It then ran out of memory in its design-rule check, whose box around all four buffers spanned the die (37 GB). The check now takes one small box for each buffer (911660e). The swap search also no longer reads a path end that an earlier search freed, where OpenSTA had aborted in ``Path::prevArc``.
* With the feed points of the new outline (911660e), ``signoff run --only ir`` on r17's first final layout passed: ``1.165 % (at most 2), 8.16 mV at u_lane3.u_price_memory.u_macro`` on VSS and ``1.7283 % (at most 2), 12.1 mV at sram_clock_buffer_u_lane2_u_candidate_memory_u_macro`` on VDD.

Second final stage on c0cc08f
-----------------------------

The clone was brought forward to c0cc08f and ``make final NUM_CORES=12`` ran again (``5_eco.rpt``)::

   func   fast   hold          -13.20 (23)          10.10 (0)
   shift  fast   hold          -13.20 (47)          10.10 (0)
   4 buffers, 0 other cells moved by legalization
   8 nets lost their wires and were routed again:
     pass 0      10 markers       30.9 s
     pass 1       0 markers       16.3 s
   router: 69.539 s in 1 call(s), passes 0 to 1, 0 markers left

Setup at SS stayed at +13.54 ps. 18 cells were swapped to their Vt twins and four buffers added.

``make views`` then wrote the views committed in 6b9a0f7, on which ``make views-qa`` and ``make acceptance-views`` pass. In the clone at 6b9a0f7, ``make -j2 signoff-run signoff-own`` (the sign-off run and the own checks, without writing the views again) gave **SIGNOFF FAIL**, 28 groups passing::

   FAIL  clocks       14 of 16 items passed, 511 s
           fail slew/func/TT: 106.28 ps (at most 60), u_lane2.u_emitter.word_valid$_SDFF_PP0_/CLK; 25 of 11535 pins over
   FAIL  record       9 of 16 items passed, 0 s
   SIGNOFF FAIL lzp_slice (not signed off): 28 passed; failed: clocks, record; not applicable: lock, frozen, antenna, levels

============================ ===========================================
Figure                       r17, second final stage
============================ ===========================================
setup, func, SS / TT / FF    +13.5 / +264.9 / +320.9 ps
hold, SS / TT / FF           +34.9 / +19.9 / +9.7 ps
static IR drop               VDD 1.73%, VSS 1.17%
power                        76.4 mW
cell area, placed cells      9,879 um2, 76,607
clock slew at TT             106.3 ps against 60 ps (failed)
============================ ===========================================

Scan flush, four-state reset, restricted cells, the floorplan check (63 of 63) and the acceptance test passed again. The record check compares r15's figures, since ``runs/signoff.csv`` is renewed only by a run with ``--record``, which was not made on a failing layout.

Open: the clock slew. The leaves ``clknet_3_4__leaf`` and ``clknet_3_5__leaf`` of lane 2's emitter clock have their BUFx24 drivers at x 117 um and most of their registers at x 24 to 68 um, while four leaves of the same gate, at the same depth, have their drivers at x 43 to 44 um next to those registers. Moving those registers to the nearer leaves, or a tree built with the gated branches clustered by place, is the next step. The first needs a change to the routed clock nets in the repair round, and the second rebuilds from the clock tree. Neither was tried in this session.
