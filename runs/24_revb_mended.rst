=======================================================
Run 24: revision B laid out on the mended RTL
=======================================================

Run 22 laid out and signed off revision A on the RTL with the BIND rule
(commit 3415d5f), and its session ended while revision B's layout ECO ran.
Run 24 made revision B on run 22's final database, in the same build
folder, on commit db4c89b. Between f8b1983 and db4c89b only documents,
runs/ and the packer-rates target changed, so no stage of revision A was
redone and revision A's sign-off stands as run 22's.

The commands, one after the other, with ten threads for the flow (run 22's
detailed routing had reached 48.2 GB of the machine's 48.3 GB at twelve)::

   make signoff-b-build CWP_THREADS=10
   make signoff-b-check CWP_THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

The first ran from 13:07 to 15:11, the second to 16:08. Nothing else ran
beside them. Revision B's bench and reference netlist were run 22's
(``make revb-test``: twelve of twelve tests passed; ``make revb-synth-eco``:
161 cells added, 38 reconnected).

Layout ECO
==========

The layout ECO (``5_2_ramp_eco.log``) on run 22's final database mapped
the ramp as in runs 16 to 20::

   ramp_eco: 147 cells in the decision cone, 31 compare pins to the ramp point
   ramp_eco: 82 gates on spare cells, 71 new cells
   ramp_eco: 71 cells added, 0 resized, 0 moved (71 of 400), 229039 fill and 4 dead buffers removed
   ramp_eco: 16 chains of 1397 to 1398 flops
   route_touched: 124789 held nets restored, 1523 nets routed, 0 router violations left, 1201 s in all

The ECO step then ran its rounds of extraction and repair
(``build/cwp_b/5_2_eco_rounds.log``; each round's extraction reads the
repair of the round before):

.. table:: Revision B's ECO step, run 24

   =====  ================  ===============  ==========  ====================  ===========
   Round  Extracted setup   Extracted slew   Repair      Nets routed           Peak memory
          and hold (ps)     violations       (cells)     (released), seconds
   =====  ================  ===============  ==========  ====================  ===========
   ECO    (not extracted)   (not extracted)  71          1,523 (1,288), 1,201  20.5 GB
   1      -362.55 / +4.07   133              62          3,647 (3,518), 2,128  27.0 GB
   2      -24.28 / +4.06    17               13          1,278 (1,248), 1,392  19.0 GB
   3      +9.28 / +4.06     0                none (met)
   =====  ================  ===============  ==========  ====================  ===========

Every route ended with no router violation. The step's count::

   eco_rounds: 75 cells added, resized or moved in all rounds
   revb: 71 cells touched by the ECO, 75 by the repair, 146 of 400

The extracted setup of round 1 is the ramp's path through the decision
stage before repair, as in run 19 (-337.41 ps). Memory peaked at 27.0 GB
with ten threads, with nothing beside the ECO step. Fill, the final stage
and the GDS followed (GDS at 15:09). The proofs of the changed registers::

   RAMP EQUIV PASS: 20 register bits of 5 registers equal revision B's RTL
   CONE EQUIV PASS
   revb: _120633_ made an XOR2 in the bad gate netlist
   CONE EQUIV FAIL

The last two lines are the bad case of the CRC registers' own proof, which
must fail.

Sign-off of revision B
======================

``signoff run signoff/cwp_b.toml`` (``build/signoff_cwp_b.log``, 2,631 s on
8 jobs, with ``--record``)::

   PASS  frozen       4 of 4 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  slack        36 of 36 items passed, 949 s
   PASS  drc          3 of 3 items passed, 2631 s
   figures: ... synth_cells=1.1592e+05 die_area_um2=54252 core_area_um2=53543 cell_area_um2=18931
            wire_length_um=1.07e+06 power_mw=129.66 period_ns=1.111 setup_slack_ns=0.009281
            hold_slack_ns=0.004057 ... eco_cells_touched=149
   SIGNOFF PASS cwp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 149 cells touched (the step's own count is 146). Its
frozen group found no change to the clock tree, pins or outline. The bench
inside sign-off took 66 s, over the 40 s that it notes as slow for gatesim
and mutants; both passed.

The own checks on revision B's final database (scan shift simulation,
placement and Vt mix, the decision stage's slack, the clock tree) pass
except the clock tree's::

   scan: 16 chains of 1,397 to 1,398 flops, SCAN PASS
   Vt mix: 127142 cells, LVT 35465, RVT 84268, SLVT 7409 (5.8%)
   mark_slack: 107 start registers, worst slack 9.3 of a 1111.0 period (0.8%) at u_mark.decision_action[0]$_DFF_P_/D, corner slow
   core_clk  register   22280     475.7     529.5     599.5     123.8       111.6
   core_clk  gated      10365     475.7     524.1     599.5     123.8       111.6
   core_clk  free       11915     506.8     534.2     584.9      78.2        68.0
   CLOCK TREE FAIL: core_clk skew 123.8 ps above 100 ps; core_clk insertion delay 599.5 ps above 390 ps

The decision stage has used its slack for the ramp, so its check asks only
that the stage meets timing (+9.3 ps). The ECO's eight flops joined the
tree's leaves (22,280 registers against run 22's 22,272), and the clock
tree's figures moved by 3.3 ps of skew and 9.4 ps of insertion delay
against revision A's on the same tree.

.. table:: Revision A (run 22) and revision B (run 24) on the mended RTL

   =============================  ===================  ===================
   Figure                         Revision A, run 22   Revision B, run 24
   =============================  ===================  ===================
   Sign-off                       PASS, 28 groups      PASS, 29 groups
   Setup at SS (ps)               +20.44               +9.28
   Hold at FF (ps)                +4.07                +4.06
   Worst signal slew at SS (ns)   0.301                0.315
   Clock slew at TT (ps)          43.6                 43.6
   IR drop, VDD and VSS           1.33%, 1.22%         1.33%, 1.22%
   Power, window (mW)             129.6                129.7
   Placed cells                   127,028              127,142
   Cell area (um2)                18,918               18,931
   ECO cells (sign-off's count)   n/a                  149 of 400
   Decision stage slack           36.5%                +9.3 ps, 0.8%
   core_clk skew (ps)             120.5                123.8
   core_clk insertion delay (ps)  590.1                599.5
   =============================  ===================  ===================

Hand-off views of revision B were built from its final database afterwards
(``make views-b CWP_THREADS=8``).

Not done
========

Both clock-tree budgets stay missed in both revisions. The tree is frozen
for revision B's ECO, so a better tree means a new layout of revision A
and a new ECO; no tree option was tried on run 22's placement. No release
run was made, and no release is tagged on the mended RTL.
