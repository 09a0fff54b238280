==========================================================
Run 26: make signoff from an empty folder on a new machine
==========================================================

Run 25's build folder was on a machine that was replaced between sessions,
so revision B could not be taken on in it. Run 26 started ``make signoff``
again in an empty build folder (/var/cache/cwp-build26), at 02:16 on commit
e2b243c::

   make signoff CWP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

Between ce90a8b (run 25's records) and e2b243c only the order of make
signoff changed. Revision B's bench and syntheses need only revision A's
synthesised netlist, so they now start once it is made and run beside
revision A's floorplan and placement instead of beside its sign-off.
The own checks of each revision run beside its sign-off. No stage's
inputs changed from run 25's.

Revision A
==========

.. table:: Revision A's stages, run 26 (end times, elapsed time of the stage's main step)

   =================================  =====  ============  ===========
   Stage                              Ended  Elapsed       Peak memory
   =================================  =====  ============  ===========
   ``make test``                      02:17
   Synthesis (yosys)                  02:21  4 min 36 s    0.8 GB
   Floorplan                          02:28  3 min 8 s     1.4 GB
   Placement                          02:53  23 min        2.4 GB
   Placement checks and bad cases     03:03
   Clock tree, balancing, repair      03:16  11 min 37 s   2.8 GB
   Global route and repair            03:29  12 min 57 s   4.4 GB
   Detailed route                     06:09  2 h 39 min    47.6 GB
   ECO step (one extraction)          06:16
   Fill, final stage, report          06:33  14 min 29 s   5.9 GB
   GDS                                06:36
   =================================  =====  ============  ===========

Revision B's bench (12 of 12 tests passed), its synthesis and its
reference netlist (161 cells added, 38 reconnected) ran beside revision
A's floorplan and placement, from 02:22 to 02:32.

The tree stage gave run 25's figures::

   clock_balance: 512 gates drive their registers directly, 2048 tree cells removed behind them
   clock_balance: pass 1, core_clk registers 404.4 to 548.7 ps, skew 144.4 ps
   clock_balance: pass 5, core_clk registers 489.8 to 548.1 ps, skew 58.3 ps
   [INFO RSZ-0032] Inserted 4335 hold buffers.

Detailed routing on ten threads took 2 h 39 min (run 25: 2 h 18 min) and
left 33,374, 2,696, 1,211, 28, 9, 8, 8 and 0 violations after its
iterations (run 25: 33,351, 2,674, 1,208, 28, 9, 8, 8, 0), so the router
did not repeat run 25 to the wire at the same thread count. The ECO step's
extraction gave run 25's figures and repaired nothing::

   eco_extract: setup 21.48 ps, hold 1.60 ps, setup TNS 0.0 ps, slew violations 0
   eco_route: slew, setup and hold met after extraction, no repair

The GDS was written at 06:36, 4 h 20 min after the start.

Memory in detailed routing
--------------------------

The router's memory grew with the share of the die it had routed: 4.4 GB
when its first iteration started, 15.6 GB at 10%, 26.7 GB at 20%, 31.8 GB
at 30%, 40.6 GB at the end of the iteration, and 45.1 GB in its second
iteration. At 05:03 the process held 47.3 GB and the machine had 1.3 GB
left. The machine has no swap, so a 16 GB swap file was added by hand
(``swapon``) to keep the run from the kernel's out-of-memory killer; it was
not used (0 MB of swap when the router ended at 06:09, peak 47.6 GB). The
allocator is glibc's (no tcmalloc or jemalloc in ``ldd``); whether the
growth is held by the router or left by the allocator was not looked for.

Sign-off and own checks of revision A
-------------------------------------

Sign-off ran from 06:36 to 07:24 with the own checks beside it, and gave
``SIGNOFF PASS cwp: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``: setup +21.48 ps at SS and hold +1.60 ps at FF
(run 25: +21.48 ps and +1.60 ps), clock slew 39.6 ps at TT, signal slew
0.275 ns at SS, IR drop 1.32% (VDD) and 1.21% (VSS), 128.6 mW over the
workload's window, 124,064 placed cells of 18,419 um2, as in run 25. Its
``--record`` rewrote runs/signoff.csv's revision A rows; hold now reads
0.001596 ns where run 25 wrote 0.001599 ns, and setup 0.021482 ns where
run 25 wrote 0.02148 ns. The own checks (``build/own_checks_a.log``)::

   Vt mix: 124064 cells, LVT 33753, RVT 82923, SLVT 7388 (6.0%)
   mark_slack: 107 start registers, worst slack 362.5 of a 1111.0 period (32.6%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   core_clk  register   22272     433.8     464.5     519.5      85.7        74.6
   core_clk  gated      10365     442.4     468.5     499.3      56.9        52.7
   core_clk  free       11907     433.8     460.9     519.5      85.7        74.6
   clock_tree: cfg_clk skew 26.0 ps (budget 100), insertion delay 299.2 ps (budget 2500)
   clock_tree: core_clk skew 85.7 ps (budget 100), insertion delay 519.5 ps (budget 390)
   CLOCK TREE FAIL: core_clk insertion delay 519.5 ps above 390 ps
   own-scan-sim PASS
   own-xcheck PASS
   own-floorplan PASS
   own-placed PASS
   own-mark-slack PASS
   own-clock-tree FAIL
   OWN CHECKS FAIL

The clock check fails on the insertion-delay budget alone, as in run 25
(skew 85.7 ps there 85.8 ps; insertion delay 519.5 ps in both). Revision
A's views were built again from this database (``make views-a
CWP_THREADS=2``, beside the sign-off, 13 files); the 52 pin positions that
the integration datasheet's pin table gives equal those of its
``cwp_pins.tsv``.

Hold repair after the tree
==========================

Hold repair after the tree inserted 4,335 buffers in runs 25 and 26, and
2,342 in run 22. To find which part of the tree change did it, the tree
stage was run again on a copy of run 26's placed database, on two threads
beside the run, with parts of the change left out (``make -f
$FLOW_HOME/Makefile ... do-cts`` with ``CTS_ARGS``,
``CWP_CLOCK_DIRECT_MAX`` and ``CWP_CLOCK_WINDOW_PS`` on the command line;
a window of 10,000 ps delays no branch, and a limit of 0 unbuffers no
gate):

.. table:: Hold repair after the tree, by tree, on run 26's placement

   ======================================  ===========  =========  ==========  ===========
   Tree                                    Registers    Skew (ps)  Endpoints   Hold
                                           (ps)                    to repair   buffers
   ======================================  ===========  =========  ==========  ===========
   builder's clusters, no balancing step   504.1-621.5  117.4      4,341       2,342
   (run 22's tree)
   the same, gates with at most four       488.6-619.9  131.3      4,016       2,154
   registers driving them (step 1)
   gates 16 within 60 um, step 1           404.4-548.7  144.4      3,693       1,690
   the same, early branches delayed        489.8-548.1  58.3       3,654       4,335
   (step 2; runs 25 and 26)
   ======================================  ===========  =========  ==========  ===========

The register spans are the balancing script's at its first pass (after
its last pass for the last row), on estimated wires; the endpoints to
repair are the repair's own count of hold violations against its 15 ps
margin (RSZ-0046). The first three rows ran on two
threads, the last is the flow's own tree stage on twelve.

The tree without the change gave run 22's figures exactly (registers
504.1 to 621.5 ps, 2,342 hold buffers), so run 26's placement is run 22's
for the tree, and the hold repair does not depend on the thread count
between 2 and 12 here.

``flow/scripts/hold_cause.tcl`` takes the hold buffers out of a copy of a
tree stage's database and counts, by clock branch, the core_clk registers
whose worst data input has less hold slack than the 15 ps margin on
estimated wires, as the repair saw it:

.. table:: core_clk registers below the hold margin before repair, by the capture register's branch

   ======================  ===============  ================  ================================
   Capture branch          Run 26's tree    Run 26's tree,    Run 22's tree (tree stage
                                            delay cells out   without the change)
   ======================  ===============  ================  ================================
   direct (gate drives)    198 of 1,536     166 of 1,536      none
   delayed (balance cell)  1,476 of 7,787   none              none
   gated, other            336 of 1,262     1,649 of 8,829    2,361 of 10,365
   free                    693 of 11,683    800 of 11,903     799 of 11,903
   In all                  2,703            2,615             3,160
   Of these on scan input  2,246                              2,428
   ======================  ===============  ================  ================================

Most of them are scan links between registers of the same kind of branch
(1,189 of the delayed ones launched from a delayed register, 192 of the
gated ones from a gated register). The probe also sums each counted
register's shortfall below the margin: 38,061 ps on run 26's tree and
47,800 ps with its delay cells taken out, so by this measure the delay
cells do not deepen the misses either. Run 22's tree has more registers
below the margin than run 26's, and the repair counted 4,341 endpoints to
repair there against 3,654, yet it needed 2,342 buffers there against
4,335.

So the balancing step's delay cells, not the gate tree's clusters or the
unbuffered gates, are what takes the hold repair from about 1,700 buffers
to 4,335 (the table above), and the static count of misses does not show
why. The scan chains are reordered by clock net after the balancing step
(``scan_reorder.tcl``); one more tree stage with the reorder ahead of the
balancing (a copy of ``cts_post.tcl`` with the two lines swapped, as
``POST_CTS_TCL``, two threads) found 3,833 endpoints to repair and
inserted 4,514 buffers, so the order of the two is not the cause either.
Read at each corner apart, the counted registers' shortfall at FF sums
to 35,652 ps on run 26's tree and 41,720 ps with its delay cells taken
out (at SS 23,601 ps and 34,435 ps), so neither corner shows deeper misses
with the delay cells. The repair's own choice of buffer places and counts
was not read, and the cause stays open. The repaired design meets hold (+1.60 ps at
FF in sign-off); the cost is about 2,600 HB4xp67 cells, 2% of the placed
cells.

Revision B
==========

Revision B's layout ECO on run 26's final database (``make
signoff-b-build``, log ``build/signoff_b_build.log``) ran from 07:24 to
09:25, after revision A's sign-off and own checks::

   ramp_eco: 71 cells added, 0 resized, 0 moved (71 of 400), 227298 fill and 4 dead buffers removed
   route_touched: 122604 held nets restored, 1258 nets routed, 0 router violations left, 1697 s in all
   eco_extract: setup -367.77 ps, hold 2.42 ps, setup TNS -1208.2 ps, slew violations 187
   eco_route: 70 cells added, resized or moved, 0 removed, 145 nets to route again
   eco_route: 0 router violations left on the touched nets
   eco_extract: setup 6.03 ps, hold 2.93 ps, setup TNS 0.0 ps, slew violations 1
   eco_route: 2 cells added, resized or moved, 0 removed, 5 nets to route again
   eco_extract: setup 10.39 ps, hold 2.89 ps, setup TNS 0.0 ps, slew violations 0
   eco_rounds: 72 cells added, resized or moved in all rounds
   revb: 71 cells touched by the ECO, 72 by the repair, 143 of 400
   RAMP EQUIV PASS: 20 register bits of 5 registers equal revision B's RTL
   CONE EQUIV PASS

and the bad case of the cone proof failed as it must. The GDS was
written at 09:18. Revision B's sign-off (``make signoff-b-check``) began
at about 09:21 with the own checks beside it (``build/own_checks_b.log``)::

   SCAN PASS
   Vt mix: 124169 cells, LVT 33811, RVT 82949, SLVT 7409 (6.0%)
   mark_slack: 107 start registers, worst slack 24.1 of a 1111.0 period (2.2%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   core_clk  register   22280     434.2     465.9     522.8      88.6        77.2
   core_clk  gated      10365     442.5     469.1     501.1      58.6        54.3
   core_clk  free       11915     434.2     463.0     522.8      88.6        77.2
   clock_tree: cfg_clk skew 37.0 ps (budget 100), insertion delay 311.2 ps (budget 2500)
   clock_tree: core_clk skew 88.6 ps (budget 100), insertion delay 522.8 ps (budget 390)
   CLOCK TREE FAIL: core_clk insertion delay 522.8 ps above 390 ps
   own-scan-sim PASS
   own-placed PASS
   own-mark-slack PASS
   own-clock-tree FAIL
   OWN CHECKS FAIL

On revision B's final database the core_clk skew, 88.6 ps, is within the
100 ps budget, and the insertion delay, 522.8 ps, is earlier than the
553.4 ps of before the mend; the clock check fails on the 390 ps budget
alone, as revision A's. (The same figures came from a clock check run by
hand on the same database at 09:16, and 88.6 ps and 522.8 ps from one on
the database after the first repair round.)

Sign-off's lvs group failed on this layout::

   FAIL  lvs          6 of 7 items passed, 728 s
           fail shorts: 1 shorts: _013844_ to ramp_eco__019 to u_sched.g_binding[302].entry_clk

ramp_eco__019 is a new net of the ECO, driven by the spare NAND2
``spare_028`` at (129.2, 125.8) um; ``_013844_`` is the QN output of
``u_sched.g_binding[430].entry[0]`` beside it, and the third net is a
BIND entry gate's clock net, which since run 25 the gate drives directly.
In sign-off's DEF of the final database (``build/signoff/cwp_b/layout/final.def``)
ramp_eco__019 has an M3 segment at x = 129.645 um from y = 126.135 to
126.207 um, with M2 jogs to it, and the clock net has an M3 wire on the
same track from y = 125.901 to 129.141 um, under its non-default rule
(CTS_NDR_312, with tapered segments at its pins): the two overlap on M3.
The two nets' wires in the ECO step's databases (read with a short
OpenROAD script on copies of each) show where it came in:

* after the layout ECO (``5_2_ramp.odb``) and after the first repair round
  (``5_2_eco_1.odb``) the two nets do not overlap; ramp_eco__019's M3 stub
  at x = 129.636 to 129.654 um (y = 126.126 to 126.216 um) is already
  there after the first round;
* after the second round (``5_2_eco_2.odb``) ramp_eco__019's wire is
  unchanged shape for shape, as a held net's is (a net routed again from
  scratch could give the same wire, which was not ruled out), and the
  clock net has a new wire, so it was released from a window and routed
  again: its new M3
  runs at x = 129.636 to 129.654 um from y = 125.892 to 129.150 um,
  through the held stub. That round reported ``0 router violations left
  on the touched nets``.

So the router laid the released clock net, which has a non-default rule,
across ramp_eco__019's wire, held or routed in the same round, without
reporting a short. Why it did not see
the held shape was not looked at in this session; the next layout of
revision B needs that mended, or a check of shorts between routed and held
nets after each round. Revision B of run 26 is therefore not signed off: its sign-off
was still running its other groups when this record was written, and its
verdict cannot be a pass. Revision B's signed-off layout stays run 24's.

The whole command
=================

From an empty folder the release takes about 7 h 55 min here: revision A
to its GDS 4 h 20 min, its sign-off with the own checks beside it 48 min,
revision B's layout ECO and proofs 2 h 1 min, its sign-off and own checks
about 50 min. A working session is 8 hours, and the machine and its build
folder were replaced between the sessions of runs 25 and 26, so the
command has not yet finished within one session on the mended RTL. Its
longest steps are detailed routing (2 h 39 min on ten threads, held there
by memory) and revision B's three routes of touched nets (20 to 35 min
each in run 24); revision B's layout ECO still waits for revision A's
sign-off for memory (runs 19 and 20).
