Full rebuild with the SRAM supply grid, no row slivers and repair margins
=========================================================================

This run rebuilt the design in an empty build folder (``BUILD=build/r13``, 12 threads) from commits d86ee43 to 98fa808, with the sign-off configuration of f270d19: ``make route``, then ``make final``, then ``make -j2 signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``, which found every stage up to date and ran the sign-off run and the own checks. Against r12 it changes five things, each from a figure of r12:

- the rows are cut at the SRAM channels through the macro halos, so the tap step leaves no 3 um slivers at the channel mouths (r12's worst ground drop, 3.90%, was in one);
- M6 and M7 straps on a 2.7 um pitch over each SRAM, where one core M7 strap had crossed it and six M6 to M7 joins carried its 11 mA (r12's worst VDD drop, 2.93%, was at an SRAM);
- M8 and M9 straps of 1.7 um at 1.0 um spacing instead of 1.4 um at 1.3 um;
- M1 to M3 kept 0.3 um back from the notch edges (r12's one routing marker was an M2 jog at a candidate pin);
- the repair after the tree and at global route keeps 15 ps of setup margin, and the slew and capacitance repair at global route 15% and 10% below the limits (r12 lost 6.8 ps of setup in detailed routing and broke the slew limit at 22 pins).

The grid was chosen before the run by drop analysis of r12's routed layout, with r12's instance powers and feed points: the grid was torn up and built again with each candidate, and the slivers' rows and cells were deleted for the last ones. The figures are VDD drops unless named:

============================================================== ===========
Grid on r12's layout                                           Drop
============================================================== ===========
r12 as built                                                   2.93%
M7 over the SRAMs on 2.7 um                                    2.53%
same, SRAMs at 3 mW each instead of 8 mW                       1.11%
M7 over the SRAMs, M8 and M9 1.6 um                            2.07%
same, core M7 on 5.4 um                                        2.04%
M6 and M7 over the SRAMs, M8 and M9 1.6 um, no slivers         2.01%
M6 and M7 over the SRAMs, M8 and M9 1.7 um, no slivers         1.83% (VSS 1.21%)
============================================================== ===========

The core M7 pitch was left at 10.8 um, since halving it gave 0.03% for twice the M7 tracks.

Stages
------

=================== ============================================================================
Stage               Result
=================== ============================================================================
synthesis           2.8 min
placement           about 14 min (global placement ran beside a CI flow run); check-floorplan 61 pass, 1 open (register box)
clock tree          5.9 min; worst setup +24.4 ps after repair, hold -13.6 ps after legalization (2,877 hold buffers)
global route        19.9 min; 0 overflow, 754,263 um; setup +15.05 ps, hold met to its 15 ps margin (326 hold buffers, 45 repair buffers)
detailed route      91 min, passes 0 to 11: 32,048, 3,569, 2,292, 65, 9, 8, 8, then 1 violation
final               finish and GDS with no repair round; the flow's own timing +16.9 ps
=================== ============================================================================

Global route took twice r12's time, because the timing repair ran to the new setup margin (739 s). Drop analysis of the global-route database, with r12's instance powers, read 1.83% on VDD and 1.33% on VSS, before detailed routing started.

The one violation left is an M4 spacing between the notch's obstruction at x = 162 um and a via of ``cand1_data[51]``::

   violation type: Metal Spacing
           bbox = (161.9390, 78.5760) - (162.0000, 78.6000) on Layer M4

That net's pin is on the notch's west edge at y = 81.04 um, and its load lies east of the notch's inner corner. Its route drops to M3 at x = 161.65 um, comes back to M4 at y = 78.59 um and runs down on M5 at x = 161.92 um, 84 nm from the notch edge, to y = 74.12 um. The via at the M4 to M5 corner is the marker. The database puts obstructions of its own on every layer over the notch, starting exactly at the edge, so the 0.2 um guard of the flow's obstructions adds nothing on M4 and above. Here the route runs on M5 along the edge, where r12's marker was an M2 jog. Both markers lie on lane 1 candidate nets at the notch's west edge, 3 um apart and 4 to 7 um above its inner corner.

Sign-off run
------------

``signoff run signoff/lzp_slice.toml -D build=build/r13 --out build/r13/signoff -j 8 --record`` on ``6_final.odb`` and ``6_final.gds`` (20 minutes), through ``make signoff``. Verdict SIGNOFF FAIL, because the pending rows for ir, setup and electrical named checks that now pass. Those rows are removed. It wrote ``runs/signoff.csv``. A second complete run with the new pending list (``--out build/r13/signoff2``, no ``--record``) gave::

   SIGNOFF OPEN lzp_slice (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

============ ======== =============================================================================
Group        Result   Figures
============ ======== =============================================================================
lock, design pass     design 14 of 14
bench        pass     16 items, 4.0 positions a cycle
coverage     pass
mutants      pass     survivors 92, 94 and 95 of the control draw (see the specification)
gatesim      pass     24 of 24
equiv, rtl   pass
structure    pass
crossings    pass
placement    pass
macros, grid pass
routing      open     1 marker: M4 spacing, ``cand1_data[51]`` to the notch obstruction at (161.97, 78.59)
power        pass     87.2 mW (SRAMs 63.8 mW)
ir           pass     VDD 1.83% (12.8 mV at the lane 1 price SRAM), VSS 1.26% (8.8 mV)
drc          pass
lvs          pass
corners      pass     each corner reads the build folder's restricted Liberty files
parasitics   pass
slack        pass     setup func SS +16.9 ps (``u_regs.core_index[0]`` to ``u_regs.response_data[6]``), TT +272 ps, FF +326 ps; hold +3.9 ps worst (FF)
clocks       pass
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
goals        pass
============ ======== =============================================================================

========================= =============== ===============
Figure                    r12             r13
========================= =============== ===============
setup, func SS            -6.2 ps         +16.9 ps
hold, worst               +4.7 ps (FF)    +3.9 ps (FF)
static drop VDD           2.93%           1.83%
static drop VSS           3.90%           1.26%
slew misses               22 pins         0
routing markers           1               1
wire length (sign-off)    566,183 um      564,903 um
cell area                 13,764 um2      13,817 um2
power                     87.3 mW         87.2 mW
========================= =============== ===============

Own checks on the final netlist and database
--------------------------------------------

============================ ==================================================================
Check                        Result
============================ ==================================================================
``make scan-sim``            PASS, 8 chains flushed end to end with 2,382 bits each
``make gls-reset``           PASS, no control output unknown after reset
``flow/check_cells.py``      PASS, no removed cell; 108,194 logic cells, 7,894 SLVT (7.3%)
``make check-floorplan``     60 passed, 2 open: lane 1 stripe 62.5% (ceiling 59%), register box 28.3%
============================ ==================================================================

``make clock-report`` at the slow corner with the extraction (late arrival in ps)::

   clk    ungated registers    8995    344.7    366.4    387.1     42.3
   clk    gated registers      7213    311.2    357.8    390.1     79.0
   clk    SRAM clock pins        16    380.3    395.8    420.7     40.4
   hclk   ungated registers      99     83.2     86.1     89.0      5.8

``flow/check_cells.py`` was also run on two altered copies of r12's final netlist: one scan flop changed to its SLVT twin failed on the removed cell, and every inverter, buffer and two-input gate changed to SLVT failed at 43.5%. Both exited with status 1.

What failed or was not run
--------------------------

The routing marker stays open in r13. A repair of the one net on the routed database was not tried: the repair round's router call on r12 ran track assignment on every net and counted 16,201 violations in its first pass, so a call for one net would cost about a full detailed route. The cause lies in the floorplan, where nets turn the notch's inner corner along its edge. The lane 1 stripe and the register block box stay open as in r12.
