Run r23: release 1.2's repair round, finish, views and sign-off
===============================================================

Run r23 continues r22's build folder (``build`` linked to ``/var/cache/lzp_build``, whose detailed route r22 ran from an empty folder on commit 1e369e0) at 8 threads. ``make eco`` ran on commit 766e66e: the start's final stage again (its inputs had changed), ``eco-start``, ``eco-logic`` and the ECO's repair round, finish and GDS. ``make views`` for the ECO ran on b36c49b, and the sign-off part of ``make signoff`` (``make -k -j2 BUILD=build/eco CONSTRAINTS=build/eco/src/constraints CHECK_SPARE_REACH=25 GLS_BENCH_ROOT=build/eco/src SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record signoff-run signoff-own``) on 2da808c, which adds the views. The outputs copied into ``r23/`` are listed in ``r23/README.txt``.

Start and ECO logic
-------------------

The repair round's script is an input of the start's final stage, so that stage ran again. Its round added no freed net (none is listed for it) and ``make eco-start`` found the start equal to release 1.1's manifest again (``r23/start_check.tsv``: netlist equal, GDS equal after its time records were set to release 1.1's). ``make eco-logic`` repeated r22's result: the same 1,607 change rows, 586 cells added, 663 nets routed, router passes 1,683, 423, 4, 3, 3 and 0 markers (1,206 s).

Repair round, freed nets
------------------------

r22's third round had failed on 24 markers, all at the output pin of a new hold buffer, where a held unchanged net's M2 wire blocked every access. A count of the unchanged nets with M2 metal over any new buffer gave 504 nets (39 of them clock nets), and the number of free M2 tracks over each buffer's pins did not tell the 21 blocked pins from the others (the blocked ones had 1 to 4 of 6 free, like hundreds that routed). Commit f660496 therefore frees the 20 nets of r22's markers (``eco/round_free_nets.tsv``, four clock nets among them) before the router's call, with new guides from a global route of those nets alone, as the ECO logic does for its list, and a round that still ends with markers writes the unchanged nets in them to ``5_eco_route_in_way.tsv``.

A trial of the buffer step alone, on a copy of r22's round state (``/var/cache/lzp_trial``), routed the 670 buffers' 726 nets and the 20 freed nets with 249, 71, 1 and 0 markers (748 s). Its timing check then left 11 hold endpoints at FF between +6.7 and +10.0 ps, below the round's 10 ps margin: eight chain endpoints of the shift mode's capture paths, whose chains gave about 10.5 ps a buffer where 11 ps was planned, and three packer flops that had not been short before the round, moved by the rerouted wires beside them. Commit 766e66e runs the round again on its own result, in ``build/eco/round_2``, while hold endpoints are left below the margin, at most three passes. A trial of that second pass on the trial's result swapped 7 cells and added 2 buffers and met the margin.

Repair round of ``make eco``
----------------------------

Pass 1 (``r23/5_eco_round_1_excerpt.txt``) repeated the trial exactly. Its sessions settled in five (15, 20, 11, 19 and 0 changes, 65 swaps held). Before the round the shift mode's hold was -229.6 ps at SS (47 endpoints) and -167.6 ps at FF (80), and func's +6.9 ps at FF (33 below the margin). The buffer step placed 670 buffers (47 chains of 15 or 16 and 9 single buffers) with no other cell moved, freed the 20 listed nets and routed 746 nets: passes 249, 71, 1 and 0 markers (588 s). The check left the same 11 endpoints, worst +6.70 ps at ``u_regs.core_kind[0]`` (shift, FF), so the pass ended short.

Pass 2 (``r23/5_eco_round_2.rpt``) swapped 7 cells (five inverters from SLVT to RVT on chain paths, ``u_regs.held_kind[0]`` from LVT to RVT and one input buffer from LVT to RVT) and put single buffers before ``u_lane3.u_packer.front_word[7]`` and ``u_lane2.u_packer.front_word[0]``. Its router had 0 markers after pass 0 (26 s), and its check left nothing short: worst hold +10.01 ps at FF in both modes, +27.82 ps at SS, worst setup +18.47 ps at SS. Finish and GDS followed on pass 2's result.

Views
-----

``make views`` wrote the views of both modes from the ECO's final database, and ``make views-change`` compared them with release 1.1's (``runs/views_1_1_to_1_2.txt``): the abstract is byte-equal, and the largest change of any model arc is 100.92 ps, ``hready``'s setup at SS (321.3 to 422.2 ps for a rising input). An OpenSTA session on the final database at SS shows why: ``hready``'s worst path now runs through the version bits' ECO logic, the ID response inverter (``eco_version_id_response``, 8 loads, 92 ps) and an ``AO21`` a bit (84 ps), to ``u_regs.hrdata[9]``. The AHB inputs' worst setup slack in sign-off fell from 858.6 to 759.1 ps at SS.

Sign-off
--------

``signoff run`` gave **SIGNOFF PASS** with 31 groups passing (antenna, levels and record not applicable; ``r23/signoff.log``, ``r23/signoff_report.json``), and ``--record`` renewed ``runs/signoff.csv``. ``[frozen]`` against the start: ports, pins, pin order, outline, clock tree and placement unchanged, with::

   cells_added 1238   cells_removed 0   cells_resized 72   cells_moved 0   nets_rerouted 1402

The database has 1,258 new logic cells (the instance lists that ``[frozen]`` wrote for the start and the final database, ``signoff/frozen/start.txt`` and ``final.txt``, compared by name, fill and decap cells left out). The 20 that ``cells_added`` does not count match the 20 spare ``TIEHIx1`` cells, the only new cells with no pin connected (``spare_g00_tiehi_0 ();`` in ``final.v``). The check's own counting rule was not read.

=================================== ===========================================================
Figure                              r23
=================================== ===========================================================
setup, func, SS / TT / FF           +18.5 / +262.1 / +320.2 ps
hold, func and shift, SS / TT / FF  +27.8 / +20.8 / +10.6 ps
clock slew at TT                    36.5 ps (limit 60 ps)
port registers from the mean        43.6 ps at SS (limit 55.6 ps)
static drop VDD / VSS               1.75% / 1.17%
power                               76.4 mW
routing, DRC, LVS                   no marker, pass, pass
cells                               74,733 after synthesis, 77,872 placed, 9.5% SLVT
mutants                             29 of 30, 19 of 20 in control (1 more proved equivalent)
coverage                            99.39% lines, 99.22% branches
=================================== ===========================================================

Own checks
----------

All passed (``r23/own_checks.txt``): the scan chains and their flush (11,535 flops in 8 chains, the 40 spare scan flops in none), the four-state reset check, the restricted cells (0 removed, 9.5% SLVT), the floorplan check on the final database (73 of 73, spare cells at most 21.1 um from any logic cell), views QA and the acceptance test, whose models lie within -4.4 to +7.5 ps of flat timing (``r23/acceptance_compare.txt``). The clock report stopped at first on ``spare_g00_sdfh_0/CLK``, a spare flop whose clock pin a tie cell drives; commit b36c49b counts such registers (40) instead of failing on them, and the report then passed. ``make spare-map`` and ``make reports`` wrote ``runs/spare_map.rst`` and ``runs/handoff/`` from this run, and ``make picture`` the layout picture ``r23/layout_routed.png``.

Formal
------

``make formal`` on commit ae185ac passed (``build/formal/summary.txt``): the four proofs (``token_length_bit5_prove`` 12 s, ``longest_token_cover`` 1 s, ``window_start_kept_prove`` 22 s, ``landing_length_bit4_prove`` 43 s) and the four miters that must catch a mutant changing the outputs (6, 3, 69 and 9 s). It reads the committed units; release 1.2's patch leaves the emitter, traceback and cost ring unchanged and adds only a constant to ``lzp_pkg.sv``.

Not run
-------

The release run: one ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout with ``build`` linked to an empty folder, and then ``signoff run signoff/lzp_slice.toml --release``. ``make ci`` passed in a fresh clone of a19f870 with an empty ``HOME`` (about 19 minutes, views QA and the build-free acceptance test on release 1.2's views with its constraints); ``.ci/run`` with its apt and pip steps was not run.
