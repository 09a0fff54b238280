=======================================
Run 03: clock tree and global route
=======================================

The placed design of run 02 was taken through the clock tree (SRAM clock pins
off the tree during its build and on register-tree leaves after it, clock
wires estimated on M5, the SDC read again once the tree was built, then setup
and hold repair at both corners) and global routing on M2 to M7, on 8
threads. The RTL was that of commit bd26a55, one commit older than the ECN
lane change of 3880d66, which is the same function.

Hold repair after the tree was the heavy step::

   [INFO RSZ-0046] Found 17724 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17874 hold buffers.

Most of these endpoints are scan inputs and SRAM pins, which the flow's
merged mode (scan_en free) times at the fast corner. Global routing finished
with no overflow (M2 47%, M3 44%, M4 27%, M5 15%, M6 14%, M7 1% used)::

   [INFO GRT-0018] Total wirelength: 1164730 um
   globalroute__timing__setup__ws -42.7451
   globalroute__timing__setup__tns -579.695
   globalroute__timing__hold__ws 14.057
   globalroute__clock__skew__setup 272.459
   globalroute__design__instance__count 138089
   globalroute__design__instance__area__stdcell 18751.9

.. table:: Before and after the clock tree

   ===================  ===============  ==================
   Figure               Placement        Global route
   ===================  ===============  ==================
   Setup WNS (ps)       +5.6 (ideal)     -42.75
   Setup TNS (ps)       0                -579.7
   Hold WNS (ps)        not judged       +14.1
   Instances            96,281           138,069
   Cell area (um2)      16,814           18,752
   ===================  ===============  ==================

Global routing took 83 minutes. Detailed routing, the final database, GDS and
the full sign-off run were not reached in this pass. The setup miss of 43 ps
is 3.8% of the period. Its cause and the hold buffer count (clock skew of 272
ps against the flops) are the next work, ahead of detailed routing.
