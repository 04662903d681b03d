lzp_slice Integration Notes
===========================

The slice ``lzp_slice`` is the LZ optimal-parse selector of the compression chip. It sits between the match finder, which abuts it at the notch of its L-shaped outline, and the entropy coder at its west edge, and it is configured over AHB-Lite from the fabric. The chip carries 14 slices. Each has four lanes that take one byte position per core cycle, so a slice parses 28.8 Gb/s and 14 slices parse 14 x 28.8 = 403.2 Gb/s, above the chip's 400 Gb/s.

Ports and registers are given in the *lzp_slice Interface*, and the function, timing budgets and floorplan in the *lzp_slice Specification*. These notes give what the chip top must provide and what it receives.

Clocks
------

============ =========== ========================================================================
Pin          Frequency   Use
============ =========== ========================================================================
``clk``      900 MHz     lanes, candidate and token links, core side of the register block
``hclk``     400 MHz     AHB-Lite slave, asynchronous to ``clk``
============ =========== ========================================================================

The AHB ports are timed to ``hclk`` at the boundary. If the chip makes the fabric clock by dividing a faster one, ``hclk`` must be that divided clock, or a clock in phase with it, as delivered to the AHB interconnect. The slice makes no clock of its own and needs no fixed phase between ``clk`` and ``hclk``. In the ``shift`` mode both pins run at 100 MHz, with ``scan_en`` and ``test_mode`` high. In functional use both must be tied low.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric side of the register block. The fabric side then resets the core half of the clock-domain crossing itself, by a request that it holds until it sees that reset echoed back on ``hclk``. Both pins are active low and may be asserted and released at any time, in any order and each alone, because each is synchronized inside the slice. The slice resets synchronously and needs its clocks running while a reset is held. After ``hresetn`` both clocks must run until the hand-off of the crossing reset is complete, a few cycles of each after the pin rises.

``rst_n`` must be held low for at least three ``clk`` cycles and ``hresetn`` for at least three ``hclk`` cycles (7.5 ns). A shorter pulse is not a defined reset. An ``hresetn`` pulse that the fabric side sees still resets the core half of the crossing through the hand-off, and one that it does not see changes nothing. Two ``hresetn`` pulses closer together than one round trip of the hand-off (about 2 ``clk`` + 2 ``hclk`` cycles), the second of them very short, are not covered: the access that follows them can be answered ERROR although it was done. The chip's reset control must not produce such a pair.

While ``rst_n`` is held, ``cand<i>_ready`` and ``tok<i>_valid`` are low, and the match finder and the entropy coder see links that are not ready. After ``rst_n`` the literal price tables must be loaded again before a lane is enabled.

While the fabric-side reset is held, ``hreadyout`` is low. This lasts until about two ``hclk`` cycles after ``hresetn`` rises. AHB-Lite usually expects a slave to drive HREADYOUT high in reset. This slave holds it low on purpose, because its fabric side is still in reset for those two cycles after the pin rises, and a master that starts a transfer at once would otherwise see it completed with OKAY and lost. An address phase that completes in that time is recorded and served once the reset and the hand-off have ended, with a few more wait states than usual. The interconnect must therefore not require ``hreadyout`` high from this slave during reset. In normal use the slave is not selected while the bus is in reset, and the first transfer simply waits.

Port timing
-----------

The budgets are those of the *lzp_slice Specification*, section Timing budgets. Outside is the part of the 1,111 ps ``clk`` or 2,500 ps ``hclk`` period that the chip top and the neighbouring block may use. The slice's own part assumes every input driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF, about four cell inputs and a short wire. A stronger load or a weaker driver must be taken from the outside budget.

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

Minimum input and output delays are zero, so hold at the port flops depends on the skew between the slice's clock and that of the neighbouring block. The clock at the slice's pins must arrive within the skew that the chip's clock tree allows at block boundaries. ``rst_n`` and ``hresetn`` are not timed.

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

A new literal table alone can be brought in during traffic. Software writes it into the other bank while no swap is armed, then writes bit i of ``SWAP``. The swap takes effect when the lane prices its next last-byte word, so the new table applies from the following block, and ``STATUS.ARMED`` bit i clears then. Literal writes to the lane get ERROR until then.

New length or bucket prices need a stopped lane:

#. Clear bit i of ``CTRL.ENABLE``. The lane takes words up to the end of the current block, which the match finder must finish.
#. Wait until ``STATUS.IDLE`` bit i reads 1. Every token has then been sent, and any swap still armed has taken effect.
#. Write ``LENPRICE`` and ``BKTPRICE``.
#. If the literal table changes too, write it into the other bank and write bit i of ``SWAP``, which takes effect at once.
#. Set bit i of ``CTRL.ENABLE``.

Power and IR drop
-----------------

The slice is supplied through the M9 straps of its mesh, at the feed points given in the *lzp_slice Specification*, section Supply feed points. The chip top cannot route over the slice, because its signals use M1 to M7 and its supply mesh takes M8 and M9.

The IR limit of 2% per rail is shared between the levels of the chip, because their drops add. The slice is flat and takes the whole 2% at its own level, measured from its M9 supply pins. The chip top must therefore budget and check the drop of its own grid, from the bumps to the slice's supply pins, separately and in addition to the slice's 2%.

For the chip's power budget, each of the eight SRAMs takes 3 mW at full activity, and the standard cells are analysed at the activity of the bench's workload run by the sign-off run, whose figures the README gives. The sign-off run's drop analysis adds those 3 mW to the SRAM's own Liberty power, 8.0 mW for each SRAM in all, so the slice's figure of 1.83% (r13, r14) is on the safe side for the SRAMs.

Test
----

The slice has eight scan chains between ``scan_in[i]`` and ``scan_out[i]``, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high. Each chain inverts at every stage, because the scan flops have only an inverted output. The order of the flops follows the clock tree and changes with every layout, so the test program must take the chains from the final netlist (``flow/scan_chains.py`` writes them with their lengths and inversions), never from the RTL.

Hand-off views
--------------

============ ======================================================== =====================================
View         Contents                                                 State
============ ======================================================== =====================================
GDS          layout with the SRAMs as empty cells                     written by make views (r14), not signed off
LEF          abstract with the L outline, pins and obstructions       written by make views (r14), not signed off
Liberty      timing model at the slow and fast corners                written by make views (r14), not signed off
Netlist      final netlist of the routed slice                        written by make views (r14), not signed off
SPEF         extracted parasitics of the routed slice                 written by make views (r14), not signed off
SDC          constraints of the ``func`` and ``shift`` modes          kept in the repository
============ ======================================================== =====================================

The GDS holds the SRAMs as empty cells of the abstract's name, because the kit gives them no layout; the chip's own SRAM layout replaces them at the merge. The abstract and the timing model are written by ``flow/views.tcl``, one corner to a session and without the input driver of the port budgets. The slice is not signed off while one hold miss at an SRAM pin is open (README). Until the slice is signed off, any timing figure at the SRAM pins rests on the kit's typical-only SRAM model and is an estimate.
