======================================================================
Run 20: revision B's slew counted, and its reference netlist (run 20b)
======================================================================

Run 19 left revision B with two sign-off misses (runs/19_both_revisions.rst):
one pin's slew at SS, spare_051/A at 0.3274 ns against 0.32 ns, which no
round of the ECO step repaired because its last extraction did not count
slew, and equiv's ``tool:`` row, 8 CRC registers undecided between
revision B's layout and its resynthesis. This run takes both to their
causes.

Before the run
==============

Slew in the ECO step's extraction (commit 84d1b88). eco_extract.tcl now
prints the number of pins over the slew limit and lists them;
eco_rounds.sh reads setup, hold and slew from the last extraction and
prints ``met`` or ``not met`` by all three; the rounds' limit is five.
Run on run 19's revision B database (``5_2_eco_3.odb``, the one that was
signed off), the new line reports the pin that sign-off found, at the same
figure::

   eco_extract: setup 23.60 ps, hold 2.74 ps, setup TNS 0.0 ps, slew violations 1
   spare_051/A                           320.00  327.39   -7.39 (VIOLATED)

A fourth repair on that database, tried by hand with eight threads, buffered
three nets (5 cells) and routed 8 nets again; its extraction read setup
+24.23 ps, hold +2.73 ps and no slew violation. ``make test`` shows the
rounds' verdict both ways (setup +23.60 ps with one slew violation is
``not met``, with none ``met``) and stops on an extraction line without a
slew count.

Run 20
======

``make signoff CWP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
commit 84d1b88, started at 16:03 in run 19's build folder, which the
machine had kept. It is not a run from an empty build folder: each stage
whose inputs' content had not changed was taken from run 19. It ended at
18:46 (163 min 20 s) with make's status 2, from the failed step below and
the insertion-delay check.

Revision A
----------

The ECO step's inputs had changed (eco_extract.tcl, eco_rounds.sh, the
rounds' limit), so it ran again on run 19's routed database and made the
same repair::

   eco_extract: setup 31.08 ps, hold -0.56 ps, setup TNS 0.0 ps, slew violations 0
   eco_route: 2 cells added, resized or moved, 0 removed, 4 nets to route again
   eco_extract: setup 31.08 ps, hold 3.11 ps, setup TNS 0.0 ps, slew violations 0
   eco_route: slew, setup and hold met after extraction, no repair

Fill, final stage and GDS followed (GDS at 16:32). The final database is
byte for byte run 19's (``cmp`` against the copy that revision B's ECO
took in run 19). Sign-off (``build/signoff_cwp.log``, 2,088 s on 8 jobs)::

   PASS  slack        36 of 36 items passed, 519 s
   PASS  electrical   13 of 13 items passed, 514 s
   PASS  drc          3 of 3 items passed, 2036 s
   figures: ... cell_area_um2=17195 wire_length_um=9.9059e+05 power_mw=124.36 period_ns=1.111
            setup_slack_ns=0.031082 hold_slack_ns=0.006196 ...
   SIGNOFF PASS cwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 19's, and the record rewrote runs/signoff.csv's
revision A rows unchanged. The own checks gave run 19's results: all pass
but the clock tree, core_clk insertion delay 548.1 ps against 390 ps
(skew 92.1 ps).

Revision B
----------

signoff-b-build ran beside revision A's sign-off. The bench passed its
twelve tests and the reference synthesis ran. The layout ECO itself was
not made again: its rule reads revision A's final database by name only,
so run 19's ECO database (5_2_ramp.odb) stood, made on a base equal to
run 20's. The ECO step's rounds ran again, since their scripts had
changed.

Their first round was killed by the kernel's out-of-memory killer at
16:53, in the router on its 3,712 nets, beside revision A's sign-off (8
jobs), with nothing started by hand; ``dmesg`` read ``Out of memory:
Killed process 15762 (openroad.bin) ... anon-rss:23800252kB``. make printed
``signoff-b: revb-gds FAIL``; the proof step (RAMP EQUIV PASS, 20 register
bits) ran, and the next step, which needs the final database, ran the
rounds again from 16:56, after the sign-off's heavy groups:

.. table:: Revision B's ECO step, run 20

   =====  ================  ===============  ==============  ==================
   Round  Extracted setup   Extracted slew   Repair          Nets routed,
          and hold (ps)     violations       (cells)         router time (s)
   =====  ================  ===============  ==============  ==================
   1      -337.41 / +1.45   64               44              3,712, 1,528
   2      -29.20 / +2.30    0                6               1,616, 1,094
   3      +14.43 / +2.50    6                7               454, 351
   4      +23.60 / +2.74    1                5               402, 255
   5      +24.23 / +2.73    0                none (met)
   =====  ================  ===============  ==============  ==================

Rounds 1 to 3 repeat run 19's to the hundredth of a picosecond; the fourth
is the one that run 19 lacked, and it matches the trial by hand::

   eco_rounds: round 5: eco_route: slew, setup and hold met after extraction, no repair
   eco_rounds: 62 cells added, resized or moved in all rounds
   revb: 72 cells touched by the ECO, 62 by the repair, 134 of 400
   CONE EQUIV PASS
   CONE EQUIV FAIL      (its bad case, as it should)

signoff-b-check then made the GDS (commit 070b9c1's change, used for the
first time, 18:18) and ran revision B's sign-off (``build/signoff_cwp_b.log``,
1,333 s on 8 jobs)::

   OPEN  equiv        5 of 6 items passed, 330 s
           error registers: 8 of 20810 registers' next states are undecided: u_pack.u_return.c1_data_crc[19], ... [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 337 s
   FAIL  electrical   13 of 14 items passed, 410 s
           fail pending/*: nothing fails under the pending row cwp_b:electrical: remove the row
   PASS  slack        36 of 36 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=17206 wire_length_um=9.9704e+05 power_mw=124.37 period_ns=1.111
            setup_slack_ns=0.024232 hold_slack_ns=0.006196 ... eco_cells_touched=135
   SIGNOFF FAIL cwp_b (not signed off): 27 passed; failed: electrical; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The slew miss is mended: every electrical item passes in both modes at
every corner (worst signal slew 0.2926 ns at SS, at spare_033/A), and the
group failed only on the row of signoff/pending that described the miss.
drc and lvs pass on the GDS that make wrote. equiv left the same 8 CRC
registers undecided (signoff 1.6d).

Revision B's own checks: scan flush of the 16 chains PASS; placed PASS
(114,544 cells, SLVT 5,156, 4.5%); decision stage PASS (worst slack 30.8
ps of 1,111.0 ps, 2.8%, at u_mark.decision_action[0]); clock tree FAIL on
core_clk insertion delay, 553.4 ps against 390 ps (skew 98.0 ps, budget
100 ps).

What the run found in the flow
------------------------------

* make signoff ran revision B's ECO rounds beside revision A's sign-off,
  and the first round's router (about 24 GB) and the sign-off's eight jobs
  did not fit in 48 GB. In run 19 the same kill was put down to a release
  run started by hand beside them; this run had none. Commit de046b1 runs
  only revision B's bench and syntheses beside revision A's sign-off
  (signoff-b-prep) and its layout ECO and proofs after it
  (signoff-b-build).
* Revision B's layout ECO did not depend on revision A's final database,
  only on its own scripts, so a revision A rebuilt with a different result
  would not have started it again. Here the two databases are the same
  bytes, so the result stands. Commit 48b1af0 makes the database's content
  a stage input (a stamp of its hash).

Revision B's reference netlist (run 20b)
========================================

equiv compares the final netlist with the synthesised one that the
configuration names. For revision B that was revision B's own synthesis
of its patched RTL, whose CRC XOR trees differ from those of revision A's
synthesis, which the layout was made from; the proof stopped at its
conflict limit on 8 CRC registers in runs 16, 19 and 20. The netlist that
revision B's layout is made from is revision A's synthesised netlist with
the ECO made in it. eco/ramp_netlist_eco.py already made that ECO on
revision A's netlist in memory, for the proof of the changed registers
before any layout (``make revb-equiv-synth``); it now also writes the
whole netlist (``make revb-synth-eco``, commit 3c2936a), and
signoff/cwp_b.toml names it.

Tried on run 19's revision B layout (``signoff run ... --only equiv,rtl,size``
with the new netlist, 3 jobs), the first version of the written netlist
gave::

   OPEN  equiv        5 of 6 items passed, 299 s
           fail registers: 1 of 20810 registers' next states differ from the synthesised netlist: u_csr.u_core.result_rdata[7]

The layout ECO splits a compare gate that the register read-back shares
with the decision compare (``ramp_eco: _114890_ split, 1 loads outside the
cone moved to ramp_eco_keep_0``); the netlist ECO did not, so in that
netlist the read-back of bit 7 followed the ramp point. With the same split
(the same gate, _114890_), and a dead inverter that synthesis keeps for a
kept wire (u_mark.step_greater[2], no load) passed over, the same
configuration gave::

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  gatesim      24 of 24 items passed, 1088 s
   PASS  size         2 of 2 items passed, 37 s

The cut that the proof of the changed registers reads is unchanged by
either edit (``cmp``).

Run 20b is ``make signoff-b-check CWP_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on commit ed10a59 (the two changes above and
signoff/pending without revision B's rows), started at 18:47 on run 20's
databases: revb-gds had nothing to do, revb-synth-eco wrote the reference
netlist, and sign-off and own checks ran.

Revision B's sign-off (``build/signoff_cwp_b.log``, 1,313 s on 8 jobs)::

   PASS  equiv        6 of 6 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  electrical   13 of 13 items passed, 378 s
   PASS  slack        36 of 36 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 679 s
   PASS  gatesim      24 of 24 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=1.0458e+05 die_area_um2=54252 core_area_um2=53543 cell_area_um2=17206
            wire_length_um=9.9704e+05 power_mw=124.37 period_ns=1.111 setup_slack_ns=0.024232
            hold_slack_ns=0.006196 ... eco_cells_touched=135
   SIGNOFF PASS cwp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B passes sign-off in both modes at every corner for the first
time. equiv decides all 20,810 registers against the reference netlist;
the CRC registers' own proof (CONE EQUIV PASS above) ran as well, against
revision B's own synthesis. runs/signoff.csv's revision B rows are this
sign-off's (synth_cells is now the reference netlist's, 104,584). The own
checks repeat run 20's: scan flush, placed (SLVT 4.5%) and decision stage
(30.8 ps, 2.8%) pass; the clock tree fails on core_clk insertion delay,
553.4 ps against 390 ps (skew 98.0 ps).

Release runs
============

With every ECO route done, ``signoff run signoff/cwp.toml --release --out
build/signoff/cwp_release -j 4`` and the same for signoff/cwp_b.toml ran
side by side on run 20's databases (19:14 to 19:53, commit ed10a59)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cwp_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions pass the release bars, with their figures within 2% of
runs/signoff.csv. No release is tagged on them: the pass rests on a
resumed run and a sign-off run again, not on one ``make signoff`` from an
empty build folder.

Run 21: one make signoff on the result
======================================

``make signoff CWP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
commit 896c26f, resumed in the same build folder, 19:54 to 20:52 (58 min
24 s). It is the first whole make signoff with revision B's layout ECO
after revision A's sign-off (de046b1) and with revision A's final database
as an input of revision B's ECO (48b1af0). The stamp of that input did not
exist yet, and writing it would have started revision B's ECO again on an
unchanged database, so it was written by hand before the run with
stamp.sh on revision A's final database, dated before run 19's ECO
database (``cmp`` and ``sha256sum`` showed run 19's copy and run 20's
database to be the same bytes, and the two SDC files the same). make
then kept the stamp, and no stage of either revision ran again; every
flow stage came from runs 19 and 20.

Revision A's sign-off ran beside revision B's bench and syntheses
(``build/signoff_b_prep.log``) and ended at 20:17 (1,343 s): ``SIGNOFF
PASS cwp: 28 passed``, the figures of runs 19 and 20; its own checks failed
only on core_clk insertion delay (548.1 ps). Revision B's proofs then ran
alone (``build/signoff_b_build.log``: RAMP EQUIV PASS, CONE EQUIV PASS, its
bad case failing), and its sign-off (1,421 s)::

   PASS  drc          3 of 3 items passed, 1421 s
   figures: ... synth_cells=1.0458e+05 ... cell_area_um2=17206 wire_length_um=9.9704e+05
            power_mw=124.37 period_ns=1.111 setup_slack_ns=0.024232 hold_slack_ns=0.006196 ...
   SIGNOFF PASS cwp_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks repeat run 20b's (clock tree: core_clk insertion delay
553.4 ps, skew 98.0 ps; the rest pass). make's status is 2, from the
insertion-delay check of each revision. runs/signoff.csv was rewritten with
the same figures. Peak memory stayed far below run 20's, since no ECO
route ran.

One make signoff has now given SIGNOFF PASS for both revisions, but in a
build folder kept from earlier runs, with one stamp written by hand. A
release rests on one make signoff from an empty build folder on this
commit, which has not been run: it rebuilds revision A (about 2 h 35 min
to its GDS in run 19) and revision B's ECO (about 1 h 45 min of rounds
and GDS in run 20).
