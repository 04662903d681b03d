Run r18: clean rebuild of release 1.1 with the clock leaves regrouped
=====================================================================

Run r18 rebuilt release 1.1 in a fresh clone with ``build`` linked to an empty folder, at 8 threads (``NUM_CORES`` 8). ``make place`` ran on commit b25985f and everything from the clock tree on (``make droute``, then ``make final``) on commit 76a2552, which changed only the tree stage's inputs. The clone was then brought to commit 9181ce9, which adds the views written from r18's final stage and changes no stage input, and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` ran there (the views again, then ``signoff run`` and the own checks side by side). The release run, ``signoff run signoff/lzp_slice.toml --release``, followed in the same build folder.

Cause and fix
-------------

Run r17 failed sign-off's clock slew at TT on two leaves of lane 2's emitter clock::

   fail slew/func/TT: 106.28 ps (at most 60), u_lane2.u_emitter.word_valid$_SDFF_PP0_/CLK; 25 of 11535 pins over

The tree builder clusters the registers behind a clock gate over the whole area that they span, so two leaf buffers of that gate stood at x 117 um while most of their registers lay at x 24 to 68 um, beside four sibling leaves of the same gate and depth. The tree stage now regroups the registers after the tree is built (``flow/scripts/clock_leaves.tcl``, commit 76a2552). Each register moves to the nearest leaf of its own group when that leaf's buffer is more than 20 um nearer than its own, and a leaf buffer that still has a register more than 30 um away moves to the middle of its registers. The depth and the buffers above stay as they were. On r18's placement, the tree step's log reads::

   [INFO FLW-0941] u_lane2.u_emitter.emitter_clk depth 3: 16 registers moved to a nearer leaf, farthest register from its leaf buffer 27.4 um, was 91.2 um
   [INFO FLW-0941] u_lane3.u_emitter.emitter_clk depth 3: 9 registers moved to a nearer leaf, farthest register from its leaf buffer 26.3 um, was 142.6 um
   [INFO FLW-0941] clk depth 8: 3 registers moved to a nearer leaf, farthest register from its leaf buffer 35.0 um, was 81.2 um
   [INFO FLW-0943] 30 registers moved to a nearer clock leaf of their group
   [INFO FLW-0944] leaf buffer clkbuf_3_6_0_u_lane1.u_emitter.emitter_clk moved to the middle of its 11 registers, farthest register 29.4 um, was 54.9 um
   [INFO FLW-0945] 8 leaf buffers moved to the middle of their registers

The same placement, with the tree built by the previous commit in the same clone, had the lane 3 emitter leaf 142.5 um and the lane 2 leaves 91.0 and 89.3 um from their farthest registers. Slack after the tree's repair was the same with and without the step (setup +29.4 ps, hold -2.8 ps before the global-route repair, placement estimate).

Flow
----

Global route: 0 overflow, 554,345 um, setup +16.6 ps with the 15 ps margin, 749 hold buffers. The setup repair at global route spent about 100 moves without gain on one endpoint (``u_lane0.u_traceback.queue_read[3]``), and the repair took 17 minutes. Detailed route converged to no marker in 133 minutes, of which the first three passes took 75 and the last, with 9 violations left, about 35::

   [INFO DRT-0199]   Number of violations = 24077.
   [INFO DRT-0199]   Number of violations = 3059.
   [INFO DRT-0199]   Number of violations = 2155.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

The repair round on the routed database, with sign-off's extraction, swapped 14 cells and found three endpoints that swaps alone did not close (hold at FF down to -14.13 ps at ``u_lane0.u_traceback.token_select[22]$_DFF_P_/SI``). Its buffer step inserted three buffers and routed only their six nets::

   [INFO FLW-0883] 3 buffers added, 0 other cells moved, 6 nets routed again
   [INFO FLW-0888] router pass 0: 19 markers, 30.096 s
   [INFO FLW-0888] router pass 1: 0 markers, 14.24 s
   [INFO FLW-0890] design-rule check around the buffers with fill: 0 markers
   eco func after slow setup worst    23.07 ps, 0 endpoints below the 5 ps margin
   eco func after fast hold  worst    10.05 ps, 0 endpoints below the 10 ps margin

Sign-off run on 9181ce9
-----------------------

The sign-off run gave SIGNOFF PASS with 29 groups passing and the record written::

   PASS  clocks       16 of 16 items passed, 496 s
   PASS  ir           2 of 2 items passed, 740 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lzp_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record

============================ =========================================== ===========================
Figure                       r18                                         r17 (second final stage)
============================ =========================================== ===========================
synthesized cells            74,101                                      74,101
placed cells, cell area      76,610, 9,880 um2                           76,607, 9,879 um2
die                          233.28 x 116.64 um box, 27,210 um2          same
setup, func, SS / TT / FF    +23.1 / +264.1 / +320.9 ps                  +13.5 / +264.9 / +320.9 ps
hold, SS / TT / FF           +31.5 / +20.8 / +9.7 ps                     +34.9 / +19.9 / +9.7 ps
clock slew at TT             36.7 ps (limit 60)                          106.3 ps (failed)
port register skew, clk, SS  41.1 ps from the mean (limit 55.6)          not recorded here
static IR drop               VDD 1.75%, VSS 1.17%                        VDD 1.73%, VSS 1.17%
power                        76.4 mW (63.8 mW of it the eight SRAMs)     76.4 mW
wire length                  418,850 um                                  not recorded here
SLVT                         9.7% (7,409 of 76,610)                      9.6%
routing, DRC, LVS            0 markers, pass, pass                       same
============================ =========================================== ===========================

Own checks on the final layout: ``make scan-sim`` PASS (8 chains, 11,535 scan flops, 1,699 bits flushed), ``make gls-reset`` PASS, ``check_cells`` PASS, ``make check-floorplan`` 63 of 63 pass with no pending row (lane areas 54.7%, 61.9%, 52.8% and 56.7% against 50.6% to 62.6%, register block 90.3% in its area, ``hclk`` registers at most 40.0 um from the AHB pins), and ``make views-qa`` passed. ``make acceptance`` failed one port check::

   SS setup scan_in 8 450.4 455.9 +1.2 +11.9
   FAIL slow setup scan_in[1]: model 531.1 ps, flat 519.2 ps, difference +11.9 ps
   FAIL 1 of 3036 port checks differ from the flat layout by more than 10 ps

The slow ``func`` model gives ``scan_in[1]`` 11.9 ps more setup slack than flat timing of the routed layout, against the test's tolerance of 10 ps (r15's worst was 8.7 ps at the scan inputs too). The port drives 40 um of wire to a hold buffer at (132.9, 12.2) um. The model's setup and hold checks at the scan inputs are single values (``setup_rising`` of ``scan_in[1]``: -119.7 ps rise, -134.9 ps fall, in ``lzp_slice_slow.lib``), written in a session whose inputs have no driver and so an ideal slew. The top's driver gives a real slew, with which the path inside the slice is slower. That is the likely cause: the model is optimistic for setup (+1.2 to +11.9 ps at the scan inputs) and pessimistic for hold (-5.4 to +2.2 ps). The tolerance was not changed.

A trial after the release run wrote r18's models again with each input at the slew that the budget's driver gives it (the arrival session measured the slews with the driver, and the model session set them with ``set_input_transition``), and ran the acceptance test on them against the same flat layout. Setup at the scan inputs then agreed, but hold did not::

   SS setup scan_in 8 450.4 450.6 -7.7 +0.3
   SS hold scan_in 8 49.1 54.6 +4.2 +13.4
   SS hold haddr 16 46.8 53.3 +6.5 +7.4
   FAIL slow hold scan_in[0]: model 63.0 ps, flat 49.6 ps, difference +13.4 ps

So the ideal slew was half of the story. The model gives each input one lumped capacitance (12.8 fF at ``scan_in[0]``, which drives 120 um of wire), and the top's driver into that lumped load is slower than into the wire's RC network in flat timing. With the ideal slew the two errors partly cancelled for hold. The trial was not committed, and the models of the release are those written with ideal slews. A model that treats both the slew and the driver's load at long input wires, or a buffer at those inputs in the layout, is the next step.

Release run on 9181ce9
----------------------

``signoff run signoff/lzp_slice.toml --release`` in the same build folder, after the record run::

   SIGNOFF PASS lzp_slice: 30 passed; not applicable: lock, frozen, antenna, levels

The record check compared the figures of the record run, and lock is not applicable in the clone, which has no copy of the locked limits beside it; ``signoff lock`` in the working checkout passes.

Not run here: ``.ci/run`` with its apt and pip steps.
