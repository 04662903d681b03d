r19: clean rebuild of release 1.1 with port buffers and driver-slew models
==========================================================================

Run r19 is the clean rebuild that release 1.1 is signed off from. It adds the repair round's port buffers and the timing models written at the budget driver's input slews (commit 68ed9ad, tried as r18p) to r18's design, which closes the one miss of r18's own checks, the acceptance test of the models.

What ran
--------

A fresh clone of the repository in ``/var/cache``, with ``build`` linked to an empty folder, 8 threads:

* ``make droute NUM_CORES=8`` on commit fc4e1da, synthesis to detailed route and fill. Its inputs are those of the later commits, which change the final stage, the views and documents only.
* ``make final NUM_CORES=8`` and ``make views`` on commit a49445a, then ``make views-commit``. The views were committed as 0befc8d.
* On 0befc8d, in the same folder: ``make -k -j2 signoff-run signoff-own SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``, which is the part of ``make signoff`` after the views (the views of the same final database were already in ``build/views``), then ``signoff run signoff/lzp_slice.toml --release -D build=build --out build/signoff_release -j 8``, ``make reports`` and ``make picture`` (whose picture of r19's final database is the same file as r18's).

Flow
----

Synthesis, placement and the tree gave databases identical to r18's (``3_place.odb`` and ``4_cts.odb`` have r18's checksums). Global route again gave 0 overflow and 554,345 um, and detailed route's output ``5_2_route.odb`` has r18's checksum, so the flow repeats exactly at 8 threads. Detailed route took 143 minutes.

The repair round found the same three hold endpoints as in r18, and its port step the four inputs of r18p::

   [INFO FLW-0893] 4 inputs reach more than 30 um: scan_en {scan_in[0]} {scan_in[1]} {scan_in[3]}
   [INFO FLW-0883] 7 buffers added, 0 other cells moved, 14 nets routed again
   router: 99.938 s in 1 call(s), passes 0 to 1, 0 markers left

The final netlist and DEF have the checksums of r18p's, whose final stage ran at 6 threads on a copy of r18's folder, so r18p's acceptance and views QA results hold for this layout too, and the views of both are the same files except the manifest (whose SPEF checksum covers the date line of the extraction).

Sign-off run on 0befc8d
-----------------------

::

   figures: bench_positions_per_cycle=4 synth_cells=74101 die_area_um2=27210 core_area_um2=26459 cell_area_um2=9880.5 wire_length_um=4.1885e+05 power_mw=76.361 period_ns=1.111 setup_slack_ns=0.023064 hold_slack_ns=0.009038 timed_endpoints=59699 exceptions=34 excepted_endpoints=284 max_delays_ns=13.611
   SIGNOFF PASS lzp_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record

============================ =========================================== ===========================
Figure                       r19                                         r18
============================ =========================================== ===========================
synthesized cells            74,101                                      74,101
logic cells, cell area       76,614, 9,880.5 um2                         76,610, 9,880.1 um2
die                          233.28 x 116.64 um box, 27,210 um2          same
setup, func, SS / TT / FF    +23.1 / +263.2 / +320.2 ps                  +23.1 / +264.1 / +320.9 ps
hold, SS / TT / FF           +31.5 / +20.8 / +9.0 ps                     +31.5 / +20.8 / +9.7 ps
worst hold                   ``cand3_data[8]`` at FF, func and shift     ``cand3`` inputs at FF
clock slew at TT             36.7 ps (limit 60)                          36.7 ps
port register skew, clk      41.6 ps (sign-off, limit 55.6)              41.6 ps (sign-off)
static IR drop               VDD 1.75%, VSS 1.17%                        VDD 1.75%, VSS 1.17%
power                        76.4 mW                                     76.4 mW
wire length                  418,852 um                                  418,848 um
SLVT                         9.7% (7,409 of 76,614)                      9.7% (7,409 of 76,610)
routing, DRC, LVS            0 markers, pass, pass                       same
============================ =========================================== ===========================

The worst hold moved from 9.7 to 9.0 ps at the ``cand3`` inputs at FF. At TT and FF every ``clk`` input group lost 0.7 to 0.9 ps of hold and every output group gained as much (``runs/handoff/port_slack.rst``), while the mean ``clk`` arrival at the port registers, from which the budgets count, moved by 0.2 ps and the insertion at the registers by 0.1 to 0.3 ps (``runs/handoff/clock_tree.rst``). The four new buffers and their nets lie at the south edge beside the ``clk`` pin, whose net runs 132 um to the root buffers. The cause was not traced further.

Own checks on the final layout, all passed:

* ``make scan-sim``: ``PASS, 8 chains flushed end to end with 1699 bits each`` (11,535 scan flops).
* ``make gls-reset``: PASS.
* ``flow/check_cells.py``: PASS, no removed cell, SLVT 9.7%.
* ``make check-floorplan`` on ``6_final.odb``: 63 of 63 pass, no pending row; lane areas 54.7%, 61.9%, 52.8% and 56.7% against 50.6% to 62.6%, register block 90.3% in its area.
* ``make views-qa``: ``views QA passed``.
* ``make acceptance``: ``ACCEPTANCE PASS``; 2,520 timed port checks within -4.4 to +7.5 ps of flat timing (``port_slack.tsv`` equal to r18p's), the abstract routed to all 512 pins with no marker.

Release run on 0befc8d
----------------------

``signoff run signoff/lzp_slice.toml --release -D build=build --out build/signoff_release -j 8`` in the same build folder, after the record run::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lzp_slice: 30 passed; not applicable: lock, frozen, antenna, levels

Lock is not applicable in the clone, which has no copy of the locked limits beside it; ``signoff lock`` in the working checkout passes.

Not run here: ``.ci/run`` with its apt and pip steps.
