=====================================================================
Run 08: from an empty build folder, with the mark unit's new compare
=====================================================================

Run 08 is ``make signoff CWP_THREADS=12 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` started in an empty build folder on commit d005498:
the RTL of commit 61220ab (the mark unit's compares from kept 4-bit group
flags) and the flow of commits 6642255 and d005498 (register names through
synthesis, scan_out gated by scan_mode, a slew margin of 20%, one site of
cell padding, scan reorder over buffered links). The earlier run folders
were moved out of the build folder first. Every stage ran at 12 threads.

Synthesis and placement
=======================

``synth_names.tcl`` stands in for the flow's ``renames -wire``, a command
that does not exist (run 07's flops all had generated names): 20,720 of the
20,734 flip-flops of the synthesised netlist carry their register's name,
such as ``u_mark.sojourn[0]$_DFF_P_``.

The mark unit's decision stage, timed on the synthesised netlist at SS
with ideal clocks (OpenSTA, ``report_checks -from u_mark.sojourn*``): the
worst path was 549.4 ps with the RTL of commit 7fa9f97 (six majority
gates in a row) and is 438.1 ps with commit 61220ab, whose four group
flags of each compare are kept wires.

Stage times: synthesis 4:16, floorplan 3:09, global placement 13:47,
resizing 4:54, detailed placement 5:40. Detailed placement ended at
+47.6 ps of setup and 55.2% utilisation. The scan stitching reported::

   scan_stitch: 20734 flops in 16 chains of 1295 to 1296, 92 cfg_clk flops lead chain 15

Clock tree
==========

The tree stage stopped at its first try::

   Error: cts.tcl, 90 scan_reorder: the link into u_sched.ins_lookup_low\[1\]$_DFF_P_ is not direct

With the slew margin, placement's repair had buffered some scan links.
Commit d005498 lets a link run through buffers from the previous flop, and
removes the buffers left driving nothing after the rewiring (none were:
each such buffer also drives functional loads). ``make signoff`` then
carried on from the tree stage (15:54)::

   scan_reorder: 20735 chain elements; links between clock nets 15641 before, 3841 after; link length 62565 um before, 83693 um after; 0 link buffers removed

Global route
============

Global routing (13:27) ended with no overflow, setup +0.73 ps, hold
+14.36 ps, 123,896 standard cells with taps (18,124.5 um2) and 60.1%
utilisation. It left 21 slew misses, all on the scan_mode net::

   _158425_/A                            320.00  464.87 -144.87 (VIOLATED)
   scan_out_gate_15/B                    320.00  442.69 -122.69 (VIOLATED)
   ...
   scan_mode                             320.00  389.55  -69.55 (VIOLATED)

The sixteen new scan_out gates sit on the port's net, which case analysis
holds constant, and placement's repair leaves such a net alone. Commit
0cbae92 gives the gates a buffer of their own in the scan stitching, for
the next run; run 08 keeps these misses.

Detailed routing
================

Capped after its second iteration as before (``CWP_DRT_END_ITER = 1``)::

   [INFO DRT-0199]   Number of violations = 31301.
   [INFO DRT-0267] cpu time = 08:53:26, elapsed time = 00:47:13, memory = 38718.32 (MB), peak = 41291.48 (MB)
   [INFO DRT-0199]   Number of violations = 3537.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     67      0     58      0      7      0
   EOL                  0    182      0     27      0     29      0      1      0      0
   Metal Spacing      209     70      0    528      0     60      0     33      0      1
   Recheck             23    572      0    359      0     32      0      0      0      0
   Short                0     86      2     91      0     27      0      1      0      0
   eolKeepOut           0    813      0    129      0    124      0      6      0      0
   [INFO DRT-0267] cpu time = 16:05:23, elapsed time = 01:24:10, memory = 41561.62 (MB), peak = 45996.49 (MB)
   Elapsed time: 2:13:38[h:]min:sec. CPU time: user 89544.12 sys 997.00 (1129%). Peak memory: 47100404KB.

Against run 07 (32,396 and 3,816 violations, 2:29:44), the padding cut the
first iteration from 56 to 47 minutes and the violations after two
iterations by 7%; the M2 end-of-line keep-outs fell from 1,092 to 813. It
does not bring convergence within a session: the cap stays. The process
peaked at 47.1 GB, the machine's whole memory.

ECO step and Vt swap
====================

The ECO step's extraction read::

   eco_extract: setup -5.08 ps, hold 11.00 ps, setup TNS -5.1 ps

With routing capped the ECO step repairs nothing. Commit 9f5b7c1 adds a
Vt-swap ECO to the final stage's pre hook (``eco_vt.tcl``): each LVT or RVT
logic cell on a path under 0 takes its SLVT twin, which has the same outline
and pins, so no wire changes; the swaps stand only if hold stays met. Tried
first on run 08's route in a session of its own::

   eco_vt before: setup -5.08 ps, hold 11.00 ps, setup TNS -5.1 ps
   eco_vt round 1: 1 endpoints under 0, 9 cells to SLVT
   eco_vt after: setup 40.70 ps, hold 11.00 ps, setup TNS 0.0 ps
   eco_vt: 9 cells swapped to SLVT, SLVT 6101 of 117434 logic cells (5.2%)

Since commit 0cbae92 changed an input of placement after run 08 had placed,
the final stage and sign-off ran as ``make signoff`` with the same
settings and ``-o`` for the placed, tree, global-route and routed databases
and the placement checks, so that make did not place again: the final
stage, the GDS, ``signoff run --record`` and the own checks ran from the
recipes of commit 9f5b7c1 on run 08's route.

Final report and own check
==========================

The final report (``6_report.log``, one SPEF for both corners)::

   finish__timing__setup__ws 40.6951
   finish__timing__hold__ws 4.40734
   finish__clock__skew__setup 242.856
   finish__timing__drv__max_slew 3
   finish__design__instance__count__stdcell 123896
   finish__design__instance__utilization 0.600813
   Percentage drop  : 3.63 %      (VDD)
   Percentage drop  : 3.76 %      (VSS)

The flow's own static drop is over the 3% target, against 2.88% and 2.96%
in run 07 on the same grid; sign-off's ir group had not measured run 08
when the session ended, and the cause is not yet read.

``make own-mark-slack`` on the final database::

   mark_slack: 104 start registers, worst slack 494.3 of a 1111.0 period (44.5%) at u_mark.drop_event$_SDFF_PP0_/D, corner slow
   mark_slack: PASS

The decision stage keeps 44.5% of slack against the 30% of the
specification's Revision B section (22.7% in run 07). The RTL is frozen at
commit 61220ab. The other own checks had not run when the session ended.

Sign-off, unfinished
====================

``signoff run signoff/cwp.toml --record`` (signoff 1.6d, 12 jobs) started
at the end of the session and was stopped with it, after 13 minutes, so it
wrote no report and no ``runs/signoff.csv``. The groups that had ended::

   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  crossings    7 of 7 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  macros       7 of 7 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 560 s
   OPEN  electrical   10 of 13 items passed, 756 s
           fail slew/func/SS: 3 pins over; worst _158425_/A 0.4118 ns (at most 0.32), _158427_/A 0.405 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst _158425_/A 0.4118 ns (at most 0.32), _158427_/A 0.405 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   PASS  parasitics   3 of 3 items passed, 759 s
   PASS  slack        36 of 36 items passed, 768 s
   PASS  corners      11 of 11 items passed, 768 s
   OPEN  lvs          6 of 7 items passed, 770 s
           fail shorts: 99 shorts: VDD to _004913_ to ...

Setup and hold are met in both modes at every corner on the extracted
layout. The three slew misses are the reset gate behind scan_mode, which
the buffer of commit 0cbae92 relieves. The scan_out gates drove their ports
with no buffer between, which sign-off's port check fails: the stitching
now puts a buffer at each pin behind its gate (tried on run 08's database
before global placement: all sixteen chains still trace to their ports).
Gate-level simulation, the RTL comparison, power, IR drop, DRC, routing,
clocks, constraints, exceptions, mutants and the record had not ended.

What follows
============

* A full ``make signoff`` from placement on (the stitching changed), with
  its sign-off run finished and recorded.
* Detailed routing: still capped; 813 M2 end-of-line keep-outs remain.
* The flow's static drop of 3.6% and 3.8%: read the cause.
