=========================================================
Runs 18 and 19: make signoff from an empty build folder
=========================================================

Run 18 was ``make signoff CWP_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on commit 8ab8396, from an empty build folder,
started at 07:48 on 2026-12-25. Its clock tree was built at 08:16 and its
global route at 08:22 (17 setup and 101 hold endpoints repaired, 97 hold
buffers), and detailed routing had run about 50 minutes when the
environment was restarted, which ended every run. Its build folder and log
were lost with the machine; the figures here were read from its log while
it ran. It decided nothing that run 19 does not repeat.

Run 19 is the same command on commit 0c3c12b, whose flow inputs are run
18's (the commit after 8ab8396 changed only records), from an empty build
folder on a new machine, started at 08:56. It is the first ``make
signoff`` that builds revision B with the ECO step's repair rounds, the
held nets' patches and the CRC registers' own proof (run 17's record).

Revision A
==========

Synthesis to global route gave the same figures as run 18, with no
overflow (``5_1_grt.log``)::

   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   [INFO RSZ-0046] Found 101 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 97 hold buffers.
   final |  0 |  97 |  0 | +0.0% |  15.014 |  0.000 | u_pack.u_return.skid_data[6][55]$_DFFE_PP_/SI
   Total   6234767   1728070   27.72%   0 / 0 / 0

Detailed routing converged without a cap in 1:46:12 (``5_2_route.log``;
run 16: 1:53:50), with a peak of 46.5 GB::

   [INFO DRT-0199]   Number of violations = 30929.
   [INFO DRT-0199]   Number of violations = 2507.
   [INFO DRT-0199]   Number of violations = 1081.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The ECO step's rounds (``5_2_eco_extract_1.log`` to ``_2``,
``5_2_eco_1.log`` and ``_2``) found and mended the same hold miss as runs 16
and 17::

   eco_extract: setup 31.08 ps, hold -0.56 ps, setup TNS 0.0 ps
   eco_route: 2 cells added, resized or moved, 0 removed, 4 nets to route again
   route_touched: 113606 nets held as special wiring (2447523 shapes, 202967 of the 203055 patch rectangles), 40 to route (36 of them released from the windows), 25 s
   route_touched: 113606 held nets restored, 40 nets routed, 0 router violations left, 141 s in all
   eco_extract: setup 31.08 ps, hold 3.11 ps, setup TNS 0.0 ps
   eco_route: slew, setup and hold met after extraction, no repair

The GDS was written at 11:40, 2 h 44 min after the start.

Sign-off of revision A (``build/signoff_cwp.log``, 1,811 s on 8 jobs,
beside revision B's build)::

   PASS  equiv        6 of 6 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  slack        36 of 36 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 1078 s
   PASS  clocks       16 of 16 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1443 s
   PASS  routing      6 of 6 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 1801 s
   PASS  mutants      2 of 2 items passed, 1811 s
   figures: ... die_area_um2=54252 core_area_um2=53543 cell_area_um2=17195 wire_length_um=9.9059e+05
            power_mw=124.36 period_ns=1.111 setup_slack_ns=0.031082 hold_slack_ns=0.006196 ...
   SIGNOFF PASS cwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is 0.013 ps better than run 16's and the wire 6 um longer, from the
slightly different router counts; every other figure equals run 16's. The
drc group again ran its deck on 113 of the die's 561 windows (50,410
markers in 16 rules that stock blocks break too are not judged, sign-off's
note). runs/signoff.csv is this run's.

Own checks on revision A's final database::

   SCAN PASS                      (16 chains, flushed)
   own-xcheck PASS
   own-floorplan PASS
   own-placed PASS                (Vt mix: 114438 cells, SLVT 5134, 4.5%)
   own-mark-slack PASS            (worst slack 380.3 of 1111.0 ps, 34.2%)
   clock_tree: core_clk skew 92.1 ps (budget 100), insertion delay 548.1 ps (budget 390)
   clock_tree: cfg_clk skew 24.1 ps (budget 100), insertion delay 287.6 ps (budget 2500)
   own-clock-tree FAIL
   OWN CHECKS FAIL

The clock tree's figures equal run 16's, whose record gives the cause of
the insertion delay and the five trees tried.

Revision A's views (``make views-one CWP_VIEWS=build/views/a
CWP_VIEWS_ODB=...6_final.odb``, started by hand at 12:13 beside the run)
were built: 13 files, each corner's timing view in a session of its own;
the fast corner's session read ``worst slack min 6.20``.

Revision B
==========

signoff-b-build started beside revision A's sign-off at 11:40
(``build/signoff_b_build.log``). Revision B's bench passed its twelve
tests, its reference synthesis ran, and the layout ECO on run 19's final
database (``5_2_ramp_eco.log``) mapped as in runs 16 and 17::

   RAMP CONES PASS: the mapped netlist equals ramp_cones.sv
   ramp_eco: 82 gates on spare cells, 71 new cells
   ramp_eco: 72 cells added, 0 resized, 0 moved (72 of 400), 218744 fill and 0 dead buffers removed
   ramp_eco: 16 chains of 1300 to 1301 flops
   route_touched: 112481 nets held as special wiring (2389454 shapes, 198409 of the 202746 patch rectangles), 1322 to route (1085 of them released from the windows), 29 s
   [INFO DRT-0199]   Number of violations = 2861, 308, 127, 13, 0
   route_touched: 112481 held nets restored, 1322 nets routed, 0 router violations left, 1048 s in all

The ECO step's first round was ended by the kernel's out-of-memory killer
at 12:33, in the router's third iteration on its 3,712 nets (27.4 GB
peak), because revision A's release run (``signoff run signoff/cwp.toml
--release``, three jobs) and its views had been started by hand beside it;
``dmesg`` read ``Out of memory: Killed process 16905 (openroad.bin)``.
make printed ``signoff-b: revb-gds FAIL`` and went on; the next step,
revb-cone-equiv-bad, needs revision B's final database, so make ran the
ECO step's rounds again from their first extraction, at 12:37. The release
run was stopped at 12:44 so that the rounds had the memory. The failed
step stays in the run's status: make signoff ends with revision B's build
failed, whatever the later steps give.
