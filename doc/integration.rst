lzp_slice Integration Notes
===========================

The slice ``lzp_slice`` is the LZ optimal-parse selector of the compression chip. It sits between the match finder, which abuts it at the notch of its L-shaped outline, and the entropy coder at its west edge, and it is configured over AHB-Lite from the fabric. The chip carries 14 slices. Each has four lanes that take one byte position per core cycle, so a slice parses 28.8 Gb/s and 14 slices parse 14 x 28.8 = 403.2 Gb/s, above the chip's 400 Gb/s.

Ports and registers are given in the *lzp_slice Interface*, and the function, timing budgets and floorplan in the *lzp_slice Specification*. These notes give what the chip top must provide and what it receives, for release 1.2's layout (run r23), whose views ``views/`` holds. Release 1.2 is signed off by the sign-off command in run r23, and the project's own checks pass, but its release run from a clean checkout has not been made, so release 1.1 (run r19, views at commit 0befc8d) stays the release for integration; section Changes in release 1.2 gives what differs. Figures marked r18 or r19 concern parts of the layout that release 1.2's engineering change left in place; other figures are r23's. The tables headed as generated are written by ``make reports`` (section Hand-off reports) from a run's sign-off outputs, clock report and views, and each names the run folder it was made from, so a later run's figures replace them without editing this text.

Changes in release 1.2
----------------------

Release 1.2 is an engineering change on release 1.1's routed layout: outline, pins, pin order, supply, clock trees and every placed cell of release 1.1 stay where they are (``[frozen]`` of sign-off), and the abstract is byte-equal to release 1.1's. For the top:

* ``ID`` bits 15:8 read 0x02. Software that checks the version must accept it.
* A match token of length 4 with an offset above 4,096 is no longer sent (*lzp_slice Specification*, section Candidates). ``ERRORS<i>`` counts as before.
* ``STATUS.IDLE`` reads 1 for every lane from the first ``clk`` cycle after the core reset, so the procedure of section Starting a lane may write ``LENPRICE`` and ``BKTPRICE`` in any cycle after ``rst_n``'s reset ends. With release 1.1 such a write in the first cycle after the reset got ERROR.
* The ``shift`` constraints time every path between ``clk`` and ``hclk`` with its setup and hold check, and the layout meets them, so a capture pulse may clock both domains (section Test).
* 340 spare cells in 20 groups (``runs/spare_map.rst``). The 40 spare scan flops are on no chain and their clocks are tied; the chains are those of release 1.1.
* The timing models' largest arc change against release 1.1's is 100.92 ps, ``hready``'s setup at SS (321.3 to 422.2 ps for a rising input), because ``hready``'s worst path now runs through the version bits' logic. Every other arc changes by less (``runs/views_1_1_to_1_2.txt``), and every port still meets its budget.

Outline and pins
----------------

The outline is an L in a box of 233.28 x 116.64 um, with its origin at the south-west corner. The notch at the north-east corner is 93.312 x 52.92 um, with its inner corner at (139.968, 63.72) um. The slice's core lies 1.08 um inside every edge of the L, notch edges included.

The candidate links of lanes 0 and 1 arrive on M4 at the notch's west edge, those of lanes 2 and 3 on M5 at the notch's south edge, the token links on M4 at the west edge, and the AHB port, clocks, resets and the scan and test pins on M5 at the south edge. Each signal pin is a 0.024 um wide shape of its layer that reaches 0.192 um into the outline from the edge, and the bits of a bus follow each other in bit order. The pin list below is generated from the abstract.

.. include:: ../runs/handoff/pins.rst

The 45 pins without drawn metal inside are the reserved candidate bits 63:53 of every lane and ``htrans[0]``, which the slice does not read. The top may leave them open or drive them.

In the GDS every signal pin is drawn on its layer's pin purpose, and the slice's drawn wire ends 0.144 to 0.180 um inside the edge (r18). The pin purpose is not drawing, so the top's wire on the pin's layer must run over the whole pin shape to its inner end and overlap the slice's drawn wire there. A wire that stops at the notch or outline edge, or at the pin's centre, leaves the merged layout open. Sign-off's LVS, which traces the GDS's metal to the cells' pins and checks each port's label on its pin, passed on this layout.

The notch
---------

The notch belongs to the match finder. The slice puts nothing in it: no cell, row, pin, supply or signal wire, which the floorplan check confirms on the final database (``floorplan_notch_empty``, r18). The table of the nearest drawn metal above gives how close the slice comes to the notch on each layer. Its cells and their M1 rails stay 1.07 um away, M2 and M3 keep about 0.33 um, M6 and M7 about 0.28 um, M8 1.04 um and M9 1.0 um. On M4 and M5 the nearest shapes are the ends of the candidate pins' drawn wires, 0.18 and 0.152 um inside the edges. These distances exceed the minimum spacing of every layer (0.018 um on M2 and M3, 0.024 um on M4 and M5, 0.032 um on M6 and M7), so the top may place cells and route on every layer right up to the notch edges, and its candidate wires run onto the pins as described above.

The top cannot route over the slice. Its signals use M1 to M7 everywhere inside the L, and M8 and M9 carry the slice's supply mesh, whose M9 straps are the slice's supply pins. The flow closes the last 0.2 um before the notch's west edge on M5 and M7 and before its south edge on M4 and M6, so no wire of the slice runs along a notch edge on those layers.

Clocks
------

============ =========== ========================================================================
Pin          Frequency   Use
============ =========== ========================================================================
``clk``      900 MHz     lanes, candidate and token links, core side of the register block
``hclk``     400 MHz     AHB-Lite slave, asynchronous to ``clk``
============ =========== ========================================================================

The AHB ports are timed to ``hclk`` at the boundary. If the chip makes the fabric clock by dividing a faster one, ``hclk`` must be that divided clock, or a clock in phase with it, as delivered to the AHB interconnect. The slice makes no clock of its own and needs no fixed phase between ``clk`` and ``hclk``. In the ``shift`` mode both pins run at 100 MHz from one source, with ``scan_en`` and ``test_mode`` high. In functional use both must be tied low.

Both trees of the slice start at their pins on the south edge. The SRAM clock pins hang one leaf buffer below the register tree, and the 186 clock gates of ``clk`` open with ``test_mode``. The generated tables give the insertion delay from the pin by sink group and corner, as ``make clock-report`` measures it on the final stage's extraction, the mean arrival at the registers on port paths with the port registers' largest distance from it, as sign-off measures it on its own extraction, and the clock tree path that the timing models state for each clock pin.

.. include:: ../runs/handoff/clock_tree.rst

The port budgets count from the mean arrival at the registers on port paths (326.3 ps at SS, 252.7 ps at TT and 211.8 ps at FF for ``clk``, 78.5, 60.9 and 51.1 ps for ``hclk``, r23). This is the balancing target. The top's tree must deliver the clock to the slice's pin that much earlier than to the boundary registers of the match finder, the entropy coder and the AHB interconnect, so that the slice's port registers and theirs see one edge. A tool that balances against the timing model takes the pin's insertion delay from the model's clock tree path instead (239.7 to 365.3 ps for ``clk`` in the slow model, r23). The slice's internal delay scales with the corner differently from the top's own tree, so the top must check the balance at each corner that it times.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric side of the register block. The fabric side then resets the core half of the clock-domain crossing itself, by a request that it holds until it sees that reset echoed back on ``hclk``. Both pins are active low and may be asserted and released at any time, in any order and each alone, because each is synchronized inside the slice. The slice resets synchronously and needs its clocks running while a reset is held. After ``hresetn`` both clocks must run until the hand-off of the crossing reset is complete, a few cycles of each after the pin rises. Outside a reset and its hand-off, ``hclk`` may stop while no register access is in flight, and ``clk`` while every lane is idle and no access is in flight.

=============================================== ========= ======================================================
Synchronizer                                    Clock     Input
=============================================== ========= ======================================================
``u_core_reset_sync``                           ``clk``   ``rst_n``
``u_fabric_reset_sync``                         ``hclk``  ``hresetn``
``u_crossing_reset_sync``                       ``clk``   the fabric side's crossing reset request
``u_regs.u_reset_echo_sync``                    ``hclk``  the crossing reset, echoed back
``u_regs.u_req_sync``, ``u_regs.u_ack_sync``    ``clk``,  the request and acknowledge of a register access
                                                ``hclk``
=============================================== ========= ======================================================

Each synchronizer is two plain flops (``first_stage``, then ``reset_out`` or ``sync_out``) without an asynchronous reset, because the kit's scan flops have none. A reset therefore reaches the logic two edges of its clock after it is sampled, both when it is asserted and when it is released. The constraints bound every path into a first stage to one period of its clock, with no hold check, so the top need not time ``rst_n`` or ``hresetn`` against either clock. Every synchronizer flop is a scan flop in the chain of its clock.

``rst_n`` must be held low for at least three ``clk`` cycles and ``hresetn`` for at least three ``hclk`` cycles (7.5 ns). A shorter pulse is not a defined reset. An ``hresetn`` pulse that the fabric side sees still resets the core half of the crossing through the hand-off, and one that it does not see changes nothing. Two ``hresetn`` pulses closer together than one round trip of the hand-off (about 2 ``clk`` + 2 ``hclk`` cycles), the second of them very short, are not covered, and the access that follows them can be answered ERROR although it was done. The chip's reset control must not produce such a pair.

While ``rst_n`` is held, ``cand<i>_ready`` and ``tok<i>_valid`` are low, and the match finder and the entropy coder see links that are not ready. After ``rst_n`` the literal price tables must be loaded again before a lane is enabled.

While the fabric-side reset is held, ``hreadyout`` is low. This lasts until about two ``hclk`` cycles after ``hresetn`` rises. AHB-Lite usually expects a slave to drive HREADYOUT high in reset. This slave holds it low on purpose, because its fabric side is still in reset for those two cycles after the pin rises, and a master that starts a transfer at once would otherwise see it completed with OKAY and lost. An address phase that completes in that time is recorded and served once the reset and the hand-off have ended, with a few more wait states than usual. The interconnect must therefore not require ``hreadyout`` high from this slave during reset. In normal use the slave is not selected while the bus is in reset, and the first transfer simply waits.

Port timing
-----------

The budgets are those of the *lzp_slice Specification*, section Timing budgets. Outside is the part of the 1,111 ps ``clk``, 2,500 ps ``hclk`` or 10 ns shift period that the chip top and the neighbouring block may use, counted from the mean clock arrival at the slice's port registers. The slice's own part assumes every input driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF, about four cell inputs and a short wire. A stronger load or a weaker driver must be taken from the outside budget. Every input other than a clock drives cells within 30 um of its pin: the repair round puts a ``BUFx4_ASAP7_75t_R`` at the pin of any input that reaches further, so that the top's driver sees one cell input and a short wire. In r19 these are ``scan_in[0]``, ``scan_in[1]``, ``scan_in[3]`` and ``scan_en``. ``clk`` runs 132 um from its pin to the two root buffers of its tree.

.. list-table::
   :header-rows: 1
   :widths: 42 10 14 34

   * - Ports
     - Clock
     - Outside
     - Inside the slice
   * - ``cand<i>_valid``, ``cand<i>_data``
     - clk
     - 390 ps
     - 688 ps to the skid buffer flops
   * - ``cand<i>_ready``
     - clk
     - 390 ps
     - 688 ps from a flop
   * - ``tok<i>_valid``, ``tok<i>_data``
     - clk
     - 555 ps
     - 523 ps from flops
   * - ``tok<i>_ready``
     - clk
     - 555 ps
     - 523 ps to flops
   * - AHB inputs (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``)
     - hclk
     - 1,125 ps
     - 1,342 ps
   * - AHB outputs (``hreadyout``, ``hrdata``, ``hresp``)
     - hclk
     - 1,125 ps
     - 1,342 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in ``func``
     - clk
     - 333 ps (30%)
     - 745 ps
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func``
     - hclk
     - 750 ps (30%)
     - 1,717 ps
   * - every port in ``shift``
     - its chain's clock
     - 3,000 ps (30%)
     - 6,967 ps

Minimum input and output delays are zero, so hold at the port flops depends on the skew between the slice's port registers and the neighbouring block's registers. An input that the neighbour launches earlier than the slice's mean arrival loses that difference from its hold slack, and gains the neighbour's clock-to-output and wire delay. An output that the neighbour captures later than the mean arrival loses it from the output's hold slack, together with the neighbour's hold time. The generated table gives the slack left at the ports, with the port budgets and the driver and load above.

.. include:: ../runs/handoff/port_slack.rst

The smallest hold slacks are at the fast corner: 10.8 ps at ``cand2``'s and ``cand3``'s inputs, 11.9 ps at ``cand1``'s and at the scan inputs, and 13.9 ps at ``cand0``'s and at the AHB inputs (r23). The top's clock skew between the slice and its neighbours must stay within these figures, or the neighbours must add delay on those paths. ``rst_n`` and ``hresetn`` are not timed at the boundary. The worst paths of each mode and corner, a few lines each, are in the generated excerpt ``runs/handoff/timing_paths.txt``.

Starting a lane
---------------

After ``rst_n`` every lane is disabled and idle, ``BANK`` is 0 and the literal price SRAM holds unknown data. Software starts lane i as follows:

#. Write the first literal table into the other bank (bank 1), 64 words of two ``LITPRICE`` writes each, low half first.
#. Write bit i of ``SWAP``. The lane is disabled and idle, so the swap takes effect before the write completes, and ``STATUS.BANK`` bit i reads 1. The first table is now the current one.
#. Write the second literal table into the now free bank 0. If the stream needs only one table, the same table is written again, so that no bank holds unknown data.
#. Write ``LENPRICE`` for lengths 4 to ``WINDOW`` (28) and ``BKTPRICE`` for buckets 0 to 15.
#. Clear ``ERRORS<i>`` if a count from before is not wanted.
#. Set bit i of ``CTRL.ENABLE``.

A literal price above the bound of the *lzp_slice Interface*, section Parameters, gets ERROR. ``ID`` bits 7:0 give ``WINDOW``, from which software can compute the bound.

Changing tables between streams
-------------------------------

A new literal table alone can be brought in during traffic. Software writes it into the other bank while no swap is armed, then writes bit i of ``SWAP``. The swap takes effect when the lane prices the first last-byte word that it takes after the swap is armed, so the new table applies from the following block, and ``STATUS.ARMED`` bit i clears then. Literal writes to the lane get ERROR until then.

New length or bucket prices need a stopped lane:

#. Clear bit i of ``CTRL.ENABLE``. The lane takes words up to the end of the current block, which the match finder must finish.
#. Wait until ``STATUS.IDLE`` bit i reads 1. Every token has then been sent, and any swap still armed has taken effect.
#. Write ``LENPRICE`` and ``BKTPRICE``.
#. If the literal table changes too, write it into the other bank and write bit i of ``SWAP``, which takes effect at once.
#. Set bit i of ``CTRL.ENABLE``.

Power and IR drop
-----------------

The slice is supplied through the M9 straps of its mesh, which are its supply pins. VDD and VSS straps alternate, 1.7 um wide on a 5.4 um pitch for each net. The straps west of the notch run the full height of the L, and those under the notch end 1 um below its south edge (see the supply pins in the pin list). M8 carries the same mesh at right angles.

The supply comes from the chip's bumps, a 40 um checkerboard of VDD and VSS bumps with 16 um pads, with bump centres at (20 + 40i, 20 + 40j) um from the slice's south-west corner, VDD where i + j is even and VSS where it is odd (*lzp_slice Specification*, section Supply feed points). Each bump feeds the M9 straps of its own net that pass under its pad, along the 16 um that the pad covers. The bumps over the notch feed nothing of the slice. The drop analysis assumed exactly the feed points in the table below, eight bumps for each rail, so the top must land the bumps on this grid, over the slice in this position. A bump moved, left out or not connected to the straps under it changes the drop, and the slice's figure no longer holds. The generated tables give the drop of the sign-off run, its worst points, the feed points and the SRAM power that it took.

The IR limit of 2% per rail is shared between the levels of the chip, because their drops add. The slice is flat and takes the whole 2% at its own level, measured from its M9 supply pins. The chip top must therefore budget and check the drop of its own grid, from the bumps to the slice's supply pins, separately and in addition to the slice's 2%.

.. include:: ../runs/handoff/ir_drop.rst

The requirements take 3 mW for each 128x64 SRAM at full activity. The sign-off run's power check counts the SRAM's own Liberty power at the bench's workload and adds ``power.macro_mw`` of the sign-off configuration, which is those 3 mW. The drop analysis therefore took 7.97 mW for each SRAM (4.97 mW from Liberty and 3.00 mW added, r18), 63.8 mW for the eight, and 76.4 mW for the whole slice at the typical corner with the standard cells at the workload's activity. This is on the safe side of the requirement for the SRAMs. The SRAM's Liberty view is the kit's, which has no layout behind it, so the chip's power budget must take the power of the chip's own SRAM in place of both parts.

SRAM merge
----------

The eight SRAMs are the kit's ``fakeregfile_128x64`` (8.36 x 33.6 um, every signal pin on its west edge on M4, obstructions on M1 to M4 only), all placed R0. The kit gives this macro an abstract and a Liberty view but no layout. The slice's GDS therefore holds ``fakeregfile_128x64`` as an empty cell of that name, placed eight times, and the chip's own SRAM layout must replace it at the merge. Sign-off's DRC and LVS took these cells as black boxes with their abstract's pins, so nothing inside them and no connection to them has been checked on layout.

=========== ======= =============================================== =======================================
Row         Lanes   Cell origins, x (um)                            y (um)
=========== ======= =============================================== =======================================
A           0, 1    90.352, 103.744, 117.136, 130.528                62.64
B           2, 3    183.664, 197.056, 210.448, 223.840              28.08
=========== ======= =============================================== =======================================

In each row the two candidate SRAMs stand west of the two price SRAMs (origins read from r18's final database). The replacing layout must have exactly the abstract's size, pins and supply rails (horizontal M4 rails, which the slice's M5 straps cross over each macro), and no shape on M5 or above, because the slice's M5 to M9 grid and signal wires pass over every SRAM. The 64 write-mask pins of each SRAM share one tie cell. Timing at the SRAM pins uses the kit's typical-only Liberty with a 10% derate, so the chip's own SRAM timing views must be checked against the slice's paths to and from these pins before sign-off of the chip.

Restricted cells
----------------

The slice uses only the restricted cell list, which ``flow/make_restricted_lib.py`` builds from the installed kit and every step of the flow uses, repair and fill included. The list removes the smallest fractional drive of each function in each threshold voltage (150 cells), all cells with four or five devices in series (30 cells) and all SLVT flops, latches and clock gates (32 cells). SLVT cells may make up at most 32% of the instances. The 212 removed cells are listed with their reason in the run's ``lib/removed_cells.txt``. The final netlist of r19 has no removed cell and 9.7% SLVT (7,409 of 76,614 instances).

The top must keep to the list wherever it touches the slice. It must not resynthesize, resize or buffer inside the slice with its own library, and any engineering change in the slice must use only listed cells. The top's own logic and fill take the same list as a dont-use list (the removed cells file, or ``dont_use.mk`` for an ORFS flow), and the top's final netlist is held to it with ``python3 flow/check_cells.py NETLIST --removed removed_cells.txt``, which fails on any removed cell and on an SLVT share above 32%.

Test
----

The slice has eight scan chains between ``scan_in[i]`` and ``scan_out[i]``, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high. No chain crosses a clock domain. Each chain inverts at every stage, because the scan flops have only an inverted output.

======= ======== ================================= ============
Chain   Clock    Ports                             Flops
======= ======== ================================= ============
0 to 2  ``clk``  ``scan_in[i]``, ``scan_out[i]``   1,633 each
3       ``clk``  ``scan_in[3]``, ``scan_out[3]``   1,634
4       ``clk``  ``scan_in[4]``, ``scan_out[4]``   1,633
5, 6    ``clk``  ``scan_in[i]``, ``scan_out[i]``   1,635 each
7       ``hclk`` ``scan_in[7]``, ``scan_out[7]``   99
======= ======== ================================= ============

The lengths are those of r23's final netlist as ``make scan-sim`` traced them (11,535 scan flops, 186 clock gates on ``test_mode``, and 40 spare scan flops with a tied clock on no chain), and the shift of a 1,699-bit pattern through every chain passed. The order of the flops follows the clock tree and changes with every layout, so the test program must take the chains from the final netlist (``flow/scan_chains.py`` writes them with their lengths and inversions), never from the RTL.

The ``shift`` constraints of release 1.2 (``constraints/lzp_slice.shift.sdc`` of its patch) clock ``clk`` and ``hclk`` at 10 ns, in phase from one source, with 33 ps of setup and 8 ps of hold uncertainty and the same 5% derates as in ``func``. Every port keeps 30% of the period (3 ns) outside, counted from the mean arrival at the port registers of its clock, and ``scan_en`` and ``test_mode`` are left free, so shift and capture are timed. No exception stands between the clocks, since in this mode they are in phase, so every path between the domains has its setup and hold check. The 47 paths from ``u_regs.held_*`` on ``hclk`` into the core half of the crossing, whose gated ``clk`` registers are clocked about 150 ps after the ``hclk`` registers at FF, carry chains of hold buffers, and in r23 the worst hold slack of the mode is +10.6 ps at FF. A capture pulse may therefore clock both domains. With release 1.1, whose constraints dropped those hold checks, the test program must pulse one clock domain in each capture cycle. In ``func`` the scan ports keep the budgets of the port timing table, so the top's test wiring between its own flops and the scan pins may take 30% of each clock's period in either mode.

Hand-off views
--------------

================ ====================================================== ==================================
View             Contents                                               Where
================ ====================================================== ==================================
LEF              abstract of the 233.28 x 116.64 um box, obstructions   ``views/lzp_slice.lef``
                 on the L only, signal pins, supply pins on the M9
                 straps
Liberty, late    ``func`` timing models at SS, TT and FF for setup      ``views/lzp_slice_<corner>.lib``
                 (``-max``)
Liberty, early   ``func`` timing models at SS, TT and FF for hold       ``views/lzp_slice_<corner>_early.lib``
                 (``-min``)
Liberty, shift   ``shift`` timing models, late and early, at SS, TT     ``views/lzp_slice_shift_<corner>.lib``,
                 and FF, with library names of their own                ``views/lzp_slice_shift_<corner>_early.lib``
SDC              stand-alone constraints of ``func`` and ``shift``      ``views/lzp_slice.<mode>.sdc``
removed cells    the cells that the restricted list removes             ``views/removed_cells.txt``
manifest         every view with its size and checksum                  ``views/manifest.tsv``
netlist          final netlist of the routed slice                      rebuilt by ``make views``
GDS              layout with the SRAMs as empty cells, pins on the pin  rebuilt by ``make views``
                 purpose only
SPEF             extraction of the routed slice                         rebuilt by ``make views``
================ ====================================================== ==================================

The committed views are release 1.2's, written by ``make views`` (``flow/views.mk``, ``flow/views.tcl``) from r23's final database with release 1.2's constraints, and sign-off compares them with those that ``make views`` writes again (``[[rebuilt]]`` in the sign-off configuration). The netlist, GDS and SPEF are rebuilt by the same command and not committed, and the manifest gives their checksums of r23. Release 1.1's views are those of commit 0befc8d.

Each timing model is written in a session that loads only its corner, from the constraints without their input driver, since the top adds its own. Each input gets the slew that the budget's driver gives it in flat timing, which the arrival session of the same corner and mode measures, because the model's setup and hold checks at an input are single values. Written at an ideal edge, as in r18, the inputs' setup from the models was optimistic by up to 11.9 ps. OpenSTA's model builder leaves out the derates and takes each output's clock-to-output arc from the late paths only, so the session first annotates the layout's own delays with the derates applied and then writes two models. The late model serves setup, and the early model, in which each output's clock-to-output table is moved by that output's early-minus-late difference, serves hold. The top reads the late model with ``read_liberty -max`` and the early one with ``-min``, and puts no derate of its own on the slice's instance (for example ``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_cells u_slice]``), since the models carry the slice's derates. With these models, every port's setup and hold slack at SS, TT and FF lies within 10 ps of flat timing of the routed layout (``make acceptance``): in r23 within -4.4 to +7.5 ps (r19: the same range). The largest differences, at the AHB ports at SS, come from the clock pins, into whose lumped load the top's driver is faster than into the routed clock net. The ``shift`` models are written the same way from the ``shift`` constraints, under library names of their own so that a top can load both modes. The acceptance test holds them to the ``shift`` budgets with the reference arrivals of the handed-over ``shift`` SDC, but compares only the ``func`` models with flat timing. Timing figures at the SRAM pins rest on the kit's typical-only SRAM model and are estimates.

The handed-over SDCs stand alone. Each port delay is the budget with the clock arrival at the budget's reference register written in, the late arrival at SS for maximum delays and the early arrival at FF for minimum delays, so their figures are exact for setup at SS and hold at FF only.

The abstract's obstructions are two rectangles on every layer, (0, 0) to (233.28, 63.72) um and (0, 63.72) to (139.968, 116.64) um. ``write_abstract_lef -bloat_occupied_layers`` had obstructed the whole box, notch included, so ``flow/views.tcl`` writes the L's rectangles itself and stops if the tool writes anything else.

The views QA test (``make views-qa``, ``flow/check_views.py``) holds the committed views to the floorplan: size and site, the notch free of obstructions and pins, every pin on its edge, layer and track in lane order, the pins and directions of abstract, models, RTL and netlist alike, each model written alone, no input driver in the arcs, and each port's arc with its budget within the period. It is seen to fail on an obstruction in the notch, a model written with both corners loaded and a moved pin (``make views-qa-faults``). The acceptance test (``make acceptance``, *Acceptance Test of the Hand-off Views*) places the abstract in a larger die with a blockage standing for the history buffer in the notch, routes a net from the die edge to every pin with no marker, and times a top of one slice instance with the models against flat timing. Its part that needs no build folder (``make acceptance-views``) runs in CI on the committed views.

Hand-off reports
----------------

``make reports`` runs ``flow/handoff_reports.py`` on one run and writes the generated excerpts into ``runs/handoff``: the static IR drop with its worst points, the feed points and the SRAM power (``ir_drop.rst``), the worst paths of each mode and corner (``timing_paths.txt``), the port slack (``port_slack.rst``), the clock insertion delay and skew (``clock_tree.rst``) and the pins with the notch clearance (``pins.rst``). It reads the sign-off command's folder (``SIGNOFF_OUT``, by default ``BUILD/signoff``), the clock report of the flow's reports folder, the views (``VIEWS``), the final GDS and the sign-off configuration, and a later run's excerpts come from ``make reports BUILD=build/NAME``. Each excerpt names its generator and the run folder it was made from.

The script fails, and writes nothing, when a source file or a section of one is missing or a line cannot be read, when an output port has no slack of its own, and when the worst path of a timing report does not have the slack that sign-off recorded as the worst of that mode and corner. It was seen to fail on four altered copies of r14's sources: without ``ir/VSS.log``, with the percentage line removed from ``ir/VDD.log``, with an unreadable sink count in ``clock_tree_fast.txt``, and with the worst path cut from the fast corner's ``hold.rpt``.

Open items
----------

* The GDS has the signal pins on the pin purpose only, with drawn metal ending 0.144 to 0.180 um inside the edge. The top's wires must overlap the drawn metal as described under Outline and pins.
* For input ports, sign-off records only the worst path of each endpoint. An input path that is not its endpoint's worst is not in the port slack table, so the input figures are the worst seen, not a bound.
* The ``shift`` models are held to their budgets but not compared with flat timing.
* The models' input checks are single values taken at the slew that the budget's driver (``BUFx4_ASAP7_75t_L``) gives each input. A top that drives an input with a much slower or faster edge moves that input's setup and hold by an amount the models do not show, and must time such an input with its own margin or against the flat netlist and SPEF of ``make views``.
* The SRAM timing and power rest on the kit's view of a macro without layout. The chip's own SRAM views replace them.
* The IR figures hold only for the bump positions of the feed point table, and the chip's own grid takes its drop in addition.
