# ---------------------------------------------------------------
# eco.mk  Revision B sources, lint and testbench from eco/
# ---------------------------------------------------------------
REVB         := $(BUILD)/revb
REVB_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
REVB_JSON    := $(REVB)/design_b.json
REVB_BENCH   := $(REVB)/bench

# The ramp tests lengthen the marking run by about a second and a half
REVB_SECONDS := 35

revb_json = python3 -c "import json; print(' '.join(json.load(open('$(REVB_JSON)'))$(1)))"

.PHONY: revb-rtl revb-lint revb-test

# ---------------------------------------------------------------
# Patched copy of the frozen sources
# ---------------------------------------------------------------
# Each patch must apply exactly, with no fuzz and no rejected hunk, so
# that a change to the frozen sources stops the build here.
revb-rtl:
	rm -rf $(REVB)/rtl $(REVB)/model $(REVB)/tb
	mkdir -p $(REVB)
	cp -r rtl model tb $(REVB)/
	@for patch_file in $(REVB_PATCHES); do \
	  echo "revb-rtl: $$patch_file"; \
	  patch -d $(REVB) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "revb-rtl: $$patch_file does not apply to the frozen sources" >&2; exit 1; }; \
	done
	python3 eco/design_b.py design.json $(REVB) $(REVB_SECONDS) > $(REVB_JSON)

# ---------------------------------------------------------------
# Checks on revision B
# ---------------------------------------------------------------
revb-lint: revb-rtl
	verilator --lint-only -Wall --top-module cwp tests/lint/cwp.vlt $$($(call revb_json,['files'])) $(SIM_MODELS)

# Every run of the bench that design_b.json lists, each to its own log
revb-test: revb-rtl
	@mkdir -p $(REVB_BENCH)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module cwp_tb --Mdir $(REVB_BENCH)/obj -o cwp_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -I$(REVB)/tb $(SIM_MODELS) $$($(call revb_json,['files'])) $$($(call revb_json,['bench']['files'])) \
	  > $(REVB_BENCH)/build.log 2>&1 || { tail -30 $(REVB_BENCH)/build.log; exit 1; }
	@failed=0; \
	for plusargs in $$($(call revb_json,['bench']['plusargs'])); do \
	  log=$(REVB_BENCH)/$${plusargs#+}.log; \
	  if $(REVB_BENCH)/obj/cwp_tb $$plusargs > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; then \
	    echo "revb-test: $$plusargs PASS"; \
	  else \
	    echo "revb-test: $$plusargs FAIL (see $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------
# ECO logic
# ---------------------------------------------------------------
# The gates that the layout ECO adds, mapped by yosys from ramp_cones.sv
# with revision B's package onto the spare gate types, and proven equal to
# it. The netlist is generated, so it stays in the build folder.
REVB_ECO        := $(REVB)/eco
REVB_ECO_FA_MAP ?= eco/ramp_cones_fa.v
REVB_ECO_LIBS   := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                   asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz)
REVB_ECO_CHECK   = CWP_ECO_SOURCES="$(REVB)/rtl/cwp_pkg.sv eco/ramp_cones.sv" \
                   CWP_ECO_CELLS=$(REVB_ECO)/ramp_cones_cells.lib yosys -q -c eco/ramp_cones_check.tcl

.PHONY: revb-cones revb-cones-bad

revb-cones: $(REVB_ECO)/ramp_cones.v

$(REVB_ECO)/ramp_cones.v: eco/ramp_cones.sv eco/ramp_cones.tcl eco/ramp_cones_check.tcl $(REVB_ECO_FA_MAP) \
                          flow/scripts/spare_cells.tcl eco/rtl.patch
	$(MAKE) --no-print-directory revb-rtl
	@mkdir -p $(REVB_ECO)
	CWP_ECO_SOURCES="$(REVB)/rtl/cwp_pkg.sv eco/ramp_cones.sv" CWP_ECO_LIBS="$(REVB_ECO_LIBS)" \
	CWP_ECO_DONT_USE="$(CWP_DONT_USE_LATE)" CWP_ECO_SPARES_TCL=flow/scripts/spare_cells.tcl \
	CWP_ECO_ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script CWP_ECO_PERIOD_PS=1111 \
	CWP_ECO_FA_MAP=$(REVB_ECO_FA_MAP) CWP_ECO_CELLS=$(REVB_ECO)/ramp_cones_cells.lib CWP_ECO_STAT=$(REVB_ECO)/ramp_cones_stat.txt \
	CWP_ECO_NETLIST=$(REVB_ECO)/ramp_cones_tmp.v \
	  yosys -q -l $(REVB_ECO)/ramp_cones.log -c eco/ramp_cones.tcl
	CWP_ECO_NETLIST=$(REVB_ECO)/ramp_cones_tmp.v $(REVB_ECO_CHECK) | tee $(REVB_ECO)/ramp_cones_check.log
	mv $(REVB_ECO)/ramp_cones_tmp.v $@

# The proof must fail on a netlist with one NAND turned into a NOR
revb-cones-bad: $(REVB_ECO)/ramp_cones.v
	sed '0,/NAND2x1_ASAP7_75t_L/s//NOR2x1_ASAP7_75t_L/' $< > $(REVB_ECO)/ramp_cones_bad.v
	flow/scripts/expect_failure.sh "proof did fail" \
	  env CWP_ECO_NETLIST=$(REVB_ECO)/ramp_cones_bad.v $(REVB_ECO_CHECK)

# ---------------------------------------------------------------
# ECO layout
# ---------------------------------------------------------------
# Revision B's layout starts from revision A's final database and keeps
# its own work folder. ramp_eco.tcl adds the logic and routes the touched
# nets, then the flow's extraction and repair, fill, finish and GDS follow
# as in flow.mk. The repair shares the ECO's budget of touched cells.
REVB_WORK     ?= build/cwp_b
REVB_BASE     ?= $(CWP_WORK)/results/asap7/cwp/base
REVB_RESULTS   = $(REVB_WORK)/results/asap7/cwp/base
REVB_LOGS      = $(REVB_WORK)/logs/asap7/cwp/base
REVB_THREADS  ?= $(CWP_THREADS)
REVB_BUDGET   ?= 400
# How far ramp_eco.tcl routes the touched nets: none, global, full (the
# router on the whole block) or touched (route_touched.tcl: the touched
# nets only, every other net held; not yet seen to finish, see there)
REVB_ROUTE    ?= touched

REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            WORK_HOME=$(REVB_WORK) NUM_CORES=$(REVB_THREADS) CWP_DESIGN_JSON=$(REVB_JSON) \
            DONT_USE_CELLS='$(CWP_DONT_USE_LATE)'

.PHONY: revb-synth revb-synth-eco revb-eco revb-eco-bad revb-layout revb-gds

# Revision B's own synthesis of its patched RTL. It places nothing, and is
# the reference of the CRC registers' own proof (revb-cone-equiv).
revb-synth: revb-rtl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(REVB_WORK) \
	  NUM_CORES=$(REVB_THREADS) CWP_DESIGN_JSON=$(REVB_JSON) DONT_USE_CELLS='$(CWP_DONT_USE)' \
	  do-yosys-canonicalize do-yosys

# Revision B's synthesised netlist, the reference of sign-off's comparison
# with the ECO's final netlist (signoff/cwp_b.toml): revision A's
# synthesised netlist with the ECO made in it as the layout ECO makes it
# (eco/ramp_netlist_eco.py), the netlist from which revision B's layout is
# made. Against revision B's own synthesis, sign-off's equiv left the CRC
# registers undecided in runs 16 and 19, since the two syntheses build
# their XOR trees differently.
REVB_SYNTH_ECO = $(REVB_RESULTS)/1_2_yosys_eco.v
revb-synth-eco: $(REVB_SYNTH_ECO)
$(REVB_SYNTH_ECO): $(REVB_BASE)/1_2_yosys.v $(REVB_ECO)/ramp_cones.v eco/ramp_netlist_eco.py
	@mkdir -p $(@D)
	python3 eco/ramp_netlist_eco.py $< $(REVB_ECO)/ramp_cones.v $(REVB_ECO)/synth_cut.v $@.tmp
	mv $@.tmp $@

revb-eco: $(REVB_RESULTS)/5_2_ramp.odb
revb-layout: $(REVB_RESULTS)/6_final.odb
revb-gds: $(REVB_RESULTS)/6_final.gds

# Revision A's database is never rebuilt from here: it is frozen. Its
# content is a stage input all the same (a stamp of its hash), so that a
# revision A rebuilt with a different result starts revision B's ECO again;
# by date alone, run 20 (resumed in run 19's build folder) reused the ECO
# made on run 19's database, which was byte for byte run 20's.
REVB_BASE_STAMP = $(REVB_WORK)/stamps/base.sha
$(REVB_BASE_STAMP): cwp-force
	@mkdir -p $(@D)
	@$(CWP_STAMP) $@ '' $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.sdc \
	  || { echo "revb: no final database of revision A in $(REVB_BASE)" >&2; exit 1; }

$(REVB_RESULTS)/5_2_ramp.odb: $(REVB_BASE_STAMP) $(REVB_ECO)/ramp_cones.v eco/ramp_eco.tcl flow/scripts/scan_trace.tcl \
                             flow/scripts/padding.tcl flow/scripts/route_touched.tcl flow/scripts/route_touched_run.tcl \
                             flow/scripts/def_patches.py
	@for file in $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.sdc; do \
	  [ -f $$file ] || { echo "revb: no $$file of revision A" >&2; exit 1; }; \
	done
	@mkdir -p $(REVB_RESULTS)
	rm -f $@
	cp $(REVB_BASE)/6_final.odb $(REVB_RESULTS)/5_2_ramp_base.odb
	cp $(REVB_BASE)/6_final.sdc $(REVB_RESULTS)/5_1_grt.sdc
	$(REVB_ORFS) run RUN_SCRIPT=eco/ramp_eco.tcl RUN_LOG_NAME_STEM=5_2_ramp_eco \
	  CWP_ECO_IN=$(REVB_RESULTS)/5_2_ramp_base.odb CWP_ECO_SDC=$(REVB_RESULTS)/5_1_grt.sdc \
	  CWP_ECO_NETLIST=$(REVB_ECO)/ramp_cones.v CWP_ECO_BUDGET=$(REVB_BUDGET) CWP_ECO_ROUTE=$(REVB_ROUTE) \
	  CWP_ECO_REPORT=$(REVB_RESULTS)/5_2_ramp_cells.txt CWP_ECO_CUTS=$(REVB_RESULTS)/5_2_ramp_cuts.txt CWP_ECO_VERILOG=$(REVB_RESULTS)/5_2_ramp.v \
	  CWP_ECO_OUT=$(REVB_RESULTS)/5_2_ramp.odb
	@test -f $@ || { echo "revb: ramp_eco.tcl wrote no database (see $(REVB_LOGS)/5_2_ramp_eco.log)" >&2; exit 1; }

# The ECO must stop, writing nothing, when a budget of 10 cells is too small
revb-eco-bad: $(REVB_ECO)/ramp_cones.v
	flow/scripts/expect_failure.sh "over the budget of 10" \
	  $(MAKE) --no-print-directory revb-eco REVB_WORK=$(REVB_WORK)_bad REVB_BUDGET=10 REVB_ROUTE=none

# Extraction and repair in rounds, as in the flow's route stage
# (eco_rounds.sh). The rounds' own count of changed cells joins the ECO's,
# and the sum must stay within the budget.
$(REVB_RESULTS)/5_route.odb: $(REVB_RESULTS)/5_2_ramp.odb flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl \
                             flow/scripts/eco_rounds.sh flow/scripts/padding.tcl \
                             flow/scripts/route_touched.tcl flow/scripts/route_touched_run.tcl flow/scripts/def_patches.py
	rm -f $(REVB_RESULTS)/5_2_route.odb
	flow/scripts/eco_rounds.sh $(CWP_ECO_ROUNDS) $(REVB_RESULTS) $(REVB_LOGS) $< $(REVB_ORFS) \
	  CWP_ECO_ROUTE_TOUCHED=$(if $(filter touched,$(REVB_ROUTE)),1,0) | tee $(REVB_WORK)/5_2_eco_rounds.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "revb: the ECO step's rounds failed" >&2; exit 1; }
	@ramp=$$(awk '$$1 == "cells_touched" {print $$2}' $(REVB_RESULTS)/5_2_ramp_cells.txt); \
	repair=$$(sed -n 's/^eco_rounds: \([0-9]*\) cells added, resized or moved in all rounds/\1/p' $(REVB_WORK)/5_2_eco_rounds.log); \
	[ -n "$$ramp" ] && [ -n "$$repair" ] || { echo "revb: no count of touched cells" >&2; exit 1; }; \
	total=$$((ramp + repair)); \
	echo "revb: $$ramp cells touched by the ECO, $$repair by the repair, $$total of $(REVB_BUDGET)"; \
	[ $$total -le $(REVB_BUDGET) ] || { echo "revb: over the budget of $(REVB_BUDGET) touched cells" >&2; exit 1; }
	$(REVB_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/5_route.odb
	$(REVB_ORFS) do-finish

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	$(REVB_ORFS) do-gds

# ---------------------------------------------------------------
# Check of the changed registers
# ---------------------------------------------------------------
# The cones in front of the changed registers are cut from an ECO
# database (the ECO's own by default) and proven equal to revision B's
# RTL. The bad case turns one NAND of the cut into a NOR.
REVB_CUT_STAGE  ?= 5_2_ramp
REVB_CUT         = $(REVB_RESULTS)/$(REVB_CUT_STAGE)_cut.v
REVB_CUT_TARGETS = u_mark.decision_action u_mark.mark_event u_mark.drop_event \
                   u_csr.u_core.result_rdata[7:0] u_csr.u_core.ramp_min
REVB_CELL_LIBS   = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                   AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
REVB_EQUIV       = python3 eco/ramp_equiv.py --rtl-a rtl --rtl-b $(REVB)/rtl --icg-model tb/models/icg_cell.sv \
                   --libs $(REVB_CELL_LIBS)

.PHONY: revb-equiv revb-equiv-bad revb-equiv-synth

# The same proof on the ECO applied to revision A's synthesised netlist,
# which needs no layout
revb-equiv-synth: $(REVB_ECO)/ramp_cones.v eco/ramp_netlist_eco.py eco/ramp_equiv.py
	python3 eco/ramp_netlist_eco.py $(REVB_BASE)/1_2_yosys.v $(REVB_ECO)/ramp_cones.v $(REVB_ECO)/synth_cut.v
	$(REVB_EQUIV) --cut $(REVB_ECO)/synth_cut.v --out $(REVB_ECO)/equiv_synth

$(REVB_CUT): $(REVB_RESULTS)/$(REVB_CUT_STAGE).odb eco/ramp_cut.tcl
	rm -f $@
	$(REVB_ORFS) run RUN_SCRIPT=eco/ramp_cut.tcl RUN_LOG_NAME_STEM=$(REVB_CUT_STAGE)_cut \
	  CWP_CUT_IN=$< CWP_CUT_SDC=$(REVB_RESULTS)/5_1_grt.sdc CWP_CUT_TARGETS='$(REVB_CUT_TARGETS)' \
	  CWP_CUT_NETS=$(REVB_RESULTS)/5_2_ramp_cuts.txt CWP_CUT_OUT=$@
	@test -f $@ || { echo "revb: ramp_cut.tcl wrote no cones" >&2; exit 1; }

revb-equiv: $(REVB_CUT) eco/ramp_equiv.py
	$(MAKE) --no-print-directory revb-rtl
	$(REVB_EQUIV) --cut $(REVB_CUT) --out $(REVB_WORK)/equiv/$(REVB_CUT_STAGE)

revb-equiv-bad: $(REVB_CUT) eco/ramp_equiv.py
	sed '0,/NAND2x1_ASAP7_75t_L/s//NOR2x1_ASAP7_75t_L/' $(REVB_CUT) > $(REVB_RESULTS)/$(REVB_CUT_STAGE)_cut_bad.v
	flow/scripts/expect_failure.sh "RAMP EQUIV FAIL" \
	  $(REVB_EQUIV) --cut $(REVB_RESULTS)/$(REVB_CUT_STAGE)_cut_bad.v --out $(REVB_WORK)/equiv/$(REVB_CUT_STAGE)_bad

# The next states of the CRC registers of u_pack.u_return, proven by
# eco/cone_equiv.py with no conflict limit between revision B's final
# netlist and its own resynthesis, whose XOR trees differ. Sign-off's
# equiv, against that resynthesis, left them undecided at 50,000 conflicts
# in runs 16 and 19, and this proof stood in; sign-off now compares with
# the patched netlist of revision A (revb-synth-eco), and this proof stays
# as a second one against revision B's own synthesis. The bad case turns
# the gate netlist's first XNOR2 of the cut into an XOR2.
REVB_CONE_REGISTERS ?= u_pack.u_return.c1_data_crc u_pack.u_return.c3_fcs
REVB_CONE_LIBS    = $(REVB_CELL_LIBS) \
                    $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
REVB_CONE         = $(REVB_WORK)/cone_equiv
REVB_CONE_EQUIV   = python3 eco/cone_equiv.py --gold $(REVB_RESULTS)/1_2_yosys.v \
                    --registers $(REVB_CONE_REGISTERS) --libs $(REVB_CONE_LIBS)

.PHONY: revb-cone-equiv revb-cone-equiv-bad
revb-cone-equiv: $(REVB_RESULTS)/6_final.odb eco/cone_equiv.py
	$(REVB_CONE_EQUIV) --gate $(REVB_RESULTS)/6_final.v --out $(REVB_CONE)/good | tee $(REVB_WORK)/cone_equiv.log
	grep -qx 'CONE EQUIV PASS' $(REVB_WORK)/cone_equiv.log

revb-cone-equiv-bad: revb-cone-equiv
	inst=$$(awk '$$1 ~ /^XNOR2x/ { sub(/^\\/, "", $$2); print $$2; exit }' $(REVB_CONE)/good/gate.v); \
	test -n "$$inst" || { echo "revb: no XNOR2 in the gate cut" >&2; exit 1; }; \
	echo "revb: $$inst made an XOR2 in the bad gate netlist"; \
	awk -v inst="$$inst" '($$2 == inst || $$2 == "\\" inst) && $$1 ~ /^XNOR2x/ { sub(/XNOR2/, "XOR2") } { print }' \
	  $(REVB_RESULTS)/6_final.v > $(REVB_CONE)/6_final_bad.v
	flow/scripts/expect_failure.sh "CONE EQUIV FAIL" \
	  $(REVB_CONE_EQUIV) --gate $(REVB_CONE)/6_final_bad.v --out $(REVB_CONE)/bad

# ---------------------------------------------------------------
# Revision B's sign-off
# ---------------------------------------------------------------
# After revision A's (make signoff runs it last): the bench on the patched
# RTL, its own synthesis and the reference netlist, the layout ECO to the
# GDS, the proof of the changed registers, every group of sign-off in both
# modes, and beside it the own checks on revision B's final database (log
# build/own_checks_b.log). The decision stage has used its slack for the
# ramp, so its check asks only that the stage meets timing.
REVB_OWN_CHECKS = own-scan-sim own-placed own-mark-slack own-clock-tree
REVB_PREP_STEPS    = revb-test revb-synth revb-synth-eco
REVB_SIGNOFF_STEPS = revb-gds revb-equiv revb-cone-equiv-bad

.PHONY: signoff-b signoff-b-prep signoff-b-build signoff-b-check
signoff-b:
	status=0; \
	$(MAKE) --no-print-directory signoff-b-prep || status=1; \
	$(MAKE) --no-print-directory signoff-b-build || status=1; \
	$(MAKE) --no-print-directory signoff-b-check || status=1; \
	exit $$status

# Revision B's bench and syntheses, which need little memory and only
# revision A's synthesised netlist: make signoff runs them beside revision
# A's floorplan and placement
signoff-b-prep:
	status=0; \
	for step in $(REVB_PREP_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-b: $$step FAIL"; status=1; }; \
	done; \
	exit $$status

# The layout ECO to the GDS and the proofs: make signoff runs them after
# revision A's sign-off and own checks, alone
signoff-b-build:
	status=0; \
	for step in $(REVB_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-b: $$step FAIL"; status=1; }; \
	done; \
	exit $$status

# SCAN_ODB names revision B's database too: its copy has the same name as
# SCAN_FINAL_ODB's in SCAN_DIR, and without it the checks that read the copy
# read revision A's final database (found in run 16). revb-gds and the
# reference netlist (revb-synth-eco) are made first, since the build's
# later steps need only the final database: in run 19 a failed revb-gds
# step left the sign-off without its GDS.
signoff-b-check:
	status=0; \
	$(MAKE) --no-print-directory revb-gds revb-synth-eco || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_DIR=build/scan_b SCAN_FINAL_ODB=$(REVB_RESULTS)/6_final.odb \
	  SCAN_ODB=$(REVB_RESULTS)/6_final.odb SCAN_OWN_CHECKS='$(REVB_OWN_CHECKS)' SCAN_MARK_SLACK_PCT=0 \
	  > build/own_checks_b.log 2>&1 & own_b=$$!; \
	signoff run signoff/cwp_b.toml --out build/signoff/cwp_b -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff_cwp_b.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	wait $$own_b || status=1; \
	sed -n '/^own-scan-sim \(PASS\|FAIL\)$$/,$$p' build/own_checks_b.log; \
	grep -qx 'OWN CHECKS PASS' build/own_checks_b.log || status=1; \
	exit $$status
