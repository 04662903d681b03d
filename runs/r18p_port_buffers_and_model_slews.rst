r18p: port buffers in the repair round, models at the driver's slew
===================================================================

A trial on a copy of r18's build folder, to close the one miss of r18's own checks: the acceptance test of the timing models failed at ``scan_in[1]`` (slow ``func`` model 11.9 ps more setup slack than flat timing, tolerance 10 ps; see the r18 record).

What ran
--------

The flow files of commit 68ed9ad (``flow/final.mk``, ``flow/scripts/eco_route.tcl``, ``flow/views.mk``, ``flow/views.tcl``) were put on a clone of fc4e1da whose build folder was a copy of r18's. The stage hashes left synthesis to detailed route as r18 built them, and ``make final NUM_CORES=6`` ran the final stage again: the repair round and the final report. Then ``make views``, ``make acceptance ACCEPT_VIEWS=build/views``, ``make views-commit`` in the clone, ``make views-qa`` and ``make views-qa-faults``. The sign-off command was not run on r18p. The clean rebuild that follows (r19) runs it.

Diagnosis
---------

The input checks of the models are single values. r18's models were written with the inputs undriven, so at an ideal edge, and the path inside the slice is slower with the slew that the budget's driver gives: the inputs' setup from the model was optimistic at every corner, up to 11.9 ps at SS. Written at the driver's slew (measured in the arrival session of ``make views``), setup agreed, but the hold of ``scan_in[0]`` at SS came out 13.4 ps optimistic. The port drove 120 um of wire to its first cell (a BUFx16f that the flow's wire repair had put near the scan chain), and the model gives it one lumped load of 12.8 fF, into which the top's driver is slower than into the wire's RC network. Four inputs reached more than 30 um into the slice in r18's layout, and the next reached 27 um::

   scan_in[0]  119.9 um  BUFx16f_ASAP7_75t_R
   scan_en      42.2 um  BUFx16f_ASAP7_75t_R, BUFx4_ASAP7_75t_L (2)
   scan_in[3]   41.5 um  BUFx2_ASAP7_75t_R
   scan_in[1]   40.4 um  BUFx2_ASAP7_75t_R
   tok0_ready   27.3 um  BUFx2_ASAP7_75t_L

Fix
---

The repair round puts a BUFx4 (RVT) at the pin of every input other than a clock whose net reaches a cell more than 30 um away (``LZP_ECO_PORT_REACH``), before its hold buffers, and routes the new nets with them. The models are written at each input's slew from the budget's driver. From ``5_4_eco_route.log``::

   [INFO FLW-0893] 4 inputs reach more than 30 um: scan_en {scan_in[0]} {scan_in[1]} {scan_in[3]}
   [INFO FLW-0894] eco_port_buffer11679 (BUFx4_ASAP7_75t_R) at port scan_in[0], before 1 loads up to 119.5 um away
   [INFO FLW-0883] 7 buffers added, 0 other cells moved, 14 nets routed again
   [INFO FLW-0888] router pass 0: 42 markers, 62.587 s
   [INFO FLW-0888] router pass 1: 0 markers, 24.483 s
   [INFO FLW-0890] design-rule check around the buffers with fill: 0 markers

Each of the four ports now drives its buffer 1.0 to 1.1 um from the pin. The round also swapped the same 14 cells as in r18 and added the same 3 hold buffers. Its own timing after the round (``5_eco.rpt``, extraction and timing as sign-off does them):

====== ====== ====== ================ ================
Mode   Corner Check  r18              r18p
====== ====== ====== ================ ================
func   slow   setup  +23.1 ps         +23.06 ps
func   slow   hold   +31.5 ps         +31.53 ps
func   fast   setup  +320.9 ps        +320.58 ps
func   fast   hold   +9.7 ps          +10.06 ps
shift  fast   setup  not recorded     +6,604.80 ps
====== ====== ====== ================ ================

The r18 column is sign-off's, the r18p column the round's own report. Nothing was left short in either mode.

Acceptance test
---------------

``ACCEPTANCE PASS``: every one of the 2,520 timed port checks (420 at each corner and check) lies within -4.4 to +7.5 ps of flat timing, against r18's -5.8 to +11.9 ps with one failure. The table by corner stands in the *Acceptance Test of the Hand-off Views*, section Input slew and long input nets. ``make views-qa`` passed on these views, and ``make views-qa-faults`` failed them on each of its six faults, as it must.

Open
----

The figures of r18p are the repair round's and the acceptance test's. The views of the release are written from the clean rebuild r19, not from r18p.
