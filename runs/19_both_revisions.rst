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

The rounds then ran to their limit (``build/signoff_b_build.log``; each
round's extraction times the repair of the round before):

.. table:: Revision B's ECO step, run 19

   =====  ================  ===============  ==============  ==================
   Round  Extracted setup   Extracted slew   Repair          Nets routed
          and hold (ps)     violations       (cells)         (released), s
   =====  ================  ===============  ==============  ==================
   1      -337.41 / +1.45   64               44              3,712 (3,606),
                                                             1,527
   2      -29.20 / +2.30    0                6               1,616 (1,596)
   3      +14.43 / +2.50    6                7               454 (443)
   4      +23.60 / +2.74    not counted      none (limit)
   =====  ================  ===============  ==============  ==================

Every route ended with 0 router violations::

   eco_rounds: not met after 3 rounds of repair: eco_extract: setup 23.60 ps, hold 2.74 ps, setup TNS 0.0 ps
   eco_rounds: 57 cells added, resized or moved in all rounds
   revb: 72 cells touched by the ECO, 57 by the repair, 129 of 400
   RAMP EQUIV PASS: 20 register bits of 5 registers equal revision B's RTL
   CONE EQUIV PASS
   revb: _111250_ made an XOR2 in the bad gate netlist
   CONE EQUIV FAIL

The CRC registers' own proof ran in make for the first time: 64 register
bits, 1,004 cells of the resynthesis against 966 of the layout, proven
equal; its bad case failed as it should. Since revb-gds had failed in the
killed round and the later steps need only the final database, make did
not write revision B's GDS: revision B's sign-off started at 14:03 without
it, and the GDS was written by hand (``make revb-gds``, only its ``do-gds``
ran) at 14:13.

Revision B's sign-off (``build/signoff_cwp_b.log``, 1,236 s on 8 jobs)::

   ERROR drc          0 of 1 items passed, 191 s
           error run: files.gds: there is no file build/cwp_b/results/asap7/cwp/base/6_final.gds
   ERROR lvs          0 of 1 items passed, 191 s
   PASS  frozen       4 of 4 items passed, 267 s
   OPEN  equiv        5 of 6 items passed, 379 s
           error registers: 8 of 20810 registers' next states are undecided: u_pack.u_return.c1_data_crc[19], ... [open: tool: ...]
   FAIL  electrical   11 of 13 items passed, 462 s
           fail slew/func/SS: 1 pins over; worst spare_051/A 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst spare_051/A 0.3274 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 594 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=17205 wire_length_um=9.97e+05 power_mw=124.36 period_ns=1.111
            setup_slack_ns=0.023597 hold_slack_ns=0.006196 ... eco_cells_touched=130
   SIGNOFF FAIL cwp_b (not signed off): 25 passed; failed: drc, lvs, electrical; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Against run 16, setup (-98.8 to +23.6 ps) and routing (48 markers to
none) now pass, as the repair rounds and the held nets' patches meant them
to. Sign-off counts 130 cells of the budget of 400. The equiv miss is the
tool's row, tried again on signoff 1.6d with the same 8 registers
undecided; the own proof stands in for them.

The electrical miss is one pin: spare_051, a spare NOR2 that the layout
ECO uses for the ramp, stands about 90 um (53 um across, 38 um up) from
the flop that drives its input A, ``u_csr.u_core.lfsr_seed[3]`` (SDFHx1,
six loads on the net). The third round repaired six slew violations, and
its extraction, the last, counts setup and hold but not slew, so the
rounds ended without seeing this one. Next: have eco_extract.tcl count
slew and eco_rounds.sh treat a slew violation as not met, so that a fourth
repair buffers that net.

drc and lvs were run again on the GDS, beside the rest of the sign-off
(``signoff run signoff/cwp_b.toml --only lvs,drc --out
build/signoff/cwp_b_gds -j 2``)::

   PASS  lvs          7 of 7 items passed, 208 s
   PASS  drc          3 of 3 items passed, 2812 s
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 50433 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL cwp_b (not signed off): 2 passed; not run: lock, design, ...

So of revision B's sign-off groups, only electrical (one pin) fails, and
equiv stays open on the tool's row.

Revision B's own checks on its final database::

   SCAN PASS
   own-scan-sim PASS
   own-placed PASS                (Vt mix: 114539 cells, SLVT 5156, 4.5%)
   mark_slack: 107 start registers, worst slack 25.8 of a 1111.0 period (2.3%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   own-mark-slack PASS
   clock_tree: cfg_clk skew 25.0 ps (budget 100), insertion delay 292.5 ps (budget 2500)
   clock_tree: core_clk skew 98.0 ps (budget 100), insertion delay 553.4 ps (budget 390)
   own-clock-tree FAIL
   OWN CHECKS FAIL

The decision stage now meets its period in revision B (run 16: -98.8 ps).
make signoff ended at 14:36 with ``make: *** [flow/flow.mk:321: signoff]
Error 1``, from revision B's failed build step, both revisions' clock-tree
check and revision B's sign-off. Revision B's views (``make views-one``,
started by hand at 14:22 on its final database and GDS) were built: 13
files.

make signoff-b-check now makes revb-gds before the sign-off, so that a
sign-off never runs without its GDS (commit after run 19; not yet run in a
whole make signoff).
