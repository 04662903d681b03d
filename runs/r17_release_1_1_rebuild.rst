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

* The repair round's hold margin was raised from 2 to 10 ps, the models' tolerance at the ports (f39ea35). On a copy of r17's routed database, 23 endpoints lay under 10 ps at FF, swaps closed 19, and the buffer step inserted 4 buffers, routed 8 nets again with no marker after pass 1, and then ran out of memory in its design-rule check, whose box around all four buffers spanned the die (37 GB). The check now takes one small box a buffer (911660e), and the swap search no longer reads a path end that an earlier search freed (OpenSTA had aborted in ``Path::prevArc``).
* Not run yet with these changes: the final stage, views and sign-off of r17, and the release run.
