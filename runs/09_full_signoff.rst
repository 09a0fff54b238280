======================================================================
Run 09: one make signoff from an empty build folder, sign-off finished
======================================================================

Run 09 is ``make signoff CWP_THREADS=12 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` on commit 008de7c (RTL of commit 61220ab, frozen),
started in a new, empty build folder. It ran every stage, the GDS, the whole
sign-off in both modes (signoff 1.6d) and the project's own checks in one
invocation, with no ``-o`` and no stage run by hand. Every stage ran at 12
threads.

Stages
======

Stage times: synthesis 2:42, floorplan 2:41, global placement 7:02,
resizing 3:02, detailed placement 3:20, clock tree 9:26, global route 9:14,
detailed routing 1:10:29, final report 8:51; about 2 h 20 min from the
first stage to the GDS, and 28 minutes for sign-off.

The scan stitching and the reorder after the tree::

   scan_stitch: 20734 flops in 16 chains of 1295 to 1296, 92 cfg_clk flops lead chain 15
   scan_reorder: 20735 chain elements; links between clock nets 15624 before, 3867 after; link length 62524 um before, 83731 um after; 0 link buffers removed

Detailed placement ended at +46.4 ps of setup. Global route (``5_1_grt``)
ended with no overflow (M2 53%, M3 51%, M4 32% of capacity), setup
-0.18 ps, hold +19.4 ps, 123,900 standard cells with taps and 60.1%
utilisation. It left 3 slew misses, all on one net::

   _158425_/A                            320.00  419.43  -99.43 (VIOLATED)
   _158427_/A                            320.00  414.26  -94.26 (VIOLATED)
   _158424_/Y                            320.00  413.55  -93.55 (VIOLATED)

``_158424_`` is the INVx1 of scan_mode, placed at the port on the south
edge; it drives the reset gates of cfg_reset (``_158425_``, 160 um north)
and core_reset (``_158427_``). The flow's SDC holds scan_mode by case
analysis, and the resizer passes over a driver that the timer holds
constant, so placement's repair never buffered the net. Run 08's record
took these three pins for the scan_out gates' net; they are not. The
scan_out gates' own net, behind the buffer of commit 0cbae92, has no miss.

Detailed routing
================

Capped after its second iteration (``CWP_DRT_END_ITER = 1``), as in runs 07
and 08::

   [INFO DRT-0199]   Number of violations = 30642.
   [INFO DRT-0267] cpu time = 05:16:10, elapsed time = 00:27:38, memory = 38045.50 (MB), peak = 41475.36 (MB)
   [INFO DRT-0199]   Number of violations = 3467.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
   CutSpcTbl            0      0      0      0     73      0     59      0      4      2
   EOL                  0    191      0     26      0     24      0      0      0      0
   Metal Spacing      193     91      0    524      0     61      0     18      0      0
   Recheck             19    488      0    337      0     32      0      0      0      0
   Short                0     92      1     75      1     30      0      0      0      0
   eolKeepOut           0    912      0    108      0    106      0      0      0      0
   [INFO DRT-0267] cpu time = 07:57:08, elapsed time = 00:41:23, memory = 42232.91 (MB), peak = 45246.71 (MB)
   Elapsed time: 1:10:29[h:]min:sec. CPU time: user 46918.19 sys 1022.18 (1133%). Peak memory: 46332636KB.

The settings are run 08's and the database nearly so (123,900 cells
against 123,896); the router's first iteration
took 5:16 h of CPU time here against 8:53 h in run 08, so the shorter
elapsed time (1:10 against 2:14) is the machine's, not the flow's. The
violations after two iterations are as before (3,467 against 3,537), M2
end-of-line keep-outs the largest class (912).

ECO step and final report
=========================

::

   eco_extract: setup 18.11 ps, hold 5.22 ps, setup TNS 0.0 ps
   eco_route: setup and hold met after extraction, no repair
   eco_vt: setup met, no swap

The final report (``6_report``)::

   finish__timing__setup__ws 18.1083
   finish__timing__hold__ws 7.50736
   finish__clock__skew__setup 246.792
   finish__timing__drv__max_slew 11
   finish__design__instance__count__stdcell 123900
   finish__design__instance__utilization 0.600798
   Percentage drop  : 4.20 %      (VDD)
   Percentage drop  : 4.21 %      (VSS)

The flow's own drop analysis feeds the grid over every strap at the
flow's default activity (173 mW at SS); sign-off's ir group, fed with the
workload's activity, reads 1.30% and 1.20% (below). The flow's figure is
no sign-off check and is not read further.

Sign-off
========

The sign-off run inside ``make signoff`` (``build/signoff_cwp.log``)
ended::

   SIGNOFF FAIL cwp (not signed off): 20 passed; failed: gatesim, power, ir; open: rtl, routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

gatesim, power and ir failed only on ``pending/*``: each passed every other
item, and signoff/pending still held run 07's rows for them ("nothing
fails under the pending row cwp:gatesim: remove the row"). Those rows were
removed, the other rows given run 09's figures, and the whole sign-off run
again on the same databases (``signoff run signoff/cwp.toml --out
build/signoff/cwp -j 10 --record``), which wrote ``runs/signoff.csv``:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  crossings    7 of 7 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  macros       7 of 7 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 328 s
   OPEN  electrical   11 of 13 items passed, 486 s
   PASS  parasitics   3 of 3 items passed, 492 s
   PASS  corners      11 of 11 items passed, 496 s
   PASS  slack        36 of 36 items passed, 496 s
   OPEN  lvs          6 of 7 items passed, 507 s
   PASS  power        4 of 4 items passed, 1122 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  constrained  19 of 19 items passed, 1187 s
   PASS  clocks       16 of 16 items passed, 1187 s
   PASS  sdc          21 of 21 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1327 s
   OPEN  drc          3 of 8 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1480 s
   OPEN  rtl          3 of 6 items passed, 1747 s
   OPEN  routing      4 of 24 items passed, 1941 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cwp (not signed off): 23 passed; open: rtl, routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

What each group read on run 09:

* slack: 36 of 36, both modes, SS, TT and FF, on the extracted layout;
  setup +18.1 ps, hold +5.2 ps (``setup_slack_ns``, ``hold_slack_ns``).
* gatesim: the synthesised and the final netlist pass all twelve runs
  from four starts each. The scan_out gates of commit 6642255 mended run
  07's miss.
* power: 124.3 mW on the workload at TT (91.0 mW of it in the SRAMs, whose
  figure is what their Liberty states), 100% of pins annotated.
* ir: 1.30% on VDD (9.09 mV, at ``u_ring.g_ring[5].u_sram.u_macro``) and
  1.20% on VSS, against 3%.
* electrical: 11 pins over 0.32 ns at SS in both modes; TT and FF pass,
  capacitance passes, every scan_out port has its buffer (commit 78c1159
  mended run 08's miss). Three are the scan_mode inverter's net above;
  eight lie between 0.3201 and 0.3230 ns.
* rtl: 416 registers of the RTL and 293 of the final netlist have no
  partner; 15,839 of 20,447 registers' next states, the three bits of
  phy_rd_profile and 720 of 1,500 SRAM inputs differ. Clocks and resets of
  all 20,407 matched registers are proved equal. equiv, which compares the
  final netlist with the synthesised one, passes.
* routing: 180 shorts and 20 of 24 items (912 M2 end-of-line keep-outs,
  454 M3 spacing and the rest), from routing capped after two iterations.
* drc: 52 markers in 5 judged rules in 113 of 561 windows; lvs: 108 shorts.

Reading of the rtl miss
=======================

The flip-flops keep their register names through synthesis since run 08
(20,720 of 20,734 in the synthesised netlist; every one of them is in the
final netlist under the same name), so names are not the whole cause. Among
the registers without a partner is ``u_ring.decode_chan``. A Yosys session
that runs the flow's coarse synthesis on the canonical RTL (``synth -top cwp
-flatten -run :fine``) shows ``u_ring.decode_chan`` driven by the wire
``u_ring.previous_chan_q``: both registers load ``request_chan_q`` on every
clock, and the merge of identical cells made them one. ``phy_rd_profile``
comes out of a sliced register whose bit 2 follows bit 1. Of the 416,
213 bits in 52 registers are state machines that synthesis recoded (such as
``u_sched.u_frame_pick``'s pointers, ``u_pack.wb_used``,
``u_pi_sweep.state``); most of the rest are merges of this kind or
registers held constant at PROFILES = 2.

To find which synthesis step to change, sign-off's rtl group alone
(``signoff run ... --only rtl`` with its own --out, from a configuration in
the build folder whose odb is the synthesised database ``1_synth.odb``) ran
on three synthesised netlists::

   as synthesised (run 09)           15,827 of 20,412 registers differ, 3 outputs, 720 SRAM inputs; 461 without partner
   SYNTH_ARGS -noabc -nofsm          16,241 of 20,432 registers differ, 3 outputs, 724 SRAM inputs; 434 without partner
   -nofsm, flip-flops kept           416 of 20,801 registers differ; outputs and SRAM inputs pass; 77 without partner

The third keeps every flip-flop cell from merging and sweeping (a keep
attribute set after the processes are converted, ahead of coarse
synthesis): 20,811 flops against 20,734 and 98,536 cells against 98,261.
Its remaining 416 registers lie in ``u_pack`` and its return path
(``ctx_eo``, ``slot_total``, ``slot_eo``, the return path's counters and
entries, and CRC registers that sign-off could not decide and left to its
random runs). The structure group on that netlist finds only the scan ports
that layout adds. Commit 4c36173 makes this the flow's synthesis.

Own checks
==========

``make own-checks`` at the end of ``make signoff``::

   SCAN PASS            (16 chains of 1,295 to 1,296, each flushed on the final netlist)
   XCHECK PASS
   CHECK FLOORPLAN PASS
   Vt mix: 117616 cells, LVT 32415, RVT 79106, SLVT 6095 (5.2%)
   CHECK PLACED PASS
   mark_slack: 104 start registers, worst slack 479.6 of a 1111.0 period (43.2%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   OWN CHECKS PASS

Hand-off views
==============

``make views CWP_THREADS=4`` then wrote the GDS, netlist, LEF, SDC and one
Liberty view for each corner, each corner in a session of its own, into
build/views (not committed: the build folder is rebuilt from the commit).

Each view's session reported its worst slack with the corner it loaded::

   views_slow   worst slack max 18.11   worst slack min 32.41
   views_fast   worst slack max 398.31  worst slack min 6.54

What follows
============

* Slew: commit f081fdb (after this run) repairs the nets behind scan_mode
  in a second pass of placement's repair, with the hold lifted. Tried on
  run 09's global placement: 2 slew violations found, 5 buffers inserted
  in 2 nets, the inverter resized. The eight pins at 0.3201 to 0.3230 ns
  need the ECO step's repair, which the routing cap holds back.
* rtl: commit 4c36173 through a layout, then the 416 registers of
  ``u_pack`` that still differ on the synthesised netlist.
* Detailed routing to convergence, then routing, DRC and LVS.
