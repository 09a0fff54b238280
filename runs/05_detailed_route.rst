================================================
Run 05: detailed routing of run 04, stopped
================================================

Run 05 continued run 04 from its global route database (RTL of commit
7fa9f97), through the stage targets past the clock tree's stamp as run 04 did
(``make gds -o build/cwp/stamps/route.sha``), with detailed routing on 12
threads and the ECO stage of commit aa7fcb2. It was stopped in its fourth
iteration: detailed routing was converging too slowly to reach the final
database, GDS and a sign-off run within the session, and the machine was
needed for run 06.

Detailed route
==============

The router's own lines for pin access and each iteration (``build/run05_route.log``)::

   [INFO DRT-0267] cpu time = 01:23:57, elapsed time = 00:07:04, memory = 2318.15 (MB), peak = 2440.18 (MB)
   [INFO DRT-0199]   Number of violations = 37779.
   [INFO DRT-0267] cpu time = 10:24:54, elapsed time = 00:54:52, memory = 38476.91 (MB), peak = 41572.32 (MB)
   [INFO DRT-0199]   Number of violations = 4979.
   [INFO DRT-0267] cpu time = 14:44:34, elapsed time = 01:17:37, memory = 42518.20 (MB), peak = 46143.39 (MB)
   [INFO DRT-0199]   Number of violations = 3171.
   [INFO DRT-0267] cpu time = 10:17:03, elapsed time = 00:53:50, memory = 41371.56 (MB), peak = 46143.39 (MB)

The counts repeat run 04's on 14 threads exactly (37,779 and 4,979), and 12
threads saved no memory (46.1 GB at the peak, against 46.6). The violations
left after the third iteration, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0     57      0     46      0      3
   EOL                  0    186      0     45      0     21      0      0      0
   Metal Spacing      241     81      0    561      0     44      0     27      0
   Recheck              7    275      0    197      0     21      0      0      0
   Short                0    132      3    102      0     25      0      0      0
   eolKeepOut           0    834      0    166      0     97      0      0      0

Diagnosis
=========

Two thirds of the violations are on M2 (end-of-line keep-outs, shorts and
rechecks) and most of the rest are M3 spacing: the two lowest routing layers
are crowded. Global routing had used them at 47% (M2) and 43% (M3) of their
capacity, against 15% on M5 and M6, with the platform's adjustment of 0.25
on every layer.

The hold cells add to the crowding. A count over run 04's global route
database, following each hold cell forward to the first cell that is not
one, gave::

   hold cells: 17303   (HB4xp67 17,259, BUFx2 44)
   sink SDFH/SI 15813
   sink NAND2/B 960
   sink INV/A 699
   sink BUF/A 484
   sink SDFH/D 208
   sink sram 164

So 91% of the hold cells sit on scan links. Sorting the 20,700 links by the
clock nets at their two ends (gated means behind a clock gate)::

   link                 links   with a hold cell   hold cells
   free to free, same    4,364        1,621            1,621
   free to free, other   5,123        3,227            3,227
   gated to gated, same    783          496              498
   gated to gated, other 8,837        8,098            8,440
   gated to free           805          805            1,174
   free to gated           804          774              853

A link between two flops on different clock nets needed a hold cell 82% of
the time, and one on the same net 39% of the time. The chains had been
stitched by location alone, so 14,800 of the links joined two clock nets.

Fixes for the next run
======================

* ``scan_reorder.tcl`` (commit aa7fcb2), after the tree and ahead of hold
  repair, keeps each chain's flops, its first and last flop, and puts the
  flops between in order of clock net. On run 04's placed database it cut
  the links between clock nets from 9,823 to 966, for 52% more link length
  (59.5 to 90.4 mm, against 963 mm of signal wire in all).
* ``groute_pre.tcl`` sets the global router's capacity adjustment to 0.45 on
  M2, 0.40 on M3, 0.25 on M4 and 0.15 on M5 to M7, before global routing
  only, so that placement keeps the platform's figures.
* The ECO stage now reads the SPEF for each corner and writes the database
  unchanged when setup and hold are met. It has still not been run on a
  routed database.

Both fixes are judged at global route in run 06.
