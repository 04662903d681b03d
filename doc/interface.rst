lzp_slice Interface
===================

The slice connects to the match finder through four candidate links, to the entropy coder through four token links, and to the fabric through an AHB-Lite slave. This document gives everything that is seen at the ports and in the registers. Parse rules and the derivation of sizes are in the *lzp_slice Specification*.

Parameters
----------

``WINDOW`` is a package constant (``lzp_pkg::WINDOW``) and is not a port parameter. It is read back in the ``ID`` register.

=========== ========= ===========================================
Name        Value     Derived values
=========== ========= ===========================================
WINDOW      28        literal price bound 0xFFFE / WINDOW = 2340
=========== ========= ===========================================

Ports
-----

=================== ===== ======= ======= ===========================================
Port                Dir   Width   Clock   Description
=================== ===== ======= ======= ===========================================
clk                 in    1               core clock, 900 MHz
rst_n               in    1       async   core reset, active low
hclk                in    1               fabric clock, 400 MHz, asynchronous to clk
hresetn             in    1       async   fabric reset, active low
cand<i>_valid       in    1       clk     candidate word valid, lane i = 0..3
cand<i>_data        in    64      clk     candidate word
cand<i>_ready       out   1       clk     lane i takes the word in this cycle
tok<i>_valid        out   1       clk     token valid
tok<i>_data         out   32      clk     token word
tok<i>_ready        in    1       clk     entropy coder takes the token
hsel                in    1       hclk    AHB-Lite slave select
haddr               in    16      hclk    byte address
htrans              in    2       hclk    IDLE (0), BUSY (1), NONSEQ (2), SEQ (3)
hwrite              in    1       hclk    write
hsize               in    3       hclk    only 2 (32-bit) is accepted
hwdata              in    32      hclk    write data, in the data phase
hready              in    1       hclk    bus ready from the interconnect
hreadyout           out   1       hclk    slave ready
hrdata              out   32      hclk    read data
hresp               out   1       hclk    OKAY (0), ERROR (1)
scan_en             in    1               scan shift enable, 0 in functional mode
test_mode           in    1               opens every clock gate, 0 in functional mode
scan_in             in    8               scan chain inputs
scan_out            out   8               scan chain outputs
=================== ===== ======= ======= ===========================================

Both links are valid/ready links. A word moves in a cycle in which valid and ready are both high at the rising edge of ``clk``. A source keeps valid high and the word stable until it is taken. ``cand<i>_ready`` and ``tok<i>_valid`` come straight from flip-flops, and ``tok<i>_ready`` goes only into flip-flops.

Candidate word
--------------

======= ======================================================
Bits    Field
======= ======================================================
7:0     literal byte
13:8    length of candidate 0
29:14   offset of candidate 0
35:30   length of candidate 1
51:36   offset of candidate 1
52      last byte of a block
63:53   reserved, ignored
======= ======================================================

A candidate is present when its length is 4 or more and its offset is not zero. Any other value of the pair means no candidate. The match finder must not report a candidate that runs past the last byte of its block. If it does, the candidate is dropped and counted in ``ERRORS<i>`` (see the specification, section Dropped candidates).

The slice never sends a match token of length 4 with an offset above 4,096, because the entropy coder's short-match code carries 12 offset bits. A present candidate whose length after truncation at the window end is exactly 4 and whose offset is above 4,096 is dropped from the parse. It still counts in ``ERRORS<i>`` if it runs past its block (see the specification, section Candidates).

Token word
----------

======= ======================================================
Bits    Field
======= ======================================================
31      1 for a match, 0 for a literal
30      last token of a block
29:22   zero
21:16   match length (4 to WINDOW), zero for a literal
15:0    match offset (at most 4,096 for length 4), or the literal byte in bits 7:0
======= ======================================================

Every bit not named for the token's kind is zero. ``tok<i>_data`` is all zeros in every cycle in which ``tok<i>_valid`` is low. Tokens of a lane leave in stream order, and the tokens of a block cover its bytes exactly.

Latency and throughput
----------------------

A lane takes one word in every cycle in which the match finder offers one, with no stall between windows or blocks, as long as the entropy coder keeps ``tok<i>_ready`` high. The four lanes together take 4 positions per cycle.

With ``tok<i>_ready`` held high since a cycle in which every token of the words taken so far had been taken, the last token of a block leaves no later than 3 x WINDOW + 32 cycles after the block's last-byte word is taken, whether or not more words follow. The same bound holds for the last token of each window, counted from the word of the window's last position. The only input stall is the token backlog rule: a lane stops taking words from its two-word input buffer when its next position would be 128 or more positions ahead of the oldest position that the emitter has not yet read, and lowers ``cand<i>_ready`` once that buffer is full. Up to three tokens that are not yet taken lie behind that point, the one that the emitter is reading and two in its output stages, so at the port a lane can be up to 130 positions plus the length of those three tokens ahead of the oldest token not yet taken. The stall can happen only while ``tok<i>_ready`` is held low.

Register map
------------

All registers are 32 bits wide. Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are accepted. Bits not listed read as zero and are ignored on writes. An access to an address not listed, a read of a write-only location and a write to a read-only one get an ERROR response and change nothing. Lane i is 0 to 3.

=============================== ======== ====== =================================================
Address                         Name     Access Fields
=============================== ======== ====== =================================================
0x0000                          ID       RO     31:16 0x4C5A, 15:8 version 0x02, 7:0 WINDOW
0x0004                          CTRL     RW     3:0 ENABLE, one bit a lane, reset 0
0x0008                          SWAP     RW     3:0 write 1 to arm a swap for the lane, read ARMED
0x000C                          STATUS   RO     3:0 IDLE, 7:4 BANK, 11:8 ARMED
0x0010 + 4i                     ERRORS   RW     15:0 blocks with a dropped candidate, saturates at 0xFFFF, a write clears
0x0400 + 0x100i + 4L            LENPRICE RW     15:0 price of match length L, L = 4 to WINDOW
0x0800 + 0x100i + 4b            BKTPRICE RW     15:0 price of offset bucket b, b = 0 to 15
0x1000 + 0x200i + 4k            LITPRICE WO     15:0 price of byte 2k, 31:16 price of byte 2k + 1, k = 0 to 127
=============================== ======== ====== =================================================

``ID`` is answered by the fabric side alone. Every other register lives in the core domain and is reached through the clock-domain crossing, so its accesses take wait states, whose number depends on the two clocks and is not fixed. The slave serves one access at a time, in bus order, so the effects of a sequence of accesses follow that order.

``LENPRICE`` addresses with L from 0 to 3 or above WINDOW, and ``BKTPRICE`` addresses from 0x40 to 0xFC within a lane, get ERROR. Length and bucket prices reset to zero with ``rst_n``. The literal price SRAM is not reset, so software loads both banks after every core reset.

Lane state
~~~~~~~~~~

A lane is *accepting* while ``ENABLE`` is set, or while a block is in progress, that is after a word without the last-byte flag has been taken and before the word with the flag. Clearing ``ENABLE`` in the middle of a block therefore takes effect after the block's last-byte word is taken. A ``CTRL`` write takes effect at the lanes before its response ends. A lane is *idle* (``STATUS.IDLE``) when it is not accepting, holds no word in any stage, and every token has been taken by the entropy coder.

Literal price tables
~~~~~~~~~~~~~~~~~~~~

Each lane has two literal price tables (banks) in its price SRAM. ``STATUS.BANK`` is the bank that pricing reads, 0 after ``rst_n``. ``LITPRICE`` writes go to the other bank. Word w of a bank holds the prices of bytes 4w to 4w + 3, lowest byte in bits 15:0. A word is written in two halves, the low half (k even, bytes 4w and 4w + 1) first:

- A low-half write is held for its lane, together with its word index, and replaces any half held before.
- A high-half write (k odd) whose lane holds the low half of the same word writes the whole 64-bit word to the SRAM and clears the held half.
- A high-half write without a matching held low half gets ERROR. The SRAM and the held half are left as they were.
- A write with either price above 0xFFFE / WINDOW (2340 at WINDOW 28) gets ERROR and changes nothing.
- A write while a swap is armed for the lane gets ERROR and changes nothing.

Because halves are held for each lane, writes to different lanes may be interleaved freely.

Swaps
~~~~~

Writing a 1 to ``SWAP`` bit i arms a swap for lane i. Arming a lane that is already armed changes nothing. An armed swap takes effect, flipping ``BANK`` and clearing ``ARMED``, at the first of these events:

- The first word with the last-byte flag that the lane takes after the swap is armed issues its price read. The new table then applies from the first byte of the following block.
- The lane is disabled and idle. This also covers a swap armed while the lane was enabled that is still pending when the lane becomes idle, and a swap armed on a lane that is already disabled and idle, which takes effect before the ``SWAP`` write completes.

A swap armed before a word of a block is taken, with the write completed, applies from the block after that block.

Length and bucket prices
~~~~~~~~~~~~~~~~~~~~~~~~

``LENPRICE`` and ``BKTPRICE`` can be written only while the lane's ``ENABLE`` is clear and the lane is idle. A write at any other time gets ERROR and changes nothing. Reads are allowed at any time.

Responses
---------

An OKAY response ends with ``hreadyout`` high and ``hresp`` low. An ERROR response takes the usual two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. ``hrdata`` carries the read data in the cycle that ends an OKAY read and is zero in every other cycle. ``hresp`` is low whenever no ERROR response is under way.

Resets
------

Each reset is synchronized in its own clock domain and acts synchronously.

``rst_n`` alone (the fabric side running):

- ``cand<i>_ready``, ``tok<i>_valid`` and ``tok<i>_data`` are low from the first ``clk`` edge at which the synchronized reset is seen until it ends.
- Every lane is flushed. No token of a position taken before the reset leaves after it, and no push from before it lands after it.
- Core-side registers return to their reset values: ``ENABLE`` 0, ``BANK`` 0, ``ARMED`` 0, no held half, ``ERRORS`` 0, length and bucket prices 0.
- An access to a core-side register whose request reaches the core side while the core is in reset gets ERROR and changes nothing. An access that the core side took before the reset completes with its normal response. ``ID`` keeps answering OKAY.

``hresetn`` alone (the core side running):

- The fabric side goes idle. ``hreadyout`` is low while the fabric-side reset is held, which lasts about two ``hclk`` cycles past the rise of ``hresetn``, and ``hresp`` and ``hrdata`` are zero.
- An address phase that completes while the fabric-side reset is still held (possible only after ``hresetn`` has risen) is recorded, and is served normally once that reset ends. It is never answered OKAY without being done.
- The lanes keep running, and every core-side register keeps its value.
- A core-side access that was in flight completes whole or not at all. The core side acts on each request exactly once, including after a short ``hresetn`` pulse.

An access in the first cycle after either reset ends is served normally.

Where requests meet
-------------------

============================================================ =====================================================================
Case                                                         Outcome
============================================================ =====================================================================
LITPRICE write while a swap is armed                         ERROR, nothing changes
SWAP on a disabled, idle lane                                takes effect before the write completes, STATUS shows the new BANK
SWAP pending when the lane becomes disabled and idle         takes effect then
LENPRICE or BKTPRICE write to an enabled or busy lane        ERROR, nothing changes
LENPRICE outside 4 to WINDOW                                 ERROR
LITPRICE price above 0xFFFE / WINDOW                         ERROR, nothing held or written
High half without a matching low half                        ERROR, SRAM and held half unchanged
Low halves of several lanes interleaved                      each lane keeps its own, order between lanes is free
Any core-side access during rst_n                            ERROR, no hang
Access during the fabric-side reset                          held until that reset ends, then served
ENABLE cleared in mid-block                                  the lane takes words up to the last-byte word, then drains
Price SRAM read and write on one address                     never happen together, writes go to the bank not read
Candidate SRAM write and read on one address                 never happen together, held off by the token backlog rule
Two candidates of one position reaching one slot             merged, the lower price wins, candidate 0 on a tie
Far 4-byte candidate 0 and kept candidate 1 on one slot      candidate 1 alone, whatever the prices
Two costs for one slot from different positions              the one that arrived first wins a tie (see the specification)
============================================================ =====================================================================

Scan
----

Scan uses muxed-D flip-flops stitched into 8 chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, so no chain crosses a domain. In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. ``scan_out`` is tied low in the RTL, and the chains are added in the layout flow.
