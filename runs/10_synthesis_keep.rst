=====================================================================
Run 10: kept flip-flops and the scan_mode repair, to global route
=====================================================================

Run 10 is ``make grt CWP_THREADS=12`` on commit 4c36173 (RTL of commit
61220ab), in an empty build folder (run 09's folder was moved out). It
tries the two flow changes made after run 09 up to global route: synthesis
without FSM recoding and with the flip-flops kept from merging (commit
4c36173), and the second repair pass over the nets behind scan_mode
(commit f081fdb). Detailed routing, the final stage and sign-off were not
run in this session.

Stage times: synthesis 2:46, floorplan 1:59, global placement 6:46,
resizing 3:40, detailed placement 2:56, clock tree 8:35, global route 9:06.

The resizer's second pass, and the scan stitching on the kept flops::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 2 nets.
   scan_stitch: 20806 flops in 16 chains of 1300 to 1301, 88 cfg_clk flops lead chain 15
   scan_reorder: 20807 chain elements; links between clock nets 15728 before, 3811 after; link length 62560 um before, 82814 um after; 0 link buffers removed

Global route (``5_1_grt.json``)::

   globalroute__timing__setup__ws 0.943357
   globalroute__timing__hold__ws 18.1772
   globalroute__timing__drv__max_slew 0
   globalroute__design__instance__count__hold_buffer 356
   globalroute__design__instance__count__stdcell 123260
   globalroute__design__instance__utilization 0.599876

No overflow (M2 53.1%, M3 51.4% of capacity). Against run 09 at the same
stage: setup +0.94 ps (-0.18), hold +18.2 ps (+19.4), slew misses 0 (3),
123,260 standard cells with taps (123,900). Keeping the flip-flops cost no
timing and no cells at this stage.

What follows
============

* Detailed routing, the ECO step, the final stage and a full sign-off run
  from this global route; then sign-off's rtl group on the layout.
