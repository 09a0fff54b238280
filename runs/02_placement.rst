==========================================
Run 02: first placement at PROFILES = 2
==========================================

The RTL at PROFILES = 2 was synthesized, floorplanned on an outline derived
from its cell area, scan-swapped, placed and stitched, on 8 threads.

Synthesis gave 97,677 cells and a chip area of 27,526 um2, of which 13,767
um2 are standard cells. At 52% this gives a core of 327.24 by 163.62 um, and
the floorplan check read::

   outline 327.240 x 163.620 um, utilisation 51.9% (synthesised netlist and macros)
   CHECK FLOORPLAN PASS

Global placement reported::

   [INFO GPL-1014] Final placement area: 16814.33 (+3.19%)

and the placed design, with scan flops and clock gates in and ideal clocks, at
the slow corner with 5% OCV and 30 ps setup uncertainty (merged mode of the
flow's SDC)::

   tns max 0.00
   wns max 0.00
   worst slack max 5.63
   Vt mix: 96281 cells, LVT 27366, RVT 64464, SLVT 4451 (4.6%)
   CHECK PLACED PASS

The first real placement, at PROFILES = 4 on the 288 by 144 um estimate
outline (69% utilisation), had a worst slack of -152.5 ps, most of it in the
scan-enable tree and the fanout of unbuffered selects. On the outline sized
from the synthesis the same RTL structure places with positive slack, so no
RTL change was made for placement timing.

``signoff run --early`` on the placed database passed lock, placement (taps),
constrained, exceptions and sdc (SIGNOFF PARTIAL), with 87,300 timed endpoints
and 12 exceptions covering 328 endpoints.

The place stage took 21 minutes (global placement 273 s). Hold is repaired
after the clock tree, so it is not judged here.
