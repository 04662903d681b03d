Runs
====

Each row is one run of the flow at the slow corner (0.63 V, 100 C) with 5% derate and 33 ps setup uncertainty. Slack is in ps and area in um2 of standard cells and SRAMs. Each run has a record beside this table (r01 to r24, same numbers, and r18p, a trial whose final stage alone ran on a copy of r18's build folder) with its tool lines, diagnosis and what followed. Run r03 used an intermediate register block that was never committed. Runs r04 to r08 are the committed RTL; r06 adds the scan order by clock leaf and the SRAMs on the register tree to the placement of r04, and r08 places again with routing-only SRAM channels. For r07 and r08, whose detailed route stopped, setup and hold are those of global route. Runs r09 and r10 route the global-route database of r08 again: r09 without a bound on the router's passes, r10 with passes 0 and 1 only. Run r11 rebuilds everything on the track-aligned floorplan; its slack and hold are sign-off's on the routed database before the final stage, where sign-off's own router check finds 4 markers and 1 short. Run r12 rebuilds everything again with the router left to converge, and its figures are sign-off's on the final database, with DRC and LVS passing. Run r13 rebuilds everything with the denser supply grid over the SRAMs, no row slivers and the repair margins, and its figures are sign-off's on the final database, where only one routing marker is open. Run r14 routes r13's clock-tree database again with the notch edges closed along their length: no routing marker, and one hold miss at an SRAM pin, which the repair round closed in a copy (r14e, not a row of its own). Run r15 rebuilds everything from an empty folder with the SRAM clocks balanced against the registers and the repair round on the routed database, and gives SIGNOFF PASS. Run r16 is release 1.1's synthesis and a trial to global route on the new outline, and r17 its clean rebuild, whose first sign-off run failed on the clock slew of one gated leaf and on the old bump feed points. Run r18 rebuilds release 1.1 from an empty folder with the registers of each clock gate regrouped onto their nearest leaf, and gives SIGNOFF PASS, with the acceptance test of the timing models failing at one port. Run r20 rebuilds release 1.1's final database as the start of release 1.2's ECO, with a trial of the ECO script, and r21 routes the ECO's change on that start: its DRC column is sign-off's routing check on the database of 81ea039, before the spare flops' nets were routed again. Run r22 builds the start again and runs the ECO's logic and route with the idle and shift-constraint repairs; its hold column is the shift mode's worst shortfall before the hold chains, from the first repair round, which stopped. Run r23 continues r22's build folder through the ECO logic again (with the same result), release 1.2's repair round in two passes, finish, views and sign-off, and gives SIGNOFF PASS with ``[frozen]``; the ECO routes no global route of its own, so its overflow column is not run. Run r24 is release 1.2's release run from a fresh clone and an empty folder; it has reached the ECO's GDS with r22's and r23's results (the final netlist byte-equal to r23's), and its slack columns are the round's own check; the rest follows in the same build folder. The DRC column gives the router's own count where no DRC deck has run.

==== ========== ================== =========================== ============ ============= ================== ========================
Run  WINDOW     Stage reached      Setup WNS / TNS             Worst hold   Overflow      DRC                Area
==== ========== ================== =========================== ============ ============= ================== ========================
r01  28, 32, 40 synthesis          not timed                   not timed    not run       not run            13,495 / 14,112 / 15,086
r02  32         detailed placement 0 / 0 (+41.7, ideal clocks) not reported estimate only not run            not reported
r03  28         global route       -7.30 / -33.1               -287         0             not run            16,800
r04  28         detailed placement 0 / 0 (+43.4, ideal clocks) -9.59        not run       not run            15,181
r05  28         global route       0 / 0 (+1.10)               +15.0        0             not run            16,812
r06  28         global route       0 / 0 (+0.33)               +15.0        0             not run            16,264
r07  28         detailed route     stopped (DRT-0255)          not reached  not reached   not run            16,264
r08  28         detailed route     0 / 0 (+0.36) at GRT        -8.45        0             not run            16,309
r09  28         detailed route     stopped in pass 3           not reached  0 (r08)       5,852 after pass 2 16,309
r10  28         GDS, dirty         -19.6 / -111 (sign-off)     +7.4 (FF)    0 (r08)       7,182 after pass 1 16,226
r11  28         detailed route     -12.5 / -12.5 (sign-off)    +6.4         0             3,833 after pass 1 not reported
r12  28         GDS                -6.2 / -6.5 (sign-off)      +4.7 (FF)    0             1 (sign-off)       16,011
r13  28         GDS                +16.9 / 0 (sign-off)        +3.9 (FF)    0             1 (sign-off)       16,064
r14  28         GDS                +14.2 / 0 (sign-off)        -9.5 (FF)    0             0 (sign-off)       16,067
r15  28         GDS, SIGNOFF PASS  +27.7 / 0 (sign-off)        +5.1 (FF)    0             0 (sign-off)       16,061
r16  28         global route       0 / 0 (+15.2)               +15.0        0             not run            11,287
r17  28         GDS, SIGNOFF FAIL  +13.5 / 0 (sign-off)        +9.7 (FF)    0             0 (sign-off)       12,126
r18  28         GDS, SIGNOFF PASS  +23.1 / 0 (sign-off)        +9.7 (FF)    0             0 (sign-off)       12,127
r18p 28         GDS (final stage)  +23.1 / 0 (repair round)    +10.1 (FF)   0 (r18)       0 (repair round)   not reported
r19  28         GDS, SIGNOFF PASS  +23.1 / 0 (sign-off)        +9.0 (FF)    0             0 (sign-off)       12,128
r20  28         start rebuilt      r19's (same netlist)        r19's        0             0 (router)         12,128
r21  28         ECO route          not timed                   not timed    not run       107 (sign-off)     9,937 (cells)
r22  28         ECO route, repair  not timed                   -207.5 (SS,  not run       0 (sign-off)       9,938 (cells)
                                                               shift,
                                                               before the
                                                               chains)
r23  28         GDS, SIGNOFF PASS  +18.5 / 0 (sign-off)        +10.6 (FF)   not run       0 (sign-off)       12,234
r24  28         ECO GDS            +18.5 (round)               +10.0 (FF,   not run       0 (router)         not reported
                                                               round)
==== ========== ================== =========================== ============ ============= ================== ========================
