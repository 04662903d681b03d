Clean rebuild with the SRAM clocks balanced and the repair round on the routed database
=======================================================================================

This run rebuilt the slice in a fresh clone of the repository whose ``build`` link pointed at an empty folder, at 12 threads. ``make droute`` ran from that empty folder on commit 4b78d2a, which balances the SRAM clocks against the register tree and gives the SRAM inputs 20 ps more hold margin in the flow's repairs (see the record of the trials on r14). The clone was then brought to commit 2c879e6 and ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` ran. The commits in between change no input of the stages up to detailed route, so their content hashes were unchanged and only the final stage ran again, now with the repair round on the routed database, followed by the views, the sign-off run and the own checks.

Stages
------

=================== ============================================================================
Stage               Result
=================== ============================================================================
synthesis           3 min; 106,752 cells
floorplan, place    14 min; placement equal to r13's (floorplan check at placement: 61 pass, 1 open)
clock tree          6 min; 2,868 hold buffers, flow's setup +24.4 ps
global route        22 min; 0 overflow, 755,036 um; setup +15.60 ps, 772 hold buffers (r14: 144)
detailed route      98 min, passes 0 to 5: 19,760, 2,878, 2,039, 38, 1, then 0 violations
repair round        nothing short in either mode: setup +27.67 ps at SS, hold +5.11 ps at FF; database unchanged
finish, GDS         13 min
views               14 min, seven sessions of one corner each
=================== ============================================================================

The repair round's own timing, on an extraction equal to sign-off's, gave the same worst slacks that sign-off then reported.

SRAM clocks
-----------

``make clock-report`` on the final layout, fast corner (extracted)::

   clk    ungated registers    8995    228.9    245.9    267.9     39.0
   clk    SRAM clock pins        16    234.4    248.3    272.6     38.2

The SRAM clock pins now arrive 2.4 ps after the ungated registers' mean at FF, against 26 ps in r14. The smallest hold slack at an SRAM input is 26.4 ps at FF (lane 1's candidate SRAM, ``wdata_in[0]``), against -9.5 ps in r14. The lane 2 and lane 3 price SRAMs are still clocked 39 to 42 ps after their launching registers on average, since the register block's flops sit early on the tree, and their inputs carry the hold buffers that this offset needs.

Sign-off run
------------

``signoff run signoff/lzp_slice.toml -D build=build --out build/signoff -j 8 --record``, 24 minutes::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  macros       7 of 7 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  corners      17 of 17 items passed, 348 s
   PASS  power        4 of 4 items passed, 527 s
   PASS  rtl          6 of 6 items passed, 616 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 783 s
   PASS  constrained  19 of 19 items passed, 860 s
   PASS  clocks       16 of 16 items passed, 860 s
   PASS  exceptions   3 of 3 items passed, 860 s
   PASS  sdc          21 of 21 items passed, 860 s
   PASS  routing      6 of 6 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 1208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 12 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lzp_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` is not applicable in a clone outside the workspace, where no copy of the locked limits exists to compare; the project's copy of the limits is the one the configuration includes, and ``signoff lock`` in the working checkout passes.

========================= =============== ===============
Figure (sign-off)         r14             r15
========================= =============== ===============
verdict                   FAIL            PASS
setup, func SS            +14.2 ps        +27.7 ps
hold, worst (FF)          -9.5 ps         +5.1 ps
hold, SS / TT             +17.6 / +16.1   +10.3 / +13.4
static drop VDD / VSS     1.83% / 1.26%   1.83% / 1.35%
routing markers           0               0
wire length               565,157 um      564,673 um
cell area                 13,820 um2      13,814 um2
power                     87.2 mW         87.2 mW
die area                  36,450 um2      36,450 um2 (goal at most 36,450)
========================= =============== ===============

The worst hold path at FF is now a scan input inside lane 2 (``u_lane2.u_traceback.link_valid[31]`` to the scan input of ``u_lane2.u_emitter.tok_data[17]``, +5.1 ps), not an SRAM input. Hold at SS fell from 17.6 to 10.3 ps and is still met.

Own checks
----------

* ``make scan-sim``: 8 chains flushed end to end with 2,382 bits each.
* ``make gls-reset``: pass.
* ``flow/check_cells.py``: pass, SLVT 7.3% (7,900 of 108,146 logic cells).
* ``make check-floorplan`` on the final database: 60 pass, 2 open (lane 1's stripe 62.5% against a ceiling of 59%, the register block's box 28.3%), both in ``signoff/pending``.
* ``make views-qa``: pass on the views committed from this run.
* ``make acceptance``: pass. The abstract routes to all 512 pins with no marker, and every port's setup and hold slack from the late and early models lies within 10 ps of flat timing at SS, TT and FF.

Release run
-----------

``signoff run signoff/lzp_slice.toml -D build=build --release --out build/signoff_release -j 8`` on commit 4c48efc, which adds this run's ``runs/signoff.csv``, in the same build folder (21 minutes)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lzp_slice: 30 passed; not applicable: lock, frozen, antenna, levels

Not run in this build: ``make formal`` (outside ``make signoff``; its ``link_length`` proof is undecided, see the specification, section Verification).
