===========================
Downhaul-CWP integration
===========================

1 Design
========

The block (``cwp``) is one flat ASAP7 macro with two clocks, twenty 256x64
SRAMs and 400 signal pins on its four edges. Signals are routed on M1 to M7,
and M8 and M9 carry only the supply, whose straps are the block's supply pins.
It is delivered in two revisions that share the outline, the pins and the
supply grid and differ in the low-latency marking logic (section 8). The
function, the register map and the protocol of each interface are given in
the Downhaul-CWP block specification, and the port list in the Downhaul-CWP
interface.

The main physical figures are listed below. Coordinates in this datasheet are
in um from the lower left corner of the die.

.. table:: Outline and layers

   ======================  ==============================================
   Item                    Value
   ======================  ==============================================
   Die                     329.40 x 164.70 um
   Core                    327.24 x 163.62 um, from (1.08, 0.54)
   Signal pins             M4 on the west and east edges, M5 on the north
                           and south edges, 0.120 um long, 0.024 um wide
   Supply pins             VDD and VSS straps on M8 and M9
   Routing inside          M1 to M7
   SRAM macros             20 ``fakeram_256x64``
   ======================  ==============================================

2 Clocks
========

The two clocks are asynchronous to each other. Each is propagated through
the block's own clock tree, and the block's registers see it after the tree's
latency.

.. table:: Clocks

   ========  ==================  ============  =============  ============================================
   Clock     Pin                 Period, func  Period, shift  Ports timed on it
   ========  ==================  ============  =============  ============================================
   core_clk  south, x = 191.244  1.111 ns      10 ns          every port but ``csr_*`` and ``scan_in[15]``
   cfg_clk   north, x = 53.628   5.0 ns        10 ns          ``csr_*`` and ``scan_in[15]``
   ========  ==================  ============  =============  ============================================

The block's clock-tree budgets at SS hold the insertion delay from each
clock pin to the registers below 390 ps for core_clk and 2,500 ps for cfg_clk,
and the skew below 100 ps (Downhaul-CWP block specification, section 14.1).
The port budgets of section 4 count from the mean arrival at the registers, so
the chip must clock the block's neighbours about that much later than the
block's clock pin, over branches that share only the chip's trunk with the
block's tree.

The block's constraints take 30 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, 5% on-chip variation on cell and net delays, and
10% on the SRAMs' delays, since their timing view is typical only.

The register port crosses between the clocks through two-flop synchronisers,
with the data held beside them. The data settle within one core_clk period of
launch, before the synchronised strobe selects them, so every crossing is
bounded to 1,111 ps in each direction and has no hold check. Each port is
timed on the clock of the registers behind it, so no crossing lies at the
block's pins.

3 Resets and synchronisers
==========================

Both resets are asynchronous and active low. Each passes a two-flop
synchroniser in its own domain, behind which every functional flop uses a
synchronous reset, and each unit registers its reset once more where it
enters.

.. table:: Resets

   ==========  ==================  ========  =======================================================
   Reset       Pin                 Domain    Clears
   ==========  ==================  ========  =======================================================
   core_rst_n  south, x = 192.012  core_clk  every core_clk flop, the configuration registers included
   cfg_rst_n   north, x = 53.868   cfg_clk   the register port and its handshake only
   ==========  ==================  ========  =======================================================

The flops have no asynchronous reset, so assertion and release both pass the
synchroniser. The domain's clock must therefore run while its reset is low,
and a reset is seen only once a rising edge of that clock has sampled it.
Either edge of a reset may fall anywhere in the clock period. Each reset pin
must stay low over at least four rising edges of its domain's clock. The
reset takes effect on the fourth rising edge after the pin falls, and the
ports are closed from then until the release (for a core reset, until the
clear pass ends). Before that edge, the outputs keep their earlier values,
which are undefined at power-up. The path from
each reset pin to its synchroniser's first stage is bounded to 1,111 ps and
has no hold check. After a core reset is released, the block
clears its queue state in 256 core_clk cycles and keeps every port closed
until then. Traffic resumes only when software sets CTRL.ENABLE (Downhaul-CWP
block specification, section 3.1). While ``scan_mode`` is high, both
synchroniser outputs are held inactive.

4 Port budgets
==============

Every port except the clocks and resets is registered at the pin inside the
block. An input budget is the latest arrival at the pin, and an output budget
is the part of the period that the outside keeps after the pin. Both are
counted from the mean clock arrival at the block's registers, and every
minimum budget is 0 ps. The outside drivers are taken as
``BUFx2_ASAP7_75t_R``.

.. table:: Budgets by interface

   ===============  =========================  ========  =====  ==========  ===========  ====
   Interface        Ports                      Clock     Edge   Input (ps)  Output (ps)  Load
   ===============  =========================  ========  =====  ==========  ===========  ====
   Descriptor link  ``dl_*``                   core_clk  west   450         450          5 fF
   Packet buffer    ``pb_*``                   core_clk  west   500         500          5 fF
   PHY read         ``phy_*``                  core_clk  east   400         390          3 fF
   Timestamp        ``ts_time``                core_clk  north  450                      5 fF
   Register port    ``csr_*``                  cfg_clk   north  2,500       2,500        5 fF
   Scan, shift      ``scan_*``                 core_clk  south  3,000       3,000        5 fF
   Scan, func       ``scan_*``                 core_clk  south  450         450          5 fF
   ===============  =========================  ========  =====  ==========  ===========  ====

``scan_in[15]`` feeds the cfg_clk flops that lead chain 15, so its budget is
counted on cfg_clk. In the functional mode ``scan_en`` and ``scan_mode`` are
held low and the chain ends are register pins that nothing reads, so the scan
ports are held to the descriptor link's budget rather than left untimed.

Note that the Liberty views of section 7 time every arc from the clock pin,
with the block's clock-tree latency inside it, while the budgets above count
from the clock's mean arrival at the registers.

5 Pins
======

5.1 Signal pins
---------------

The pins are ordered edge by edge, west, east, north and south. Along the
west and east edges they run from south to north, along the north and south
edges from west to east, and every bus runs from bit 0 upward. The abstract
lists its pins in this order, with VDD and VSS after the signal pins, and the
views include the position of every pin in the same order (section 9).

The groups below are given with the centre of their first and last pin
along the edge. West and east pins reach 0.120 um into the die from the edge,
and north and south pins likewise. The positions are those of run 26's
revision A database (build/views/a/cwp_pins.tsv), equal to run 16's, and
revision B keeps them. They follow from the frozen outline.

.. table:: Pin order and positions

   =====  ==========  ================================  =====  ==========  =========
   Edge   Order       Pins                              Layer  First (um)  Last (um)
   =====  ==========  ================================  =====  ==========  =========
   west   1           ``pb_req_valid``                  M4     44.940
   west   2 to 27     ``pb_req_addr[0]`` to ``[25]``    M4     45.708      65.628
   west   28 to 30    ``pb_req_words[0]`` to ``[2]``    M4     66.444      68.028
   west   31          ``pb_rvalid``                     M4     68.796
   west   32 to 95    ``pb_rdata[0]`` to ``[63]``       M4     69.612      119.772
   west   96          ``dl_valid``                      M4     121.356
   west   97          ``dl_ready``                      M4     121.836
   west   98 to 107   ``dl_queue[0]`` to ``[9]``        M4     122.316     126.636
   west   108 to 171  ``dl_desc[0]`` to ``[63]``        M4     127.116     157.260
   west   172         ``dl_pop_valid``                  M4     157.740
   west   173 to 182  ``dl_pop_queue[0]`` to ``[9]``    M4     158.220     162.540
   west   183         ``dl_pop_drop``                   M4     163.020
   west   184         ``dl_resync``                     M4     163.500
   east   1           ``phy_rd_req``                    M4     44.988
   east   2 to 4      ``phy_rd_chan[0]`` to ``[2]``     M4     45.900      47.676
   east   5           ``phy_rd_valid``                  M4     48.588
   east   6           ``phy_rd_first``                  M4     49.500
   east   7 to 9      ``phy_rd_profile[0]`` to ``[2]``  M4     50.364      52.188
   east   10 to 20    ``phy_rd_ffp[0]`` to ``[10]``     M4     53.100      62.076
   east   21 to 84    ``phy_rd_data[0]`` to ``[63]``    M4     62.988      119.724
   north  1           ``cfg_clk``                       M5     53.628
   north  2           ``cfg_rst_n``                     M5     53.868
   north  3           ``csr_req``                       M5     54.108
   north  4           ``csr_write``                     M5     54.396
   north  5 to 14     ``csr_addr[0]`` to ``[9]``        M5     54.636      57.372
   north  15 to 46    ``csr_wdata[0]`` to ``[31]``      M5     57.612      65.868
   north  47          ``csr_ack``                       M5     66.684
   north  48          ``csr_error``                     M5     66.924
   north  49 to 80    ``csr_rdata[0]`` to ``[31]``      M5     67.164      75.420
   north  81 to 96    ``ts_time[0]`` to ``[15]``        M5     117.564     138.396
   south  1           ``scan_en``                       M5     54.060
   south  2           ``scan_mode``                     M5     55.164
   south  3 to 18     ``scan_in[0]`` to ``[15]``        M5     56.796      74.988
   south  19          ``core_clk``                      M5     191.244
   south  20          ``core_rst_n``                    M5     192.012
   south  21 to 36    ``scan_out[0]`` to ``[15]``       M5     245.052     265.260
   =====  ==========  ================================  =====  ==========  =========

5.2 Supply pins
---------------

The supply pins are the straps of the block's top two layers, in VSS and VDD
pairs. M8 straps run east-west across the core and M9 straps north-south, all
1.6 um wide at a pitch of 21.6 um, with 2.0 um between the straps of a pair.
The straps below are read from run 11's database.

.. table:: Supply straps

   ====  =====  ===========  ======  ====================  ======================
   Net   Layer  Direction    Straps  First centre (um)     Extent (um)
   ====  =====  ===========  ======  ====================  ======================
   VSS   M8     east-west    8       y = 4.540             x = 1.08 to 328.32
   VDD   M8     east-west    8       y = 8.140             x = 1.08 to 328.44
   VSS   M9     north-south  15      x = 5.080             y = 0.531 to 164.169
   VDD   M9     north-south  15      x = 8.680             y = 0.531 to 164.169
   ====  =====  ===========  ======  ====================  ======================

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the top routes no signal across the block and connects the supply to the M8
and M9 strap shapes.

5.3 IR drop
-----------

The block's share of the chip's IR-drop budget is the specification's limit.
The static drop inside the block, from its M8 and M9 pins to every cell and
SRAM, must stay within 3% of the supply on each rail, with 2.0 mW taken for
each SRAM at full activity. The chip's grid must therefore deliver the supply
at the block's pins within what remains of the chip's budget.

Sign-off's figures on run 09's final layout are listed below.

.. table:: Supply figures of run 09

   ===============================  =======  ============================================
   Figure                           Limit    Run 09
   ===============================  =======  ============================================
   Static IR drop, VDD              3%       1.30% (9.09 mV, at ring 5's SRAM)
   Static IR drop, VSS              3%       1.20%
   Power, workload at TT                     124.3 mW, of which 91.0 mW in the SRAMs
   ===============================  =======  ============================================

The SRAMs' share is the figure that their Liberty states.

6 Scan
======

Every functional flop is a scan flop, stitched into 16 chains whose lengths
differ by one flop at most. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, each ``scan_in`` pin has a buffer beside it, and each
``scan_out`` pin is driven from the chain's last flop through a gate with
``scan_mode``, so the scan outputs stay low in functional operation. Chain 15
begins with every cfg_clk flop and continues through a lockup latch into
core_clk flops. The clock gates take ``scan_en`` on their test enable, and no
chain ends on a synchroniser's first stage.

The chains are shifted in the shift mode below.

.. table:: Shift mode

   ==========================  ===========================================
   Item                        Value
   ==========================  ===========================================
   ``scan_en``, ``scan_mode``  both high for the whole shift
   core_clk, cfg_clk           10 ns each
   ``scan_in``, ``scan_out``   3,000 ps budgets, as in section 4
   Chains in run 09            16 of 1,295 to 1,296 flops, 92 cfg_clk flops
                               at the head of chain 15
   Chains in run 11            16 of 1,300 to 1,301 flops, 88 cfg_clk flops
                               at the head of chain 15
   ==========================  ===========================================

Run 11 is on the current flow, which keeps every flip-flop through
synthesis. The constraints have no capture mode, so a capture cycle
(``scan_en`` low with ``scan_mode`` high) is not timed.

7 Timing views
==============

Each Liberty view models the functional mode at one corner, built in a
session that loads that corner alone. The corners rest on the libraries
below.

.. table:: Corners of the timing views

   ====  ===========================  =============  =====================  ==========
   View  Standard cells               Conditions     SRAM                   Parasitics
   ====  ===========================  =============  =====================  ==========
   slow  ASAP7 SS, LVT, RVT and SLVT  0.63 V, 100 C  typical, 0.70 V, 25 C  slow SPEF
   fast  ASAP7 FF, LVT, RVT and SLVT  0.77 V, 0 C    typical, 0.70 V, 25 C  fast SPEF
   ====  ===========================  =============  =====================  ==========

The views are characterised from the functional constraints with every input
left undriven, because a driving cell would be counted into every arc. The
top sets its own drivers. During characterisation the timer sets the port
delays, the loads and the derates aside, so the views carry neither the 5%
on-chip variation nor the SRAMs' 10%, and the top applies its own. Input
setup and hold are single values for an ideal input edge. Clock-to-output
delay and output transition are tables of the output load. The kit has one
set of extraction rules, so both SPEF files hold the same parasitics and the
corners differ in their cells alone.

The SRAM has a typical view only, and it is used at both corners. Paths into
and out of the SRAMs are therefore estimates at the slow and fast corners,
covered by the 10% derate in the block's own timing. Since every port is
registered at the pin, no arc of the Liberty views passes through an SRAM,
and the estimate concerns the block's internal slack. On run 26's extracted
layout of revision A, sign-off measured +21.5 ps of setup slack at the slow
corner and +1.6 ps of hold slack at the fast corner, in both modes.

The shift mode has no Liberty view. Shift timing at the top uses the netlist,
the SPEF and the shift-mode constraints. The constraint files name an
internal register's clock pin as the reference of each port delay, so they
apply with the block's own netlist only.

8 Revisions
===========

Revision B replaces revision A's low-latency step mark with a ramp
(Downhaul-CWP block specification, section 16). The mark probability rises
linearly from zero at a sojourn of 4 x RAMP_MIN units to one 256 units
(400 us) later, and the low-latency decision takes the larger of the ramp and
``p_coupled``. Revision B keeps every port and latency of revision A
(Downhaul-CWP interface, section 4), and it is made as an ECO on revision A's
routed database from the spare cells beside the marking logic.

The differences are listed below.

.. table:: Revision A and revision B

   =====================  ========================================  =================================================
   Item                   Revision A                                Revision B
   =====================  ========================================  =================================================
   Low-latency mark       step mark at STEP_THRESH                  larger of the ramp and ``p_coupled``
   ID (0x000)             0x435700A1                                0x435700B1
   STEP_THRESH (0x004)    step threshold, reset 0x280 (1 ms)        kept for software, no effect on marking
   Register 0x00A         reserved, reads zero, writes ignored      RAMP_MIN, ramp start in steps of 6.25 us,
                                                                    reset 0x60 (600 us)
   Marking logic          decision stage with at least 30% slack,   the ramp from spare cells, budgeted at RAMP_MIN's
                          spare cells beside it                     8 flops and about 120 gates
   Layout                 the flow's final database                 ECO on revision A's routed database
   Outline, pins, supply  sections 1 and 5                          as revision A
   Views                  ``build/views/a``                         ``build/views/b``
   =====================  ========================================  =================================================

The decision stage's slack is 32.6% of the core_clk period at the slow corner
in runs 25 and 26, against the 30% that the specification asks of revision A. In
revision B the ramp uses it, and the stage meets timing with +9.3 ps (run
24).

9 Views and rebuild
===================

Views are built, not committed, and every view is rebuilt from the commit.
``make views`` writes one folder for each revision, whose files are listed
below.

.. table:: Files of a views folder

   ======================  ================================================================
   File                    Content
   ======================  ================================================================
   cwp.gds                 layout, with the SRAMs as empty ``fakeram_256x64`` cells
   cwp.v                   netlist without physical-only cells
   cwp.lef                 abstract, pins in the order of section 5
   cwp_pins.tsv            every signal pin in that order, with its layer and centre
   cwp_func.sdc            constraints of the functional mode
   cwp_shift.sdc           constraints of the shift mode
   cwp_slow.spef           parasitics of the slow corner
   cwp_fast.spef           parasitics of the fast corner
   cwp_slow.lib            timing view of the slow corner
   cwp_fast.lib            timing view of the fast corner
   cwp_slow_model.sdc      constraints that the slow timing view was characterised from
   cwp_fast_model.sdc      constraints that the fast timing view was characterised from
   cwp_sources.sha256      SHA-256 of the database and GDS that the views came from
   ======================  ================================================================

The views of each revision come from its own final database and GDS, with
the commands below. Each corner's timing view is written in a session of its
own, and the constraints of each mode afterwards with both corners' SPEF.

.. table:: Rebuild commands

   =====================================================================  ================================================
   Command                                                                Result
   =====================================================================  ================================================
   ``make views``                                                         both revisions' views: the flow, and revision
                                                                          B's ECO, to their final databases and GDS
                                                                          where they are not current, then
                                                                          build/views/a and build/views/b
   ``make views-a``, ``make views-b``                                     one revision's views
   ``make views-one CWP_VIEWS_ODB=<final database> CWP_VIEWS=<folder>``   views of any final database, with its GDS
                                                                          beside it (``CWP_VIEWS_GDS`` names another)
   ``make signoff``                                                       both revisions: the flow, sign-off and the
                                                                          project's own checks of revision A, then
                                                                          revision B's ECO, sign-off and own checks
   =====================================================================  ================================================

Both revisions' layouts of the current RTL, with the BIND rule of the
specification's section 11.2 (commit 3415d5f's RTL), pass sign-off:
revision A's from run 26 (SIGNOFF PASS, setup +21.5 ps, hold +1.6 ps) and
revision B's, the ECO on run 22's database, from run 24 (SIGNOFF PASS,
setup +9.3 ps, hold +4.1 ps). Revision A's views are built from run 26's
database and are the ones to integrate. Revision A's clock tree meets the
specification's core_clk skew budget (85.7 ps against 100 ps) and misses
its insertion-delay budget (519.5 ps against 390 ps). Revision B's layout
of run 24 keeps run 22's tree, with 123.8 ps of skew and 599.5 ps of
insertion delay, and its views were in a build folder that is lost with
its machine; revision B's views are built again (``make views-b``) once it
is laid out on revision A's current database. The timing views include
these figures.
Release 1.0 (commit 8e5083c) is of the RTL before the rule, and no release
is tagged on the current one.
