lzp_slice Specification
=======================

The slice ``lzp_slice`` chooses the cheapest LZ parse for four independent byte streams of the compression chip. Each of its four lanes takes one byte position per core cycle from the match finder, together with up to two candidate matches. It keeps the best cost of each position of a window in a shifting ring, traces the cheapest path back from the window's last position and sends the chosen literals and matches in stream order to the entropy coder. A register block on the fabric clock loads the price tables and reports status. At 900 MHz the four lanes take 3.6 G positions/s, which is 28.8 Gb/s of input. The slice is implemented flat, as one level, on ASAP7 with the restricted cell list.

Ports, words, registers and the outcome of requests that meet are given in the *lzp_slice Interface*. This document gives the function, the structure that implements it and the physical plan.

Function
--------

Positions and windows
~~~~~~~~~~~~~~~~~~~~~

Position p of a lane is the boundary before byte p of its stream. The word of position p carries byte p and the candidates that start at p. The cost C(p) is the cheapest way to code the bytes from the start of the window to p.

A window starts at a forced position s and ends at the forced position f = s + ``WINDOW``, or at the end n of its block if that comes first. Position 0 after a core reset is forced, and the end of one window is the start of the next. Because every path passes through a forced position, the parse is chosen one window at a time and traceback starts from each forced position.

Candidates
~~~~~~~~~~

A candidate is present when its length is at least 4 and its offset is not zero. A candidate of length L at position p is truncated to L' = min(L, f - p), where f = s + ``WINDOW`` is the end of the current window. A shorter match is always legal, so truncation loses nothing but the part beyond the window. The block end is not used here, because the packer cannot know it in advance. A candidate whose truncated length is below 4 is dropped without further notice.

The offset bucket of a candidate is the index of the most significant one in its 16-bit offset (bucket 0 for offset 1, bucket 15 for offsets 0x8000 and above).

Costs and saturation
~~~~~~~~~~~~~~~~~~~~

A literal steps from p to p + 1 at the literal price of byte p. A candidate steps from p to p + L' at its match price, which is the length price of L' plus the price of its bucket. All cost arithmetic is unsigned 16-bit and saturates at 0xFFFF. A slot that has not been reached holds 0xFFFF with a literal survivor, which gives each position a legal predecessor at all times.

The cost at a forced position is set to zero. This renormalizes the metric without changing the parse, because every path passes through that position, and it keeps all costs relative to the start of their window.

Every literal price must be at most 0xFFFE / ``WINDOW``, rounded down (2,047 at ``WINDOW`` 32 and 1,638 at 40). A larger write is refused (see the *lzp_slice Interface*, section Literal price tables). The all-literal path from s then reaches any position p of the window at a cost of at most ``WINDOW`` x 2,047 = 65,504 at ``WINDOW`` 32, and in general at most 0xFFFE. The optimal cost of any position is therefore at most 0xFFFE, and no optimal cost saturates. A sum that saturates belongs to a path that is already worse than the all-literal path. Saturation therefore cannot change the chosen parse, and a reference model may use unbounded integers. Length and bucket prices need no bound for the same reason.

Without the bound the parse can go wrong. With ``WINDOW`` 32 and every literal price 0x0900, C(29) saturates, a length-4 match at 28 saturates too and cannot replace the empty slot, and 32 literals (73,728) would win over 28 literals and the match (67,584).

Ties and arrival order
~~~~~~~~~~~~~~~~~~~~~~

A tentative cost is replaced only by a strictly lower one. Among equal costs the value that arrived first wins. Pushes into a slot arrive in the order of their source positions, because each lands two cycles after its source becomes final. The literal step from q - 1 into q comes last, since all pushes into q have landed before q - 1 becomes the head (a push spans at least 4 positions). For a reference model this gives the following rule. The predecessor of q is the one with the lowest cost. Among equal costs the earliest source position wins, which means that a match wins a tie against the literal step.

Two candidates of one position that reach the same slot are merged in pricing. The lower match price is kept, and candidate 0 wins a tie.

Traceback and token order
~~~~~~~~~~~~~~~~~~~~~~~~~

When a forced position becomes final, its window is traced from the forced position back to the window's start by following the survivors. Each step gives one token at its start position, a literal of byte q - 1 or a match of length L' starting at q - L'. The token that ends at a block's end is marked as the last token of its block. The tokens are then sent forward in position order. The tokens of a lane thus leave in stream order and cover its bytes exactly. A match token carries the truncated length and the offset of the candidate that won.

Dropped candidates
~~~~~~~~~~~~~~~~~~

The match finder must not report a candidate that runs past the last byte of its block. If one does (p + L' > n for a block ending at n), it is dropped when the block's end becomes final, whether its cost has already landed in a slot beyond n or is still in flight. ``ERRORS<i>`` counts the blocks at whose end at least one candidate was dropped in this way, at most once a block. The tokens are then those of the parse without the dropped candidates. A candidate whose truncated length is below 4 is dropped before this check and is not counted.

Lane pipeline
-------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Unit
     - Module
     - Work
   * - Input packer
     - ``lzp_input_packer``
     - two-entry skid buffer on the candidate link, unpacking, window and block position, truncation, write of the word to the candidate SRAM, the stall rule
   * - Pricing
     - ``lzp_pricing``
     - literal price from the price SRAM, length and bucket prices from flops, match price sums, merge of equal targets
   * - Cost ring
     - ``lzp_cost_ring``
     - head loop, candidate pushes, survivors, forced positions
   * - Traceback
     - ``lzp_traceback``
     - survivor store, two steps a cycle, token store
   * - Token emitter
     - ``lzp_token_emitter``
     - forward walk of the tokens, candidate SRAM read, token formatting, output skid buffer
   * - Register block
     - ``lzp_regs``
     - AHB-Lite slave, clock-domain crossing, lane control, status and tables

``lzp_lane`` joins the lane units, and ``lzp_slice`` holds four lanes and the register block. The SRAM, clock gate, synchronizer and reset synchronizer are used only through ``lzp_sram_2p_128x64``, ``lzp_clock_gate``, ``lzp_sync`` and ``lzp_reset_sync``.

Cycle plan
~~~~~~~~~~

Each stage register carries a valid bit. A cycle without an input word enters P0 with the valid bit low and passes down the lane as a bubble, which does no work in any stage. A lane takes one position a cycle when words arrive every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work for the word of position p
   * - P0
     - the word is taken into the skid buffer
   * - P1
     - fields unpacked, truncation, bucket, literal price SRAM read issued at {bank, byte[7:2]}, word written to the candidate SRAM at p modulo 128
   * - P2
     - literal price selected by byte[1:0] from the SRAM word, length and bucket prices looked up
   * - P3
     - match prices summed with saturation, equal targets merged
   * - H
     - p is the head and C(p) is final. The head loop forms C(p + 1) = min(T(p + 1), C(p) + literal price), and the push costs C(p) + match price are formed
   * - H+1
     - push costs and their one-hot targets are registered and driven to the ring
   * - H+2
     - each targeted slot compares and keeps the lower cost with its survivor

Ring steps
~~~~~~~~~~

The ring has ``WINDOW`` + 1 slots, each of a 16-bit cost and an 8-bit survivor (kind, which is literal, candidate 0 or candidate 1, and length). The slot at the head holds the final cost, and the slots beyond it hold tentative costs T. The ring steps, moving the head from p to p + 1, only when the next position is complete. That is the case when the word of p + 1 is at H, or when p + 1 is the forced position n that follows a block's last byte. Position n becomes the head in the cycle after the last-byte word was at H, without waiting for the next block's first word, and a block's last tokens do not wait for more input. When the word of n arrives later, it finds n already at the head and does not step the ring again.

The head loop is the only single-cycle loop of the lane. It is a 16-bit add and a 16-bit compare and select from the head back into the head.

Pushes
~~~~~~

A push lands two cycles after its source becomes final, at H+2. Its target is a one-hot vector of ``WINDOW`` + 1 bits, registered at H+1, that shifts by one slot each time the ring steps. It therefore selects the slot of p + L' whether the ring has stepped zero, one or two times in between. At most one position's pushes land in a cycle, and merging in pricing leaves them with different targets. A slot's comparator therefore sees at most one push a cycle. Because a candidate spans at least 4 positions, its target is at least two slots beyond the head when it lands, and a push cannot meet the literal step in one slot.

Forced positions
~~~~~~~~~~~~~~~~

When a forced position becomes the head, its survivor is written to the survivor store with the forced mark, its cost is set to zero, all slots beyond it are reset to empty and the pushes still in flight from positions before it are dropped. At a window end f = s + ``WINDOW`` there is nothing to discard, because truncation keeps all targets at or before f. At a block's end n, a non-empty slot beyond n or a push in flight is a candidate that ran past the block, and the lane counts the block once in ``ERRORS<i>``.

Survivor store
~~~~~~~~~~~~~~

The survivor of each position is written into the survivor store when the position becomes final. An entry holds the 8-bit survivor and two marks, one for a forced position and one for the end of a block. Window ends then need no separate queue. The store has 64 entries, held in flops and indexed by position modulo 64.

The store must hold the window being traced, from s to f, plus the positions that become final while it is traced. With the traceback idle, the first read of a window follows its forced position becoming final by d cycles, and the trace takes at most ``WINDOW`` / 2 cycles at two steps a cycle, during which one position a cycle becomes final. The store therefore needs

   (``WINDOW`` + 1) + d + ``WINDOW`` / 2 = 1.5 x ``WINDOW`` + d + 1 entries.

That is 52 at ``WINDOW`` 32 with d = 3, and at ``WINDOW`` 40 it fits in 64 only with d of 3 or less. An assertion in the RTL checks that d never exceeds 3 when a window's trace starts with the traceback idle. A trace that has to wait for the previous one needs fewer entries, because the previous window's entries are free by the time it starts. The margin beyond the window follows the register-held survivor memory with extra stages for the traceback delay in *A Study on the Cost-effective Architecture Design of High-speed Soft-decision Viterbi Decoder for Multi-band OFDM Systems*, section III.2.

Traceback
~~~~~~~~~

Traceback starts at a forced position and takes two steps a cycle. Each step reads one survivor entry and moves back by the survivor's length, and the second step of a cycle reads the entry that the first one pointed at. This is the several-steps-a-cycle traceback of the reference named above. The trace of a window ends when it reaches the window's start, which carries the forced mark. The next window's end is the first forced entry after the previous one, and its trace can start in the cycle after the previous trace ends. A window of m positions then takes at most m cycles (one cycle for a single position, about m / 2 otherwise), and traceback keeps up with one position a cycle for any mix of block lengths.

Each token (kind, length and last of block) is written at its start position into the token store, which has 128 entries in flops, indexed by position modulo 128 like the candidate SRAM.

Emitter
~~~~~~~

The emitter walks the traced positions forward from the oldest unsent one at one token a cycle, with no bubble between windows. For each token it reads the token store and the candidate SRAM word of the token's start position, and forms the token word from the literal byte or from the length and the offset of the winning candidate. The token word and ``tok<i>_valid`` leave from a two-entry output skid buffer, and ``tok<i>_ready`` goes only into its flops.

Stall rule and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from a lane that is not accepting (see the *lzp_slice Interface*, section Lane state), the only stall is at the packer. It lowers ``cand<i>_ready`` when its next position would reach the oldest unsent position plus 128, which protects the candidate SRAM and the token store, both indexed modulo 128. The oldest unsent position is the emitter's read pointer into the token store. A token that the emitter has read no longer needs its store entry or its SRAM word, even while it waits in the output stages. Every unit after the packer handles at least one position a cycle while it has work. With ``tok<i>_ready`` held high the packer's next position stays within 2 x ``WINDOW`` + 13 positions of the oldest unsent one (93 at ``WINDOW`` 40). The rule therefore acts only while the token link is held not ready, and a lane accepts one position every cycle with no stall between windows for any mix of block lengths. The throughput does not depend on ``WINDOW``.

The slice sustains 4 positions per cycle, which is 3.6 G positions/s and 28.8 Gb/s at 900 MHz. The bench's workload run measures it.

Latency
~~~~~~~

The bound on the last token of a block is given in the *lzp_slice Interface*, section Latency and throughput. It follows from the sum below, in which the traceback and emitter terms include any backlog that earlier windows leave, because each of these units handles at least one position a cycle while it has work.

=========================================================== ====================
Part                                                        Cycles at most
=========================================================== ====================
last-byte word at P0 to its forced position at the head     5
forced position to its first traceback read (d)             3
traceback of the windows ahead of it and of its own         ``WINDOW``
tokens ahead of it and its own at the emitter               ``WINDOW``
emitter read, token format and output register              4
total                                                       2 x ``WINDOW`` + 12
=========================================================== ====================

The total is 76 cycles at ``WINDOW`` 32 and 92 at 40. The bound of 3 x ``WINDOW`` + 32 cycles leaves ``WINDOW`` + 20 cycles for the RTL's own choice of stages.

Memories
--------

=============================== ======== ===========================================================
Memory                          Per lane Contents
=============================== ======== ===========================================================
candidate SRAM, 128 x 64        1        the candidate words of the positions in flight
literal price SRAM, 128 x 64    1        two banks of 64 words, four 16-bit prices a word
length prices, flops            1        ``WINDOW`` - 3 prices of 16 bits, lengths 4 to ``WINDOW``
bucket prices, flops            1        16 prices of 16 bits, buckets 0 to 15
=============================== ======== ===========================================================

Both SRAMs are the kit's two-port 128 x 64 macro (``fakeregfile_128x64``) behind ``lzp_sram_2p_128x64``, with both ports on ``clk`` and the write mask tied to all ones. The kit's simulation model of this macro has other ports, so the project uses its own model with the ports of the kit's abstract and Liberty.

The candidate SRAM is written by the packer at P1 at address p modulo 128 and read by the emitter at the start position of each token. It holds the windows in flight (filling, tracing and emitting). The stall rule keeps the written position fewer than 128 ahead of the oldest unsent one, which keeps a read and a write off one address.

The literal price SRAM holds two tables. Pricing reads the current bank at {``BANK``, byte[7:2]} and selects the price with byte[1:0], lowest byte in bits 15:0. The register block writes whole 64-bit words into the other bank at {not ``BANK``, word}. An armed swap flips the bank in the cycle in which the next word with the last-byte flag issues its price read at P1. That word still reads the old table, and the new table applies from the first byte of the following block. An armed swap also takes effect as soon as the lane is disabled and idle. A write while a swap is armed is refused. The bank being written then cannot become the read bank in the middle of a load, and a read and a write do not meet on one address. The wrapper has an assertion that no read and write meet on one address in a cycle, for both SRAMs.

Length prices are kept only for lengths 4 to ``WINDOW``, since a truncated length never exceeds ``WINDOW``. Length and bucket prices are written only while the lane is disabled and idle, and pricing does not see them change within a stream. They reset to zero with ``rst_n``. The literal price SRAM is not reset.

Register block and clocking
---------------------------

The register map and the access rules are given in the *lzp_slice Interface*, section Register map. The AHB side of ``lzp_regs`` runs on ``hclk`` and answers ``ID`` by itself. Lane control, status, the error counters and the price tables are in the core domain, and all accesses to them cross between the two clocks.

Crossing
~~~~~~~~

A core-side access uses a four-phase request and acknowledge through two-flop synchronizers (``lzp_sync``), with the address, control and write data held in registers on the AHB side while the request is high. The core side samples the held registers only after it sees the synchronized request, when they have been stable for at least two ``clk`` cycles. The crossing is thus qualified, and the held bits need no synchronizer. Read data and the error bit come back the same way, held on the core side while the acknowledge is high. An access runs as follows:

#. The AHB side captures address and control in the address phase and ``hwdata`` in the first data-phase cycle, and holds ``hreadyout`` low.
#. It raises the request, but only while its synchronized acknowledge reads low.
#. The core half acts on the rising request exactly once. It checks the access rules against the lane status, pulses the write strobe or captures the read data, and raises the acknowledge with the error bit.
#. The AHB side sees the synchronized acknowledge, ends the access with OKAY or ERROR and lowers the request.
#. The core half lowers the acknowledge when it sees the request fall.

The held address and data have no reset, because a fabric reset in the middle of an access must not change what the core half is about to act on. The core half is clocked by ``clk`` but reset by ``hresetn`` synchronized into ``clk``, not by ``rst_n``. It answers each request exactly once, even across a core reset. After its own reset it accepts a request only after it has seen the synchronized request low. This covers a short ``hresetn`` pulse, after which the AHB side's request flop can still be high from a request that the core half had already served. The AHB side never ends an access on its own.

The core half answers with the error bit set when the core reset keeps the access from happening or when the access rules refuse it, and the AHB side then gives an ERROR response. The write of a core-side register or table word happens in one ``clk`` cycle, and an access is done whole or not at all.

Resets
~~~~~~

Each reset is asserted asynchronously at its pin and synchronized by ``lzp_reset_sync``, a chain of plain flops without asynchronous reset, because the kit's scan flops have none. The synchronized reset is active high, asserts and releases after the synchronizer's delay, and all registers reset synchronously.

=========== =============== ======================= ====================================================
Pin         Synchronized on Internal reset          Resets
=========== =============== ======================= ====================================================
``rst_n``   ``clk``         ``core_reset``          the lanes and every core-side register, except the core half of the crossing
``hresetn`` ``hclk``        ``fabric_reset``        the AHB side, except the held address and data
``hresetn`` ``clk``         ``crossing_reset``      the core half of the crossing
=========== =============== ======================= ====================================================

``rst_n`` alone flushes all lanes. All valid bits clear, the ring and the stores empty, pushes in flight are lost, and the skid buffers empty. ``cand<i>_ready`` and ``tok<i>_valid`` are low, and no token or push from before the reset appears after it. ``ENABLE``, ``BANK``, ``ARMED``, the held low halves, ``ERRORS`` and the length and bucket prices return to their reset values. The core half of the crossing keeps running and answers an access that reaches it during the reset with ERROR, without a hang. In the first cycle after ``core_reset`` ends, the core half serves a waiting access normally. The lanes stay idle until software sets ``ENABLE``, after loading both literal banks again.

``hresetn`` alone returns the AHB side to idle and resets the core half of the crossing, while the lanes keep running and the core-side registers keep their values. ``hreadyout`` is low while ``fabric_reset`` is held, to avoid accepting a transfer while the AHB side is in reset. An address phase that completes in that time (possible only after ``hresetn`` has risen, while the synchronizer still holds the reset) is recorded by flops without reset and served when ``fabric_reset`` ends, which also serves an access in the first cycle after the reset. A core-side access in flight is done whole or not at all, and never twice.

Both resets together combine the two. A pulse too short for every synchronizer may be seen by one of them and not by another, and the crossing rules above still serve each access once.

Clock gates
~~~~~~~~~~~

Each gate is an ``lzp_clock_gate`` around the kit's integrated clock gate. Its enable is ORed with its domain's synchronized reset. The gated registers then see the synchronous reset, and no enable is unknown after power-up. ``test_mode`` drives the test enable of all gates and opens them.

=================================== =========== =================================================================
Gated registers (per lane)          Clock       Enable, besides reset and ``test_mode``
=================================== =========== =================================================================
length prices                       ``clk``     a length price write
bucket prices                       ``clk``     a bucket price write
pricing and cost ring               ``clk``     a word in any of P1 to H+2, or a forced position waiting to become the head
emitter                             ``clk``     a traced token not yet sent, or a word in the output skid buffer
=================================== =========== =================================================================

Any further gate follows the same rules.

DFT
---

Scan is full scan with muxed-D scan flops. The flops are swapped for scan flops after the floorplan and stitched by placement into 8 chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. No chain crosses a clock domain, and the chains need no lock-up latch. In the RTL, ``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are unused. In shift mode ``scan_en`` and ``test_mode`` are high, ``test_mode`` opens the clock gates, and both clocks run at 100 MHz. The core domain holds about 15,000 flops, which gives chains 0 to 6 about 2,100 flops each, and chain 7 holds the few hundred flops of the AHB side. These counts are estimates to be recomputed from the first synthesis.

Size
----

``WINDOW`` is planned at 32 and may be set anywhere from 28 to 40 once the first synthesis gives the area. It changes the ring, the one-hot targets and the length price table, but not the stores, the SRAMs or the throughput. The slice is estimated at about 54,000 cells plus 8 SRAMs.

=============================== ============================= ==================
Flop array (per lane)           Bits                          At ``WINDOW`` 32
=============================== ============================= ==================
cost ring                       (``WINDOW`` + 1) x 24         792
survivor store                  64 x 10                       640
token store                     128 x 9                       1,152
length prices                   (``WINDOW`` - 3) x 16         464
bucket prices                   16 x 16                       256
=============================== ============================= ==================

The cells come from the restricted cell list, which a script builds from the installed kit at build time and all steps of the flow use, repair and fill included. It removes the smallest fractional drive of each function in each threshold voltage, all cells with four devices in series, and all SLVT flops, latches and clock gates. SLVT cells may make up at most 32% of the instances, and LVT is not restricted.

Timing budgets
--------------

The core clock ``clk`` has a period of 1,111 ps, and ``hclk`` is 2,500 ps and asynchronous to it. Setup uncertainty is 33 ps and hold uncertainty 8 ps on both, and timing is checked with a 5% on-chip variation derate.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - Head loop at SS
     - 1,111 - 33 = 1,078 ps, and with the 5% derate about 1,025 ps for clock to output, the 16-bit add, the 16-bit compare and select, and setup. The path is estimated at 650 to 700 ps with LVT cells, so it needs no SLVT.
   * - Candidate inputs
     - 390 ps are used outside, so 1,111 - 390 - 33 = 688 ps remain to the skid buffer flops before derate and setup.
   * - ``cand<i>_ready``
     - Budgeted with its link. It has 390 ps outside and leaves from a flop, with 688 ps for clock to output and the route to the pin.
   * - Token outputs
     - 555 ps are used outside, so 1,111 - 555 - 33 = 523 ps remain. The token word and ``tok<i>_valid`` leave from flops.
   * - ``tok<i>_ready``
     - Budgeted with its link. It arrives 555 ps into the cycle and has 523 ps to the output skid buffer flops. It goes into nothing else.
   * - AHB inputs and outputs
     - 1,125 ps outside in each direction of the 2,500 ps period, so 2,500 - 1,125 - 33 = 1,342 ps remain inside.
   * - Price SRAM read
     - The kit's Liberty for the SRAM is typical only, so its arcs carry a 10% derate at both corners, and timing to its pins is an estimate.
   * - Crossing
     - ``clk`` and ``hclk`` are asynchronous clock groups. The paths from the held registers into the other domain are limited to one ``clk`` period without clock skew, because the synchronized request or acknowledge that qualifies them arrives no earlier than two cycles after they are stable. Paths into the first flop of ``lzp_sync`` are limited the same way.
   * - Reset pins
     - ``rst_n`` and ``hresetn`` are asynchronous at the pin and enter only the first flop of their synchronizers. Their paths to that flop are not timed.

Modes
-----

=========== ================ ================ ========================================================
Mode        ``clk``          ``hclk``         Settings
=========== ================ ================ ========================================================
``func``    900 MHz          400 MHz          ``scan_en`` and ``test_mode`` low, port budgets above
``shift``   100 MHz          100 MHz          ``scan_en`` and ``test_mode`` high, scan ports only
=========== ================ ================ ========================================================

Both modes are signed off at the slow and fast corners.

Floorplan
---------

Outline
~~~~~~~

The outline is an L inside a 2:1 bounding box of width W = 2H and height H, with its north-east corner notched for the match finder's history buffer. The notch is 0.4 W wide and 0.45 H tall, so it takes 0.4 x 0.45 = 0.18 of the box and the L holds 0.82 of it, that is 1.64 H\ :sup:`2`.

The first estimate has about 9,000 um\ :sup:`2` of standard cells after scan and 2,200 um\ :sup:`2` of SRAM (8 x 8.36 x 33.6 um). At a starting utilization of 53% the L needs (9,000 + 2,200) / 0.53 = 21,100 um\ :sup:`2`, so H = (21,100 / 1.64)\ :sup:`1/2`, about 113 um, and the box is about 227 x 113 um. The notch then spans x from 136 to 227 um and y from 62 to 113 um. These figures are recomputed from the first synthesis.

Lane regions
~~~~~~~~~~~~

The data flows from the notch to the west edge. Each lane is an east-west stripe, lane 0 to the north, and the stripe boundaries are set by area over the whole L rather than by the arm and band shapes. After the two SRAM rows and the register block, each lane gets about a quarter of the rest, about 4,100 um\ :sup:`2`, and starts near 53%.

=========== ===================================================================================
Lane        Region
=========== ===================================================================================
0           the top of the north-west arm
1           the rest of the arm and the top of the south band, turning the notch's inner corner
2           the south band below lane 1
3           the south band below lane 2, beside the register block
=========== ===================================================================================

Splitting instead at the arm would put lanes 0 and 1 (6,900 um\ :sup:`2` of arm) at about 81% and lanes 2 and 3 at about 40%, and the arm lanes would not route.

SRAM rows
~~~~~~~~~

The SRAM is 8.36 x 33.6 um with every signal pin on its west edge on M4 and obstructions on M1 to M4 only. Because it is taller than a lane stripe, the eight SRAMs stand upright, pins to the west, in two rows of four rather than inside the stripes. A channel of about 5 um is kept in front of each macro's pin edge for its pins and hold buffers, so a row is about 4 x (8.36 + 5) = 53 um wide and 33.6 um tall.

* The row for lanes 0 and 1 stands against the notch's west edge and spans both lanes' stripes.
* The row for lanes 2 and 3 stands under the notch, above the register block.

The register block sits at the south edge next to the AHB, clock and scan pins. The candidate buses pass over the rows on M5 to M7 or beside them.

Pins
~~~~

=========================================== =========================================================
Ports                                       Edge
=========================================== =========================================================
candidate links of lanes 0 and 1            the notch's west edge, lane 0 to the north
candidate links of lanes 2 and 3            the notch's south edge, lane 2 to the west
token links                                 west edge, in lane order, lane 0 to the north
AHB, clocks, resets, scan and test          south edge
=========================================== =========================================================

The candidate buses of lanes 2 and 3 cross lane 1's stripe to reach their packers.

Layers and supply
~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry only the supply mesh, and the M9 straps are the supply pins of the slice. Below M8 the grid uses the cell rails and the straps that reach them and the macros' M4 supply pins.

Static IR drop must stay within 2% on each rail, taking 3 mW for each SRAM at full activity and the standard cells at the activity of the bench's workload run. In a hierarchy the IR limit is shared between the levels, because their drops add. The slice is flat, and this level takes the whole 2%, measured from its M9 supply pins. The chip top must budget the drop of its own grid, from the bumps to these pins, separately and in addition.

Supply feed points
~~~~~~~~~~~~~~~~~~

The supply is fed at the points of the chip's bump pattern given in the table.

.. list-table:: Supply feed points (to be entered from the chip's bump pattern)
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Layer
   * - VDD
     - to be entered
     - to be entered
     - M9
   * - VSS
     - to be entered
     - to be entered
     - M9
