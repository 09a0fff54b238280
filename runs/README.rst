========
Runs
========

Each run that decided something has a record below. Slack is at the slow
corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty) unless stated.

.. table:: Runs of the cwp block

   ===  ========================  ============  ========  ========  =========  ========  =====  =======  ==========  =======
   Run  What                      Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells    Area (um2)  Commit
   ===  ========================  ============  ========  ========  =========  ========  =====  =======  ==========  =======
   01   trial synthesis, sizing   synthesis     not run   not run   not run    n/a       n/a    106,882  15,077      f12fdbd
   02   first placement, P = 2    placement     +5.6      0         not run    n/a       n/a    96,281   16,814      bd26a55
   03   clock tree, global route  global route  -42.75    -579.7    +14.1      0         n/a    138,069  18,752      bd26a55
   04   first full pass           detail route  +1.20     0         +19.6      0         4,979  126,877  18,423      7fa9f97
   05   run 04 routed further     detail route  +1.20     0         +19.6      0         3,171  126,877  18,423      7fa9f97
   06   scan order, layer usage   global route  -0.78     -0.78     +17.3      0         n/a    124,053  18,134      7fa9f97
   07   first GDS, full sign-off  sign-off      +17.70    0         +8.85      0         3,816  124,053  18,134      7fa9f97
   07b  run 07, ECO step fixed    drc, routing  +17.70    0         +8.85      0         3,816  124,053  18,134      7fa9f97
   08   empty build folder        final         +40.70    0         +4.41      0         3,537  123,896  18,125      61220ab
   09   one make signoff          sign-off      +18.11    0         +5.22      0         3,467  123,900  18,124      61220ab
   10   kept flops, scan_mode     global route  +0.94     0         +18.18     0         n/a    123,260  n/a         61220ab
   11   run 10 repeated, probes   global route  +0.94     0         +18.18     0         n/a    123,260  n/a         61220ab
   12   hold margin 15 ps         detail route  +0.38     0         +14.29     0         2,262  113,441  n/a         61220ab
   13   fixed RTL, grid, cells    detail route  +23.22    0         +4.66      0         2,887  115,198  n/a         57283f8
   14   cells out, padded flops   sign-off      +33.04    0         +6.97      0         0      120,779  17,197      57283f8
   15   clock-pin reach           sign-off      +31.59    0         +4.49      0         0      120,740  17,195      57283f8
   16   one make signoff, rev A   sign-off      +31.07    0         +6.20      0         0      120,740  17,195      57283f8
   16B  revision B ECO            sign-off      -98.75    -244.5    +6.20      n/a       0      n/a      17,203      57283f8
   17   held patches, ECO rounds  sign-off      +31.07    0         +6.20      0         0      120,740  17,195      57283f8
   17B  revision B, ECO rounds    ECO step      +15.32    0         +2.54      n/a       0      n/a      n/a         57283f8
   18   make signoff, stopped     detail route  lost      lost      lost       lost      n/a    lost     n/a         57283f8
   19   one make signoff, rev A   sign-off      +31.08    0         +6.20      0         0      120,740  17,195      57283f8
   19B  revision B, ECO rounds    sign-off      +23.60    0         +6.20      n/a       0      n/a      17,205      57283f8
   20   make signoff, resumed     sign-off      +31.08    0         +6.20      0         0      120,740  17,195      57283f8
   20B  revision B, slew, ref.    sign-off      +24.23    0         +6.20      n/a       0      n/a      17,206      57283f8
   21   make signoff, both        sign-off      +31.08    0         +6.20      0         0      120,740  17,195      57283f8
   21B  revision B                sign-off      +24.23    0         +6.20      n/a       0      n/a      17,206      57283f8
   22   BIND mend, rev A          sign-off      +20.44    0         +4.07      0         0      127,028  18,918      3415d5f
   23   packer rates, bench       bench         n/a       n/a       n/a        n/a       n/a    n/a      n/a         3415d5f
   24B  revision B, BIND mend     sign-off      +9.28     0         +4.06      n/a       0      127,142  18,931      3415d5f
   25   tree balanced, rev A      sign-off      +21.48    0         +1.60      0         0      124,064  18,419      3415d5f
   26   new machine, rev A        sign-off      +21.48    0         +1.60      0         0      124,064  18,419      3415d5f
   ===  ========================  ============  ========  ========  =========  ========  =====  =======  ==========  =======

Cells and area are standard cells only. Run 01's figures are for PROFILES = 4,
its RTL as of the commit named; run 02 is at PROFILES = 2. Run 04's slack and
hold are the flow's at global route, and its DRC count is the router's after
its second iteration, where the session ended. Run 05 continued run 04's
detailed routing and was stopped after its third iteration; its slack is
run 04's at global route. Run 06 is the flow of commit ad7f060; its figures
are at global route. Run 07 is the flow of commit 77ae328, with detailed
routing capped after its second iteration; its slack is sign-off's on the
extracted layout (setup at SS, hold at FF, functional mode), and its DRC
count is the router's own (sign-off's checker found 46,050 markers, most of
them where the ECO step had dropped the router's patch wires). Run 07b
reran the fixed ECO step, fill, final and GDS by hand on run 07's route,
and sign-off's drc, lvs and routing groups on them (2,725 checker markers). Run 08
started ``make signoff`` in an empty build folder on the flow of commit
d005498; its final stage and sign-off ran on commit 9f5b7c1 (Vt-swap ECO),
its slack is the flow's final report (one SPEF for both corners), and its
DRC count is the router's own. Run 09 is one ``make signoff`` from an empty
build folder on commit 008de7c; its slack is sign-off's on the extracted
layout, and its DRC count is the router's own. Run 10 is the flow of
commit 4c36173 to global route, and run 11 repeats it on another machine
with the same figures. Run 12's slack is the flow's at global route, and
its DRC count the router's after its third iteration, where it was
stopped. Run 13's slack is the ECO step's on its extracted layout (routing
capped after two iterations), and its DRC count the router's. Run 14 is one
``make signoff`` from an empty build folder on commit 6895272; its slack is
sign-off's, its DRC count the router's (zero; sign-off's drc passed), and
its cells those at global route. Run 15 is ``make signoff`` from an empty
build folder on commit d454f94, stopped in its ECO step's second full
route; fill, final stage, GDS, sign-off (without ``--record``) and the own
checks were then run by hand on the routed database from before that step.
Its slack is sign-off's, its DRC count the router's, and its cells those at
global route. Run 16 is one ``make signoff SIGNOFF_ARGS=--record`` from an
empty build folder on commit 8e5083c (release 1.0); 16B is revision B in
the same run, the ECO on run 16's final database with revision B's RTL,
whose slack and area are sign-off's, its TNS the sum over its 4 missing
endpoints, and its DRC count the router's own on the touched nets (sign-off
found 48 routing and 8 drc markers). Run 17 is ``make signoff
CWP_THREADS=10 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` on commit ed2304e,
started on a copy of run 16's build folder with run 16's detailed route
taken over (its database given a later date by hand, since the new stage
had the same inputs); its revision A figures are sign-off's and equal run
16's. 17B is revision B in the same run: its slack and hold are the ECO
step's last extraction, since the machine was replaced while its sign-off
ran, and its DRC count is the router's own. Run 18 is ``make signoff
CWP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from an empty build
folder on commit 8ab8396, ended in detailed routing by a restart of the
environment; its build folder and log were lost with the machine, so its
figures are too.
Run 19 is the same command on commit 0c3c12b (the same flow inputs) from an
empty build folder; its revision A figures are sign-off's, its DRC count
the router's, and its cells those at global route. 19B is revision B in the
same run: its slack and area are sign-off's, and its DRC count the
router's own on the touched nets (sign-off's routing passed; its drc ran
on the GDS afterwards, runs/19_both_revisions.rst). Run 20 is the same
command on commit 84d1b88, resumed in run 19's build folder: its stages
up to detailed routing, and their figures (overflow, DRC count, cells),
are run 19's, and its ECO step, final stage and sign-off ran again, with
a final database byte for byte run 19's. 20B is revision B in the same
run: its ECO step's five rounds, with slew counted, on run 19's layout
ECO; its slack and area are sign-off's in run 20b (``make
signoff-b-check`` on commit ed10a59 on the same layout, SIGNOFF PASS),
equal to run 20's own sign-off of it, and its DRC count the router's own
on the touched nets (runs/20_slew_and_reference.rst). Run 21 and 21B are
``make signoff`` on commit 896c26f in the same build folder, with one
stamp written by hand (that record): no flow stage ran, and both
sign-offs passed with run 20's and 20b's figures. Run 22 is ``make
signoff CWP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from an
empty build folder on the mended RTL (commit 3415d5f), stopped by its
placement check and taken on in the same folder on commit f8b1983
(runs/22_bind_in_flight.rst). Its figures are sign-off's, its DRC count
the router's, and its cells sign-off's placed count; revision B's steps
had not finished when the session ended. Run 23 ran the workload test
under other loads (runs/23_packer_rates.rst). Run 24 is revision B on run
22's final database, in the same build folder on commit db4c89b (``make
signoff-b-build`` and then ``make signoff-b-check``, runs/24_revb_mended.rst):
there is no revision A row, since revision A's stages and sign-off were
run 22's. Its slack and area are sign-off's, its DRC count the router's
own on the touched nets (sign-off's routing and drc passed), and its cells
the own check's placed count. Run 25 is ``make signoff CWP_THREADS=12
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from an empty build folder on
commit 3ae1322, whose tree stage ran on bb9d234's balancing script, after
tree trials on run 22's placement (runs/25_clock_balance.rst); its figures
are sign-off's, its DRC count the router's, and its cells sign-off's
placed count. Revision B's steps in it had not run when its row was
written. Run 26 is the same command from an empty build folder on another
machine, on commit e2b243c (make signoff's order changed, no stage input),
since run 25's folder was lost with its machine
(runs/26_one_release.rst); its figures are sign-off's, its DRC count the
router's, and its cells sign-off's placed count. Revision B's steps in it
were running when its row was written. Cells count taps and exclude fill. The commit column names the
RTL.

``runs/signoff.csv`` is generated: ``signoff run signoff/cwp.toml --record``
(``make signoff SIGNOFF_ARGS=--record``) writes the figures of a full
sign-off run to it. Its revision A rows are run 26's, and its revision B
rows run 24's.
