=====================================================================
Run 14: cell families out, padded scan flops, routing without a cap
=====================================================================

Run 14 is ``make signoff CWP_THREADS=12 SIGNOFF_ARGS=--record`` on commit
6895272, in an empty build folder, with the router uncapped. It takes the
two fixes that run 13's second router iteration pointed to
(runs/13_fixes_two_iterations.rst):

* the AO221, AO222, AO32 and OA22 families kept out of synthesis and
  repair whole (OA22x2 carried 81 violations per 1,000 cells there,
  AO221x2 486, AO222x2 174 and AO32x2 82, against an average of 25);
* two sites of padding each side of SDFHx1 in every legalisation
  (padding.tcl), whose scan-enable strip runs across nearly the whole cell
  on the track beside the rail and carried 659 of the 2,887 violations.

``make signoff`` of this commit ends with revision B (signoff-b), whose ECO
script took commit 1572382's fix for a shared compare gate while the run
went on; revision A's stages read no file that changed.

Stage times: synthesis 2:43, floorplan 1:44, global placement 6:28,
resizing 3:33, detailed placement 4:00, clock tree 7:56, global route 8:36.

Synthesis and placement
=======================

Synthesis gave 104,442 cells (98,696 in run 13): the families kept out are
built from two cells each. After detailed placement, against run 13::

   detailedplace__timing__setup__ws        -61.58   (run 13: -50.96)
   detailedplace__design__instance__count  109552   (run 13: 103938)
   detailedplace__design__instance__utilization 0.5563 (run 13: 0.5517)
   padding: 2 sites each side of 1 masters matching SDFHx1_ASAP7_75t_L
   [INFO DPL-0312] Found 0 edge spacing violations and 0 padding violations.
   Vt mix: 103248 cells, LVT 28152, RVT 70768, SLVT 4328 (4.2%)

Clock tree
==========

::

   scan_reorder: 20811 chain elements; links between clock nets 15668 before, 3916 after
   [INFO RSZ-0046] Found 4066 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 811 hold buffers.

The own clock-tree check on the tree's database (placement parasitics,
SS; columns: pins, least, mean and greatest arrival, skew of late and of
early arrivals, in ps)::

   core_clk  register   20726     505.1     550.2     594.3      89.3        79.3
   core_clk  gated      10365     505.1     549.3     594.3      89.3        79.3
   core_clk  free       10361     536.4     551.1     583.0      46.6        41.1
   core_clk  gate         686     371.0     469.8     509.6     138.6       121.5
   core_clk  sram          20     552.9     563.4     578.8      25.9        23.0
   CLOCK TREE FAIL: core_clk insertion delay 594.3 ps above 390 ps

Skew is within its budget on this tree (89.3 ps; 121.2 in run 13), and the
hold cells fell from 1,831 to 811. Insertion delay stays about 200 ps over
its budget. What limits it, read from the tree's own log and a full clock
path of run 13's tree (``report_checks -format full_clock_expanded``):

* The tree builder takes the 686 clock gates as macro sinks
  (``Clock net "core_clk" for macros has 686 sinks``) on a tree of their
  own, and the 10,357 free registers on a second one
  (``core_clk_regs``).
* To balance the free registers against the gates and their branches, it
  puts five delay buffers (delaybuf_62 to _66) at the root of the register
  tree: 167 ps at SS on run 13's path to a free register, after 57 ps up to
  the port's pin and before the register tree's own nine levels of BUFx12
  (338 ps).
* The gated registers arrive through the gate tree, the gate and the
  buffers behind it, so taking the delay buffers out would leave the free
  registers that much earlier than the gated ones, and skew far over its
  budget.

Meeting 390 ps therefore needs a tree with fewer levels over the whole
clock (larger leaf clusters with stronger leaf buffers, or an own trunk to
the gates and the register leaves), not a change of margins. That is not
in this run.

Global route
============

``5_1_grt.json``, no overflow (M2 52.5%, M3 51.4%)::

   globalroute__timing__setup__ws 1.72173
   globalroute__timing__hold__ws 14.6881
   globalroute__timing__drv__max_slew 0
   globalroute__design__instance__count__hold_buffer 119
   globalroute__design__instance__count 120779

Detailed routing
================

The router converged, with no cap, in 1:47:36 (``5_2_route.log``)::

   [INFO DRT-0199]   Number of violations = 31010.
   [INFO DRT-0267] cpu time = 05:57:19, elapsed time = 00:31:40, memory = 37531.82 (MB), peak = 40541.31 (MB)
   [INFO DRT-0199]   Number of violations = 2550.
   [INFO DRT-0267] cpu time = 08:50:06, elapsed time = 00:46:09, memory = 40582.26 (MB), peak = 44949.50 (MB)
   [INFO DRT-0199]   Number of violations = 1087.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:13:45, elapsed time = 01:47:36, memory = 38819.48 (MB), peak = 44949.50 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. table:: The router's iterations

   ===========  =======  =======  =======  =======
   Iteration    Run 09   Run 12   Run 13   Run 14
   ===========  =======  =======  =======  =======
   0            30,642   31,626   30,862   31,010
   1            3,467    3,673    2,887    2,550
   2            capped   2,262    capped   1,087
   3            capped   stopped  capped   8
   4            capped   stopped  capped   0
   ===========  =======  =======  =======  =======

The per-iteration reports were not read by cause in this run.

ECO step and finishing
======================

::

   eco_route before: setup 33.04 ps, hold 4.34 ps, setup TNS 0.0 ps, slew violations 0
   eco_route: slew, setup and hold met after extraction, no repair

Sign-off of revision A
======================

``signoff run signoff/cwp.toml --record`` on the final database and GDS
(``build/signoff_cwp.log``)::

   FAIL  lvs          7 of 8 items passed, 449 s
           fail pending/*: nothing fails under the pending row cwp:lvs: remove the row
   FAIL  electrical   13 of 14 items passed, 679 s
           fail pending/*: nothing fails under the pending row cwp:electrical: remove the row
   PASS  slack        36 of 36 items passed, 685 s
   FAIL  clocks       14 of 16 items passed, 1237 s
           fail slew/func/TT: 88.532 ps (at most 60), u_ring.g_ring[0].u_bank.g_buffer[1].data_q[56]$_DFF_P_/CLK; 20 of 20811 pins over
           fail slew/shift/TT: 88.532 ps (at most 60), u_ring.g_ring[0].u_bank.g_buffer[1].data_q[56]$_DFF_P_/CLK; 20 of 20811 pins over
   FAIL  routing      6 of 7 items passed, 1501 s
           fail pending/*: nothing fails under the pending row cwp:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1621 s
           fail pending/*: nothing fails under the pending row cwp:drc: remove the row
   figures: ... setup_slack_ns=0.033041 hold_slack_ns=0.006974 ...
   SIGNOFF FAIL cwp (not signed off): 23 passed; failed: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, drc, lvs and electrical failed only on their pending rows, which
said they miss; nothing under them fails any more, and the rows are
removed. Every other group passed, rtl and equivalence among them. The
new miss is clock slew at TT (the clocks group): 20 clock pins at up to
88.5 ps against 60 ps, in both modes; SS and FF pass. It is listed in
signoff/pending. The drc group judged the 113 of 561 windows that the deck
ran on.

Own checks on the final database::

   SCAN PASS                      (16 chains, flushed end to end)
   own-xcheck PASS
   own-floorplan PASS
   own-placed PASS                (Vt mix: 114475 cells, SLVT 5134, 4.5%)
   own-mark-slack PASS            (worst slack 378.6 of 1111.0 ps, 34.1%)
   clock_tree: core_clk skew 95.6 ps (budget 100), insertion delay 549.3 ps (budget 390)
   own-clock-tree FAIL
   OWN CHECKS FAIL

Revision B
==========

signoff-b started after the own checks: revision B's bench passed, and the
layout ECO on run 14's final database added 72 cells (82 gates on spares,
72 of the budget of 400) with 16 chains of 1,300 to 1,301 flops. Its
detailed routing of the touched nets had run 1:15 h at about 40 GB, half
done, when the run was stopped at the session's end; revision B has no
routed layout and no sign-off from run 14. Why the router of a 72-cell change
takes that long was not found; one cause to test is that the ECO takes out
every fill cell ahead of it (218,789), not only those in the touched area.
