lzp_slice Release Notes
=======================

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
