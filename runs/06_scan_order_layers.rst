===============================================================
Run 06: scan order by clock net, global route off M2 and M3
===============================================================

Run 06 is the committed flow of commit ad7f060 on the RTL of commit 7fa9f97,
built by ``make grt`` and then ``make route`` on 8 threads (12 for detailed
routing), on top of run 04's stages where their inputs had not changed. The
stamps decided what ran:

* synthesis ran again, because the design description had changed (the
  bench's run time only), and gave the same netlist, so the synthesis
  database was kept;
* the floorplan ran again, because the synthesis step rewrote its SDC; it
  gave the same database, so placement was kept from run 04;
* the clock tree and global route ran with run 05's two fixes.

Once global routing had finished, the stamps of every stage up to it matched
the committed files, so ``make signoff`` carries on from detailed routing.

Clock tree
==========

The tree step took 16 minutes. The scan reorder reported::

   scan_reorder: 20735 chain elements; links between clock nets 15523 before, 3844 after; link length 59506 um before, 80846 um after

and the repair after it::

   [INFO RSZ-0046] Found 14294 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   worst slack max 4.99
   worst slack min -16.92

Counting hold cells as in run 05, the tree's database held 14,003 (12,473 on
scan inputs), against 16,347 (15,039) in run 04's.

A look at the scan links that still take a hold cell (``report_checks
-path_delay min -corner fast`` on the tree's database, placement parasitics)
shows why. Two flops on one clock net, with no cell between them::

   290.9  clock network delay (propagated)         launch
    38.5  329.4 v .../QN (SDFHx1_ASAP7_75t_L)
   329.4  clock network delay (propagated)         capture
     8.0  337.4   clock uncertainty
   -38.5  299.0   clock reconvergence pessimism
     4.7  303.7   library hold time
    25.8  slack (MET)

Such a link has 25 to 40 ps of hold slack, and the flow repairs to 20 ps
(HOLD_SLACK_MARGIN), so a link that the OCV derate or a slower slew brings
under 20 ps takes an HB4xp67 of 45 ps. The margin, not the skew, now sets
most of the scan hold cells. It is not changed in this run: the ECO stage's
per-corner extraction has yet to show how far the flow's hold estimate is
from sign-off's.

Global route
============

Global routing took 23 minutes, 8 of them in pin access, with no overflow.
Demand by layer, against run 04::

   Layer   run 04 demand   run 06 demand   run 06 usage
   M2      467,808         366,111         51.93%
   M3      600,476         523,743         49.26%
   M4      286,187         334,558         31.38%
   M5      172,487         272,620         20.57%
   M6      131,432         171,044         17.08%
   M7        8,787          24,488          2.28%
   [INFO GRT-0018] Total wirelength: 1190825 um

M2 carries 22% and M3 13% fewer routes; the total wire grew by 1.6%. The
repair at global route::

   [INFO RSZ-0046] Found 384 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 429 hold buffers.
   globalroute__timing__setup__ws -0.777156
   globalroute__timing__hold__ws 17.2639

.. table:: Global route, runs 04 and 06

   ====================  ===========  ===========
   Figure                Run 04       Run 06
   ====================  ===========  ===========
   Setup WNS (ps)        +1.20        -0.78
   Setup TNS (ps)        0            -0.78
   Hold WNS (ps)         +19.6        +17.3
   Overflow              0            0
   Instances             126,897      124,073
   Cell area (um2)       18,423       18,134
   Hold cells            17,303       14,483
   Setup skew (ps)       286          287
   Global route (min)    32           23
   ====================  ===========  ===========

One setup endpoint misses by 0.78 ps, which the ECO step after detailed
routing is there to repair against extracted parasitics.

Detailed route
==============

Detailed routing was started on 12 threads to compare its first iteration
with run 05's; the session ended in its second iteration. Pin access took
5 minutes (7 in run 05), and the first iteration gave::

   [INFO DRT-0199]   Number of violations = 32396.
   [INFO DRT-0267] cpu time = 09:04:38, elapsed time = 00:52:20, memory = 38041.64 (MB), peak = 40694.62 (MB)

against 37,779 violations, 10:24:54 of CPU time and a 41.6 GB peak in run
05. The violations by layer::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    339      0    513      0     24      0      4      0
   EOL                  0      0   1415      0    233      0    169      0     28      0      0      0      1
   Metal Spacing      484      0    816      0   1975      0    638      0    377      0      4      0      1
   Recheck             36      0   5762      0   3470      0    829      0    176      0     16      0      1
   Short                0      1   2399     91    625     31    410     48    353      7     38      3      0
   eolKeepOut           0      0   9333      0    840      0    770      0    132      0      0      0      3

Fewer violations (14%) and less CPU time (13%), but M2 still holds most of
them, so the first iteration's count is not yet down to a size that routes
within a session. The next session runs ``make signoff`` from these stamps,
starting with detailed routing.
