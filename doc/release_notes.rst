lzp_slice Release Notes
=======================

Release 1.2 (signed off, not released)
--------------------------------------

Release 1.2 is a functional ECO on release 1.1's routed layout. It is run r23 (``runs/r23_release_1_2_signoff.rst``): ``make eco`` on commit 766e66e, ``make views`` on b36c49b, and the sign-off part of ``make signoff`` with ``--record`` on 2da808c, on a start that run r22 rebuilt from an empty folder. The sign-off run in the ``func`` and ``shift`` modes at SS, TT and FF gave SIGNOFF PASS (31 groups pass, ``[frozen]`` against the start included), and the project's own checks pass. The release run from a clean checkout, one ``make signoff`` and then ``signoff run signoff/lzp_slice.toml --release``, has not been made, so release 1.1 stays the release for integration.

Changes
~~~~~~~

* A candidate whose truncated length is 4 and whose offset is above 4,096 is dropped like one shorter than 4. The block-end check and ``ERRORS<i>`` still count it (*lzp_slice Specification*, section Candidates).
* ``ID`` bits 15:8 read 0x02. Each version bit is driven by a tie cell of its own, so a later version can be set in metal only (*lzp_slice Specification*, section Release 1.2 engineering change).
* 340 spare cells in 20 groups, inputs tied and outputs open, for later metal-only changes: 0.38% of the cell area, at most 21.1 um from any logic cell (``runs/spare_map.rst``). The 40 spare scan flops are on no chain, and their clocks are tied.
* ``STATUS.IDLE`` reads 1 for every lane from the first ``clk`` cycle after the core reset, and a ``LENPRICE`` or ``BKTPRICE`` write served in that cycle is done. In release 1.1 the lanes read busy in that cycle and such a write got ERROR.
* The ``shift`` constraints keep the setup and hold checks of every path between ``clk`` and ``hclk``, which are in phase in that mode, and the layout meets them (+10.6 ps of hold at FF), so a capture pulse on both clocks is timed. Release 1.1's dropped the hold checks into the core half of the crossing (47 endpoints), so its test program must pulse one clock domain in each capture cycle.
* Ports, outline, pins, throughput, the latency bound, the stall rule and the register map do not change, and the abstract is byte-equal to release 1.1's. The largest change of any timing model arc is 100.92 ps, ``hready``'s setup at SS (321.3 to 422.2 ps), because its worst path now runs through the version bits' logic (``runs/views_1_1_to_1_2.txt``).
* The bench adds the rule's directed items and checks every token against the rule in every run, the fabric-reset run sweeps ``hresetn`` across a write's first data cycle, the core-reset run and the gate-level reset check sweep the end of ``rst_n`` so that accesses are served in the first cycle after it, and the fabric-reset run sweeps the end of ``hresetn`` in the same way (added after run r23, whose sign-off ran the bench without it).

Contents
~~~~~~~~

The contents are those of release 1.1, renewed from r23: ``views/`` (abstract, late and early models of ``func`` and ``shift`` at SS, TT and FF, stand-alone SDCs, removed cells and manifest, with the netlist, GDS and SPEF rebuilt by ``make views``), the report excerpts in ``runs/handoff/``, the spare-cell map and the *lzp_slice Integration Notes*. Release 1.1's views and excerpts are those of commit 0befc8d.

Figures of r23
~~~~~~~~~~~~~~

========================= ==============================================
Figure                    r23
========================= ==============================================
setup, func, SS           +18.5 ps (1.111 ns, 33 ps uncertainty, 5% derate)
hold, worst (FF)          +10.6 ps, func and shift
clock slew at TT          36.5 ps (limit 60 ps)
static drop VDD / VSS     1.75% / 1.17%
power                     76.4 mW
routing, DRC, LVS         no marker, pass, pass
SLVT                      9.5% of 77,872 logic cells, no removed cell
die                       233.28 x 116.64 um L, 27,210 um2 bounding box
throughput                4.000 positions per cycle
models against flat       -4.4 to +7.5 ps (tolerance 10 ps)
ECO against the start     1,238 cells added, 0 removed, 72 resized,
                          0 moved, 1,402 nets rerouted
========================= ==============================================

Known misses and weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Not released: the release run from a clean checkout is open.
* The unchanged nets that the ECO routes again because they stood in the way of new cells come from lists of an earlier run's markers (``eco/free_nets.tsv``, ``eco/round_free_nets.tsv``), since the ECO script's second router call in one session stops on DRT-0218. A change that moves the new cells needs the lists renewed.
* The repair round needed a second pass on its own result: its route moved wires beside the changed ones, which took three packer flops below the 10 ps hold margin, and its chains gave about 10.5 ps a buffer at FF where 11 ps was planned.
* The emitter's surviving mutant is proved equal under an assumption on its ports (``make formal`` passed in run r23 on the units, which release 1.2's patch leaves unchanged). ``formal/token_span.sby``, added after run r23, proves that assumption on the traceback and emitter together, from the cost ring's and packer's behaviour at the traceback's inputs, which is itself assumed.
* The misses of 1.1 below that concern the queue's extra entry, the cell count, the SRAM view, the GDS pins, the handed-over SDCs and the models' input checks hold for 1.2 as well. The queue's overflow proof now closes on the unchanged traceback (``make formal-queue``, added after run r23), under the cost ring's and packer's guarantees, which it assumes.

Release 1.1
-----------

Release 1.1 recovers the area of the traceback with the same function at the ports, the same clocks, modes, budgets and limits, and implements the slice again in the smaller L that the 53% starting utilization then gives. It is run r19 (``runs/r19_release_1_1_clean_rebuild.rst``). The design was rebuilt in a fresh clone with an empty build folder at 8 threads (``make droute`` on commit fc4e1da, ``make final`` and ``make views`` on a49445a, and the sign-off part of ``make signoff`` with ``--record`` on 0befc8d, which adds r19's views). The sign-off run in the ``func`` and ``shift`` modes at SS, TT and FF gave SIGNOFF PASS, and the release run, ``signoff run signoff/lzp_slice.toml --release`` on 0befc8d in the same build folder, gave SIGNOFF PASS (30 checks pass; lock, frozen, antenna and levels not applicable). The project's own checks pass, the acceptance test of the hand-off views included. Up to detailed route r19 repeats run r18 exactly, whose release run had passed too but whose timing models had failed the acceptance test at one port.

Changes
~~~~~~~

* The traceback keeps only what its derivation needs (*lzp_slice Specification*, sections Survivor store, Window-end queue, Traceback and Emitter). A queue of ceil(``WINDOW`` / 2) + 1 window ends replaces the 64-entry link store, survivor entries lose their block-end bit, and the token store holds a start mark and a candidate bit for each of 128 positions instead of 8 bits. The emitter walks one position a cycle, counts each token's length, takes the offset from the start position's candidate word and the last-of-block flag from the word of the token's last position.
* Synthesis at ``WINDOW`` 28 gives 74,101 cells (release 1.0: 106,752), and the four traceback units 25,158 cells (r01: 54,436).
* The outline shrinks from 270 x 135 um to 233.28 x 116.64 um. The notch's inner corner is rounded onto the SRAM row grid, at (139.968, 63.72) um.
* The lanes are drawn as areas that follow the unfenced placement instead of east-west stripes, and the register block has no box of its own: its place is the south band from row A's channels to the east edge, with its fabric half at the AHB pins. The floorplan check has no pending row.
* After the clock tree is built, the registers behind each clock gate move to the nearest leaf of their gate at the same depth, and a leaf buffer far from its registers moves to their middle (*lzp_slice Specification*, section Clock trees). Run r17, without this step, missed the clock slew limit at TT with 106.3 ps.
* The repair round's buffer step routes only the nets that it changed, with every other net held.
* The repair round puts a ``BUFx4_ASAP7_75t_R`` at the pin of every input other than a clock whose net reaches a cell more than 30 um away (in r19 ``scan_in[0]``, ``scan_in[1]``, ``scan_in[3]`` and ``scan_en``), so that the chip top's driver sees one cell input and not a long wire.
* The timing models are written with each input at the slew that the budget's driver gives it in flat timing. With both changes the models' port slacks lie within -4.4 to +7.5 ps of flat timing (r18: up to +11.9 ps, one failure).
* The views add timing models of the ``shift`` mode, late and early, at SS, TT and FF, under library names of their own.
* The design review of the changed sections, three findings and their fixes, is in the *lzp_slice Design Review*.
* ``make unit`` (in CI) tests the traceback and emitter with every token checked, and ``make formal`` proves the emitter's surviving mutant equal under a stated assumption.

Contents
~~~~~~~~

The contents are those of release 1.0 below, renewed from r19: the abstract, the late and early timing models of ``func`` and of ``shift``, the stand-alone SDCs, the removed-cell list and the manifest in ``views/``, the netlist, GDS and SPEF rebuilt by ``make views`` with their checksums in the manifest, the library script, the report excerpts in ``runs/handoff/`` and the *lzp_slice Integration Notes*.

Figures of r19
~~~~~~~~~~~~~~

========================= ==============================================
Figure                    r19
========================= ==============================================
setup, func, SS           +23.1 ps (1.111 ns, 33 ps uncertainty, 5% derate)
hold, worst (FF)          +9.0 ps
clock slew at TT          36.7 ps (limit 60 ps)
static drop VDD / VSS     1.75% / 1.17%
power                     76.4 mW (8.0 mW for each SRAM)
routing, DRC, LVS         no marker, pass, pass
SLVT                      9.7% of 76,614 logic cells, no removed cell
die                       233.28 x 116.64 um L, 27,210 um2 bounding box
throughput                4.000 positions per cycle
models against flat       -4.4 to +7.5 ps (tolerance 10 ps)
========================= ==============================================

Known misses and weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The emitter's surviving mutant is proved equal only under an assumption on the emitter's ports, checked in simulation, not proved.
* The proof of the window-end queue's overflow assertion has not closed. Its bookkeeping is proved, and the two tasks that carry the bound time out at 900 s (*lzp_slice Specification*, section Verification).
* The window-end queue keeps one entry a lane more than a write into the entry being read would need.
* The cell count, 74,101, is still above the requirements' estimate of about 54,000.
* The SRAM is the kit's abstract with a typical-only Liberty view, so timing at its pins carries a 10% derate and is an estimate, and the GDS holds no layout for it.
* The GDS carries each signal pin on the pin purpose only, so the top's wires must overlap the slice's drawn metal.
* The ``shift`` models are held to their budgets by the acceptance test but not compared with flat timing.
* The handed-over SDCs are exact for setup at SS and hold at FF only.
* The models' input checks are single values taken at the slew of the budget's driver. A top that drives an input with a much slower or faster edge moves that input's checks by an amount that the models do not show.

Release 1.0
-----------

Release 1.0 hands the slice ``lzp_slice`` to chip integration from run r15. The design was rebuilt in a fresh clone with an empty build folder (``make droute`` on commit 4b78d2a, then ``make signoff`` on commit 2c879e6, whose changes touch only the final stage's inputs), and the sign-off run in the ``func`` and ``shift`` modes at SS, TT and FF gave SIGNOFF PASS. The release run, ``signoff run signoff/lzp_slice.toml --release`` on commit 4c48efc in the same build folder, gave SIGNOFF PASS (30 checks pass; lock, frozen, antenna and levels not applicable, lock because the clone has no copy of the locked limits beside it to compare, while ``signoff lock`` in the working checkout passes). The run record is ``runs/r15_clean_rebuild.rst``.

Contents
--------

========================= ================================================ =========================================
Item                      File                                             State
========================= ================================================ =========================================
abstract                  ``views/lzp_slice.lef``                          committed, from r15
timing models, late       ``views/lzp_slice_slow.lib``, ``_typical``,      committed, from r15
                          ``_fast``
timing models, early      ``views/lzp_slice_slow_early.lib``,              committed, from r15
                          ``_typical_early``, ``_fast_early``
constraints               ``views/lzp_slice.func.sdc``,                    committed, from r15, stand-alone
                          ``views/lzp_slice.shift.sdc``
removed cells             ``views/removed_cells.txt``                      committed, from r15
manifest                  ``views/manifest.tsv``                           committed, from r15
netlist, GDS, SPEF        ``build/views/``                                 rebuilt by ``make views``, checksums in
                                                                           the manifest
library script            ``flow/make_restricted_lib.py``                  committed
IR and timing reports     ``runs/handoff/``                                committed excerpts of r15
integration notes         *lzp_slice Integration Notes*                    committed
========================= ================================================ =========================================

The requirements keep netlists, GDS and SPEF out of the repository, so those three views are rebuilt from the committed files by ``make signoff`` and ``make views`` rather than committed, and the manifest records the size and checksum of r15's copies.

Figures of r15
--------------

========================= ==============================================
Figure                    r15
========================= ==============================================
setup, func, SS           +27.7 ps (1.111 ns, 33 ps uncertainty, 5% derate)
hold, worst (FF)          +5.1 ps
static drop VDD / VSS     1.83% / 1.35%
power                     87.2 mW (8.0 mW for each SRAM)
routing, DRC, LVS         no marker, pass, pass
SLVT                      7.3% of 108,146 logic cells, no removed cell
die                       270 x 135 um L, 36,450 um2 bounding box
throughput                4.000 positions per cycle
========================= ==============================================

Known misses and weaknesses
---------------------------

* The floorplan check finds lane 1's stripe at 62.5% against its ceiling of 59% and the register block's box at 28.3% against 53%, on the final database. The placer is not held to the lane regions, and three ways of holding it failed.
* The ``link_length`` control mutant of the traceback survives. Its proof does not close within its time limit, so ``make formal`` fails on it, and a random bench of the miter finds no difference at the outputs.
* The cell count, 106,752 after synthesis, is twice the requirements' estimate of about 54,000.
* The SRAM is the kit's abstract with a typical-only Liberty view, so timing at its pins carries a 10% derate and is an estimate, and the GDS holds no layout for it. The chip's own SRAM replaces both.
* The GDS carries each signal pin on the pin purpose only. The top's wire must overlap the slice's drawn metal, which ends 0.136 to 0.180 um inside the edge, and 45 unread input pins have no drawn metal.
* The timing models cover the ``func`` mode only. Against flat timing their port slacks differ by -4.2 to +8.7 ps, within the acceptance test's 10 ps.
* The handed-over SDCs are exact for setup at SS and hold at FF only, since each port delay carries one corner's clock arrival.
* For input ports, the port slack excerpt holds only the endpoints whose worst path starts at the port, not a bound.
* The repair round's buffer step has not completed a run, because its router call still sweeps the whole die. r15 needed no repair, and r14's miss closed by threshold-voltage swaps alone.
* Hold at FF is met with 5.1 ps. The margins of the flow's repairs are stated in the *lzp_slice Specification*, section Layers and supply.
