Run r24: release 1.2's release run, start to the ECO's GDS
==========================================================

A fresh clone of the repository in ``/var/cache/lzp_rel12``, with ``build`` linked to an empty folder, at 8 threads:

* ``make droute NUM_CORES=8`` on commit ab61386, synthesis to detailed route and fill.
* ``make eco-logic NUM_CORES=8`` on f264eb6: the start's final stage, ``eco-start`` and the ECO logic. The commits in between change the final stage's and the ECO logic's scripts (the shared net procedures of ``flow/scripts/eco_nets.tcl``), the bench in ``eco/function.patch``, the formal harness and documents, so the earlier stages held.
* ``make eco NUM_CORES=8`` on c27c904, which adds formal tasks and documents only: the ECO's synthesis, repair round, finish and GDS.

The outputs copied into ``r24/`` are the detailed route's marker counts, the start round's router lines, the start check's table, the ECO logic's route record and the repair round's report of pass 2 with its pass count.

Start
-----

Detailed route gave r19's and r22's passes again (24,077, 3,059, 2,155, 34, 9, 9 and 0 markers, ``r24/droute_markers.txt``) in 2 h 39 min, with a peak of 28.8 GB. The start's repair round ran on the new procedures of ``eco_nets.tcl`` and repeated r22's start round line for line: 76,849 nets held with 141,957 patches, guides of 76,712 nets set aside, router passes of 42 and 0 markers (``r24/start_round_router.txt``). ``make eco-start`` found the start equal to release 1.1's manifest (``r24/start_check.tsv``)::

   lzp_slice.v    c3365d21...  -           c3365d21...  equal
   lzp_slice.gds  6f64337d...  681b8d97... 681b8d97...  equal

ECO logic
---------

``make eco-logic`` repeated r22's and r23's result: the change record is byte-equal to ``r22/5_eco_function_changes.tsv``, and the route record has the same rows, with router passes of 1,683, 423, 4, 3, 3 and 0 markers (1,334 s). The route record now gives each pass's time, as the repair round's does.

Repair round
------------

``make eco`` ran the repair round in two passes, as in r23. Pass 1 gave a report equal to r23's apart from its times: 65 swaps in five sessions (15, 20, 11, 19 and 0 changes), 670 buffers, the 20 listed nets freed, 77,053 nets held with 142,832 patches, router passes of 249, 71, 1 and 0 markers (864 s), and the same 11 endpoints left between +6.70 and +10.0 ps at FF. Pass 2 (``r24/5_eco_round_2.rpt``) also equals r23's apart from its times: 7 swaps, 2 buffers, router pass 0 with no marker, and worst hold +10.01 ps at FF in both modes, +27.82 ps at SS, worst setup +18.47 ps at SS.

Checks of the shared procedures before the run
----------------------------------------------

Before this run, on run r23's start database, the old inline code of ``eco_route.tcl`` and the new procedures were run on the same 51 nets as the changed set, and gave byte-equal DEF files and dumps of every net's guides, special wires and state after holding, after setting the guides aside and after giving back. The ECO logic then ran on a copy of r23's ECO folder and gave a change record and a ``5_route_pre_eco.odb`` (compared as DEF) equal to r23's. The repair round on the same copy repeated r23's first pass up to the router's pass 0 (20 freed nets, 77,053 nets held with 142,832 patches, 76,916 guides set aside, 249 markers) and was then killed for memory, because it ran beside this run's detailed route (two processes of about 25 GB on a 47 GB machine). A later layout step must not run beside a detailed route here.

Finish, and what is not run yet
-------------------------------

Finish and GDS followed. The final netlist (``6_final.v``, sha256 14359191...) is byte-equal to r23's. The views, the sign-off run with ``--record``, the own checks and ``signoff run signoff/lzp_slice.toml --release`` follow in the same build folder.
