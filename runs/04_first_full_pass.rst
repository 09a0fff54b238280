=================================================
Run 04: first full pass, placement to sign-off
=================================================

The block was rebuilt from an empty build folder, with the RTL of commit
7fa9f97 and the flow of commit 2e64416, on 8 threads (14 for detailed
routing). Run 03's lessons
went into the clock tree step: each SRAM gets its own clock buffer at the
register leaf level, hold repair may use the HB delay cells from the tree on,
scan_en's setup paths are left out of the flow's repair, and revision B's 144
spare cells are placed around the centre of the marking unit's registers.

Placement
=========

The first placement of this pass, at commit 3880d66, had a functional worst
slack of -86.7 ps with ideal clocks, all of it in the rings::

   u_ring.g_ring[0].u_bank.read_pointer[8]$_SDFFE_PP0P_/D   -86.72 (VIOLATED)

The path ran from the registered PHY channel through an 8:1 multiplexer of
the rings' readable flags into each ring's pointer increment. Commit 7fa9f97
lets each ring decide its take from its own flag (the same function), and
the bench passed unchanged. Placed again, the worst functional path moved to
the scheduler's reset::

   u_sched.full[238]$_SDFF_PP0_/D   -107.96 (VIOLATED)
   startpoint u_csr.u_core.reset_q, 10 buffers across the die

Every unit has a reset register of its own in the RTL, but flat synthesis
merges the equal registers into one, whose fanout then crosses the die. The
repair after the tree buffered it well enough (below), so the RTL was left as
it is; a ``(* keep *)`` on each unit's register keeps them apart in synthesis
and is the fix if the path returns.

.. table:: Placement of run 04 (slow corner, ideal clocks, functional mode)

   ===================  ==================
   Figure               Value
   ===================  ==================
   Worst slack (ps)     -108.0
   TNS (ps)             -18,820.6
   Cells                96,722
   SLVT share           5.3%
   Floorplan check      pass
   ===================  ==================

Clock tree
==========

The tree took 22 minutes. After the SDC was read again against the built
tree, repair at both corners gave, in the flow's merged mode::

   [INFO RSZ-0046] Found 16858 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 2.72
   worst slack min -18.76

Hold repair still needed a delay cell on most scan inputs: the database holds
17,303 hold cells (HB cells now, where run 03 had 17,874 BUFx2). The cause is
clock skew, 286 ps for setup and 180 ps for hold at global route. The tree
builder puts the 686 clock gates on a tree of their own and balances their
branches coarsely against the free registers, so neighbouring flops of a chain
are clocked up to 180 ps apart. ``-balance_levels`` was given to the tree
builder, which reports it obsolete (CTS-0132), so it had no effect.

The spare cells were set dont_touch before their supplies were joined, and
global_connect skips such cells (ODB-0383, 292 warnings). The fix is in the
spare-cell script, and a hook before detailed routing joins the supplies of
any dont_touch cell and fails on a floating supply pin; on this database it
reported::

   route_pre: supplies joined on 146 dont_touch cells

Global route
============

Global routing took 32 minutes (9 of them in pin access), with no overflow::

   M2 47.29%  M3 43.28%  M4 26.85%  M5 14.73%  M6 14.94%  M7 0.94%
   [INFO GRT-0018] Total wirelength: 1171559 um
   globalroute__timing__setup__ws 1.19715
   globalroute__timing__hold__ws 19.5552

.. table:: Clock tree and global route, runs 03 and 04

   ====================  ===========  ===========
   Figure                Run 03       Run 04
   ====================  ===========  ===========
   Setup WNS (ps)        -42.75       +1.20
   Setup TNS (ps)        -579.7       0
   Hold WNS (ps)         +14.1        +19.6
   Overflow              0            0
   Instances             138,069      126,897
   Cell area (um2)       18,752       18,423
   Hold cells            17,874       17,303
   Clock skew (ps)       272          286
   Global route (min)    83           32
   ====================  ===========  ===========

With no overflow and setup met, detailed routing was started.

Detailed route
==============

The spare-cell fix changed the clock tree stage's inputs after the tree was
built, so the stamps would have rebuilt the tree. Detailed routing was
therefore started from the global route database by the stage targets
themselves (``make gds -o build/cwp/stamps/route.sha``), with the supply hook
of commit a5dabf3 in front of it. Pin access took 7 minutes, and the first
two iterations on 14 threads gave::

   [INFO DRT-0199]   Number of violations = 37779.
   [INFO DRT-0267] cpu time = 09:47:12, elapsed time = 00:45:09, memory = 38663.93 (MB)
   [INFO DRT-0199]   Number of violations = 4979.
   [INFO DRT-0267] cpu time = 13:40:56, elapsed time = 01:02:18, memory = 41578.49 (MB), peak = 46581.99 (MB)

After the second iteration, 1,365 of the violations are end-of-line keep-outs
on M2 and 858 are M3 spacing. The router converges, but at about an hour an
iteration and 46.6 GB at its peak on a 47 GB machine. The later detailed
route stages now run on 10 threads. The session ended during the third
iteration, so the ECO step, fill, the final database, GDS and the sign-off run
were not reached.

Sign-off so far
===============

With no final database, the checks that need it were run only to list them
as open (``--only`` on the other checks, in build/signoff-rest). The
synthesised netlist passed two checks that do not wait for the layout::

   PASS  size         2 of 2 items passed
   gatesim  synth/test=workload ... synth/test=picks: passes from seed1, seed2, seed3, ones

The bench, coverage (100% of 1,778 lines and 515 branches) and mutants (30 of
30, 20 of 20 in control logic) passed in runs of their own at commit ec67716.
Every other check stands in ``signoff/pending``.

Next
====

* Cut the clock skew between gated and free registers, so that fewer hold
  cells crowd M2 and routing takes less time.
* Route to the end, run the ECO step, and make the first full sign-off run
  with ``--record``.
