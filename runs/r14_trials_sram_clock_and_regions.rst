Trials on r14: the SRAM clock one level up, and placement held to the lane regions
==================================================================================

These trials started from r14's databases in scratch folders, with 4 threads, and went no further than the stage they judge. None of them is a run of the whole flow.

SRAM clock and hold margin
--------------------------

``make clock-report`` now gives, for each SRAM, the clock offset against the register that launches the worst hold path of each input. On r14's final layout at FF (extracted)::

   sram                                 inputs  min off mean off  max off min hold  worst input
   u_lane0.u_candidate_memory.u_macro       69     -2.5     11.1     45.2     11.9  wdata_in[2] from u_lane0.u_packer.front_word[2]$_DFFE_PP_/QN
   u_lane2.u_price_memory.u_macro           80     49.8     70.7     77.5     14.3  ren_in from u_lane2.u_packer.front_valid$_SDFF_PP0_/QN
   u_lane3.u_price_memory.u_macro           80     43.9     69.3     75.9     -9.5  wen_in from u_regs.lit_write[3]$_SDFF_PP0_/QN

The SRAM clock pins arrived at 269.8 ps on average, against 243.7 ps for the ungated registers. Every SRAM input had at least 187 ps of setup slack at SS in sign-off's timing of r14, and every SRAM output at least 395 ps. The SRAM's own leaf buffer now hangs one buffer above the nearest register leaf buffer (``LZP_SRAM_CLOCK_LEVELS_UP`` = 1), and the flow's hold repairs give the SRAM clock pins 28 ps of hold uncertainty. The clock-tree step was run again on r14's placed database with commit 4b78d2a's scripts (``build/t_cts``), and both trees were reported with the placement estimate, one corner at a time:

=============================== ================== ==================
Figure (placement estimate)     r14's tree         trial
=============================== ================== ==================
SRAM clock pins, mean, SS       486.3 ps           446.3 ps
SRAM clock pins, mean, FF       352.0 ps           323.8 ps
ungated registers, mean, FF     317.0 ps           317.2 ps
SRAM input offset, mean, FF     12.5 to 80.2 ps    -9.6 to 53.8 ps
hold buffers after the tree     2,877              2,868
flow's setup after the tree     +24.4 ps           +24.4 ps
=============================== ================== ==================

The change went into the clean rebuild r15.

Lane regions
------------

The lane stripes and the register block's box are stored as regions that the placer does not read. Two further ways of holding the placer to them were tried, each through the full floorplan and placement steps from r14's synthesized netlist (``build/t_fence``, ``build/t_fence_a``, ``build/t_fence_b``):

1. The regions as inclusive regions, with their cells added to the regions but no cell groups. Placement completed and was exactly that of a normal run: lane 1's stripe held 62% of its own cells and lane 2's 45%, the register box 16%, as in r14. Neither placer reads a region without a group.
2. The register block's box alone as an exclusive region with a cell group, the lane regions left as before. Global placement counted every fixed object of the core against the 506 um2 box and diverged::

      [INFO GPL-0015] Region area:                   506.218 um^2
      [INFO GPL-0017] Fixed instances area:         7721.568 um^2
      [INFO GPL-0019] Utilization:                    -3.795 %
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

   With an empty group on each lane region as well (inclusive), the top level's own region lost the whole core (fixed area 35,580 um2) and placement stopped at once with GPL-0301 (utilization inf).

Run r02 had tried exclusive regions with groups for every lane, which diverged in the same way. The global placer handles a region only by counting every fixed object of the core against it, so a region inside a core with SRAMs, channel blockages and taps cannot be placed. The floorplan targets for lane 1's stripe and the register block's box stay open in ``signoff/pending``, with these three attempts. Legalizing into the regions after an unconstrained global placement was not tried: 38% of lane 1's cells and 84% of the register block's lie outside their regions, and legalization had stalled when 40% of the cells of a fenced region had to move.
