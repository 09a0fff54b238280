=========================================================
Run 15: clock pins within reach of their buffer
=========================================================

Run 15 is ``make signoff CWP_THREADS=12 SIGNOFF_ARGS=--record`` on commit
d454f94, in an empty build folder. It takes one fix for run 14's only
sign-off miss, clock slew at TT (88.5 ps against 60 ps at 20 of 20,811
clock pins), found by reading those pins' nets on run 14's final database
with sign-off's TT parasitics:

::

   u_ring.g_ring[0].u_bank.g_buffer[1].data_q[56]$_DFF_P_/CLK slew 88.532463
     net clknet_3_3__leaf_u_ring.g_ring[0].u_bank.g_buffer[1].u_gate.gated_clk
     driver clkbuf_3_3__f_u_ring.g_ring[0].u_bank.g_buffer[1].u_gate.gated_clk (187, 122)
     7 flops at (246..254, 139..153), wire 20.2 fF
   u_csr.u_cfg.u_command_gate.u_cell/CLK slew 68.140373
     net clknet_1_0_0_cfg_clk, driver at (4, 87), gate at (61, 162), wire 17.8 fF

The 20 pins hang on four nets. The tree builder puts the leaf buffers of a
gate's branch at the leaves of its H-tree and hangs each group of sinks on
the nearest one, however far: the seven flops of three ring buffers sat 60
to 97 um (Manhattan) from their leaf buffer, the cfg_clk gate 132 um from
its driver. Over all 3,250 clock nets, the farthest clock pin from its
driver (run 14, final database)::

   distance (um)   0-9   10-19  20-29  30-39  40-49  50-59  60-69  70-79  90-99  130-139
   clock nets     2433    692     68     24     20      4      4      2      2        1

Every pin over 60 ps was on one of the four nets of 70.8 to 132.1 um; the
four nets of 63.5 to 70.3 um met it. cts_post.tcl now mends each clock net whose clock pins lie more
than 50 um (CWP_CLOCK_REACH_UM) from its driver, before hold repair: a tree
buffer that drives only such pins moves to their centre, otherwise they get
a BUFx12 of their own there (specification, section 14.5). On run 14's
placement (a copy of its 3_place.odb, same tree), the clock tree stage
reported::

   cts_post: clkbuf_reach_0 drives 1 of the 8 clock pins of clknet_leaf_306_core_clk_regs (farthest 54.1 um ...)
   cts_post: clkbuf_reach_3 drives 3 of the 6 clock pins of clknet_3_3__leaf_..._g_buffer[8]... (farthest 53.6 um ...)
   cts_post: clkbuf_3_3__f_..._g_buffer[5]... moved to its 7 clock pins (farthest 96.6 um before, 10.5 um after)
   cts_post: clkbuf_3_3__f_..._g_buffer[1]... moved to its 7 clock pins (farthest 95.0 um before, 9.3 um after)
   cts_post: clkbuf_reach_5 drives 1 of the 1 clock pins of clknet_1_0_0_cfg_clk (farthest 132.1 um ...)

and the tree check on that database (placement parasitics, SS) read core_clk
skew 89.3 ps and insertion delay 594.3 ps, as on run 14's tree, and cfg_clk
skew 32.8 ps (budget 100).

Stage times and the stages' figures
===================================

Synthesis to global route read the same files as run 14 up to the clock
tree and give the same figures up to detailed placement (setup -61.58 ps,
109,552 instances, utilization 0.556). After the clock tree
(``4_1_cts.log``), with the 13 nets above mended::

   scan_reorder: 20811 chain elements; links between clock nets 15668 before, 3919 after
   [INFO RSZ-0032] Inserted 795 hold buffers.        (run 14: 811)

Global route (``5_1_grt.json``), no overflow (M2 52.5%, M3 51.3%)::

   globalroute__timing__setup__ws 0.571543          (run 14: 1.72)
   globalroute__timing__hold__ws 15.0135            (run 14: 14.69)
   globalroute__design__instance__count__hold_buffer 97
   globalroute__design__instance__count 120740      (run 14: 120,779)

Detailed routing converged without a cap in 1:48:18 (``5_2_route.log``),
as in run 14::

   [INFO DRT-0199]   Number of violations = 30959.
   [INFO DRT-0199]   Number of violations = 2538.
   [INFO DRT-0199]   Number of violations = 1041.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:06:12, elapsed time = 01:48:18, memory = 40812.29 (MB), peak = 45630.52 (MB)

ECO step
========

Extraction found a hold miss of 0.6 ps, which run 14 did not have, so the
ECO step repaired for the first time on a routed database::

   eco_route before: setup 31.58 ps, hold -0.60 ps, setup TNS 0.0 ps, slew violations 0
   eco_route: 2 cells added, resized or moved, 0 removed, 4 nets to route again

Revision A's ECO step routes again with the router on the whole block,
which passes over every region for four nets: 20% of its first iteration
took 6 min 47 s at 37 GB. That is the cost that route_touched.tcl is meant
to remove for revision B (below).

Revision B's routing of the touched nets (tries beside run 15)
===============================================================

Run 14's revision B was stopped while the router, on the whole block, had
done half of its first iteration in 1 h 15 min on two threads at about
40 GB. Its log showed track assignment over every net (``Done with 545122
vertical wires``): with every net carrying a guide, the router passes over
every region. route_touched.tcl holds every other routed net as special
wiring while the router runs (its segments, vias and, from a DEF, the
router's patch rectangles), so that only the touched nets are routed.
Each try below ran ``make revb-eco REVB_ROUTE=touched`` on run 14's final
database (72 cells added, 82 gates on spares), on eight threads unless
stated, while run 15 ran:

.. table:: Tries of route_touched.tcl

   ===  ==========================================  ==========================================================
   Try  Held nets released                          Result
   ===  ==========================================  ==========================================================
   1    none (237 nets routed)                      345, 35, 15, 7, 7, 3 markers, then 3 to the end: M2
                                                    shorts between new cells' nets and held wires over them;
                                                    stopped after 21 iterations
   2    none; the held nets that the markers name   after 10 iterations (3 markers) the router stopped with
        are released for a second round             DRT-0300 ("Preferred access point is not found"); the
                                                    released nets then had no guides (DRT-0218)
   3    nets with an M1 to M3 shape within 0.5 um   2,169, 268, 133, 1, 1, 0 markers (1,512 nets, 19 GB,
        of a new, spare or split cell (1,275)       18 min), then signal 11 in dbITerm::setAccessPoint
   4    as 3, M1 and M2 only (1,047), held wires    2,943 markers after the first iteration; stopped by the
        detached while the router runs              memory guard when run 15's router needed the memory
   5    as 4, with the access points cleared        stopped by the memory guard while run 15's ECO step
                                                    routed (below)
   ===  ==========================================  ==========================================================

Reading the router's write-back (io::Writer::updateDb in OpenROAD's
``src/drt/src/io/io.cpp``) gave two causes. It writes the access points
first, and clears a cell class's old ones when it has recomputed that
class, while the cells on held nets keep pointing at the old ones: a freed
pointer gives signal 11, an empty one DRT-0300. And it then destroys the
wire of every net whose wiring is not FIXED, special nets' included, so
the held nets would lose their wiring even without the crash. Try 4
detaches each held wire from its net while the router runs and attaches it
again after; try 5 also clears every access point of the database first,
so that the router computes them all afresh. Neither has yet run to the
end; revision B has no routed layout from this session.

At 20:19 that route had 3,293 markers at 80% of its first iteration, on
its way to another full route of about 1 h 50 min: the router on the whole
block rips up and routes every net again, not only the four. ``make
signoff`` was stopped there, at 3 h 15 min, since the session could not
hold another full route, the finishing stages and sign-off. The rest of
revision A was then run by hand on the routed database from before the
ECO step (``5_2_route_pre_eco.odb``, identical to the router's output):
the flow's own ``do-5_3_fillcell do-5_route do-5_route.sdc``,
``do-finish`` and ``do-gds`` of the same configuration, then ``signoff run
signoff/cwp.toml`` (without ``--record``, so runs/signoff.csv stays run
14's) and ``make own-checks``. This database carries the 0.6 ps hold miss
that the ECO step had found. The routed picture in doc/cwp_routed.png is
this database's (flow/scripts/layout_image.py).

Own checks on the final database
================================

::

   SCAN PASS                      (16 chains of 1,300 to 1,301 flops, flushed)
   own-xcheck PASS
   own-floorplan PASS
   own-placed PASS                (Vt mix: 114436 cells, SLVT 5134, 4.5%)
   own-mark-slack PASS            (worst slack 380.3 of 1111.0 ps, 34.2%)
   clock_tree: core_clk skew 92.1 ps (budget 100), insertion delay 548.2 ps (budget 390)
   clock_tree: cfg_clk skew 24.1 ps (budget 100), insertion delay 287.6 ps (budget 2500)
   own-clock-tree FAIL

   core_clk  register   20726     456.1     500.9     548.2      92.1        80.9
   core_clk  gated      10365     456.1     500.1     548.2      92.1        80.9
   core_clk  free       10361     482.1     501.6     530.7      48.6        43.1
   core_clk  sram          20     496.5     511.9     527.6      31.1        26.5

The moved and added clock buffers left core_clk's skew within its budget
(92.1 ps; run 14: 95.6). Insertion delay misses as in run 14, for the
cause read there (the gates' tree, the delay buffers ahead of the register
tree and its nine levels).

Sign-off of revision A (run by hand, see above)
================================================

``signoff run signoff/cwp.toml --out build/signoff/cwp -j 8`` on that final
database and GDS (``build/signoff_cwp.log``)::

   PASS  lvs          7 of 7 items passed, 470 s
   PASS  electrical   13 of 13 items passed, 618 s
   PASS  slack        36 of 36 items passed, 622 s
   FAIL  clocks       16 of 17 items passed, 1276 s
           fail pending/*: nothing fails under the pending row cwp:clocks: remove the row
   PASS  gatesim      24 of 24 items passed, 1515 s
   figures: ... power_mw=124.36 period_ns=1.111 setup_slack_ns=0.031585 hold_slack_ns=0.004489 ...
   SIGNOFF FAIL cwp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Clock slew at TT now passes at every clock pin in both modes: the clocks
group failed only on the pending row that said it would miss, which is
removed, so signoff/pending is empty. Every other group passed, drc,
routing, lvs, rtl and equivalence among them. Sign-off's hold slack is
+4.5 ps on this database, which the flow's own extraction had read as
-0.6 ps. The sign-off has not been run again without the pending row, so
the block is still not signed off; runs/signoff.csv stays run 14's.

What stays open
===============

* One ``make signoff`` that gives SIGNOFF PASS: the ECO step of revision
  A routes the whole block again for any repair (here four nets, for a
  0.6 ps hold miss that sign-off's extraction does not see), which does
  not fit a session after the first route. Routing only the touched nets
  (route_touched.tcl, for revision B too) is the way on; the access-point
  fix is untried.
* core_clk insertion delay, 548.2 ps against 390 ps (own check).
* Revision B's layout, sign-off and views, and release 1.0.
