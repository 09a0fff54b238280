# ---------------------------------------------------------------
# config.mk  Flow settings for cwp on asap7
# ---------------------------------------------------------------

export DESIGN_NAME     = cwp
export DESIGN_NICKNAME = cwp
export PLATFORM        = asap7

CWP_DESIGN_JSON ?= design.json
CWP_FLOW_DIR    ?= flow
export CWP_FLOW_DIR

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
# The RTL list comes from the design description; SRAM models under tb/ are
# simulation views and never reach synthesis.
export VERILOG_FILES       = $(shell $(CWP_FLOW_DIR)/scripts/rtl_files.py $(CWP_DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS = $(shell $(CWP_FLOW_DIR)/scripts/rtl_files.py $(CWP_DESIGN_JSON) inc)
export SDC_FILE            = $(CWP_FLOW_DIR)/cwp.sdc
export CWP_SDC             = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------
# Corners and cells
# ---------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT; SLVT is held below
# 28% of the cells by the check after placement.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CWP_SLVT_MAX_PCT = 28
# Every repair_design round (floorplan, placement, global route) fixes slew
# to 80% of the Liberty limit: run 07 left 106 pins over the specification's
# 0.32 ns at SS once extracted, since global route's estimate was short.
export SLEW_MARGIN     = 20

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 0
# -nofsm: state machines keep the RTL's encoding and register names, so that
# sign-off's RTL comparison pairs them (run 09: 213 bits of 52 registers
# were recoded and found no partner).
export SYNTH_ARGS           = -noabc -nofsm
export ADDER_MAP_FILE       =
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The flow's synthesis script, with flip-flops named after their registers
# and kept from merging
export SYNTH_SCRIPT         = $(CWP_FLOW_DIR)/scripts/synth_names.tcl

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# Standard-cell area after synthesis (um2). The outline is derived from it at
# 52% utilisation and a 2:1 aspect, and is frozen with the RTL.
export CWP_CELL_AREA_UM2  = 13770
export CWP_UTILISATION    = 0.52
export CWP_UTIL_TOLERANCE = 0.02
export CWP_DIE_MARGIN_UM  = 0.54
export CWP_WEST_STRIP_UM  = 15.0
export CWP_EAST_STRIP_UM  = 25.0
export CWP_MIN_CHANNEL_UM = 14.0
export CWP_PIN_HALO_UM    = 3.0
export CWP_BAND_HALO_UM   = 1.08
export CWP_SCAN_CHAINS    = 16
export CWP_ASYNC_PORTS    = core_rst_n cfg_rst_n

export PRE_FLOORPLAN_TCL   = $(CWP_FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL       = $(CWP_FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(CWP_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CWP_FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL         = $(CWP_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(CWP_FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(CWP_FLOW_DIR)/scripts/check_supply.tcl

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
export PLACE_DENSITY          = 0.45
export POST_GLOBAL_PLACE_TCL  = $(CWP_FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(CWP_FLOW_DIR)/scripts/supply_connect.tcl
# Placement's repair passes over the nets behind scan_mode, which case
# analysis holds: a second pass with the hold lifted (resize_post.tcl).
export POST_RESIZE_TCL        = $(CWP_FLOW_DIR)/scripts/resize_post.tcl
# One site of padding each side of every cell, in global and detailed
# placement: run 07's router left 1,092 M2 end-of-line keep-outs at cell
# pins after two iterations (3,816 violations in all) with cells abutted.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Two sites each side of the scan flops in every legalisation
# (padding.tcl). SDFHx1's scan enable is an M2 strip across nearly the
# whole cell, 0.12 um from its right edge, on the track beside the rail;
# it carried 659 of the 2,887 router violations after run 13's second
# iteration, the most of any pin.
export CWP_PAD_MASTERS = SDFHx1_ASAP7_75t_L 2

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
export PRE_CTS_TCL            = $(CWP_FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(CWP_FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# CTS_ARGS replaces the flow's own flags, so they are repeated. The tree
# builder puts the 686 clock gates on a tree of their own. In clusters of
# up to 16 within 60 um (its own choice is 4 within 84 um), that tree has
# two levels fewer ahead of the gates: on run 22's placement the latest
# register arrived at 548.7 ps where the builder's clusters gave 619.9 ps
# (with clock_balance.tcl's first step in both), and the skew it leaves,
# 144 ps, is taken down by clock_balance.tcl. -balance_levels is obsolete
# in this OpenROAD (CTS-0132) and did nothing.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L \
                                -macro_clustering_size 16 -macro_clustering_max_diameter 60
# clock_balance.tcl, after the tree: gated nets of at most
# CWP_CLOCK_DIRECT_MAX registers lose their own tree buffers, and branches
# whose earliest register lies more than CWP_CLOCK_WINDOW_PS before the
# latest get CWP_CLOCK_DELAY_CELL cells ahead of them. The window is 60 ps
# against the specification's 100 ps of skew, since extraction moved run
# 22's skew by 3 ps and its latest register by 31 ps from this estimate.
export CWP_CLOCK_DIRECT_MAX   = 4
export CWP_CLOCK_WINDOW_PS    = 60
export CWP_CLOCK_DELAY_CELL   = BUFx2_ASAP7_75t_L
# Hold is repaired to 15 ps, the most that extraction took off the global
# route's hold figure (run 09: +19.4 to +5.2 ps). At 20 ps, 9,925 scan
# links that meet hold by 15 to 20 ps took a delay cell each (run 11).
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
# Clock pins farther than this from their driver (Manhattan) get a tree
# buffer moved to them or one of their own (cts_post.tcl). Run 14's 20
# clock pins over the specification's 60 ps of slew at TT were 70 to
# 132 um from their drivers, and none within 60 um missed.
export CWP_CLOCK_REACH_UM     = 50
# Budgets of the own clock-tree check at SS, from the specification's
# Clock tree section: clock, skew and insertion delay (ps)
export CWP_CLOCK_BUDGETS_PS   = core_clk 100  390 \
                                cfg_clk  100 2500

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(CWP_FLOW_DIR)/scripts/groute_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(CWP_FLOW_DIR)/scripts/route_pre.tcl

# ---------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------
# The router reports its violations after every iteration, so that the
# first two can be read by cause while it goes on. CWP_DRT_END_ITER caps it
# for a look at the later stages; while it is set, the antenna repair after
# routing and the ECO step's repair are not run, since each would route the
# remaining violations again.
export CWP_DRT_END_ITER ?=
CWP_DRT_ARGS = -verbose 1 -drc_report_iter_step 1
ifneq ($(CWP_DRT_END_ITER),)
CWP_DRT_ARGS += -droute_end_iter $(CWP_DRT_END_ITER)
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
endif
export DETAILED_ROUTE_ARGS = $(CWP_DRT_ARGS)
# The ECO steps on a routed database (eco_route.tcl, ramp_eco.tcl) route
# only the touched nets, with every other net held (route_touched.tcl), in
# up to CWP_ECO_DRT_ITERATIONS router iterations. Held nets with a shape on
# M1 to M3 within 0.5 um of a cell that a touched net reaches are routed
# too: on run 14's final database the 237 nets of revision B's ECO alone
# fell from 345 to 3 markers in five iterations, the 3 being M2 shorts
# against held wires over new cells. Revision A's ECO step routes its
# repair the same way (CWP_ECO_ROUTE_TOUCHED): on run 15's routed database
# the 2 cells of its hold repair left 4 nets, and with the windows 40 were
# routed, to zero markers in 196 s, where routing the whole block again had
# 3,293 markers after 23 minutes of its first iteration.
export CWP_ECO_DRT_ITERATIONS = 10
export CWP_ECO_ROUTE_TOUCHED = 1

# ---------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(CWP_FLOW_DIR)/scripts/final_pre.tcl
