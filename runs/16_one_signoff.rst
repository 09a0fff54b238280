=========================================================
Run 16: one make signoff, both revisions
=========================================================

Run 16 is ``make signoff CWP_THREADS=12 SIGNOFF_ARGS=--record`` on commit
8e5083c, in an empty build folder, started at 22:17. It takes two changes
from run 15, neither of which touches a stage before detailed routing:

* Revision A's ECO step routes only the nets of its repair, with every
  other net held (route_touched.tcl, as revision B's ECO does), where run
  15's ECO step routed the whole block again for four nets and could not
  finish in the session.
* make signoff builds revision B (bench, reference synthesis, layout ECO,
  proof) beside revision A's sign-off and own checks, and then runs
  revision B's sign-off and own checks.

Tries before the run
====================

Both ways of routing touched nets were tried on copies before the run
started, on eight and six threads:

* Revision B's ECO on run 14's final database (``make revb-eco
  REVB_ROUTE=touched``, try 5 of run 15's record, with the access points
  cleared first and the held wires detached while the router runs): 72
  cells added, 1,284 nets routed (1,047 of them held nets released from the
  windows over the new cells), ``Number of violations`` 2,762, 287, 154, 3,
  0, then::

     route_touched: 112556 held nets restored, 1284 nets routed, 0 router violations left, 969 s in all

* Revision A's ECO step on run 15's routed database (``eco_route.tcl`` with
  ``CWP_ECO_ROUTE_TOUCHED=1``)::

     eco_route before: setup 31.58 ps, hold -0.60 ps, setup TNS 0.0 ps, slew violations 0
     eco_route: 2 cells added, resized or moved, 0 removed, 4 nets to route again
     route_touched: 113606 nets held as special wiring (2425721 shapes), 40 to route (36 of them released from the windows), 42 s
     route_touched: 113606 held nets restored, 40 nets routed, 0 router violations left, 196 s in all

  A comparison of every net's wire (length and number of shapes) between
  the database before and after the step found 113,658 nets unchanged, 23
  changed and 2 new, all among the 40 routed. Fill, final stage and GDS
  were then run on it, and ``signoff run --only lvs,routing,drc,slack``:
  lvs passed (7 of 7) and slack passed (36 of 36, hold included); routing
  and drc were stopped when run 16's router needed the memory, so they did
  not judge that database.

Revision A
==========

Synthesis to global route read the same files as run 15 and gave the same
figures: 795 hold buffers after the clock tree, and at global route
(``5_1_grt.json``), with no overflow::

   globalroute__timing__setup__ws 0.571543
   globalroute__timing__hold__ws 15.0135
   globalroute__design__instance__count 120740

Detailed routing converged without a cap in 1:53:50 (``5_2_route.log``;
run 15: 1:48:18), with a peak of 45.8 GB::

   [INFO DRT-0199]   Number of violations = 30950.
   [INFO DRT-0199]   Number of violations = 2503.
   [INFO DRT-0199]   Number of violations = 1083.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The counts differ slightly from run 15's (30,959, 2,538, 1,041, 7, 0) on
the same global route and thread count; the cause was not looked for. The
ECO step (``5_2_eco_extract.log``, ``5_2_eco.log``) found the same kind of
hold miss as run 15, repaired it with two hold buffers and routed their
nets alone::

   eco_extract: setup 31.07 ps, hold -0.56 ps, setup TNS 0.0 ps
   eco_route: 2 cells added, resized or moved, 0 removed, 4 nets to route again
   route_touched: 113606 nets held as special wiring (2424756 shapes), 40 to route (36 of them released from the windows), 29 s
   route_touched: 113606 held nets restored, 40 nets routed, 0 router violations left, 122 s in all

The GDS was written at 01:26, 3 h 09 min after the start.

Sign-off of revision A (``build/signoff_cwp.log``, 2,010 s on 8 jobs)::

   PASS  lvs          7 of 7 items passed, 428 s
   PASS  electrical   13 of 13 items passed, 691 s
   PASS  slack        36 of 36 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 1381 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  gatesim      24 of 24 items passed, 1600 s
   PASS  routing      6 of 6 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 1969 s
   PASS  mutants      2 of 2 items passed, 2010 s
   figures: ... die_area_um2=54252 core_area_um2=53543 cell_area_um2=17195 wire_length_um=9.9058e+05
            power_mw=124.36 period_ns=1.111 setup_slack_ns=0.031069 hold_slack_ns=0.006196 ...
   SIGNOFF PASS cwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among the items: clock slew at TT 46.3 ps at worst (limit 60 ps, 0 of
20,811 pins over), static IR drop 1.31% on VDD and 1.20% on VSS (limit 3%),
signal slew 0.280 ns at SS (limit 0.32 ns). The drc group judged 258 rules
in 113 of the die's 561 windows that its deck ran on, with 0 markers;
50,430 markers in 16 rules that the stock blocks break too are not judged
(sign-off's note). runs/signoff.csv is this sign-off's.

Own checks on revision A's final database::

   SCAN PASS                      (16 chains of 1,300 to 1,301 flops, flushed)
   own-xcheck PASS
   own-floorplan PASS
   own-placed PASS                (Vt mix: 114438 cells, SLVT 5134, 4.5%)
   own-mark-slack PASS            (worst slack 380.3 of 1111.0 ps, 34.2%)
   clock_tree: core_clk skew 92.1 ps (budget 100), insertion delay 548.1 ps (budget 390)
   clock_tree: cfg_clk skew 24.1 ps (budget 100), insertion delay 287.6 ps (budget 2500)
   own-clock-tree FAIL
   OWN CHECKS FAIL

   core_clk  register   20726     456.1     500.8     548.1      92.1        80.8
   core_clk  gated      10365     456.1     500.1     548.1      92.1        80.8
   core_clk  free       10361     482.1     501.5     530.6      48.5        43.1
   core_clk  gate         686     325.4     427.5     464.0     138.6       121.3
   core_clk  sram          20     496.7     511.8     527.6      30.9        26.4

Revision A is signed off by sign-off; of the own checks, only the clock
tree's insertion delay misses (section below).

Revision B
==========

signoff-b-build started beside revision A's sign-off at 01:27
(``build/signoff_b_build.log``): revision B's bench passed, its reference
synthesis ran, and the layout ECO on run 16's final database
(``5_2_ramp_eco.log``) mapped as on run 14's::

   ramp_eco: 82 gates on spare cells, 71 new cells
   ramp_eco: 72 cells added, 0 resized, 0 moved (72 of 400), 218744 fill and 0 dead buffers removed
   ramp_eco: 16 chains of 1300 to 1301 flops
   route_touched: 112481 nets held as special wiring (2367024 shapes), 1322 to route (1085 of them released from the windows), 29 s
   [INFO DRT-0199]   Number of violations = 2759, 300, 166, 4, 0
   route_touched: 112481 held nets restored, 1322 nets routed, 0 router violations left, 984 s in all

Its ECO step (``5_2_eco.log``) then found the ramp path late and slew
misses on the ECO's long nets, and repaired them::

   eco_route before: setup -343.50 ps, hold 1.26 ps, setup TNS -1338.4 ps, slew violations 66
   [INFO RSZ-0038] Inserted 23 buffers in 14 nets.
       final |       0 |      47 |        0 |      0 |     2 |    +0.0% |    9.610 | ...
   eco_route: 50 cells added, resized or moved, 0 removed, 120 nets to route again
   route_touched: 110008 nets held as special wiring (2261669 shapes), 3811 to route (3691 of them released from the windows), 34 s
   [INFO DRT-0199]   Number of violations = 7690, 871, 560, 18, 7, 7, 0
   route_touched: 110008 held nets restored, 3811 nets routed, 0 router violations left, 1576 s in all
   revb: 72 cells touched by the ECO, 50 by the repair, 122 of 400
   RAMP EQUIV PASS: 20 register bits of 5 registers equal revision B's RTL

Sign-off of revision B (``build/signoff_cwp_b.log``, 2,080 s, beside
revision A's release run and views)::

   FAIL  frozen       2 of 3 items passed, 408 s
           fail clock_tree: 16 changes: spare_003 (removed), spare_004 (removed), ... and 11 more
   FAIL  slack        35 of 36 items passed, 603 s
           fail setup/func/SS: -0.098753 ns (at least 0), u_mark.sojourn_random[15]$_DFF_P_/QN to
                u_mark.decision_action[0]$_DFF_P_/D; 4 of 43620 endpoints miss, by 0.2445 ns in all
   PASS  lvs          7 of 7 items passed, 637 s
   ERROR equiv        5 of 6 items passed, 888 s
           error registers: 8 of 20810 registers' next states are undecided: u_pack.u_return.c1_data_crc[19], ...
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  rtl          7 of 7 items passed, 1693 s
   FAIL  routing      5 of 15 items passed, 2018 s
   FAIL  drc          3 of 5 items passed, 2037 s
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' ...
   PASS  goals        6 of 6 items passed, 0 s       (eco_cells_touched 142, at most 400)
   SIGNOFF FAIL cwp_b (not signed off): 24 passed; failed: equiv, frozen, routing, drc, slack; ...

Bench (16 of 16), coverage (100% of 1,788 lines and 518 branches),
mutants (30 of 30 and 20 of 20), clocks (clock slew at TT 46.3 ps), ir
(1.31% and 1.20%) and power (124.4 mW) pass. What the misses come from:

* frozen: the ECO takes eight spare scan flops over in place for RAMP_MIN
  and renames them to their RTL names. Read from the check's start and
  final DEFs, each of spare_003 to spare_010 has become a
  ``u_csr.u_core.ramp_min`` flop of the same master at the same place on the
  same leaf clock net; the comparison counts a sink removed and one added
  for each. signoff/cwp_b.toml now names them under ``except``, with the
  reason; ``signoff run signoff/cwp_b.toml --only frozen`` on the same
  databases then passed 4 of 4.
* slack: the path runs from u_mark.sojourn_random[15] through
  ``wire23322`` (HB1xp67, 121.7 ps at 200 ps of slew) and ``wire23321``
  (BUFx2, 109.7 ps), the wire buffers of the ECO step's slew repair, into
  the ramp's gates. The repair times the nets it creates without
  parasitics, since the step reads the SPEF of the database before it, so
  it read +9.6 ps where sign-off reads -98.8 ps; and it may use the HB
  delay cells, which the flow allows from the clock tree on for hold.
  Both are to be fixed in eco_route.tcl (HB cells out of the slew and
  setup repair, extraction and a second repair after the touched nets are
  routed); not yet done.
* routing and drc: 48 markers (corner spacing, end-of-line keep-out and
  spacing, metal spacing on M2, M4 and M5), each between a net that the
  ECO routed and a held net (SRAM read data, clock nets of the gated
  branches); drc's 8 lie at the same places. The router reported none: it
  does not apply these rules against the held nets, which it takes as
  special wiring. Revision A's ECO step, with 40 nets routed, had none.
  Next: release the held net of each such pair into a second round.
* equiv: 8 of the CRC registers of u_pack.u_return were left undecided.
  Revision A's proof of the same logic decided every register in the same
  run (the group ended 375 s into its sign-off); revision B's ran while
  revision A's release run and views took the machine, and ended 888 s
  into its sign-off. The release run of revision B left the same 8
  undecided (below). The check's points.txt has not been read.

Own checks on revision B's final database (``own-scan-sim own-placed
own-mark-slack own-clock-tree``)::

   SCAN PASS                      (16 chains, flushed)
   own-placed PASS                (Vt mix: 114534 cells, SLVT 5174, 4.5%)
   mark_slack: 107 start registers, worst slack -98.8 of a 1111.0 period (-8.9%) at u_mark.decision_action[0]$_DFF_P_/D
   own-mark-slack FAIL
   clock_tree: core_clk skew 97.1 ps (budget 100), insertion delay 552.4 ps (budget 390)
   own-clock-tree FAIL
   OWN CHECKS FAIL

These come from running the same own checks again by hand after make
signoff: ``make own-checks`` with signoff-b-check's variables and
``SCAN_ODB`` added. Inside make signoff, own-placed and own-mark-slack of
revision B read a copy of revision A's final database: the copy of
``SCAN_ODB`` (revision A's by default) and that of ``SCAN_FINAL_ODB`` have
the same name in the check's folder, so they reported revision A's 114,438
cells and a decision-stage slack of +355.1 ps (32.0%), the latter with
revision B's SPEF on revision A's cells. The scan flush and the clock-tree
check name their database themselves and read revision B's. eco.mk's
signoff-b-check now passes ``SCAN_ODB`` as well.

Release runs and views
======================

``signoff run signoff/cwp.toml --release --out build/signoff/cwp_release``
on revision A's databases, after make signoff's own run::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/cwp_b.toml --release --out build/signoff/cwp_b_release``
(with the frozen ``except`` above)::

   PASS  frozen       4 of 4 items passed, 360 s
   FAIL  slack        35 of 36 items passed, 582 s
   ERROR equiv        5 of 6 items passed, 673 s
   FAIL  drc          3 of 5 items passed, 2520 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL cwp_b (not signed off): 26 passed; failed: equiv, routing, drc, slack; not applicable: antenna, rebuilt, levels, faults

The views of both revisions were built with ``make views-one`` from run 16's
final databases (build/views/a and build/views/b; 13 files each: GDS,
netlist, LEF, pin table, SDC of each mode, SPEF and Liberty of each corner,
the timing views' constraints and the sources' SHA-256). The same target
had built views from a copy of run 15's database with revision A's ECO
step routed by route_touched.tcl, before the run.

Insertion delay: four trees beside run 16
=========================================

core_clk's insertion delay has missed its budget of 390 ps (specification,
section 14.1) in every tree since run 13: 548.2 ps on run 15's final
database. Run 15's tree, read with ``report_checks -format
full_clock_expanded`` on its 4_cts.odb (placement parasitics, SS), gives
the two kinds of path::

   free register u_pack.pb_req_addr[22]:
     core_clk (in) 63.3, delaybuf_59 to _62 (4 x 30 ps) 208.3, clkbuf_regs_0 236.7,
     register tree clkbuf_0 .. clkbuf_leaf_380 (8 levels, 29 to 48 ps each) 560.1
   gated register u_ring.g_ring[0].u_bank.g_buffer[1].data_q[56]:
     core_clk (in) 84.5, gate tree clkbuf_0 .. clkbuf_leaf_136 with delaybuf_19
     (8 levels) 402.9, ICGx1 GCLK 25.2, branch clkbuf_0 .. clkbuf_3_3__f (3 levels) 525.7

The tree builder takes the 686 clock gates as macro sinks, clustered in
fours (``Macro sinks will be clustered in groups of up to 4 and with maximum
cluster diameter of 84.0 um``, 172 clusters, four H-tree levels), and the
10,357 free registers on a tree of their own (clusters of 10 within 50 um,
932 clusters, seven levels). The gated registers set the insertion delay;
the delay buffers at the root of the register tree only bring the free ones
to the same arrival.

Each try below ran the flow's clock-tree stage (``do-cts`` with cts_pre.tcl
and cts_post.tcl, three threads) on a copy of run 15's 3_place.odb with
another ``CTS_ARGS``, and then ``make check-clock-tree`` on its 4_cts.odb
(placement parasitics, SS; columns as in the check). The first row is run
15's own tree, which run 16 builds again.

.. table:: Trees built from run 15's placement

   =====  ==============================================  ========  ============  =======  =========
   Tree   Options beyond run 15's                         Hold      Gates' clock  Skew     Insertion
                                                          buffers   pins (ps)     (ps)     delay (ps)
   =====  ==============================================  ========  ============  =======  =========
   run15  none: gates in clusters of 4 within 84 um,      795       371.0-509.6   89.3     594.3
          registers 10 within 50 um (automatic), BUFx12
   t1     gates in clusters of 16 within 60 um (45        2,612     283.9-473.7   144.4    554.0
          clusters, two H-tree levels)
   t2     t1, and registers in clusters of 24 within      2,277     283.9-450.6   155.0    549.5
          60 um (432 clusters, five levels)
   t3     BUFx24, BUFx16f and BUFx12, BUFx24 at the       2,330     302.9-442.3   126.5    573.9
          root, 100 um between buffers (registers
          automatic: 20 within 50 um, 564 clusters)
   t4     t3, and registers in clusters of 24 within      2,660     302.8-448.2   148.0    597.0
          60 um
   =====  ==============================================  ========  ============  =======  =========

Fewer levels ahead of the gates (t1, t2) take their clock pins about 90 ps
earlier, but sixteen gates with branches of different depth then share a
cluster buffer and can no longer be balanced one by one, so skew goes over
its budget; the latest gated register moves by 40 to 45 ps only. Stronger
buffers (t3, t4) take neither figure down. In every tree the earliest gated
register arrives at 394.5 ps or later (t2), so no balancing of this tree
reaches 390 ps: that needs a gated path of the port's 63 to 85 ps, about
four tree levels, the gate and one level behind it, where the builder now
puts eight levels ahead of the gate and three behind it. Run 16 keeps run
15's tree options, which are the only ones within the skew budget. The
insertion delay stays a listed miss, with run 16's figure.
