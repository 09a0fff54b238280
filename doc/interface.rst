==========================
Downhaul-CWP interface
==========================

1 Ports
=======

Every port except the clocks and resets is registered at the pin inside the
block. Input budgets and output budgets below are the time that the outside
takes, counted from the mean clock arrival at the block's registers. Outside
drivers are taken as BUFx2_ASAP7_75t_R, and loads as 5 fF (3 fF on the east
edge, where the PHY abuts).

.. table:: Port list

   ===================  ===  =====  =========  =====  ================  =========================================
   Port                 Dir  Width  Clock      Edge   Budget (ps)       Function
   ===================  ===  =====  =========  =====  ================  =========================================
   core_clk             in   1      (clock)    south                    core clock, 900 MHz
   core_rst_n           in   1      async      south                    core reset, active low
   cfg_clk              in   1      (clock)    north                    register-port clock, 200 MHz
   cfg_rst_n            in   1      async      north                    register-port reset, active low
   dl_valid             in   1      core_clk   west   450 in            descriptor valid
   dl_ready             out  1      core_clk   west   450 out           descriptor FIFO has room
   dl_queue             in   10     core_clk   west   450 in            queue number {asf, ll}
   dl_desc              in   64     core_clk   west   450 in            descriptor
   dl_pop_valid         out  1      core_clk   west   450 out           pop of one descriptor
   dl_pop_queue         out  10     core_clk   west   450 out           queue of the pop
   dl_pop_drop          out  1      core_clk   west   450 out           the popped frame was dropped
   dl_resync            out  1      core_clk   west   450 out           restart from the oldest unpopped descriptor
   pb_req_valid         out  1      core_clk   west   500 out           payload request
   pb_req_addr          out  26     core_clk   west   500 out           first word address
   pb_req_words         out  3      core_clk   west   500 out           words minus one
   pb_rvalid            in   1      core_clk   west   500 in            payload return word valid
   pb_rdata             in   64     core_clk   west   500 in            payload return word
   phy_rd_req           in   1      core_clk   east   400 in            ring read request
   phy_rd_chan          in   3      core_clk   east   400 in            channel to read
   phy_rd_valid         out  1      core_clk   east   390 out           read word valid
   phy_rd_first         out  1      core_clk   east   390 out           first word of a codeword
   phy_rd_profile       out  3      core_clk   east   390 out           codeword profile, on the first word
   phy_rd_ffp           out  11     core_clk   east   390 out           first-frame pointer, on the first word
   phy_rd_data          out  64     core_clk   east   390 out           codeword word
   ts_time              in   16     core_clk   north  450 in            DOCSIS timestamp bits 19 to 4
   csr_req              in   1      cfg_clk    north  2,500 in          register request
   csr_write            in   1      cfg_clk    north  2,500 in          write when high
   csr_addr             in   10     cfg_clk    north  2,500 in          word address
   csr_wdata            in   32     cfg_clk    north  2,500 in          write data
   csr_ack              out  1      cfg_clk    north  2,500 out         acknowledge
   csr_error            out  1      cfg_clk    north  2,500 out         access refused
   csr_rdata            out  32     cfg_clk    north  2,500 out         read data
   scan_en              in   1      (static)   south  3,000 in shift    scan shift enable
   scan_mode            in   1      (static)   south  3,000 in shift    scan mode
   scan_in              in   16     core_clk   south  3,000 in shift    chain inputs
   scan_out             out  16     core_clk   south  3,000 out shift   chain outputs
   ===================  ===  =====  =========  =====  ================  =========================================

The formats, the protocol of each interface and the register map are given in
the Downhaul-CWP block specification (sections 4, 9.1, 10 and 11).

2 Cycle timing
==============

.. table:: Fixed latencies at the ports

   ====================================================  ===========================================
   From                                                  To
   ====================================================  ===========================================
   ``phy_rd_req`` in cycle n                             read outputs in cycle n + 5
   ``dl_resync`` in cycle n                              ``dl_ready`` high no earlier than cycle n + 4
   ``dl_valid`` and ``dl_ready`` both high in cycle n    transfer in cycle n
   payload request in cycle n                            last word back by cycle n + 128 (outside limit)
   fill update of a frame                                next decision of that codeword within 8 cycles
   ====================================================  ===========================================

3 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. table:: Outcomes of meeting requests

   =================================================  ==========================================================================
   Case                                               Outcome
   =================================================  ==========================================================================
   Decision read and FIFO write on one cache bank     The decision read is served. The write waits, and ``dl_ready`` falls when
                                                      the FIFO fills.
   Decision read and sweep on one bank                The decision read is served and the sweep waits.
   FIFO write and sweep read on one cache bank        The FIFO write is served and the sweep waits.
   Sweep write and register read of QSTATE_SEL        The sweep write is served. The register read completes before the access
                                                      that follows it.
   Pick and arriving descriptor of one queue          Both take effect. The new descriptor goes to slot head + count, which the
                                                      pick does not change.
   Sweep delay read and a pick of the same queue      Free order: the sweep uses the head descriptor present when its read is
                                                      made.
   PHY read and packer write on one ring              The PHY read is served. The write buffer drains in a later cycle.
   Two PHY reads of one channel in adjacent cycles    The second returns ``phy_rd_valid`` low and does not advance the ring.
   Pops of one queue                                  In pick order. Pops of different queues are in no fixed order.
   Register access and core reset or clear pass       Refused with ``csr_error``. An access forwarded before the reset is either
                                                      refused or completed.
   Register write and cfg reset                       The write takes effect or does not. The configuration keeps its values.
   BIND write while the ASF holds a frame             Refused with ``csr_error`` while a queue of the ASF is cached or a frame
                                                      of the ASF is picked and not yet popped. The binding keeps its value. A
                                                      write that meets the ASF's last pop may be refused.
   Configuration write and a pick, decision or sweep  For STEP_THRESH, PI_TARGET, PI_GAIN, COUPLING, LL_WEIGHT and SWEEP_GAP: a
                                                      pick, decision or sweep update that starts after the write's ``csr_ack``
                                                      uses the new value, one that ended before ``csr_req`` rose uses the old
                                                      value, and one in between may use either. A credit in progress keeps
                                                      counting down, since a credit is loaded only at a classic pick.
   Write of zero to LFSR                              Refused with ``csr_error``. The state keeps its value.
   Descriptor for a full queue, or of length zero     Discarded and counted in LINK_ERRORS.
   Payload return with none outstanding               Discarded and counted in STRAY_RETURNS.
   Link transfer waiting at a core reset              Cancelled by ``dl_resync``. The queue manager restarts from the oldest
                                                      unpopped descriptor.
   =================================================  ==========================================================================

4 Revision B
============

Revision B keeps every port and latency of revision A. Three rows of the
register map (Downhaul-CWP block specification, section 11.2) read as below,
and the ramp itself is given in section 16 of that specification.

.. table:: Registers that differ in revision B

   =======  ===========  ======  ==========  ====================================================
   Address  Name         Access  Reset       Meaning
   =======  ===========  ======  ==========  ====================================================
   0x000    ID           RO      0x435700B1  block and revision
   0x004    STEP_THRESH  RW      0x00000280  [15:0] kept for software, no effect on marking
   0x00A    RAMP_MIN     RW      0x00000060  [7:0] ramp start in steps of 6.25 us (0x60 is 600 us)
   =======  ===========  ======  ==========  ====================================================

A RAMP_MIN write may meet decisions in progress. Every decision on a frame
transferred after the write's ``csr_ack`` uses the new value, and every
decision whose frame was popped before the write's ``csr_req`` rose uses the
old one. A decision in between may use either.
