=========================================================
Run 15: clock pins within reach of their buffer
=========================================================

Run 15 is ``make signoff CWP_THREADS=12 SIGNOFF_ARGS=--record`` on commit
d454f94, in an empty build folder. It takes one fix for run 14's only
sign-off miss, clock slew at TT (88.5 ps against 60 ps at 20 of 20,811
clock pins), found by reading those pins' nets on run 14's final database
with sign-off's TT parasitics:

::

   u_ring.g_ring[0].u_bank.g_buffer[1].data_q[56]$_DFF_P_/CLK slew 88.532463
     net clknet_3_3__leaf_u_ring.g_ring[0].u_bank.g_buffer[1].u_gate.gated_clk
     driver clkbuf_3_3__f_u_ring.g_ring[0].u_bank.g_buffer[1].u_gate.gated_clk (187, 122)
     7 flops at (246..254, 139..153), wire 20.2 fF
   u_csr.u_cfg.u_command_gate.u_cell/CLK slew 68.140373
     net clknet_1_0_0_cfg_clk, driver at (4, 87), gate at (61, 162), wire 17.8 fF

The 20 pins hang on four nets. The tree builder puts the leaf buffers of a
gate's branch at the leaves of its H-tree and hangs each group of sinks on
the nearest one, however far: the seven flops of three ring buffers sat 60
to 97 um (Manhattan) from their leaf buffer, the cfg_clk gate 132 um from
its driver. Over all 3,250 clock nets, the farthest clock pin from its
driver (run 14, final database)::

   distance (um)   0-9   10-19  20-29  30-39  40-49  50-59  60-69  70-79  90-99  130-139
   clock nets     2433    692     68     24     20      4      4      2      2        1

Every pin over 60 ps was on one of the four nets of 70.8 to 132.1 um; the
four nets of 63.5 to 70.3 um met it. cts_post.tcl now mends each clock net whose clock pins lie more
than 50 um (CWP_CLOCK_REACH_UM) from its driver, before hold repair: a tree
buffer that drives only such pins moves to their centre, otherwise they get
a BUFx12 of their own there (specification, section 14.5). On run 14's
placement (a copy of its 3_place.odb, same tree), the clock tree stage
reported::

   cts_post: clkbuf_reach_0 drives 1 of the 8 clock pins of clknet_leaf_306_core_clk_regs (farthest 54.1 um ...)
   cts_post: clkbuf_reach_3 drives 3 of the 6 clock pins of clknet_3_3__leaf_..._g_buffer[8]... (farthest 53.6 um ...)
   cts_post: clkbuf_3_3__f_..._g_buffer[5]... moved to its 7 clock pins (farthest 96.6 um before, 10.5 um after)
   cts_post: clkbuf_3_3__f_..._g_buffer[1]... moved to its 7 clock pins (farthest 95.0 um before, 9.3 um after)
   cts_post: clkbuf_reach_5 drives 1 of the 1 clock pins of clknet_1_0_0_cfg_clk (farthest 132.1 um ...)

and the tree check on that database (placement parasitics, SS) read core_clk
skew 89.3 ps and insertion delay 594.3 ps, as on run 14's tree, and cfg_clk
skew 32.8 ps (budget 100).
