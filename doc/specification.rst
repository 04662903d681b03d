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

The entropy coder codes a 4-byte match only with an offset of at most 4,096, because its short-match code carries 12 offset bits. A candidate whose truncated length L' is exactly 4 and whose offset is above 4,096 is therefore dropped as well, after truncation, and the parse never sees it. A candidate with L' of 5 or more is kept whatever its offset, and one with L' = 4 and an offset of 4,096 or less is kept. The rule applies to the truncated length, so a candidate of length 8 that starts four positions before a window end becomes a 4-byte match and is dropped if its offset is above 4,096, while the same candidate one position earlier is kept with L' = 5. The candidates that remain are called kept.

The offset bucket of a candidate is the index of the most significant one in its 16-bit offset (bucket 0 for offset 1, bucket 15 for offsets 0x8000 and above).

Costs and saturation
~~~~~~~~~~~~~~~~~~~~

A literal steps from p to p + 1 at the literal price of byte p. A candidate steps from p to p + L' at its match price, which is the length price of L' plus the price of its bucket. All cost arithmetic is unsigned 16-bit and saturates at 0xFFFF. A slot that has not been reached holds 0xFFFF with a literal survivor, which gives each position a legal predecessor at all times.

The cost at a forced position is set to zero. This renormalizes the metric without changing the parse, because every path passes through that position, and it keeps all costs relative to the start of their window.

Every literal price must be at most 0xFFFE / ``WINDOW``, rounded down, which is 2,340 at ``WINDOW`` 28. A larger write is refused (see the *lzp_slice Interface*, section Literal price tables). The all-literal path from s then reaches any position of the window at a cost of at most 28 x 2,340 = 65,520, and for any ``WINDOW`` at most 0xFFFE. The optimal cost of any position is therefore at most 0xFFFE, and no optimal cost saturates. A sum that saturates belongs to a path that is already worse than the all-literal path. Saturation therefore cannot change the chosen parse, and a reference model may use unbounded integers. Length and bucket prices need no bound for the same reason.

Without the bound the parse can go wrong. With every literal price 0x0A00 (2,560) and a length-4 match at position 24 of a window priced 0x1000 (4,096), C(26) saturates and so does the match's push (65,536). The push cannot replace the empty slot at 28, and 28 literals (71,680) would win over 24 literals and the match.

Ties and arrival order
~~~~~~~~~~~~~~~~~~~~~~

A tentative cost is replaced only by a strictly lower one. Among equal costs the value that arrived first wins. Pushes into a slot arrive in the order of their source positions, because each lands two cycles after its source word was at H. The literal step from q - 1 into q comes last, since all pushes into q have landed by the time the word of q - 1 is at H (a push spans at least 4 positions). For a reference model this gives the following rule. The predecessor of q is the one with the lowest cost. Among equal costs the earliest source position wins, which means that a match wins a tie against the literal step.

Two kept candidates of one position that reach the same slot are merged in pricing. The lower match price is kept, and candidate 0 wins a tie. A dropped candidate takes no part in the merge, so a far 4-byte candidate 0 never takes the slot from candidate 1, even when its price is lower.

Traceback and token order
~~~~~~~~~~~~~~~~~~~~~~~~~

When a forced position becomes final, its window is traced from the forced position back to the window's start by following the survivors. Each step gives one token at its start position, a literal of byte q - 1 or a match of length L' starting at q - L'. The token that ends at a block's end is marked as the last token of its block. The tokens are then sent forward in position order. The tokens of a lane thus leave in stream order and cover its bytes exactly. A match token carries the truncated length and the offset of the candidate that won.

Dropped candidates
~~~~~~~~~~~~~~~~~~

The match finder must not report a candidate that runs past the last byte of its block. If one does (p + L' > n for a block ending at n), it is dropped when the block's end becomes final, whether its cost has already landed in a slot beyond n or is still in flight. ``ERRORS<i>`` counts the blocks that contain at least one such candidate, at most once a block. Every candidate with p + L' > n counts, whatever its cost, including one whose cost would never have replaced a slot. The tokens are then those of the parse without the dropped candidates. A candidate whose truncated length is below 4 is dropped before this check and is not counted. A far 4-byte candidate is counted by its truncated length like any other, although the parse drops it, because ``ERRORS<i>`` reports the match finder's contract and not the coder's format.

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
     - two-entry skid buffer on the candidate link, unpacking, window and block position, truncation, write of the word to the candidate SRAM, the stall rule, the price bank and swap, the block-end check
   * - Pricing
     - ``lzp_pricing``
     - literal price from the price SRAM, length and bucket prices from flops, match price sums, merge of equal targets
   * - Cost ring
     - ``lzp_cost_ring``
     - head loop, candidate pushes, survivors, forced positions
   * - Traceback
     - ``lzp_traceback``
     - survivor store, window-end queue, two steps a cycle, token store of start marks
   * - Token emitter
     - ``lzp_token_emitter``
     - forward walk of the traced positions, candidate SRAM read, token formatting, output skid buffer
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
     - p is the head and C(p) is final. The head loop forms C(p + 1) = min(T(p + 1), C(p) + literal price), the push costs C(p) + match price are formed, and the ring steps to p + 1
   * - H+1
     - push costs and their one-hot targets are registered and driven to the ring
   * - H+2
     - each targeted slot compares and keeps the lower cost with its survivor

Ring steps
~~~~~~~~~~

The ring has ``WINDOW`` slots. The head holds the final cost C(p), and each of the ``WINDOW`` - 1 slots beyond it holds a tentative cost T of 16 bits and a survivor of 7 bits (the candidate that won and the step length, where length 1 is the literal step). The ring steps once for every word at H and at no other time. The word of p finds C(p) at the head, forms C(p + 1) and moves the head to p + 1. A block's forced position n therefore becomes the head in the cycle after the last-byte word was at H, without waiting for the next block's first word, and a block's last tokens do not wait for more input.

The head loop is the only single-cycle loop of the lane. It is a 16-bit add and a 16-bit compare and select from the head back into the head.

Pushes
~~~~~~

A push lands at H+2, two cycles after its source word was at H. Because the word at H always steps the ring, the target p + L' is counted from the new head p + 1 and is never more than ``WINDOW`` - 1 slots beyond it (L' is at most f - p, which is at most ``WINDOW``). The one-hot target of ``WINDOW`` bits is registered at H+1 and shifts by one slot when the ring steps in H+1, so it selects the slot of p + L' whether or not a word followed. At most one position's pushes land in a cycle, and merging in pricing leaves them with different targets. A slot's comparator therefore sees at most one push a cycle. Because a candidate spans at least 4 positions, its target is at least two slots beyond the head when it lands, and a push cannot meet the literal step in one slot.

Forced positions
~~~~~~~~~~~~~~~~

When a forced position becomes the head, its cost is set to zero and every slot beyond it is reset to empty. The word before it sends no push, and pushes registered at H+1 are dropped, so no push from before a forced position lands after it. At a window end f = s + ``WINDOW`` there is nothing to discard, because truncation keeps all targets at or before f. At a block's end n, the pushes and slots discarded in this way belong to candidates that ran past the block. They are counted by the packer, not by the ring.

Block-end check
~~~~~~~~~~~~~~~

The packer registers two views of each candidate at P2. ``match_present`` marks a kept candidate and goes to pricing. ``match_length`` holds the truncated length of a counted candidate, one that is present with L' of at least 4 whatever its offset, and zero for any other. The packer keeps the furthest match target of the open block, counted from the current word, over these lengths. When the last-byte word passes P2, the furthest target is compared with the block's end n, the last-byte word's own candidates included. If any target lies beyond n, ``input_error`` pulses once, two cycles after the last-byte word's P1, and the register block counts the block in ``ERRORS<i>``. The check comes before pricing, so a candidate counts whatever its cost.

Survivor store
~~~~~~~~~~~~~~

The survivor of each position is written into the survivor store in the cycle after the position becomes the head. The store has 64 entries in flops, indexed by position modulo 64. An entry has 7 bits: the candidate that won and the position of the predecessor modulo 64 (6 bits, the entry's position less the step length). The store holds no block-end bit, because the emitter reads the block's end from the candidate word (section Emitter).

The store must hold the window being traced, from s to f, plus the positions that become final while it is traced. With the traceback idle, the first read of a window follows its forced position becoming final by d cycles, and the trace takes at most ``WINDOW`` / 2 cycles at two steps a cycle, during which one position a cycle becomes final. The store therefore needs

   (``WINDOW`` + 1) + d + ``WINDOW`` / 2 = 1.5 x ``WINDOW`` + d + 1 entries.

That is 46 at ``WINDOW`` 28 with d = 3, and at ``WINDOW`` 40 it fits in 64 only with d of 3 or less. A trace that has to wait for the previous one needs fewer entries. With the start delay A defined under Window-end queue, a waiting window of m positions and the positions that become final during its wait and its trace span at most m + A + ``WINDOW`` / 2, and m + A is at most ``WINDOW`` / 2, so the span stays within ``WINDOW`` + d + 1. The store is kept at 64 entries, a power of two, so that the two steps of a cycle use plain 6-bit arithmetic in the trace loop. Assertions in the RTL check that d never exceeds 3 when a trace starts with the traceback idle, and that no survivor is written more than 64 positions beyond the start of the window being traced. The margin beyond the window follows the register-held survivor memory with extra stages for the traceback delay in *A Study on the Cost-effective Architecture Design of High-speed Soft-decision Viterbi Decoder for Multi-band OFDM Systems*, section III.2.

Window-end queue
~~~~~~~~~~~~~~~~

Each forced position that becomes final is written into a queue of window ends, and a trace starts from the queue's oldest entry and removes it. An entry holds the position modulo 64. The full 8-bit window end is rebuilt from the previous one, because a window is at most ``WINDOW`` positions long.

The queue holds the ends that are final and not yet traced. An end is written into the queue together with its survivor, in the cycle after its forced position becomes the head. A trace takes the oldest end from the queue in the cycle before its first survivor read, which is the next cycle when the traceback is idle and the last cycle of the previous trace when it is busy. d is then 2 for an idle traceback.

A trace of m positions keeps the traceback busy for n = ceil(m / 2) cycles before the next trace can start, which is never more than m cycles, and window ends become final at most one position a cycle. Let A be the start delay of a window, the cycles by which its trace starts later than it could with the traceback idle. A window's delay is at most the previous window's delay plus that window's n, less the length of the window itself, and never below zero. A + n therefore never grows from one window to the next, and it starts at most at ceil(``WINDOW`` / 2). An end waits in the queue at most A + 1 cycles, and the ends waiting at one time were written in distinct cycles, so with the write of the current cycle the queue holds at most ceil(``WINDOW`` / 2) + 1 ends. The queue has exactly that many entries (15 at ``WINDOW`` 28). The bound is reached by a full window of literals followed by blocks of one byte, word after word, which arrive at one a cycle while the full window is traced. A different choice of the cycles of d needs one or two more entries, and so does any d above 3. An assertion in the RTL checks that the queue never overflows, and a directed test of the traceback drives the case that reaches the bound.

Traceback
~~~~~~~~~

Traceback starts at a window's end and takes two steps a cycle. Each step reads one survivor entry and moves to its predecessor, and the second step of a cycle reads the entry that the first one pointed at. This is the several-steps-a-cycle traceback of the reference named above. The trace of a window ends when a step reaches the window's start, which is held in a register. The next trace can start in the cycle after the previous one ends. A window of m positions then takes at most m cycles (one cycle for a single position, about m / 2 otherwise), and traceback keeps up with one position a cycle for any mix of block lengths.

Each step gives one token. It writes a start mark and the candidate that won at the token's start position into the token store. When a trace ends, the end of the traced windows is moved to the window's end in the same cycle as the trace's last marks are written.

The token store holds only what the emitter cannot read elsewhere. The length of a token is the distance from its start to the next start mark, and the next window's start is always a start. The literal byte and the candidates' offsets are in the candidate SRAM word of the token's start position, and the last-of-block flag is in the word of the token's last position. The store therefore has 2 bits a position. Since non-start positions must read as unmarked, the mark of each position is cleared when the position becomes final, before its window is traced.

The store must keep the mark of every position from the emitter's next read up to the newest final position. The newest final position is at most the packer's next position, because a block's forced position becomes final without the next word. The stall rule keeps the packer's next position fewer than 128 positions ahead of the emitter's next read r, so positions r to r + 127 can be in use at once. The store has 128 entries indexed by position modulo 128. The clear of position r + 127 falls on the entry of r - 1, whose mark has already been read. The comparison of the stall rule must be strict, because one more position would also let the packer overwrite the SRAM word of r before the emitter reads it. The emitter reads one mark and one candidate bit a cycle, so no full-width token multiplexer is needed.

Emitter
~~~~~~~

The emitter walks the traced positions forward, one position a cycle, from the oldest unsent one up to the end of the traced windows, with no bubble between windows. For each position it reads the candidate SRAM word, the candidate bit of the position and the start mark of the next position. The next position is also a start when it is the end of the traced windows, which is always forced. At a token's start it keeps the literal byte and the offset of the winning candidate, and it counts the positions of the token as it walks them. At the token's last position, the one before the next start, the token is complete. Its word is formed from the kept literal byte, or from the counted length and the kept offset, with the last-of-block flag from bit 52 of the current word, and it enters a two-entry output skid buffer. ``tok<i>_ready`` goes only into the skid buffer's flops. The walk stops only while the skid buffer is full and the current position completes a token.

A core reset empties the window-end queue, stops any trace and sets the window start and the end of the traced windows to 0. The emitter's next read goes to 0 with no token open, so position 0 starts a token, and the open token and the output skid buffer are dropped. Position 0 is forced after a reset, but it is the start of the first window and is not written into the queue. The survivor store, the token store and the candidate SRAM need no reset, because each entry is written or cleared before it is read.

A token that spans m positions leaves m cycles after its start is read, so a match leaves later than with a token store of lengths, but the emitter still handles one position a cycle, which is all that the lane's input can bring.

Stall rule and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from a lane that is not accepting (see the *lzp_slice Interface*, section Lane state), the only stall is at the packer. It stops taking words from its two-word input buffer when its next position would reach the oldest unsent position plus 128, and lowers ``cand<i>_ready`` once that buffer is full. This protects the candidate SRAM and the token store, both indexed modulo 128. The oldest unsent position is the emitter's next read position. A position that the emitter has read no longer needs its store entry or its SRAM word, and up to three tokens that are not yet taken lie behind the read position: the one being walked and the two entries of the output skid buffer. Every unit after the packer handles at least one position a cycle while it has work. With ``tok<i>_ready`` held high the packer's next position stays within 2 x ``WINDOW`` + 13 positions of the oldest unsent one (69 at ``WINDOW`` 28, 93 at 40). The rule therefore acts only while the token link is held not ready, and a lane accepts one position every cycle with no stall between windows for any mix of block lengths. The throughput does not depend on ``WINDOW``.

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
positions ahead of it and its own at the emitter            ``WINDOW``
emitter read, token format and output register              4
total                                                       2 x ``WINDOW`` + 12
=========================================================== ====================

The total is 68 cycles at ``WINDOW`` 28 and 92 at 40. The bound of 3 x ``WINDOW`` + 32 cycles, 116 at ``WINDOW`` 28, leaves ``WINDOW`` + 20 cycles for the RTL's own choice of stages.

Memories
--------

=============================== ======== ===========================================================
Memory                          Per lane Contents
=============================== ======== ===========================================================
candidate SRAM, 128 x 64        1        the candidate words of the positions in flight
literal price SRAM, 128 x 64    1        two banks of 64 words, four 16-bit prices a word
length prices, flops            1        ``WINDOW`` - 3 prices of 16 bits (25), lengths 4 to ``WINDOW``
bucket prices, flops            1        16 prices of 16 bits, buckets 0 to 15
=============================== ======== ===========================================================

Both SRAMs are the kit's two-port 128 x 64 macro (``fakeregfile_128x64``) behind ``lzp_sram_2p_128x64``, with both ports on ``clk`` and the write mask tied to all ones. The kit's simulation model of this macro has other ports, so the project uses its own model with the ports of the kit's abstract and Liberty.

The candidate SRAM is written by the packer at P1 at address p modulo 128 and read by the emitter at every traced position. It holds the windows in flight (filling, tracing and emitting). The stall rule keeps the written position fewer than 128 ahead of the oldest unsent one, which keeps a read and a write off one address.

The literal price SRAM holds two tables. Pricing reads the current bank at {``BANK``, byte[7:2]} and selects the price with byte[1:0], lowest byte in bits 15:0. The register block writes whole 64-bit words into the other bank at {not ``BANK``, word}. An armed swap is attached to the first word with the last-byte flag that the lane takes on its link after the swap is armed. The bank flips after that word's price read at P1, so the word still reads the old table, and the new table applies from the first byte of the following block. A last-byte word already taken when the swap is armed, and still waiting in the skid buffer, does not carry it. An armed swap also takes effect as soon as the lane is disabled and idle. A write while a swap is armed is refused. The bank being written then cannot become the read bank in the middle of a load, and a read and a write do not meet on one address. The wrapper has an assertion that no read and write meet on one address in a cycle, for both SRAMs.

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

The held address and data have no reset, because a fabric reset in the middle of an access must not change what the core half is about to act on. The request flop has no reset either and falls only on the acknowledge. The core half is clocked by ``clk`` and is reset from the fabric side as described below, not by ``rst_n``. It answers each request exactly once, even across a core reset. The AHB side never ends an access on its own.

The core half answers with the error bit set when the core reset keeps the access from happening or when the access rules refuse it, and the AHB side then gives an ERROR response. The write of a core-side register or table word happens in one ``clk`` cycle, and an access is done whole or not at all.

Crossing reset
~~~~~~~~~~~~~~

The fabric side hands the reset of the core half over with a request and an echo:

#. ``fabric_reset`` sets the crossing reset request (``crossing_reset_request``).
#. ``u_crossing_reset_sync`` synchronizes the request into ``clk`` as ``crossing_reset``, which resets the core half.
#. ``u_reset_echo_sync`` brings ``crossing_reset`` back to ``hclk``. The fabric side holds the request until it sees this echo high, and at least until ``fabric_reset`` ends.
#. The fabric side raises no new access request until the echo reads low again, when the core half has left its reset.

During its own reset the core half holds the acknowledge high with the error bit set, and it keeps the acknowledge high until it sees the synchronized access request low. An access request that was high when the fabric reset came is thus answered and falls, and the core half cannot take it for a new access. The acknowledge raised during the reset cannot end a later access either, because no access is launched before the echo has gone low. Address phases are captured whenever ``fabric_reset`` is held, and the last one is served once the hand-off is complete.

One case remains open in theory: two ``hresetn`` pulses closer together than one round trip of the hand-off (about 2 ``clk`` + 2 ``hclk`` cycles), the second of them very short. The fabric side can then take the echo of the first reset for that of the second and launch an access while the core half is being reset again, and that access can be answered ERROR although it was done. The bench does not produce this case.

Resets
~~~~~~

Each reset is asserted asynchronously at its pin and synchronized by ``lzp_reset_sync``, a chain of plain flops without asynchronous reset, because the kit's scan flops have none. The synchronized reset is active high, asserts and releases after the synchronizer's delay, and all registers reset synchronously.

=========== =============== ======================= ====================================================
Pin         Synchronized on Internal reset          Resets
=========== =============== ======================= ====================================================
``rst_n``   ``clk``         ``core_reset``          the lanes and every core-side register, except the core half of the crossing
``hresetn`` ``hclk``        ``fabric_reset``        the AHB side, except the held access, the request and the capture flops
(request)   ``clk``         ``crossing_reset``      the core half of the crossing, from ``crossing_reset_request``
=========== =============== ======================= ====================================================

``rst_n`` alone flushes all lanes. All valid bits clear, the ring and the stores empty, pushes in flight are lost, and the skid buffers empty. ``cand<i>_ready`` and ``tok<i>_valid`` are low, and no token or push from before the reset appears after it. ``ENABLE``, ``BANK``, ``ARMED``, the held low halves, ``ERRORS`` and the length and bucket prices return to their reset values. The core half of the crossing keeps running and answers an access that reaches it during the reset with ERROR, without a hang. In the first cycle after ``core_reset`` ends, the core half serves a waiting access normally. The lanes stay idle until software sets ``ENABLE``, after loading both literal banks again.

``hresetn`` alone returns the AHB side to idle and resets the core half of the crossing through the hand-off above, while the lanes keep running and the core-side registers keep their values. ``hreadyout`` is low while ``fabric_reset`` is held, to avoid accepting a transfer while the AHB side is in reset. An address phase that completes in that time (possible only after ``hresetn`` has risen, while the synchronizer still holds the reset) is recorded by flops without reset and served after the hand-off, which also serves an access in the first cycle after the reset. A core-side access in flight is done whole or not at all, and never twice.

Both resets together combine the two. ``hresetn`` enters only the fabric-side synchronizer, so a short pulse resets either the fabric side and, through the hand-off, the core half, or neither of them.

Clock gates
~~~~~~~~~~~

Each gate is an ``lzp_clock_gate`` around the kit's integrated clock gate. Its enable is ORed with its domain's synchronized reset. The gated registers then see the synchronous reset, and no enable is unknown after power-up. ``test_mode`` drives the test enable of all gates and opens them.

=================================== =========== =================================================================
Gated registers                     Clock       Enable, besides reset and ``test_mode``
=================================== =========== =================================================================
each length price entry             ``clk``     a write to that entry
each bucket price entry             ``clk``     a write to that entry
pricing stages                      ``clk``     a word in P2, P3 or at H
cost ring                           ``clk``     a word at H, a push in flight, or a survivor being written
emitter                             ``clk``     a traced position not yet read, or a token in the emitter's stages
crossing capture and response       ``clk``     the core half taking or answering an access
held low half, error count          ``clk``     a low-half write, or a count or clear, of that lane
=================================== =========== =================================================================

Any further gate follows the same rules.

Clock trees
~~~~~~~~~~~

Both trees are built by the flow's tree builder from the clock pins on the south edge, after placement, and timing is repaired after the tree with the SDC read again, so that port budgets count from the mean clock arrival at the registers. Clock nets are routed on M4 to M7, and before routing their resistance is estimated as M5's, which M4 matches within 5%. The SRAMs are clocked from the register tree. Their clock pins are taken off the clock net before the tree is built, and each SRAM then gets a leaf buffer of its own at the mouth of its channel. It is driven from the branch of the nearest ungated leaf of the ``clk`` tree, one buffer above that leaf's buffer, so the SRAM is clocked at the mean of the registers around it. Hanging it on a register leaf instead added up to 62 um of wire and two macro pins to that leaf, whose slew then missed the limit (run r11). The tree builder would otherwise put them on a macro tree of their own, balanced against the registers only coarsely with delay buffers.

The SRAM's own leaf buffer drives two macro clock pins and the channel's wire, so it is slower than a register leaf buffer. As a sibling of that leaf buffer (runs r06 to r14) it clocked the SRAM 25 ps after the ungated registers' mean at FF in r14, and 11 to 70 ps after the registers that launch the SRAM's inputs, on average over each SRAM's inputs. Together with the SRAM's own hold time of 50 ps, this made the SRAM inputs the closest hold paths of the slice (the one miss of r14, -9.5 ps at FF). The inputs have setup to spare (at least 187 ps at SS in r14), so the SRAM is balanced against the mean of the registers, not against its launching registers. One level up, its clock pins arrived 28 ps earlier at FF, 7 ps after the ungated registers' mean (a trial of the tree on r14's placement), and in the routed layout of r15 2.4 ps after it, where the smallest hold slack at an SRAM input was 26.4 ps at FF. The offsets that remain are repaired with hold buffers, to the SRAM's own margin given under Layers and supply.

Behind a clock gate the tree builder clusters a few registers over the whole area that they span. A leaf buffer can then stand far from most of its registers while a sibling leaf of the same gate, at the same depth, stands beside them. In run r17 two leaves of lane 2's emitter clock drove registers 50 to 90 um away, and their clock slew reached 106 ps at TT against the limit of 60 ps. After the tree is built, each register therefore moves to the nearest leaf of its group (the same root net and the same number of buffers from it) when that leaf's buffer is more than 20 um nearer than its own. The depth and the buffers on the way stay as they were, so the balance of the tree is kept. A leaf buffer that still has a register more than 30 um away is then moved to the middle of its registers' box, and a leaf buffer left with no load is removed. On r18's placement this moved 30 registers and 8 leaf buffers (``flow/scripts/clock_leaves.tcl``, messages FLW-0941 to FLW-0945 of the tree step's log), and no register was left more than 35 um from its leaf buffer.

Skew, insertion delay and the SRAM inputs' clock offsets are measured by ``make clock-report`` (``flow/clock_report.tcl``), with one corner loaded at a time. It reports the ungated registers, the gated registers, the SRAM clock pins and the clock gates of each clock, and for each SRAM the offset of its clock against the register that launches the worst hold path of each input. The run records give the figures.

DFT
---

Scan is full scan with muxed-D scan flops. The flops are swapped for scan flops after the floorplan and stitched after global placement into 8 chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. No chain crosses a clock domain, and the chains need no lock-up latch. A synchronizer's second stage always follows its first stage in the chain, so no chain ends on a first stage. In the RTL, ``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are unused. In shift mode ``scan_en`` and ``test_mode`` are high, ``test_mode`` opens the clock gates, and both clocks run at 100 MHz. The placed design of release 1.1 at ``WINDOW`` 28 has 11,535 flops (release 1.0: 16,307). Chains 0 to 6 hold 1,633 to 1,635 flops each, and chain 7 holds the 99 flops of the ``hclk`` domain (run r18).

Each chain keeps the flops that the stitch gave it, but it is ordered again once the clock tree is built. Its flops are taken leaf by leaf, from the leaf with the latest clock arrival to the one with the earliest, and within a leaf by nearest neighbour. A shift path then ends on a flop that is clocked no later than the flop that launched it, apart from the skew within one leaf, so shift needs few hold buffers. The chains then take about 75 mm of wire instead of 28 mm, which the 10 ns shift period easily allows. Since the order follows the tree, the chain order is read from the netlist, never from the RTL.

Size
----

``WINDOW`` is 28. The requirements planned 32 and accepted 28 to 40 once the first synthesis gave the area. At 32 that synthesis gave about 108,000 cells against the estimate of about 54,000. About 68,000 cells do not depend on ``WINDOW``, most of them the traceback's token and survivor stores in flops with their write decoders and read multiplexers, and each position of the window adds about 1,250 cells. No value from 28 to 40 comes near the estimate, so ``WINDOW`` was set to 28, the value nearest to it. The figures are given in the run records. ``WINDOW`` changes the ring, the one-hot targets and the length price table, but not the stores, the SRAMs or the throughput.

In release 1.0 the four traceback units took 54,436 cells of a hierarchical synthesis (r01), half of the slice, with a survivor store of 8 bits an entry, a 64-entry store of window links and a token store of 8 bits an entry read through a 128-way multiplexer. Release 1.1 keeps only what the sections Survivor store, Window-end queue and Traceback derive, and has two size targets after synthesis at ``WINDOW`` 28: the four traceback units together at most 27,218 cells, and the slice at most 85,000 cells.

Synthesis of the release 1.1 RTL at ``WINDOW`` 28 with release 1.0's settings (run r16) gives 74,109 cells and 10,500 um\ :sup:`2` flat, against 106,752 cells and 14,100 um\ :sup:`2` for release 1.0 (r15), so both targets are met. A hierarchical run of the same RTL gives the counts by unit below. The four traceback units take 25,158 cells, 46% of r01's count. Most of what is left is the survivor store's two chained 64-way reads of 7 bits and its write decoder, and the token store's three write ports.

=============================== ================ ================
Unit (four lanes)               r01              r16
=============================== ================ ================
traceback                       54,436           25,158
token emitter                   not counted      2,092
cost ring                       31,192           25,991
pricing                         18,477           17,684
input packer                    not counted      3,832
register block                  not counted      1,883
=============================== ================ ================

r01's hierarchical run was made with the first complete RTL, and its record does not give its ``WINDOW``, so only the traceback's count, which hardly depends on ``WINDOW``, is compared.

=============================== ================================= ==================
Flop array (per lane)           Bits                              At ``WINDOW`` 28
=============================== ================================= ==================
cost ring                       16 + (``WINDOW`` - 1) x 23        637
survivor store                  64 x 7                            448
window-end queue                (ceil(``WINDOW`` / 2) + 1) x 6    90
token store                     128 x 2                           256
open token in the emitter       6 + 16 + 1                        23
length prices                   (``WINDOW`` - 3) x 16             400
bucket prices                   16 x 16                           256
=============================== ================================= ==================

The cells come from the restricted cell list, which a script builds from the installed kit at build time and all steps of the flow use, repair and fill included. It removes the smallest fractional drive of each function in each threshold voltage, all cells with four devices in series, and all SLVT flops, latches and clock gates. SLVT cells may make up at most 32% of the instances, and LVT is not restricted.

``flow/check_cells.py`` holds a netlist to the list: it fails on any instance of a removed cell and on an SLVT share above 32% of the logic cells. It was seen to fail on two altered copies of r12's final netlist, one with a single scan flop changed to its SLVT twin and one with every inverter, buffer and two-input gate changed to SLVT (43.5%).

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
     - ``clk`` and ``hclk`` are asynchronous, and every path between them is bounded by ``set_max_delay -ignore_clock_latency`` with its hold check removed, not cut as a clock group. The held access is limited to one ``clk`` period and the response to one ``hclk`` period, without clock latency, because the synchronized request or acknowledge that qualifies them arrives no earlier than two cycles after they are stable. Paths into the first flop of a synchronizer (request, acknowledge, crossing reset and its echo) are limited to one period of the receiving clock. None of these paths has a hold check.
   * - Reset pins
     - ``rst_n`` and ``hresetn`` are asynchronous at the pin and enter only the first flop of their synchronizers. Their paths to that flop are limited to one period of its clock and have no hold check.
   * - Scan ports
     - Each chain's ports are timed on its shift clock. The chip's test wiring between its own flops and the pins takes at most 30% of the period, so the slice keeps 70%: in ``func`` 1,111 x 0.7 - 33 = 745 ps on ``clk`` (chains 0 to 6) and 2,500 x 0.7 - 33 = 1,717 ps on ``hclk`` (chain 7), and in ``shift`` 7,000 - 33 ps of the 10 ns period for every port.
   * - Drivers and loads
     - Every input is driven by a ``BUFx4_ASAP7_75t_L``, the buffer that a neighbouring block puts at its edge. Every output drives 4 fF, which is that buffer's input (0.53 fF at SS) behind about 20 um of M4 or M5 at 0.18 fF/um.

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

The size follows from the synthesized area at the starting utilization of 53%. The floorplan step takes the cell area of the synthesized netlist, with every flop counted at the size of its scan flop, adds the SRAM area and divides by 0.53. It then solves for the box height that gives the L's core this area inside a core margin of 1.08 um, rounds the height up to two cell rows and puts the notch's corner on whole sites and double rows. The die is built as a rectilinear die, a six-vertex polygon. The notch's inner corner is rounded so that the corner less the core margin lies on the 2.16 um grid that an SRAM's bottom needs (section SRAM rows), because row A stands on it. With the release 1.1 netlist at ``WINDOW`` 28 (run r16), 9,172 um\ :sup:`2` of cells (841 um\ :sup:`2` of it for scan) and 2,247 um\ :sup:`2` of SRAM, the figures are as follows. Release 1.0 had a box of 270.00 x 135.00 um for 13,108 um\ :sup:`2` of cells.

=============================== ==========================================================
Figure                          Value
=============================== ==========================================================
bounding box                    233.28 x 116.64 um
notch                           93.31 x 52.92 um, inner corner at (139.97, 63.72) um
core margin                     1.08 um
core area of the L              21,561 um\ :sup:`2`
starting utilization            53.0%
=============================== ==========================================================

Lane areas
~~~~~~~~~~

The data flows from the notch to the west edge. The core left after the two SRAM rows with their channels is shared between the lanes in proportion to their cell area, about 4,480 um\ :sup:`2` each, so every lane starts near 53%. The areas follow the unfenced placement of run r16, in which each lane gathered around its SRAMs and pins. Lane 3, whose SRAMs stand in row B and whose candidate pins take the east half of the notch's south edge, lies at the east end of the south band. Lane 2 lies along the south edge west of it, lane 1 above lane 2 and in the bottom of the arm, and lane 0 in the top of the arm, next to its SRAMs in row A and its candidate pins at the top of the notch's west edge. ``flow/scripts/lane_regions.tcl`` draws them by area: lane 3 from the east edge westwards over the band's height, lane 0 from the top of the arm downwards, lane 2 from the south edge upwards west of lane 3, and lane 1 in the rest.

=========== =======================================================================
Lane        Area (x0, y0, x1, y1 in um)
=========== =======================================================================
0           (1.08, 74.25, 138.89, 115.56)
1           (1.08, 62.64, 138.89, 74.25) and (1.08, 35.91, 130.03, 62.64)
2           (1.08, 1.08, 130.03, 35.91)
3           (130.03, 1.08, 232.20, 62.64)
=========== =======================================================================

Release 1.0 drew east-west stripes, lane 0 to the north. The placer followed them for lane 0 only, and at r16's placement the stripes held 66%, 42%, 38% and 26% of their own lanes' cells, with lane 3's stripe at 46% utilization and lane 1's at 62.5% on the final database of r15. The areas above hold 68%, 51%, 77% and 77% of r16's placed cells. Where the areas meet, cells of neighbouring lanes mix.

The areas are stored in the database as regions without groups, as guides, and the placer does not read them. Three ways of fencing the lanes failed. With every lane's cells grouped into exclusive regions (r02), and with a register-block box alone as an exclusive region with a cell group, global placement counted every fixed object of the core against the region and diverged. As inclusive regions without groups, the regions changed nothing (see the record of the trials on r14). The floorplan check holds each area's utilization within 6 points of the L's own utilization at the same stage, since the taps, the clock tree and repair add cells everywhere after placement.

The register block has no box of its own. Its 1,758 cells (265 um\ :sup:`2`, 3% of the cell area) serve the AHB pins, the write ports of the four price SRAMs in both rows and the lanes' length and bucket price registers. In r16's unfenced placement its fabric half and the crossing gathered at the AHB pins, within 43 um of them, and its per-lane held halves and counters in the middle of the south band, so 91% of its cells lie in the south band from row A's channels to the east edge. That band section is its region, and the floorplan check requires at least 85% of its cells there and every register on ``hclk`` no farther from the AHB pins than the pin row is long (52.6 um).

SRAM rows
~~~~~~~~~

The SRAM is 8.36 x 33.6 um with every signal pin on its west edge on M4 and obstructions on M1 to M4 only. The eight SRAMs stand upright in two rows of four, all placed R0 with their pins to the west. A channel of 5.032 um is kept in front of each macro's pin edge for its pin nets, so a row is 4 x (8.36 + 5.032) = 53.568 um wide and 33.6 um tall. The SRAM pitch of 13.392 um is 279 M5 pitches, so every pin edge lies 16 nm past an M5 track, and each row's bottom is a multiple of 2.16 um (8 rows of 0.27 um, 45 M4 pitches), so that it stands on a row boundary and every M4 pin lies on an M4 track. The router left violations at every pin edge of a row whose pins were 6 nm off the M4 tracks (r10), and found no way into the pins of an SRAM whose pin edge was on an M5 track (r07, r08). The channels hold no standard-cell rows, so no cell, rail or rail via stack stands between the M4 pins and the routes that leave them, and the pin buffers and hold buffers stand at the channel mouths. About 210 pin nets of one SRAM leave its channel on M3 and M5, on about 240 tracks. The 64 write-mask pins of an SRAM, which are tied high, share one tie cell and one net. In each row the two candidate SRAMs stand west of the two price SRAMs.

=========== =========== ======================= ======================= ======================================================
Row         Lanes       x (um), channels incl.  y (um)                  Place
=========== =========== ======================= ======================= ======================================================
A           0 and 1     85.320 to 138.888       62.64 to 96.24          against the notch's west edge, level with the notch's inner corner
B           2 and 3     178.632 to 232.200      28.08 to 61.68          under the notch, flush with the east core edge
=========== =========== ======================= ======================= ======================================================

The AHB pins lie on the south edge under row B. The candidate buses pass over the rows on M5 to M7 or beside them.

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

Each lane's token pins take a share of the west edge in proportion to its cell area, lane 0 at the north. Lane 3's token bus therefore runs west along the south edge from its area, and the candidate buses of lanes 0 and 1 reach their packers across the arm.

Layers and supply
~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry only the supply mesh, with straps 1.7 um wide, 1.0 um apart, in VDD and VSS pairs on a 5.4 um pitch, and the M9 straps are the supply pins of the slice. These layers have about 0.4 ohm a square, so their spread of the current from the bumps sets much of the static drop. The mesh of run r10, 1.6 um straps on a 10.8 um pitch, dropped 6.8%, and r12's, 1.4 um straps 1.3 um apart on 5.4 um, 2.9%. The straps now fill the pitch at the 1.0 um spacing that wide M8 and M9 wires need, and stay under the layers' 2 um width limit. Below M8 the grid uses the cell rails, M5 and M6 straps on a 5.4 um pitch, M7 straps on 10.8 um, and the macros' M4 supply pins.

Each SRAM draws about 11 mA at one spot. Over the SRAMs the grid has M5 straps on a 2.16 um pitch, and M6 and M7 straps on a 2.7 um pitch, twice the core's density. In r12 one core M7 strap crossed each SRAM, six M6 to M7 joins carried its whole current, and its VDD pins read 20 mV below the supply against 13 mV in the rows beside it. Drop analysis of r12's layout with the present grid and no short rows read 1.83% on VDD and 1.21% on VSS.

The candidate pins are on M4 (notch west edge) and M5 (notch south edge). The database holds the notch with obstructions of its own on every layer, starting exactly at its edges. The floorplan adds obstructions on M1 to M3 that start 0.3 um inside the edges, so no wire below the pins' layers reaches them, and before global route the last 0.2 um before each edge is closed on the layers that run along it (M5 and M7 at the west edge, M4 and M6 at the south edge), so the pins are reached along their own layer. r12 and r13 each left one routing marker at the west edge above the inner corner: an M2 jog at a pin, then an M4 via under an M5 wire 84 nm from the edge.

Clock nets are routed on M4 to M7 and other signals on M2 to M7. Global route keeps 60% of M2 and 45% of M3 free for the cells' pin access, and 25% of M4 to M7. Before the detailed route, an SRAM whose pin edge lies on the M5 track grid is moved 16 nm east (a third of the M5 pitch) into its channel (``flow/scripts/route_pre_drt.tcl``). With the SRAM pitch of the floorplan this finds nothing to move. It was needed for the layouts of r08, whose channels were 5 um wide.

Hold is repaired twice. The flow repairs it after the tree and at global route, with estimated parasitics and both corners loaded, to a margin of 15 ps. At the SRAM inputs the margin is 35 ps: while the flow repairs, the SRAM clock pins carry 28 ps of hold uncertainty in place of the constraints' 8 ps, which is cleared again before each stage writes its constraints (``flow/scripts/sram_clock.tcl``). Routed again from the same clock tree, r14 read the hold slack of one SRAM input 32 ps below r13, where the flow had met its 15 ps and sign-off found -9.5 ps. Register endpoints moved by 2.8 ps (one standard deviation) between the two routes, and four SRAM write-address inputs by 15 to 18 ps, so the wider margin is kept to the SRAM inputs. The same repairs keep 15 ps of setup margin, because detailed routing of r12 took 6.8 ps from the slack of global route, and the repair of slew and capacitance at global route keeps 15% and 10% below the limits, because the extracted layout of r12 broke the slew limit at 22 pins that global route had passed. After detailed routing and fill, the final stage repairs the routed database (``flow/final.mk``). It extracts the layout as sign-off does, with the kit's extraction rules and cut resistances, in a session of its own, because extraction drops the router's patches from the database that it reads (``flow/scripts/eco_extract.tcl``). It then times each mode at SS and FF with that extraction and the committed constraints, and repairs what is short of 5 ps of setup margin or 10 ps of hold margin, and any slew or capacitance violation (``flow/scripts/eco_swap.tcl``). It first swaps cells for their threshold-voltage twins or for other sizes of the same footprint, from the restricted list, with no SLVT flop, latch or clock gate and the SLVT share kept below 32%. A swap stays only if no endpoint below its margin gets worse at either corner, and the modes take turns until a session changes nothing. A swap of the same footprint needs no new wire. The round then puts a buffer (BUFx4, RVT) at the pin of every input other than a clock whose net reaches a cell more than 30 um away, so that the chip top's driver sees one cell input and not a long wire: the timing model gives each input one lumped capacitance, and in r18 the top's driver into that load made the model's hold slack at ``scan_in[0]``, which ran 120 um to its first cell, 13.4 ps higher than flat timing. In r18's layout this rule takes ``scan_in[0]``, ``scan_in[1]``, ``scan_in[3]`` and ``scan_en``, and the next input reaches 27 um. Only hold that is still short then gets a buffer. The nets of the new buffers alone are routed again (``flow/scripts/eco_route.tcl``), with every other net held. The router's repair passes go on while they lower the marker count, stopping after four without a lower count or after 5 passes (16 in release 1.2's round, for its hold chains), and the stage fails on any marker left. Sign-off's routing check judges the result, because the router's own check in a box reports false markers at its tiles' edges. The result is extracted and timed again, every change is written to ``5_eco.rpt`` with its slack before and after at each corner and mode, and the stage fails if anything is left short (``flow/scripts/eco_report.tcl``). The database before the round is kept as ``5_route_pre_eco.odb``. On r14's database the round reproduced sign-off's figures and closed its one hold miss (-9.52 ps) by three RVT swaps on the path, to +3.08 ps. On r18's database it swapped 14 cells and added 3 hold buffers, and routed their 6 nets again with no marker left.

The rows are cut at every SRAM channel, and the cut reaches through the macro halo above and below each row, so the tap step leaves no short row segment between two halos. In r12 it left 3 um slivers at the channel mouths, whose ground rails crossed no supply strap, and the worst VSS drop (3.9%) lay in one. Before the final report, any rail of a row segment under 5 um that no strap crosses is still joined on M2 to the same rail of the nearest segment that one does cross (``flow/scripts/pre_final_report.tcl``).

Static IR drop must stay within 2% on each rail, taking 3 mW for each SRAM at full activity and the standard cells at the activity of the bench's workload run. The sign-off configuration states the 3 mW as ``power.macro_mw``, which the sign-off run adds to the power of the SRAM's own Liberty view (5.0 mW at the workload), so its analysis takes 8.0 mW for each SRAM. In a hierarchy the IR limit is shared between the levels, because their drops add. The slice is flat, and this level takes the whole 2%, measured from its M9 supply pins. The chip top must budget the drop of its own grid, from the bumps to these pins, separately and in addition. The sign-off run analyses the drop from the feed points below.

Supply feed points
~~~~~~~~~~~~~~~~~~

The supply is fed from the chip's bumps, a 40 um checkerboard of VDD and VSS bumps with 16 um pads. Bump centres are at (20 + 40i, 20 + 40j) um from the die's south-west corner, VDD where i + j is even and VSS where it is odd. Each bump feeds the M9 straps of its own net that pass under its pad, all along the 16 um of strap that the pad covers, since the pad's vias land there: the feed points stand every 2 um from 8 um below the bump's y to 8 um above it, nine on each strap. The bumps over the notch feed nothing. The table follows flow/scripts/power_sources.tcl, which writes the points for the current outline at the power grid step (run r17): 201 points for VDD and 198 for VSS, all on M9. A strap that ends under a pad gets only the points that lie on it.

.. list-table:: Supply feed points
   :header-rows: 1
   :widths: 12 28 60

   * - Rail
     - Bump centre x, y (um)
     - Straps fed on M9, x (um), and the span of y fed (um)
   * - VDD
     - (20, 20)
     - 16.58, 21.98, 27.38, y 12 to 28
   * - VDD
     - (100, 20)
     - 92.18, 97.58, 102.98, y 12 to 28
   * - VDD
     - (180, 20)
     - 173.18, 178.58, 183.98, y 12 to 28
   * - VDD
     - (60, 60)
     - 54.38, 59.78, 65.18, y 52 to 68
   * - VDD
     - (140, 60)
     - 135.38, 140.78, 146.18, y 52 to 68
   * - VDD
     - (220, 60)
     - 216.38, 221.78, 227.18, y 52 to 62
   * - VDD
     - (20, 100)
     - 16.58, 21.98, 27.38, y 92 to 108
   * - VDD
     - (100, 100)
     - 92.18, 97.58, 102.98, y 92 to 108
   * - VSS
     - (60, 20)
     - 57.08, 62.48, 67.88, y 12 to 28
   * - VSS
     - (140, 20)
     - 132.68, 138.08, 143.48, y 12 to 28
   * - VSS
     - (220, 20)
     - 213.68, 219.08, 224.48, y 12 to 28
   * - VSS
     - (20, 60)
     - 13.88, 19.28, 24.68, y 52 to 68
   * - VSS
     - (100, 60)
     - 94.88, 100.28, 105.68, y 52 to 68
   * - VSS
     - (180, 60)
     - 175.88, 181.28, 186.68, y 52 to 62
   * - VSS
     - (60, 100)
     - 57.08, 62.48, 67.88, y 92 to 108
   * - VSS
     - (140, 100)
     - 132.68, 138.08, y 92 to 108

Release 1.2 engineering change
------------------------------

Release 1.2 adds the far 4-byte rule (section Candidates), version 0x02 and a lane that reads idle from the first cycle after the core reset as an ECO on release 1.1's routed layout. Its shift constraints keep the hold checks between the two clocks, which the repair round meets with chains of hold buffers. The outline, pins, clock tree and every placed cell stay where they are. Only new cells are placed, into free sites, and only the nets whose pins change are routed again. No flip-flop is added, because a new flop would be a new sink of the clock tree.

Sources and stages
~~~~~~~~~~~~~~~~~~

The RTL and constraints of release 1.1 stay as they are. The flow's later changes leave the result of release 1.1's stages as it was, so the Makefile's stages rebuild release 1.1's final database in ``build/``, and that database is the start. The change to the RTL, the shift constraints, the reference model, the cases and the testbench is the patch ``eco/function.patch``. ``make eco-src`` applies it to a copy of the sources in ``build/eco/src``, and every result of the ECO lies in ``build/eco``, laid out like a run folder. The cases in the patch are written by the patched ``model/gen_cases.py``, and ``make eco-function`` checks them against it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Work
   * - ``eco-synth``
     - the patched RTL synthesized with release 1.1's settings, the reference of equivalence and of the cell count
   * - ``eco-start``
     - release 1.1's final database copied as the start, after its netlist and GDS are compared with release 1.1's views manifest (``eco/start_manifest.tsv``) by ``eco/start_check.py``. The GDS carries its write time, so every time record of the start's copy is first set to release 1.1's (2026-12-24 07:47:14, found in run r20). The target fails unless both checksums equal the manifest's, and ``tests/start_check`` shows it failing on a moved shape and on a changed netlist
   * - ``eco-logic``
     - ``eco/eco_function.tcl`` on the start: the new cells and connections, the spare cells, placement of the new cells, the route of the changed nets and fill
   * - ``eco``
     - the repair round of the final stage with release 1.2's constraints and hold chains, in ``build/eco``, run again on its own result in ``build/eco/round_2`` and ``round_3`` while its check leaves hold endpoints below the margin (at most three passes), then finish and GDS of the last pass's result

Gate change
~~~~~~~~~~~

The change follows the RTL difference in the input packer, with the nets of the start database. For each lane and candidate, the release 1.1 presence term (net ``present[c]``, length after truncation at least 4 and offset not zero) is the counted term of release 1.2. It gates each of the six ``match_length`` inputs through an AND2, so a candidate that does not count registers length 0. A new network gives the kept term, counted and not (length 4 and offset above 4,096), at the ``match_present`` input. The offset flops have only an inverted output, so the offset test is built on inverted bits: offset[11:0] is zero when four AND3 gates, two NAND2 gates and a NOR2 agree, and the offset is at most 4,096 when bits 15 to 13 are zero and bit 12 is zero or bits 11 to 0 are. A NOR3, a NOR2 and a NAND3 decode a truncated length other than 4, and an OA21 forms the kept term. These are 19 cells a candidate, 152 in the slice.

The block-end reach logic of release 1.1 reads ``match_present`` as presence. In release 1.2 it reads the gated ``match_length`` alone, so every load of ``match_present``, in either polarity, other than the pricing register ``priced_match_present`` and the scan path, is tied to the constant that means present (a TIEHI on the true polarity, a TIELO on the flop's inverted output). The script follows the flop's output through inverters and buffers, fails unless it reaches the pricing register exactly once in true polarity, and ties each load cell with a tie cell of its own, placed beside it, so that no tie net crosses the packer's crowded wiring (68 loads on release 1.1's layout; an earlier form of the script with one tie cell a polarity and candidate, 14 in all, left tie nets across the packer and most of the router's markers on them).

Lane idle after the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 each lane's ``idle`` register was reset to 0, so in the first ``clk`` cycle after the core reset every lane read busy in ``STATUS`` and a ``LENPRICE`` or ``BKTPRICE`` write served in that cycle was refused. Release 1.2 resets it to 1. Its next state becomes D or ``core_reset``, written as NAND2(``core_reset_n``, INV(D)), because the reset synchronizer's output and its buffer tree carry ``core_reset_n``. The script follows that tree through buffers and inverters and takes the net of the right polarity whose driver lies nearest to each lane's register. This takes 8 cells. The other inputs of ``STATUS`` and of the access rules (``ENABLE``, ``ARMED``, ``BANK``, the half-word valid bits and ``ERRORS``) reset to the value that they report once the reset is over.

Shift constraints
~~~~~~~~~~~~~~~~~

Release 1.1's shift constraints kept the functional mode's exceptions between the clocks, with the shift period, and so dropped the hold checks into the synchronizers' first stages and from ``u_regs.held_*`` to ``clk``. In the shift mode the two clocks are in phase, and in a capture cycle that pulses both these are ordinary same-edge paths. The 45 flops ``u_regs.core_*`` take ``u_regs.held_*`` directly and sit behind ``u_capture_gate``. In r19 at FF the ``hclk`` registers were clocked at 52.0 to 57.1 ps and the gated ``clk`` registers at 197.0 to 248.6 ps, so these paths need about 150 ps of delay for hold. Release 1.2's shift constraints keep every path between the clocks with its setup and hold check. Before the chains, release 1.2's layout was short of that margin by up to 207 ps at SS and 160 ps at FF on these paths (run r22), because the clock trees' latencies scale with the corner. Its repair round runs up to 12 sessions of swaps, since each shift session swaps at most 20 cells on these paths, and then puts a chain of ``BUFx2_ASAP7_75t_R`` before each endpoint that the swaps leave short. The chain has as many buffers as the largest shortfall below the 10 ps margin at any corner needs at 22 ps a buffer at SS and 11 ps at FF (the buffer gives 25.2 and 12.4 ps into another, 24.0 and 11.8 ps with the early derate), and its buffers are spread along the line from the driver to the endpoint. Release 1.1's round put one buffer before each short endpoint, and the start is rebuilt that way. In ``func`` the same paths are bounded to one period of the capturing clock, which leaves room for the chains.

The buffer step holds every unchanged net's wires as fixed shapes. Where such a net has an M2 wire across every access of a new buffer's output pin, the router cannot reach the pin without a short: 20 unchanged nets, four of them clock nets, stood so in run r22. They are listed in ``eco/round_free_nets.tsv`` and lose their wires before the router's call of the ECO's round, and a global route of those nets alone gives them new guides, as in the ECO logic step. Where markers remain, the step writes the unchanged nets in them to ``5_eco_route_in_way.tsv`` in the list's form and fails. The route moves the wires beside the ones that it changes, so an endpoint can fall below the margin that was above it before the round (three packer flops in the trial of run r23), and a chain can give a little less than its planned delay. The ECO therefore runs the round again on its own result while its check leaves hold endpoints below the margin, at most three passes, with swaps first and then single buffers. The list of freed nets serves the first pass only.

Version bits
~~~~~~~~~~~~

In release 1.1 the ``ID`` value was folded into the logic before ``hrdata``. In release 1.2 each version bit b (``hrdata`` bits 15 to 8) takes (ID response and tie b) or its old term through an AO21, with a TIEHI or TIELO of its own (``eco_version_tie_8`` to ``_15``, in the RTL ``u_regs.version_bit[b].u_tie``). The ID response is the inverse of the term that set bit 8 in release 1.1, which one INV gives, and that term leaves bit 8 through a TIEHI on its gate. The version change takes 18 cells. A later version is changed in metal only: the AO21's A2 input of each bit that changes is moved from its own tie cell to a spare tie cell of the other value in the register block's spare group.

Spare cells
~~~~~~~~~~~

The ECO also places spare cells, so that the next functional change can be made in metal only. They stand in 20 groups of 17 cells (``eco/spare_cells.tcl``). The L is cut at half height into four strips (the band's south half, its north half west of row B's channels, the arm's south half west of row A's channels and the arm's north half), each strip is divided along x into equal parts of 28 to 35 um, and a group stands in the middle of each part. From the group centres, no cell of release 1.1's layout is farther than 22.4 um, and the floorplan check measures the distance from every logic cell to its nearest spare cell on the final database against a limit of 25 um (``CHECK_SPARE_REACH``). Lane 0's area holds 7 groups, lanes 1 and 2 hold 4 each and lane 3 holds 5, and 7 of them lie in the register block's area.

=========================== ========= ======================================
Cell                        Per group Use
=========================== ========= ======================================
INVxp67_ASAP7_75t_R         2         inverter
BUFx2_ASAP7_75t_R           1         buffer
NAND2xp5_ASAP7_75t_R        2         NAND, also a multiplexer with the AOI22
NOR2xp67_ASAP7_75t_R        2         NOR
AOI21xp5_ASAP7_75t_R        1         AND-OR-invert
OAI21xp5_ASAP7_75t_R        1         OR-AND-invert
AOI22xp5_ASAP7_75t_R        1         AND-OR-invert, multiplexer
OAI22xp5_ASAP7_75t_R        1         OR-AND-invert
XOR2x2_ASAP7_75t_R          1         XOR (smaller than the x1 in this kit)
XNOR2x2_ASAP7_75t_R         1         XNOR
SDFHx1_ASAP7_75t_L          2         scan flop
TIEHIx1_ASAP7_75t_L         1         tie high, such as for a version bit
TIELOx1_ASAP7_75t_L         1         ties the group's inputs
=========================== ========= ======================================

The restricted list has no multiplexer, so a multiplexer is made from a NAND2 pair or an AOI22. The 340 cells take 38.2 um\ :sup:`2`, 0.38% of the final cell area of run r23. Every input of a group, the flops' clock, scan enable and scan input included, is on the group's TIELO net, and every output is open. The spare flops are therefore on no scan chain and are no clock sink until used. ``flow/scan_chains.py`` passes a flop in no chain only when its name starts with ``spare_`` and its clock is tied, and the floorplan check fails on a spare cell with an output connected, an input not tied or a clock pin on a clock net. ``eco/spare_map.py`` writes the map of the groups (``runs/spare_map.rst`` and ``runs/spare_map.png``) from the final database.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new logic cell starts at the centre of the start cells on its nets, or, where it connects only to new cells, at the centre of their starting points; a spare group starts at its centre. The fill is taken out and recorded, every start cell is locked, and legalization takes each new cell to the nearest free site, with one free site kept on each side of it so that its pins stay reachable between the fixed wires. The script fails if a start cell moved. The nets whose pins changed lose their wires, incremental global route gives them guides, and the detailed router routes them with every other net held as fixed shapes, the method of the repair round's buffer step. The passes stop after four without a lower marker count. Unchanged nets that stand in the way of new nets, found in the markers of an earlier run, are listed in ``eco/free_nets.tsv`` with the marker each stood in. They lose their wires before the router's first call and are routed with the changed nets, on guides from a global route of those nets alone, widened over every gcell that their pins touch. On release 1.1's layout these are five nets, each in an M2 short with a new tie net. The spare scan flop (``SDFHx1_ASAP7_75t_L``) is the only new master with metal on M2, its D, SE and SI pins and an obstruction, so every unchanged net whose M2 wires or vias cross such a cell, widened by 50 nm, is routed again with the change as well. Where markers still remain, every unchanged net in a marker is routed again in a second call, at most twice, and is listed in the route record with that reason. In run r21 every such second call stopped on DRT-0218 (guide not connected to the design), so a net found so must be added to the list. After routing, every fill cell of the start that no new cell displaced comes back under its name in its place, and only the sites left free get new fill (``ECO_FILL_``). The script fails on any router marker left or any net left unrouted. The route is then judged by sign-off's routing check, since the router's bare check reports false markers at its tiles' edges (5 to 38 in each of seven 16 um boxes of the untouched start).

Verification
------------

The self-checking top-level testbench offers the streams of the cases generated by the reference model, checks every token and every register response against the expected outputs, and checks ``ERRORS`` at the end of each stream. It has twelve runs, selected with ``+test=``.

=============== =========================================================================================
Run             Content
=============== =========================================================================================
workload        sustained traffic on all lanes, short blocks after full windows, throughput measured
gaps            one- and two-cycle input gaps in every window phase, idle tails after block ends, latency bound
backpressure    ``tok_ready`` low for 500 cycles, then sparse, then random
pricebound      every literal price at the bound, and writes above it
swap            swaps during traffic, on a disabled idle lane, and pending until a lane is idle, then the next stream
tables          table access rules, both ends of the length table, interleaved halves, unmatched high halves
core_reset      ``rst_n`` alone in traffic with ``tok_ready`` low and a push in flight, around a crossing write, and a release sweep that serves accesses in the first cycle after the reset
fabric_reset    a release sweep that serves accesses in the first cycle after ``hresetn``, then ``hresetn`` alone in traffic, short pulses across ``SWAP`` writes that must act once, address phases during the reset
errors          candidates past block ends, counted and too short after truncation, then ``ERRORS`` cleared, then the ``far_short`` case
ties            price tables with many equal-cost paths, random gaps and ``tok_ready``
random          random tables, streams and timing, with encodings that mean no candidate
disable         ``ENABLE`` cleared in mid-block on two lanes, table writes refused until idle
=============== =========================================================================================

The ``far_short`` case of release 1.2 is part of the ``errors`` run, because the design check allows twelve runs. In every lane it has length-4 candidates at offsets 1, 2, 4,095, 4,096, 4,097, 4,098, 0x1FFF, 0x2000, 0x8000 and 0xFFFF in either candidate; candidates of length 5 to 8 at each distance 1 to 8 before a window end, at offsets 4,096 and 4,097 and a far one, inside a block and at its end; a far 4-byte candidate 0 with a kept candidate 1 on the same slot, priced below, equal to and above it; and 15 blocks whose overrun past the block end is a far 4-byte candidate, so ``ERRORS<i>`` reads 15 (2 if far candidates were not counted). The ``random`` and ``ties`` streams keep their release 1.1 words and add 600 and 400 words a lane in which 39% of the candidates have offsets above 4,096 and 18% lie within 16 of it. Besides the comparison with the expected tokens, every token of every lane in every run, RTL and gate level, is checked against the rule that no match of length 4 has an offset above 4,096. That check failed in 10 of the 12 runs on a copy of the RTL without the rule, with expected tokens from a model without it too.

All twelve runs pass under ``signoff run --only lock,design,bench,mutants,coverage``, with the results below (release 1.1 RTL, commit c439859).

=============================== ======================================================
Check                           Result
=============================== ======================================================
bench                           12 of 12 runs pass, 4.0 positions a cycle in workload
line coverage                   99.39%
branch coverage                 99.22%
mutants, general draw           29 of 30 caught
mutants, control logic          18 of 20 caught, 1 more proved equal by the command
=============================== ======================================================

The largest last-token latency of the bench was 46 cycles, against the bound of 116, and the largest backlog under ``tok_ready`` held low was 147 positions at the port.

One mutant of the general draw survives, as in release 1.0. It forces bit 4 of the match length that lands at slot 24 of lane 2's ring (the port taken when ``hit_first`` is high). A push of length L has its single target bit at L - 1 and lands at slot L - 1 or L - 2, depending on whether the head stepped on the way, so only lengths 25 and 26 land at slot 24, and both have bit 4 set. In release 1.0 a copy of the RTL with a check on every landing ran all twelve runs, with 418 landings at slot 24, all within that range.

``make formal`` (``formal/ring.sby``) proves the mutant equal at the ring's outputs with free inputs, by k-induction of depth 2 with Yices (task ``landing_length_bit4_prove``, 98 s). The ring is the same in every lane, so the miter compares one ring with a copy whose slot 24 has the forced bit. The induction carries three lemmas: both copies hold the same state, a push's target bit lies at its length less one, and a valid landing's length is its slot plus one or two. As in the emitter's miter, the clock gate is a plain wire, and the same proof shows that no ring flop changes in a cycle in which the gate would be closed. The push and landing data are left out of that check, because they load on every edge and are read only under valid bits that are low while the gate is closed. The miter catches bit 1 forced on the same line at slot 3, where both landing lengths, 4 and 5, have it clear (``landing_length_slot3_caught``, a difference at the ports at step 6). A mutant at slot 24 that does change the outputs, such as bit 2 forced, first reaches the ports at step 27, and a bounded check to that depth did not finish within the 600 s limit, so the caught task uses slot 3.

Two control mutants survive:

* The crossing's request flop no longer held off by the fabric reset. It only adds two or three wait states to the first access after a short fabric reset, and the interface leaves the number of wait states free.
* Bit 5 of the emitter's token length forced to 0. A token spans at most ``WINDOW`` positions, 28, so bit 5 of its length is never set.

``make formal`` (``formal/emitter.sby``) proves the second mutant equal at the emitter's outputs with abc pdr, under the assumption on the emitter's ports that the next start mark never lies more than ``WINDOW`` positions after a token's start (task ``token_length_bit5_prove``). ``formal/token_span.sby`` proves the assumption as an assertion on the traceback and the emitter together. The unit testbench below also checks it on every read. Without it the same miter finds a difference (task ``token_length_bit5_unconstrained``), a 28-position match stays reachable under it (``longest_token_cover``), and the miter catches the bit-4 mutant, which does change the outputs (``token_length_bit4_caught``). The clock gate is a plain wire in the miter, and the same proof shows that no emitter flop changes in a cycle in which the gate would be closed. ``formal/traceback.sby`` still proves that ``window_start`` need not be updated when a trace finishes, with free inputs (k-induction of depth 2 with Yices), and catches the mutant that leaves it stale. A task that ends in a time-out or an error fails the target. The proof of the window-end queue's overflow assertion below is left out of ``make formal`` because of its run time.

``formal/queue_bound.sby`` proves the window-end queue's overflow assertion together with the traceback's other assertions, apart from the two checks on the token backlog. Its environment states the cost ring's guarantees at the traceback's inputs: at most one final position a cycle, each one after the last and position 1 first after a core reset, a forced position at most ``WINDOW`` positions after the previous one, and a survivor step of at least one position that reaches back no further than the forced position that opened its window. These are assumptions taken from the ring and the packer, not proved on them. The two checks on the token backlog compare with the emitter's read position, which is free in this environment, and are left out.

The harness keeps its own copy of the waiting windows in queue order, oldest first. Each entry holds the window's full end position, its length and the running total of tracing cycles up to it, and the entries move down when a trace starts. The lemmas therefore compare values that stay put at fixed places, and only the link to the unit's queue uses its pointers. They state that the unit's queue agrees with the copy, that every later window lies beyond an earlier one with one to two cycles of work for every two positions between their ends, that at most ceil(``WINDOW`` / 2) + 1 cycles of tracing are owed, and that every survivor of a window still to be traced steps back by at least one position and no further than the window's start. The lemmas are proved in stages, in the order of the table, each by 1-step induction or ``abc pdr``. A task assumes the stages above it in the same cycle. Where a step needs a later stage, that stage is assumed in earlier cycles only: the bookkeeping takes the overflow check, the work bound takes the cursor and progress stages, the cursor stage takes the progress stage, and each survivor entry takes the progress and span stages. No task therefore rests on a later stage in the same cycle.

=========================================== ================================================================= ============= =========
Task                                        Lemmas                                                            Engine        Time
=========================================== ================================================================= ============= =========
``queue_structure_prove``                   pointers, count and head of the queue against the copy            smtbmc yices  39 s
``queue_rebuild_prove``                     rebuilt end of the next window, window closed by a push           smtbmc yices  2 s
``queue_work_prove``                        cycles of tracing owed, at most 15                                smtbmc yices  3 s
``queue_pairs_prove``                       positions and work between every two waiting windows              abc pdr       317 s
``queue_behind_prove``                      each window against the newest forced position and the head       abc pdr       72 s
``queue_total_prove``                       span and count of the queue against its work                      smtbmc yices  2 s
``queue_cursor_prove``                      cursor within the traced window, marks of the last steps          smtbmc yices  3 s
``queue_survivor_00_prove`` to ``_63_``     one survivor store entry each                                     smtbmc yices  32 to 192 s
``queue_progress_prove``                    both steps of a cycle land behind the cursor                      smtbmc yices  12 s
``queue_fill_prove``                        final positions within 2 x ``WINDOW`` of the traced start         smtbmc yices  9 s
``queue_bound_prove``                       the traceback's assertions, the overflow check among them         smtbmc yices  9 s
=========================================== ================================================================= ============= =========

``make formal-queue`` runs every task of the file, three at a time, and fails unless each ``*_prove`` task passes and ``queue_short_caught`` fails. It passed on commit f264eb6 in 42 minutes, beside a layout run, with the task times of the table, whose sum is 6,369 s (5,896 s for the survivor entries). ``make formal`` takes about 32 minutes without these tasks, so they have a target of their own. The lemmas are staged because with the windows kept by queue slot, compared as 8-bit differences against references that move on every push, the solvers did not finish the induction step, and the survivor lemma of all 64 entries in one task did not finish in 900 s, while one entry takes at most 192 s.

With the queue cut to 14 entries, the bound case (a full window of literals, then blocks of one byte) fails the overflow assertion at cycle 44 (``queue_short_caught``), and with 15 entries the same case passes a bounded check to depth 60. A harness copy that asks one more cycle of work behind every waiting window fails ``queue_behind_prove`` at step 2, and a bounded check of all stages on a traceback copy that ignores the second step's arrival at the window's start fails the cursor and progress lemmas at step 5. Neither copy is in the repository.

The proof in ``formal/token_span.sby`` takes the environment of ``formal/queue_bound.sby`` at the traceback's inputs, the packer's stall rule (no position becomes final more than 128 positions after the emitter's next read) and a free ``tok_ready``. The environment and the stall rule are assumed from the ring and the packer, not proved on them. Ghost state keeps the waiting windows in queue order by end position and marks the survivor entries of final positions after ``window_start``. The lemmas state that the waiting windows follow ``window_end`` in order, hold 1 to ``WINDOW`` positions each and lie in their ring slots, that twice the tracing cycles owed plus the waiting positions and ends never exceed ``WINDOW`` + 3, so that the queue holds at most 14 ends before a write, that every survivor still to be traced steps back by at least one position and not past its window's start, that a trace marks its window's start in the cycle in which the traced end moves past it, and that every position from the emitter's next read to the traced end has a start mark or the traced end within ``WINDOW`` positions after it. Each group of lemmas is proved by k-induction of depth 1 with Yices and takes the other groups from earlier cycles. The groups over the 15 queue places and the 128 mark positions are proved one place or eight positions at a time, because tasks for whole groups ran for eight minutes or more without a result. ``make formal`` with them passed on commit c27c904 in 32 minutes, the 56 tasks (``token_span_*_prove``) taking 1,489 s in all, the longest 124 s. With windows of ``WINDOW`` + 1 positions, each a single match, a bounded check fails the assertion at step 60 (``token_span_long_window_caught``, 8 s). The lemmas include the condition of the window-end queue's overflow assertion under the ring's assumptions alone, but the assertion itself is not among the checks proved.

``make unit`` (``tests/unit/lane_back_tb.sv``, in CI) drives the traceback and the emitter with the cost ring's outputs for chosen parses and a model of the packer's stall rule and candidate SRAM writes, and checks every token. Its runs are ``queue_bound`` (a full window of literals, then one-byte blocks, which must fill the queue to its ``END_QUEUE_DEPTH`` of 15 entries), ``reset_in_match`` (core resets while a match is walked and a trace runs with ends waiting), ``full_stall`` (``tok_ready`` held low until the stall at 128 positions) and ``random``, 227,413 tokens in all. It failed on a traceback copy with a 14-entry queue (the overflow assertion) and on an emitter copy whose reset keeps the open token. With the 14-entry copy built without assertions the tokens were still right: at the bound the 15th end is written in the cycle in which the oldest leaves, and the queue's count register reaches 14. The overflow assertion counts the write before the read, so the queue keeps one entry (6 flops a lane) more than a write into the slot being read would need.

The directed steps for the cases S1 to S5 of the *lzp_slice Design Review* were each run once on a copy of the RTL that has the case's fault (``hreadyout`` high and no address capture in the fabric reset, ``cand_ready`` dropped at once on a disable, a pending swap not applied at idle, one held low half for all lanes, the core half's acknowledge low in its reset), and each failed its run.

The lines not covered are the saturation of ``ERRORS`` at 0xFFFF, which needs 65,535 blocks with errors, and the default of the bus state machine, which cannot be reached.

In release 1.2 the ``core_reset`` run ends ``rst_n`` under one access at a time, a ``STATUS`` read, a ``CTRL`` write of 0 and a ``LENPRICE`` write of 0x1234 to lane 1, with ``hclk`` realigned to rise 0.3 ns after a ``clk`` edge and the release moved in 240 steps of 14 ps (about three ``clk`` periods). The bench counts from its own ``clk`` the edge at which the core leaves reset. A ``STATUS`` read and a ``CTRL`` write are refused only by the reset, so the last edge that still serves them is the one at which the core acts, and a release that ends the reset there puts the access in the first cycle after it. The step fails unless the sweep crosses the reset, both kinds agree on that edge, some release lands in that cycle, every answer in it is OKAY, every OKAY ``STATUS`` reads 0xF and every written price reads back. On the release 1.2 RTL without the idle change it failed (80 of 240 releases wrong for the read and for the write), and the release 1.1 bench had passed there. A probe outside the bench, bound to the register block, confirmed that releases 73 to 152 are the ones that act in that cycle. The gate-level reset check below has the same sweep, on ports only. The sweep uses one phase of the two clocks, and its window is set for the 1.111 and 2.5 ns periods.

The ``fabric_reset`` run begins with a sweep of the end of ``hresetn`` on idle lanes. A ``STATUS`` read, a ``SWAP`` write to lane 2 and a ``LENPRICE`` write are queued one at a time at a fixed ``hclk`` edge, while the release moves in 64 steps over seven ``hclk`` periods. Every other release ends a pulse of 2.2 periods, which is over before the crossing reset's echo is back, and the phase of ``hclk`` against ``clk`` moves by an eighth of a ``clk`` period every second release. The bench counts ``hclk`` edges from the rise of ``hresetn`` and takes the end of the fabric reset from the first edge after which ``hreadyout`` is high on an idle bus. The step fails unless all releases agree on that edge, it is no later than the third, ``hreadyout``, ``hresp`` and ``hrdata`` stay low before it, some address phase completes in the reset and some in the first cycle after it, and every access is answered OKAY without a hang and acts exactly once (``STATUS`` exact, ``BANK`` flipped once, price read back). That edge is the third. Releases 55 to 63 complete the address phase at the second edge, in the reset, 46 to 54 at the third, in the first cycle after it, and the others one to five cycles later. On a copy of the release 1.2 RTL that records no address phase during the fabric reset, the step failed for all three kinds (9 of 64 releases answered OKAY without acting), and older steps of the run failed as well. The mutant and coverage results of release 1.2 are the same with the step as without it.

The final netlist has two checks of its own. ``make scan-sim`` traces every chain from ``scan_in`` to ``scan_out`` through the netlist (``flow/scan_chains.py``), fails on a broken chain, a flop in no chain, a chain across clocks or one that ends on a synchronizer's first stage, and then shifts a pattern longer than the longest chain through all eight chains at the 10 ns shift period, checking every bit against the traced length and inversion. ``make gls-reset`` runs the netlist in Icarus with every flop unknown at start, holds both resets, releases them and then loads tables, runs a stream on lane 0 and resets the core alone in traffic, and fails if any ready, valid, ``hreadyout`` or ``hresp`` output is unknown at a sampled edge once the synchronized reset has acted. This covers R6 and, for the first block after reset, R8. In release 1.2 it ends with the first-cycle sweep of the ``core_reset`` run, which failed on the synthesized release 1.2 netlist without the idle change (80 of 240 releases wrong for the read and for the write) and passed with it, and which makes the check take about 340 s in place of 30 s. Both pass on the clock-tree netlist of run r05, and each was seen to fail on corrupted copies (a cut or crossed chain, a gate enable without its reset, an undriven ``hresp``).
