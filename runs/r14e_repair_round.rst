Repair round on r14's routed database
=====================================

This run copied r14's routed database (``5_route_pre_eco.odb``) and its restricted library into a scratch folder (``build/h_eco``) and ran the final stage's new repair round on it with the scripts of commit 458e852, at 4 threads, then the flow's finish and GDS. It decided that threshold-voltage swaps on a routed database can close the kind of hold miss that r14 left, with no wire changed.

The round extracts the layout with the kit's rules and cut resistances in a session of its own. Its SPEF was identical to sign-off's fast extraction of r14 apart from the date line, and its timing read what sign-off read::

   func   fast   hold            -9.52 (1)
   func   slow   setup           14.21 (0)

The one path below the margin runs from ``u_regs.lit_write[3]`` through an LVT buffer and an SLVT inverter to ``u_lane3.u_price_memory.u_macro/wen_in``. The round swapped those three cells to their RVT twins, each kept only after both corners and both modes had been timed with it::

   swap place12032: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, for hold at u_lane3.u_price_memory.u_macro/wen_in, fast -9.52 ps
   swap _104869_: INVxp67_ASAP7_75t_SL -> INVxp67_ASAP7_75t_R, for hold at u_lane3.u_price_memory.u_macro/wen_in, fast -6.39 ps
   swap u_regs.lit_write\[3\]$_SDFF_PP0_: SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, for hold at u_lane3.u_price_memory.u_macro/wen_in, fast -4.70 ps
   Nothing is left short: every mode and corner meets the margins and the limits.

The extraction after the swaps differed from the one before only in the nine SPEF lines that name the cells' masters, and the final DEF differed from r14's in the three components.

=============================== =============== ===============
Figure (sign-off)               r14             after the round
=============================== =============== ===============
hold, func and shift, FF        -9.52 ps        +3.08 ps
hold, SS / TT                   +17.55 / +16.13 +17.55 / +16.13
setup, func, SS                 +14.21 ps       +14.21 ps
SLVT cells                      7,887           7,886
=============================== =============== ===============

``signoff run --only slack`` passed 36 of 37 items and failed only because its pending row for the hold miss covered nothing, and ``--only electrical`` and ``--only drc,lvs`` passed. A second run of the round in another folder gave the same swaps, report and extraction.

The buffer step of the round, for hold that swaps cannot close, was tried once with one buffer before ``wen_in``. Every net kept its global-route guides in the database, so track assignment took up all 521,817 wires, as in the repair attempts on r12. With the guides of the untouched nets cleared, track assignment handled 9 wires, but the router's first pass still swept the whole die (pin access 11.5 minutes, 10% of the first pass after 6 minutes, 19.8 GB), and the trial was stopped at 27.8 GB. The buffer step has not completed a run.
