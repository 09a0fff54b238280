# ---------------------------------------------------------------
# flow.mk  Stage targets for cwp, redone on content change
# ---------------------------------------------------------------
# Each stage runs ORFS unconditionally (its do- targets) when the SHA-256
# of its inputs differs from the stamp of its last run, and a stage's
# database is an input of the next. Dates play no part: a stamp file is
# rewritten only when its hash changes.

FLOW_HOME       ?= /opt/orfs/flow
PYTHON_EXE      ?= python3
CWP_DESIGN_JSON ?= design.json
CWP_WORK        ?= build/cwp
CWP_THREADS     ?= 8
# sign-off's parallel jobs, apart from the flow's threads
SIGNOFF_JOBS    ?= 8

CWP_RESULTS = $(CWP_WORK)/results/asap7/cwp/base
CWP_LOGS    = $(CWP_WORK)/logs/asap7/cwp/base
CWP_REPORTS = $(CWP_WORK)/reports/asap7/cwp/base
CWP_STAMPS  = $(CWP_WORK)/stamps

# The platform assigns DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan equivalent.
CWP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* $(CWP_HARD_PINS)

# Cells whose pins the router reached worst: after its second iteration in
# run 12 each of these masters carried four to twenty times the average of
# 32 violations per 1,000 cells (AO221x1 627, OA33x2 606, AO33x2 216,
# OA222x2 178, AO32x1 142), 454 violations on 1,271 cells. OAI22x1 (72)
# kept three times the average after the third iteration (280 of 2,262).
#
# Run 13, with those out, moved to their neighbours: after its second
# iteration OA22x2 carried 81 per 1,000 (499 on 6,136 cells), AO221x2
# 486, AO222x2 174 and AO32x2 82, against an average of 25. The AO221,
# AO222, AO32 and OA22 families are kept out whole.
CWP_HARD_PINS = AO221x1_ASAP7* AO221x2_ASAP7* OA33x2_ASAP7* AO33x2_ASAP7* OA222x2_ASAP7* \
                AO222x2_ASAP7* AO32x1_ASAP7* AO32x2_ASAP7* OA22x2_ASAP7* OAI22x1_ASAP7*

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars: without them each SRAM input took a chain
# of about five BUFx2 for the macro's 50 ps of hold (run 03). The list is
# the platform's bar, written out cell by cell, without HB.
CWP_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CWP_XP_CELLS := $(sort $(shell grep -ho '^MACRO [A-Za-z0-9_]*' $(CWP_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef \
                  | awk '{print $$2}' | grep -E 'x1p|xp' | grep -v '^HB'))
CWP_DONT_USE_LATE = $(CWP_XP_CELLS) SDF* ICG* DFFHQx4_ASAP7* $(CWP_HARD_PINS)

CWP_ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(CWP_WORK) \
           NUM_CORES=$(CWP_THREADS) CWP_DESIGN_JSON=$(CWP_DESIGN_JSON)
CWP_ORFS      = $(CWP_ORFS_BASE) DONT_USE_CELLS='$(CWP_DONT_USE)'
CWP_ORFS_LATE = $(CWP_ORFS_BASE) DONT_USE_CELLS='$(CWP_DONT_USE_LATE)'

CWP_STAMP    = flow/scripts/stamp.sh
CWP_SETTINGS = $(CWP_DONT_USE) $(CWP_DESIGN_JSON) $(filter CWP_CELL_AREA_UM2=%,$(MAKEOVERRIDES))

CWP_RTL = $(shell $(PYTHON_EXE) flow/scripts/rtl_files.py $(CWP_DESIGN_JSON) files)

# ---------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------
# Files by content, and the config.mk sections that the stage reads.
CWP_YOSYS_INPUTS     = $(CWP_DESIGN_JSON) $(CWP_RTL) flow/scripts/rtl_files.py \
                       flow/scripts/synth_names.tcl
CWP_YOSYS_SECTIONS   = Sources|Corners and cells|Synthesis
CWP_SYNTH_INPUTS     = $(CWP_RESULTS)/1_2_yosys.v flow/cwp.sdc
CWP_SYNTH_SECTIONS   = Sources|Corners and cells
CWP_FLOORPLAN_INPUTS = $(CWP_RESULTS)/1_synth.odb $(CWP_RESULTS)/1_synth.sdc \
                       $(addprefix flow/scripts/,outline.tcl geometry.tcl grid_plan.tcl pins.tcl \
                       macros.tcl tapcell.tcl pdn.tcl scan_swap.tcl check_supply.tcl)
CWP_FLOORPLAN_SECTIONS = Sources|Corners and cells|Floorplan
CWP_PLACE_INPUTS     = $(CWP_RESULTS)/2_floorplan.odb $(CWP_RESULTS)/2_floorplan.sdc \
                       flow/scripts/scan_stitch.tcl flow/scripts/scan_trace.tcl \
                       flow/scripts/supply_connect.tcl flow/scripts/resize_post.tcl \
                       flow/scripts/padding.tcl
CWP_PLACE_SECTIONS   = Corners and cells|Floorplan|Placement
CWP_CTS_INPUTS       = $(CWP_RESULTS)/3_place.odb $(CWP_RESULTS)/3_place.sdc flow/cwp.sdc \
                       flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/clock_balance.tcl \
                       flow/scripts/spare_cells.tcl \
                       flow/scripts/scan_reorder.tcl flow/scripts/scan_trace.tcl flow/scripts/padding.tcl
CWP_CTS_SECTIONS     = Corners and cells|Placement|Clock tree
CWP_GRT_INPUTS       = $(CWP_RESULTS)/4_cts.odb $(CWP_RESULTS)/4_cts.sdc \
                       $(wildcard flow/scripts/groute_pre.tcl) flow/scripts/padding.tcl
CWP_GRT_SECTIONS     = Corners and cells|Placement|Routing
# Detailed routing (drt) and the ECO step after it (route) are stages of
# their own, so that a change to the ECO's scripts reruns only the ECO step.
CWP_DRT_INPUTS       = $(CWP_RESULTS)/5_1_grt.odb $(CWP_RESULTS)/5_1_grt.sdc \
                       flow/scripts/route_pre.tcl flow/scripts/padding.tcl
CWP_DRT_SECTIONS     = Corners and cells|Placement|Routing|Detailed routing
CWP_ROUTE_INPUTS     = $(CWP_RESULTS)/5_2_route_pre_eco.odb $(CWP_RESULTS)/5_1_grt.sdc flow/scripts/eco_route.tcl \
                       flow/scripts/eco_extract.tcl flow/scripts/eco_rounds.sh flow/scripts/route_touched.tcl \
                       flow/scripts/route_touched_run.tcl flow/scripts/def_patches.py flow/scripts/padding.tcl
CWP_ROUTE_SECTIONS   = Corners and cells|Placement|Routing|Detailed routing
CWP_FINAL_INPUTS     = $(CWP_RESULTS)/5_route.odb $(CWP_RESULTS)/5_route.sdc flow/scripts/final_pre.tcl \
                       flow/scripts/eco_vt.tcl $(CWP_RESULTS)/5_2_eco.spef
CWP_FINAL_SECTIONS   = Corners and cells|Routing|Detailed routing|Finishing
CWP_CTS_EXTRA        = $(CWP_DONT_USE_LATE)
CWP_GRT_EXTRA        = $(CWP_DONT_USE_LATE)
CWP_DRT_EXTRA        = $(CWP_DONT_USE_LATE) drt_end_iter=$(CWP_DRT_END_ITER)
CWP_ROUTE_EXTRA      = $(CWP_DONT_USE_LATE) drt_end_iter=$(CWP_DRT_END_ITER) eco_rounds=$(CWP_ECO_ROUNDS)
CWP_FINAL_EXTRA      = $(CWP_DONT_USE_LATE)

CWP_CHECK_INPUTS = flow/check_floorplan.tcl flow/scripts/check_constraints.tcl \
                   flow/scripts/check_placed.tcl flow/scripts/check_supply.tcl \
                   flow/scripts/sdc_warnings.sh flow/scripts/scan_trace.tcl

.PHONY: synth floorplan place cts grt route final check-floorplan check-floorplan-bad image image-routed cwp-force
.DELETE_ON_ERROR:

synth:     $(CWP_RESULTS)/1_synth.odb
floorplan: $(CWP_STAMPS)/floorplan.checked
place:     $(CWP_STAMPS)/floorplan.checked $(CWP_STAMPS)/place.checked
cts:       $(CWP_RESULTS)/4_cts.odb
grt:       $(CWP_RESULTS)/5_1_grt.odb
route:     $(CWP_RESULTS)/5_route.odb
final:     $(CWP_RESULTS)/6_final.odb

cwp-force:

CWP_SECTIONS = flow/scripts/config_sections.sh flow/config.mk

$(CWP_STAMPS)/%.sha: cwp-force
	@mkdir -p $(CWP_STAMPS)
	@$(CWP_STAMP) $@ '$(CWP_SETTINGS) $(CWP_$(shell echo $* | tr a-z A-Z)_EXTRA) $(shell $(CWP_SECTIONS) '$(CWP_$(shell echo $* | tr a-z A-Z)_SECTIONS)')' \
	  $(CWP_$(shell echo $* | tr a-z A-Z)_INPUTS)

# a stage's hash is taken once the stage before it is current
$(CWP_STAMPS)/synth.sha:     $(CWP_RESULTS)/1_2_yosys.v
$(CWP_STAMPS)/floorplan.sha: $(CWP_RESULTS)/1_synth.odb
$(CWP_STAMPS)/place.sha:     $(CWP_RESULTS)/2_floorplan.odb
$(CWP_STAMPS)/cts.sha:       $(CWP_RESULTS)/3_place.odb
$(CWP_STAMPS)/grt.sha:       $(CWP_RESULTS)/4_cts.odb
$(CWP_STAMPS)/drt.sha:       $(CWP_RESULTS)/5_1_grt.odb
$(CWP_STAMPS)/route.sha:     $(CWP_RESULTS)/5_2_route_pre_eco.odb
$(CWP_STAMPS)/final.sha:     $(CWP_RESULTS)/5_route.odb

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------
# Yosys maps the RTL; the database step reads the SDC as well.
$(CWP_RESULTS)/1_2_yosys.v: $(CWP_STAMPS)/yosys.sha
	$(CWP_ORFS) do-yosys-canonicalize do-yosys

$(CWP_RESULTS)/1_synth.odb: $(CWP_STAMPS)/synth.sha
	$(CWP_ORFS) do-1_synth

$(CWP_RESULTS)/2_floorplan.odb: $(CWP_STAMPS)/floorplan.sha
	$(CWP_ORFS) do-floorplan

$(CWP_RESULTS)/3_place.odb: $(CWP_STAMPS)/place.sha
	$(CWP_ORFS) do-place

$(CWP_RESULTS)/4_cts.odb: $(CWP_STAMPS)/cts.sha
	$(CWP_ORFS_LATE) do-cts

# Global routing stops on its own, so that congestion and timing are
# judged before detailed routing starts.
$(CWP_RESULTS)/5_1_grt.odb: $(CWP_STAMPS)/grt.sha
	$(CWP_ORFS_LATE) do-5_1_grt

# Detailed routing runs on its own thread count, pinned so that it repeats
# exactly. At 14 threads it peaked at 46.6 GB of the machine's 47 (run 04),
# and at 12, after the BIND mend, at 48.2 GB of 48.3 (run 22), so it runs
# on 10.
CWP_ROUTE_THREADS ?= 10

$(CWP_RESULTS)/5_2_route_pre_eco.odb: $(CWP_STAMPS)/drt.sha
	$(CWP_ORFS_LATE) NUM_CORES=$(CWP_ROUTE_THREADS) do-5_2_route
	cp $(CWP_RESULTS)/5_2_route.odb $@

# The ECO step then repairs what is left against extracted parasitics, in
# rounds (eco_rounds.sh): each round's repair is timed by the next round's
# extraction, since the repair's new nets have no extracted parasitics of
# their own (run 16's revision B read +9.6 ps after its one round, and
# sign-off -98.8 ps). Run 19's revision B ended its three rounds with one
# pin over the slew limit, which a fourth repair would have been given;
# the rounds after the first touched 20 nets or fewer, and rounds stop as
# soon as an extraction is met, so the limit is five.
CWP_ECO_ROUNDS ?= 5

$(CWP_RESULTS)/5_route.odb: $(CWP_STAMPS)/route.sha
	flow/scripts/eco_rounds.sh $(CWP_ECO_ROUNDS) $(CWP_RESULTS) $(CWP_LOGS) $(CWP_RESULTS)/5_2_route_pre_eco.odb \
	  $(CWP_ORFS_LATE) NUM_CORES=$(CWP_ROUTE_THREADS)
	$(CWP_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc

$(CWP_RESULTS)/6_final.odb: $(CWP_STAMPS)/final.sha
	$(CWP_ORFS_LATE) do-finish

# ---------------------------------------------------------------
# Checks after the stages
# ---------------------------------------------------------------
# The checks run in OpenROAD with the flow's settings in the environment.
CWP_RUN = $(CWP_ORFS) run CWP_CHECK_SYNTH_ODB=$(CWP_RESULTS)/1_synth.odb

$(CWP_STAMPS)/floorplan_check.sha: cwp-force $(CWP_RESULTS)/2_floorplan.odb
	@$(CWP_STAMP) $@ '$(CWP_SETTINGS) $(shell $(CWP_SECTIONS) 'Floorplan|Placement|Routing')' \
	  $(CWP_RESULTS)/2_floorplan.odb $(CWP_RESULTS)/1_synth.odb $(CWP_CHECK_INPUTS)

$(CWP_STAMPS)/floorplan.checked: $(CWP_STAMPS)/floorplan_check.sha
	$(CWP_RUN) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_2 \
	  CWP_CHECK_STAGE=floorplan CWP_CHECK_ODB=$(CWP_RESULTS)/2_floorplan.odb
	touch $@

$(CWP_STAMPS)/place_check.sha: cwp-force $(CWP_RESULTS)/3_place.odb
	@$(CWP_STAMP) $@ '$(CWP_SETTINGS) $(shell $(CWP_SECTIONS) 'Corners and cells|Floorplan|Placement|Routing')' \
	  $(CWP_RESULTS)/3_place.odb $(CWP_RESULTS)/1_synth.odb $(CWP_CHECK_INPUTS) flow/cwp.sdc

$(CWP_STAMPS)/place.checked: $(CWP_STAMPS)/place_check.sha
	$(CWP_RUN) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_3 \
	  CWP_CHECK_STAGE=placed CWP_CHECK_ODB=$(CWP_RESULTS)/3_place.odb
	$(CWP_RUN) RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_3 \
	  CWP_CHECK_ODB=$(CWP_RESULTS)/3_place.odb
	for mode in func shift merged; do \
	  $(CWP_RUN) RUN_SCRIPT=flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    CWP_CHECK_MODE=$$mode CWP_CHECK_ODB=$(CWP_RESULTS)/3_place.odb || exit 1; \
	  flow/scripts/sdc_warnings.sh $(CWP_LOGS)/check_constraints_$$mode.log || exit 1; \
	done
	touch $@

# The check of the placed design alone, for CI
check-floorplan: $(CWP_RESULTS)/3_place.odb
	$(CWP_RUN) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CWP_CHECK_STAGE=placed CWP_CHECK_ODB=$(CWP_RESULTS)/3_place.odb

# ---------------------------------------------------------------
# The floorplan check on a bad case
# ---------------------------------------------------------------
# The case moves dl_valid to the east edge, and the check must then fail
# with that finding. With a placement density below the cells' share of
# the core beside the macros, it must fail on the density.
CWP_BAD_ODB = $(CWP_WORK)/cases/floorplan_wrong_pin_side.odb

check-floorplan-bad: $(CWP_RESULTS)/3_place.odb
	@mkdir -p $(dir $(CWP_BAD_ODB))
	$(CWP_RUN) RUN_SCRIPT=tests/cases/floorplan_wrong_pin_side.tcl RUN_LOG_NAME_STEM=case_wrong_pin_side \
	  CWP_CASE_IN=$(CWP_RESULTS)/3_place.odb CWP_CASE_OUT=$(CWP_BAD_ODB)
	flow/scripts/expect_failure.sh "FAIL: pin dl_valid is on the east edge, not the west edge" \
	  $(CWP_RUN) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CWP_CHECK_STAGE=placed CWP_CHECK_ODB=$(CWP_BAD_ODB)
	flow/scripts/expect_failure.sh "not below the placement density 30%" \
	  $(CWP_RUN) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_dense \
	  CWP_CHECK_STAGE=placed CWP_CHECK_ODB=$(CWP_RESULTS)/3_place.odb PLACE_DENSITY=0.30

# ---------------------------------------------------------------
# Picture of the placed design
# ---------------------------------------------------------------
image: $(CWP_REPORTS)/cwp_placed.png

CWP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
           asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
           asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

image-routed: $(CWP_REPORTS)/cwp_routed.png

$(CWP_REPORTS)/cwp_routed.png: $(CWP_RESULTS)/6_final.odb flow/scripts/layout_image.py
	@mkdir -p $(dir $@)
	echo "read_db $<; write_def $(CWP_RESULTS)/6_final_image.def" >$(CWP_WORK)/write_final_def.tcl
	openroad -no_init -exit -threads $(CWP_THREADS) $(CWP_WORK)/write_final_def.tcl
	$(PYTHON_EXE) flow/scripts/layout_image.py $(CWP_RESULTS)/6_final_image.def $@ $(CWP_LEFS)

$(CWP_REPORTS)/cwp_placed.png: $(CWP_RESULTS)/3_place.odb flow/scripts/layout_image.py
	@mkdir -p $(dir $@)
	echo "read_db $<; write_def $(CWP_RESULTS)/3_place.def" >$(CWP_WORK)/write_def.tcl
	openroad -no_init -exit -threads $(CWP_THREADS) $(CWP_WORK)/write_def.tcl
	$(PYTHON_EXE) flow/scripts/layout_image.py $(CWP_RESULTS)/3_place.def $@ $(CWP_LEFS)

# ---------------------------------------------------------------
# GDS
# ---------------------------------------------------------------
.PHONY: gds views signoff

gds: $(CWP_RESULTS)/6_final.gds

$(CWP_RESULTS)/6_final.gds: $(CWP_RESULTS)/6_final.odb
	$(CWP_ORFS_LATE) do-gds

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------
# make views builds both revisions' views: revision A's from the flow's
# final database and GDS (build/views/a), revision B's from the ECO's
# (build/views/b). make views-one builds one revision's, named by
#   make views-one CWP_VIEWS_ODB=<final database> CWP_VIEWS=<folder>
# with its GDS beside the database. Each corner's timing view is written in
# a session of its own, and then each mode's constraints, with both
# corners' SPEF.
CWP_VIEWS     ?= build/views/a
CWP_VIEWS_ODB ?= $(CWP_RESULTS)/6_final.odb
CWP_VIEWS_GDS ?= $(basename $(CWP_VIEWS_ODB)).gds
CWP_VIEWS_RUN  = $(CWP_ORFS_LATE) run RUN_SCRIPT=flow/scripts/views.tcl \
                 CWP_VIEWS_ODB=$(CWP_VIEWS_ODB) CWP_VIEWS_DIR=$(CWP_VIEWS)
CWP_VIEWS_LOG  = views_$(notdir $(CWP_VIEWS))

.PHONY: views-one views-a views-b

views: views-a views-b

views-a: $(CWP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-one CWP_VIEWS=build/views/a CWP_VIEWS_ODB=$(CWP_RESULTS)/6_final.odb

views-b: revb-gds
	$(MAKE) --no-print-directory views-one CWP_VIEWS=build/views/b CWP_VIEWS_ODB=$(REVB_RESULTS)/6_final.odb

views-one: $(CWP_VIEWS_ODB) $(CWP_VIEWS_GDS) flow/scripts/views.tcl flow/cwp_views.sdc
	@mkdir -p $(CWP_VIEWS)
	rm -f $(CWP_VIEWS)/cwp*
	sha256sum $(CWP_VIEWS_ODB) $(CWP_VIEWS_GDS) > $(CWP_VIEWS)/cwp_sources.sha256
	cp $(CWP_VIEWS_GDS) $(CWP_VIEWS)/cwp.gds
	for corner in slow fast; do \
	  $(CWP_VIEWS_RUN) RUN_LOG_NAME_STEM=$(CWP_VIEWS_LOG)_$$corner CORNERS=$$corner CWP_VIEWS_WRITE=timing || exit 1; \
	done
	for mode in func shift; do \
	  $(CWP_VIEWS_RUN) RUN_LOG_NAME_STEM=$(CWP_VIEWS_LOG)_$$mode CWP_VIEWS_WRITE=$$mode || exit 1; \
	done

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# Revision A's layout to the GDS, with the floorplan check's bad case and
# the placement checks, then every group of sign-off in both modes on the
# final database and GDS, with the project's own checks beside it (log
# build/own_checks_a.log, summary printed after the sign-off's; they need
# a few GB), then revision B (eco.mk).
#
# Revision B's bench and syntheses (signoff-b-prep, log
# build/signoff_b_prep.log) need only revision A's synthesised netlist, so
# they start once it is made and run beside revision A's floorplan and
# placement (ten minutes in run 26). Its layout ECO and proofs (signoff-b-build, log
# build/signoff_b_build.log) follow revision A's sign-off, since the ECO's
# first repair round needs about 25 GB: beside revision A's sign-off it was
# killed for memory in run 20 (and in run 19, with a release run started by
# hand beside both). Revision B's sign-off and own checks (signoff-b-check)
# come last. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: test
	status=0; \
	$(MAKE) --no-print-directory $(CWP_RESULTS)/1_2_yosys.v || exit 1; \
	$(MAKE) --no-print-directory signoff-b-prep > build/signoff_b_prep.log 2>&1 & prep_b=$$!; \
	$(MAKE) --no-print-directory check-floorplan-bad $(CWP_STAMPS)/place.checked $(CWP_RESULTS)/6_final.gds \
	  || { wait $$prep_b; echo "signoff: revision A's layout or its checks failed"; exit 1; }; \
	$(MAKE) --no-print-directory own-checks > build/own_checks_a.log 2>&1 & own_a=$$!; \
	signoff run signoff/cwp.toml --out build/signoff/cwp -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff_cwp.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	wait $$own_a || status=1; \
	sed -n '/^own-scan-sim \(PASS\|FAIL\)$$/,$$p' build/own_checks_a.log; \
	grep -qx 'OWN CHECKS PASS' build/own_checks_a.log || status=1; \
	wait $$prep_b || { echo "signoff: revision B's bench or syntheses failed (build/signoff_b_prep.log)"; status=1; }; \
	$(MAKE) --no-print-directory signoff-b-build > build/signoff_b_build.log 2>&1 \
	  || { echo "signoff: revision B's build failed (build/signoff_b_build.log)"; status=1; }; \
	grep -hE '^(signoff-b|revb):' build/signoff_b_prep.log build/signoff_b_build.log; \
	$(MAKE) --no-print-directory signoff-b-check || status=1; \
	exit $$status
