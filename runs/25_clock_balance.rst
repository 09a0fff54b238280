========================================================================
Run 25: the clock tree balanced, and a make signoff from an empty folder
========================================================================

Runs 22 and 24 laid out both revisions of the RTL with the BIND rule, and
both missed the specification's core_clk skew budget of 100 ps (120.5 ps and
123.8 ps) and came later in insertion delay than before the mend (590.1 ps
and 599.5 ps, where 548.1 ps and 553.4 ps had been the best). Run 25 first
tried trees on run 22's placement, then changed the tree stage (commits
3ae1322 and bb9d234) and started ``make signoff`` in an empty build folder.

Tree trials on run 22's placement
=================================

Each trial ran the tree stage on a copy of run 22's ``3_place.odb`` with
other tree-builder options, and then either the project's clock check
(``make check-clock-tree``) or the balancing script alone on the trial's
database. All figures are core_clk's functional registers at SS, late
arrival, on wires estimated from placement; the spare flops are not
counted. On run 22 this estimate came 31 ps later than the extracted
figure for the latest register (621.5 and 590.1 ps) and 3 ps lower in skew
(117.4 and 120.5 ps).

Run 22's tree, read with the same estimate, shows where the time goes. The
free registers have 14 buffers ahead of them: the root, five delay buffers
of the tree builder, the register tree's root, seven H-tree levels and the
leaf. The gated registers have 7 to 13 ahead of their gate, which the
builder clusters four to a buffer within 84 um, and two or three behind it.
The 512 BIND entry gates, with three registers each, have a root and a leaf
buffer of their own behind them, and their registers were the latest
(536.9 to 621.5 ps).

.. table:: Trees from run 22's placement, tree stage

   =====  ==================================================  ===========  ===========  =======
   Trial  Tree                                                Registers    Skew (ps)    Result
                                                              (ps)
   =====  ==================================================  ===========  ===========  =======
   r22    run 22's tree (the flow's options)                  504.1-621.5  117.4
   e1     one tree for gates and registers                    405.7-602.2  196.4        dropped
          (``-no_insertion_delay``)
   e4     e1, registers 24 within 60 um                       408.2-631.7  223.6        dropped
   e2     registers 24 within 60 um                           509.6-639.4  129.8        dropped
   e5     no delay buffers (``-delay_buffer_derate 0``)       504.1-631.0  126.8        dropped
   f1     r22, BIND gates drive their registers (step 1)      488.6-619.9  131.3
   f4     gates 8 within 40 um, step 1                        448.6-575.3  126.6
   f2     gates 16 within 60 um, step 1                       404.4-548.7  144.4        kept
   b60    f2, early branches delayed (step 2, 60 ps)          489.8-548.1  58.3         kept
   =====  ==================================================  ===========  ===========  =======

In e1 the free registers and the gates' clock pins arrive together (405.7
to 468.2 ps), and every gated register is later by its gate and branch,
up to 602.2 ps, with 196 ps of skew. Bigger register clusters (e2, e4) make
the leaves slower. ``-delay_buffer_derate 0`` (e5) left the figures much
as they were.
The gate tree's clusters decide the latest register: clusters of 16 gates
within 60 um take two levels off the gates' tree, and with the BIND gates
driving their registers the latest register is 71 ps earlier than in f1.
The builder then leaves 144 ps of skew, which the balancing step takes to
58.3 ps with 83 delay cells, without moving the latest register.

Three more changes were tried with the balancing script on these trees and
dropped:

* Gates tapped higher up the tree (each gate's clock pin moved up the chain
  ahead of it until its registers came no later than the latest free
  register): the upper nets' added wire took the latest free register from
  468.0 to 528.5 ps in e1.
* One level of buffers driven by each gate in place of the builder's
  branch: the ICGx1 gate cannot drive them, and their inputs arrived at
  715 ps.
* The builder's delay buffers removed, their loads on the net ahead: the
  latest register came later (567.1 ps for f2's tree, 595.2 ps for f4's),
  since the nets ahead then carried the delay buffers' loads.

A first version of the balancing step missed the buffers of the builder's
net repair (``max_length*``), so the spans above them lacked their
registers, and the root was delayed pass after pass (latest register
548.7 to 667.4 ps). It now takes every buffer on a clock path as a tree
cell (bb9d234).

The tree stage now
==================

The tree builder runs with the gates in clusters of up to 16 within 60 um
(``CTS_ARGS``). After the SRAM and reach buffers, ``clock_balance.tcl``
unbuffers the gated nets of at most four registers and delays, pass by
pass, each branch whose earliest register lies more than 60 ps before the
clock's latest (``CWP_CLOCK_WINDOW_PS``), with BUFx2_ASAP7_75t_L cells.
Specification section 14.2 describes it.

Revision A from an empty build folder
=====================================

``make signoff CWP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` started
at 19:09 in an empty build folder on commit 3ae1322. The balancing step's
fix (bb9d234) was committed at 19:37, while placement ran, and the tree
stage, which hashes its inputs when it starts (19:57), ran on it; no stage
before the tree reads the script. Synthesis and the floorplan gave run 22's
databases bit for bit. The placed database differs from run 22's as a file
(the cause was not looked for), and the tree stage gave the trial's
figures to the tenth of a picosecond.

The tree stage (``4_1_cts.log``)::

   clock_balance: 512 gates drive their registers directly, 2048 tree cells removed behind them
   clock_balance: pass 1, core_clk registers 404.4 to 548.7 ps, skew 144.4 ps
   clock_balance: pass 5, core_clk registers 489.8 to 548.1 ps, skew 58.3 ps
   [INFO RSZ-0032] Inserted 4335 hold buffers.

The balancing step added 83 delay cells. Hold repair after the tree
inserted 4,335 buffers, where run 22's took 2,342; the cause was not looked
for. Global routing ended with no overflow, setup +5.35 ps and hold +14.32
ps on its estimate, and 130,368 cells (run 22: +2.40 ps, +13.98 ps,
133,331). Detailed routing, on ten threads, took 2 h 18 min and peaked at
46.9 GB, with 33,351, 2,674, 1,208, 28, 9, 8, 8 and 0 violations after its
iterations. The ECO step's extraction found everything met and repaired
nothing::

   eco_extract: setup 21.48 ps, hold 1.60 ps, setup TNS 0.0 ps, slew violations 0
   eco_route: slew, setup and hold met after extraction, no repair

The GDS was written at 23:07, 3 h 58 min after the start. The project's
clock check on the final database with its extracted parasitics
(``make check-clock-tree CLOCK_ODB=.../6_final.odb``)::

   core_clk  register   22272     433.8     464.5     519.5      85.8        74.7
   core_clk  gated      10365     442.4     468.6     499.3      56.9        52.7
   core_clk  free       11907     433.8     460.9     519.5      85.8        74.7
   core_clk  gate         686     311.2     415.3     456.9     145.8       123.6
   clock_tree: cfg_clk skew 26.0 ps (budget 100), insertion delay 299.2 ps (budget 2500)
   clock_tree: core_clk skew 85.8 ps (budget 100), insertion delay 519.5 ps (budget 390)
   CLOCK TREE FAIL: core_clk insertion delay 519.5 ps above 390 ps

Extraction widened the skew by 16 ps over the tree stage's estimate after
hold repair (69.8 ps) and took the latest register 40 ps earlier (559.7
ps). The skew meets its budget with 14 ps to spare; the insertion delay is
29 ps earlier than the best figure before the mend (548.1 ps) and still
misses 390 ps.

.. table:: Revision A's clock tree, runs 22 and 25 (extracted, SS)

   ==============================  ===========  ===========
   Figure                          Run 22       Run 25
   ==============================  ===========  ===========
   core_clk skew (ps)              120.5        85.8
   core_clk insertion delay (ps)   590.1        519.5
   Gated registers (ps)            469.6-590.1  442.4-499.3
   Free registers (ps)             506.4-583.4  433.8-519.5
   cfg_clk skew (ps)               not quoted   26.0
   ==============================  ===========  ===========

Why 390 ps stays out of reach
=============================

In trial e1, one tree with the gates among the registers and no delay
buffers at all, the free registers alone arrived at 405.7 to 468.2 ps on
the tree stage's estimate, about 375 to 437 ps once extracted by run 22's
offset: the tree builder's BUFx12 tree on this outline, behind the clock
port's driving cell, is as late as the budget before any gate is counted.
Each gated register adds the ICGx1 gate and its branch. Three changes aimed
at the insertion delay were measured (the gate tree's clusters, gates moved
up the tree, one level of buffers behind each gate) and only the first
helped; 519.5 ps is the best figure on the current RTL.

Sign-off and own checks of revision A
=====================================

Sign-off ran from 23:07 to 23:51 and gave ``SIGNOFF PASS cwp: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``: setup
+21.48 ps at SS and hold +1.60 ps at FF (run 22: +20.44 ps and +4.07 ps),
clock slew 39.6 ps at TT, signal slew 0.275 ns at SS, IR drop 1.32% (VDD)
and 1.21% (VSS), 128.6 mW over the workload's window, 124,064 placed
cells of 18,419 um2 (run 22: 127,028 and 18,918 um2). The own checks::

   Vt mix: 124064 cells, LVT 33753, RVT 82923, SLVT 7388 (6.0%)
   mark_slack: 107 start registers, worst slack 362.4 of a 1111.0 period (32.6%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   own-scan-sim PASS
   own-xcheck PASS
   own-floorplan PASS
   own-placed PASS
   own-mark-slack PASS
   own-clock-tree FAIL
   OWN CHECKS FAIL

The clock check fails on the insertion-delay budget alone (519.5 ps
against 390 ps), as above. The decision stage keeps 32.6% of the period
(run 22: 36.5%), against the 30% that the specification asks. Revision
A's views were built from this database (``make views-a``, 13 files); its
pin positions are run 22's, byte for byte.

Not done
========

When this record was written, make signoff had gone on to revision B:
its bench and syntheses beside revision A's sign-off, then its layout ECO
on run 25's final database, proofs, sign-off and own checks, which take
about three hours here. Revision B's figures in the README are still run
24's, on run 22's tree.
