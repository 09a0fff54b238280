=====================================================================
Run 07: first final database and GDS, first full sign-off run
=====================================================================

Run 07 is the committed flow of commit 77ae328 on the RTL of commit
7fa9f97. ``make gds`` carried on from run 06's global route, whose stamps
matched the committed files, through detailed routing, the ECO step, fill,
the final report and the GDS; ``make signoff SIGNOFF_ARGS=--record`` then
ran the project's checks, ``signoff run`` on every group in both modes, and
the own checks on the final database.

Detailed routing, capped
========================

At about an hour an iteration on 12 threads (runs 05 and 06), detailed
routing to convergence does not fit a session. Commit 77ae328 sets
``CWP_DRT_END_ITER = 1`` in the flow's Detailed routing section: the router
ends after iterations 0 and 1 and leaves its violations for sign-off to
count. While the cap is set, the antenna repair after routing and the ECO
step's repair are not run, since each would route every remaining violation
again. The router's own lines::

   [INFO DRT-0199]   Number of violations = 32396.
   [INFO DRT-0267] cpu time = 10:35:52, elapsed time = 00:56:05, memory = 38427.77 (MB), peak = 41173.96 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 3816.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     79      0     76      0      4      0
   EOL                  0    205      0     27      0     30      0      3      0      0
   Metal Spacing      199     83      0    528      0     64      0     39      0      1
   Recheck             18    485      0    365      0     40      0      0      0      0
   Short                0    100      1     89      1     22      0      2      0      0
   eolKeepOut           0   1092      0    130      0    124      0      9      0      0
   [INFO DRT-0267] cpu time = 16:05:04, elapsed time = 01:24:19, memory = 39797.56 (MB), peak = 45185.80 (MB)
   Total wire length = 972359 um.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:29:44[h:]min:sec. CPU time: user 100448.60 sys 1110.50 (1130%). Peak memory: 46270256KB.

The first iteration repeated run 06's exactly (32,396 violations), as a run
at a fixed thread count should. After the second, 3,816 violations were
left, against 4,979 after run 05's second iteration; 64% are on M2 and 31%
on M3, and 1,092 of them are M2 end-of-line keep-outs at cell pins. The
process peaked at 46.3 GB of the machine's 47.

Where the violations lie, counted in 20 um tiles from the router's report
(``5_route_drc.rpt``): 119 of the die's 136 tiles hold some, the worst
tile 129, and the ten worst 25% of all. They are spread over the whole
core rather than gathered at the macros' pins or in one channel, which
points at pin access between abutting cells (M2 end-of-line rules) and not
at one crowded region. The fix to try next is padding between cells in
detailed placement, judged at global route and in the first two router
iterations against this run's figures.

ECO step
========

The ECO step extracted the routed database and read the SPEF for each
corner::

   eco_route before: setup 17.70 ps, hold 8.85 ps, setup TNS 0.0 ps
   eco_route: setup and hold met after extraction, no repair

Setup gained 18.5 ps from global route (-0.78 ps), and hold lost 8.4 ps
(+17.3 ps). The flow's hold estimate at global route is therefore about
8 ps optimistic here, so the repair margin of 20 ps (HOLD_SLACK_MARGIN)
cannot come down to the 10 ps that would spare most scan-link hold cells
without a miss after routing; it stays.

Final report
============

The flow's final report (``6_report.log``, one SPEF for both corners)::

   finish__timing__setup__ws 17.7015
   finish__timing__hold__ws 6.30862
   finish__clock__skew__setup 266.923
   finish__timing__drv__max_slew 106
   finish__design__instance__count__stdcell 124053
   finish__design__instance__area__stdcell 18134.4
   finish__design__instance__utilization 0.600997
   Percentage drop  : 2.88 %      (VDD)
   Percentage drop  : 2.96 %      (VSS)

Its hold figure (+6.3 ps) is 2.5 ps under the ECO step's (+8.85 ps), which
read the SPEF once for each corner. The flow's own static drop is 2.88% on
VDD and 2.96% on VSS, with the supply fed over all its top straps.

Layout
======

``make image-routed`` drew ``doc/cwp_routed.png`` from the final database:
the two bands of five back-to-back SRAM pairs, the channels between them
full of vertical M3 (red) and M5 (orange) wiring, and dense horizontal M6
(purple) runs across the middle of the west half, between the macro bands.

Sign-off
========

``signoff run signoff/cwp.toml --record`` (signoff 1.6d, every group, both
modes, slow, typical and fast corners) took 58 minutes on 8 jobs and ended::

   SIGNOFF FAIL cwp (not signed off): 7 passed; failed: equiv, structure, crossings, placement, macros, grid, antenna, corners, parasitics, slack, clocks, sdc, constrained, exceptions, record; open: gatesim, rtl, routing, power, ir, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults

The fifteen groups under "failed" failed only on their pending rows, which
the previous stop had written for a database that did not yet exist::

   FAIL  slack        36 of 37 items passed, 1390 s
           fail pending/*: nothing fails under the pending row cwp:slack: remove the row

Their checks themselves passed: equivalence with the synthesised netlist,
structure, crossings, placement, macros, grid, antenna, corners, parasitics,
setup and hold in both modes at every corner, clocks, SDC, constraints,
exceptions and the record. Those rows are removed, and signoff/pending now
holds the eight groups that miss, each with its figure. The run's figures
(``runs/signoff.csv``, written by ``--record``)::

   setup_slack_ns=0.017702 hold_slack_ns=0.008853 clock_skew_ns=0.084 port_skew_ns=0.0436 clock_slew_ps=33.4
   placed_cells=117769 cell_area_um2=17951 utilisation_pct=60.1 synth_cells=97963 registers=20734
   wire_length_um=972359 vias=1265003 router_violations=46050 drc_violations=30965

.. table:: Groups that miss in run 07

   ==========  ===============================================================
   Group       Miss and cause
   ==========  ===============================================================
   gatesim     The final netlist fails all twelve runs at the bench's check
               that scan_out stays 0 in functional mode (the RTL ties it to
               0; the layout's chains drive it from their last flop).
   rtl         410 RTL registers have no partner in the final netlist, and
               15,374 of 20,451 registers, 3 outputs and 720 SRAM inputs
               differ.
   routing     46,050 markers in 31 rules and 176 shorts; 33,555 are
               minimum-area markers where the router's patches were lost.
   drc         30,965 markers in 13 rules in 113 windows; 28,791 are
               V1.M2.EN.2, M2's enclosure of V1.
   lvs         98 shorts, and 22 M2 wires missing from the GDS.
   power, ir   Not measured: the workload fails at its scan_out check.
   electrical  Slew over 0.32 ns at 106 pins at SS, 40 at TT, 64 at FF.
   ==========  ===============================================================

Diagnosis
=========

Router patches. Sign-off's routing group noted that no wire had a patch.
Counted with the wire decoder, the detailed route's database held 205,363
patch wires on 74,361 nets, and the ECO step's output and the final
database held none: the ECO step extracted parasitics in the session that
wrote its database, and extract_parasitics drops the patches. That accounts
for the 33,555 minimum-area markers. Whether it also accounts for the DRC
deck's 28,791 M2 enclosure markers of V1 is not yet shown. Commit 2781fad moves the extraction into a
session of its own (``eco_extract.tcl``) that writes only a SPEF, which
``eco_route.tcl`` reads for each corner.

scan_out in functional mode. The bench checks at every cycle that scan_out
is 0, as the RTL ties it; in the layout each chain's last flop drives it.
The synthesised netlist passes all twelve runs. A probe built the final
netlist's gate-level simulation with that one line taken out of a copy of
the bench: the workload run gave ``BENCH PASS`` with the same figures
(57.51 Gb/s, 7-cycle decision loop, 5-cycle PHY read). The test stays as it
is. The fix for the next run is in the scan stitching: each chain's output
reaches its port through an AND gate with scan_mode, so that scan_out is 0
in functional mode as the RTL has it.

RTL comparison. Synthesis merged equal registers (phy_rd_profile[2] is a
buffer of phy_rd_profile[1]), and 287 flops mapped to DFFHQN cells carry no
name of the RTL, since the name went to the inverter after QN. With 410 RTL
registers unpaired, the comparison leaves the logic that they feed free on
one side, which is consistent with the 15,374 differing registers;
equivalence with the synthesised netlist passes. Whether every one of the
differences comes from the unpaired registers has not been shown. The fix
for the next run is to keep register names through synthesis.

Slew. The 106 pins over 0.32 ns at SS are the flow's own count too
(``finish__timing__drv__max_slew 106``). The ECO step repairs setup and hold
only, and not at all while detailed routing is capped; a repair_design
round belongs in it.

GDS wires. KLayout's DEF reader joined short path segments in 23 places
while streaming the GDS (``Joining path ... because of short-edged begin or
end segments`` in the merge log), and the 22 missing M2 wires lie at those
places' y coordinates.

Own checks
==========

``make own-checks`` ran on the final database after sign-off::

   chain  0  length 1296  true      out after 1296 cycles  PASS
   ...
   chain 15  length 1295  inverted  out after 1295 cycles  PASS
   SCAN PASS
   XCHECK PASS
   Vt mix: 117769 cells, LVT 32432, RVT 79363, SLVT 5974 (5.1%)
   CHECK PLACED PASS
   own-floorplan FAIL

The scan shift simulation passed through all 16 chains of the final
netlist, the four-state reset check passed, and the SLVT share is 5.1%.
The floorplan check failed with a Tcl error (``Invalid method``) in its
routing-layer part, which had never met a routed database: dbWire has no
``getShapes``. The check now walks each wire with the wire decoder, and on
run 07's final database it gives::

   scan: 16 chains of 1295 to 1296 flops
   CHECK FLOORPLAN PASS

A new own check, ``own-mark-slack`` (``check_mark_slack.tcl``), measures the
target of the specification's Revision B section that sign-off does not:
revision A keeps the sojourn and the random value of the low-latency
decision in one pipeline stage with at least 30% slack. It times every path
that starts at the mark unit's sojourn registers, at the slow corner alone,
on the final database and its SPEF, in the functional mode. Its bad case,
``own-mark-slack-bad``, asks for 101% and fails as it should. On run 07::

   mark_slack: 104 start registers, worst slack 252.1 of a 1111.0 period (22.7%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   FAIL: the decision stage has 22.7% slack, under 30%

The worst path::

     2    2.4   42.9   72.3  592.1 ^ u_mark.sojourn[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.0   15.0   32.2  643.7 v _106453_/Y (OA22x2_ASAP7_75t_L)
     1    1.0   18.0   39.2  682.9 v _106455_/Y (OA31x2_ASAP7_75t_R)
     1    0.9   15.7   26.6  709.5 v _106456_/Y (MAJx2_ASAP7_75t_SL)
     ...                                          (nine more MAJx2)
     1    1.1   17.9   45.2 1086.3 v _106466_/Y (MAJx2_ASAP7_75t_R)
     1    1.3   23.6   14.8 1101.0 ^ _106469_/Y (OAI21x1_ASAP7_75t_SL)
     1   20.9  140.2   62.3 1237.9 ^ place13244/Y (BUFx2_ASAP7_75t_L)
               153.5   23.8 1261.7 ^ u_mark.decision_action[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             252.1   slack (MET)

The sojourn-against-threshold compare became a ripple chain of majority
gates (synthesis runs without ABC): eleven MAJx2 take 403 ps of the 742 ps
from the launch clock pin to the data pin,
and the decision register sits a 21 fF wire away. The launch clock arrives
74 ps after the capture clock. The fix is in the RTL: the mark unit's
compares built from parallel 4-bit groups, so that the stage keeps its 30%
once revision B adds the ramp. The miss stands in signoff/pending under the
key ``mark_slack``.

Run 07b: the ECO step of commit 2781fad on run 07's route
=========================================================

The fixed ECO step, fill, the final report and the GDS were run again on
run 07's detailed route (``5_2_route_pre_eco.odb``), with the recipe lines
of ``flow/flow.mk`` called by hand in a copy of the build folder, since the
make target would first route again. The ECO step's two sessions::

   eco_extract: setup 17.70 ps, hold 8.85 ps, setup TNS 0.0 ps
   eco_route before: setup 17.70 ps, hold 8.85 ps, setup TNS 0.0 ps
   eco_route: setup and hold met after extraction, no repair

Counted with the wire decoder, the final database now holds the router's
patches::

   PATCHES 205363 on 74361 nets in build/cwp_r07b/results/asap7/cwp/base/6_final.odb

``signoff run signoff/cwp.toml --only drc,lvs,routing`` (verdict PARTIAL) then ran on run
07b's final database and GDS, in an out folder of its own::

   OPEN  lvs          6 of 7 items passed, 372 s
           fail shorts: 106 shorts: VDD to _004421_ to _005499_ to _006448_, ...
   OPEN  drc          3 of 10 items passed, 967 s
           fail rule/M4.AUX.3: 8 of 'M4 may not bend' ...
           fail rule/M4.S.1: 16 of 'Min. vertical spacing between M4 : 24nm' ...
           fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' ...
           fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' ...
           fail rule/V4.S.1-2-3: 22 of 'Min. spacing between V4 : 33nm' ...
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' ...

With the patches in place, the deck's judged markers in the 113 windows fell
from 30,965 in 13 rules to 75 in 7: V1.M2.EN.2 (28,791), M3.S.6 (1,830),
M2.S.6 (252), V1.S.3 (20) and M2.S.2 (1) are gone, and so are the 22 wires
missing from the GDS. What is left are spacing and bend markers on M4 to V5
and 106 shorts, from detailed routing capped after two iterations. The
routing group's checker found 2,725 markers in 22 rules and 185 shorts
(46,050 in run 07): the minimum-area and most corner-spacing markers are
gone, and what is left matches the router's own count by rule (1,092 M2
end-of-line keep-outs, 456 M3 spacing)::

   OPEN  routing      4 of 27 items passed, 1564 s

``make views`` then built the hand-off views from run 07b's database, each
corner in a session of its own: GDS, LEF, netlist, SDC, and a Liberty view
and SPEF for the slow and the fast corner. The sessions reported::

   worst slack max 17.70     worst slack min 33.20     (design views, slow)
   worst slack max 21.94     worst slack min 37.59     (slow timing view)
   worst slack max 381.81    worst slack min 8.85      (fast timing view)

The build folder now holds run 07b's final database and views; run 07's are
kept beside it.

What follows
============

* Detailed routing to convergence: cell padding in detailed placement to
  relieve M2 pin access, judged at global route and in the router's first
  two iterations against this run's 32,396 and 3,816.
* The ECO step of commit 2781fad, with a repair_design round for slew.
* scan_out gated with scan_mode in the scan stitching.
* Register names kept through synthesis for the RTL comparison.
* The mark unit's compares in parallel groups (RTL), then RTL freeze.
