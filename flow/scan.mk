# ---------------------------------------------------------------
# scan.mk  Scan shift simulation and the project's own checks
# ---------------------------------------------------------------
# Databases are copied into SCAN_DIR before they are read, and every
# output stays there.

SHELL           := /bin/bash
FLOW_HOME       ?= /opt/orfs/flow
SCAN_DIR        ?= build/scan
SCAN_RESULTS    ?= build/cwp/results/asap7/cwp/base
SCAN_ODB        ?= $(firstword $(wildcard $(SCAN_RESULTS)/6_final.odb) $(SCAN_RESULTS)/3_place.odb)
SCAN_FINAL_ODB  ?= $(SCAN_RESULTS)/6_final.odb
SCAN_THREADS    ?= 2
SCAN_TIMEOUT    ?= 600
SCAN_CASE_CHAIN ?= 9
SCAN_CHAINS     := $(shell sed -n 's/^export CWP_SCAN_CHAINS *= *//p' flow/config.mk)
SCAN_MAKEFILE   := $(firstword $(MAKEFILE_LIST))

SCAN_STEM = $(basename $(notdir $(SCAN_ODB)))
SCAN_WORK = $(SCAN_DIR)/$(SCAN_STEM)
SCAN_DB   = $(SCAN_DIR)/db/$(SCAN_STEM).odb

.PHONY: scan-sim scan-sim-bad check-placed-bad own-checks own-scan-sim own-xcheck own-floorplan \
        own-placed own-mark-slack own-mark-slack-bad own-clock-tree scan-force
.DELETE_ON_ERROR:

scan-force:

# A copy is rewritten only when its content differs, and is compared
# again after copying, so that a database being written fails the step.
scan_copy = test -f $(1) || { echo "SCAN FAIL: $(1) is missing"; exit 1; }; \
            mkdir -p $(dir $(2)); \
            cmp -s $(1) $(2) || { cp $(1) $(2).part && cmp $(1) $(2).part && mv $(2).part $(2); }

# ---------------------------------------------------------------
# Netlist and chain expectations
# ---------------------------------------------------------------
$(SCAN_DB): scan-force
	@$(call scan_copy,$(SCAN_ODB),$@)

$(SCAN_WORK)/cwp_scan_chains.tsv: scan-force
	@$(call scan_copy,$(SCAN_RESULTS)/cwp_scan_chains.tsv,$@)

$(SCAN_WORK)/cwp_scan.v: $(SCAN_DB) $(SCAN_WORK)/cwp_scan_chains.tsv tests/scan/scan_netlist.tcl \
                         tests/scan/scan_chains.tcl
	set -o pipefail; \
	SCAN_ODB=$(SCAN_DB) SCAN_NETLIST=$@ SCAN_PHYSICAL_CELLS=$(SCAN_WORK)/physical_cells.v \
	SCAN_CHAIN_TABLE=$(SCAN_WORK)/cwp_scan_chains.tsv SCAN_EXPECT=$(SCAN_WORK)/scan_expect.txt \
	SCAN_REPORT=$(SCAN_WORK)/scan_chains.tsv CWP_SCAN_CHAINS=$(SCAN_CHAINS) \
	openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) tests/scan/scan_netlist.tcl \
	  2>&1 | tee $(SCAN_WORK)/scan_netlist.log

# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------
# read_liberty without -lib gives each cell its function. The clock gates
# (a state table, which -ignore_miss_func leaves out) and the lockup latch
# come from tests/scan/scan_cells.sv instead.
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT,$(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(SCAN_DIR)/cells.v: flow/scan.mk
	@mkdir -p $(dir $@)
	yosys -q -l $(SCAN_DIR)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) delete DLL*; write_verilog -noattr $@'

# ---------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------
# The C++ is compiled at -O0, which halves the build of the whole netlist
# while the shift itself still runs in under a second.
SCAN_SOURCES = $(SCAN_DIR)/cells.v tests/scan/scan_cells.sv tb/models/fakeram_256x64.sv \
               tests/scan/cwp_scan_tb.sv

scan_build = verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
             --top-module cwp_scan_tb --Mdir $(1)/obj -o cwp_scan_sim \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
             $(SCAN_SOURCES) $(SCAN_WORK)/physical_cells.v $(1)/cwp_scan.v \
             > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

scan_run = set -o pipefail; \
           timeout $(SCAN_TIMEOUT) $(1)/obj/cwp_scan_sim +expect=$(SCAN_WORK)/scan_expect.txt \
             | tee $(1)/scan_sim.log; \
           grep -qx "SCAN PASS" $(1)/scan_sim.log

$(SCAN_WORK)/obj/cwp_scan_sim: $(SCAN_WORK)/cwp_scan.v $(SCAN_SOURCES)
	$(call scan_build,$(SCAN_WORK))

scan-sim: $(SCAN_WORK)/obj/cwp_scan_sim
	@echo "scan-sim: $(SCAN_ODB)"
	$(call scan_run,$(SCAN_WORK))

# ---------------------------------------------------------------
# The shift simulation on a bad case
# ---------------------------------------------------------------
# One flop in the middle of chain SCAN_CASE_CHAIN takes its SI from a tie
# cell. The simulation, held to the good netlist's expectations, must then
# fail on that chain and no other.
SCAN_BAD = $(SCAN_WORK)/bad

$(SCAN_BAD)/cwp_scan.v: $(SCAN_DB) $(SCAN_WORK)/cwp_scan.v tests/cases/scan_broken_chain.tcl \
                        tests/scan/scan_chains.tcl
	@mkdir -p $(dir $@)
	SCAN_ODB=$(SCAN_DB) SCAN_NETLIST=$@ SCAN_CASE_CHAIN=$(SCAN_CASE_CHAIN) \
	openroad -no_init -no_splash -exit -threads $(SCAN_THREADS) tests/cases/scan_broken_chain.tcl

$(SCAN_BAD)/obj/cwp_scan_sim: $(SCAN_BAD)/cwp_scan.v $(SCAN_SOURCES)
	$(call scan_build,$(SCAN_BAD))

scan-sim-bad: $(SCAN_BAD)/obj/cwp_scan_sim
	flow/scripts/expect_failure.sh "SCAN FAIL: 1 of $(SCAN_CHAINS) chains" \
	  bash -c '$(call scan_run,$(SCAN_BAD))'
	grep -q '^$(shell printf 'chain %2d ' $(SCAN_CASE_CHAIN)).*FAIL$$' $(SCAN_BAD)/scan_sim.log

# ---------------------------------------------------------------
# Checks in OpenROAD with the flow's settings
# ---------------------------------------------------------------
SCAN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            WORK_HOME=$(SCAN_DIR)/orfs NUM_CORES=$(SCAN_THREADS) CWP_DESIGN_JSON=design.json \
            DONT_USE_CELLS='$(CWP_DONT_USE)' run

# The Vt mix on a bad case, with SLVT raised to 40% of the cells
SCAN_SLVT_ODB = $(SCAN_DIR)/cases/vt_mix_slvt_heavy.odb

$(SCAN_SLVT_ODB): $(SCAN_DB) tests/cases/vt_mix_slvt_heavy.tcl
	@mkdir -p $(dir $@)
	$(SCAN_ORFS) RUN_SCRIPT=tests/cases/vt_mix_slvt_heavy.tcl RUN_LOG_NAME_STEM=case_vt_mix_slvt_heavy \
	  CWP_CASE_IN=$(SCAN_DB) CWP_CASE_OUT=$@

check-placed-bad: $(SCAN_SLVT_ODB)
	flow/scripts/expect_failure.sh "FAIL: SLVT is 40.0% of the cells, above 28%" \
	  $(SCAN_ORFS) RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_bad \
	  CWP_CHECK_ODB=$(SCAN_SLVT_ODB)

# ---------------------------------------------------------------
# Own checks on the final database
# ---------------------------------------------------------------
# Each check runs even when one before it has failed. The reset check
# reads the RTL, the others a copy of SCAN_FINAL_ODB.
SCAN_OWN_CHECKS = own-scan-sim own-xcheck own-floorplan own-placed own-mark-slack own-clock-tree
SCAN_FINAL_DB   = $(SCAN_DIR)/db/$(basename $(notdir $(SCAN_FINAL_ODB))).odb
SCAN_SYNTH_DB   = $(SCAN_DIR)/db/1_synth.odb

own-checks:
	@status=0; summary=""; \
	for check in $(SCAN_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) $$check; then result=PASS; \
	  else result=FAIL; status=1; fi; \
	  summary="$$summary$$check $$result"$$'\n'; \
	done; \
	printf '%s' "$$summary"; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	exit $$status

own-scan-sim:
	$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-sim SCAN_ODB=$(SCAN_FINAL_ODB)

own-xcheck:
	$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) xcheck BUILD=$(SCAN_DIR)

ifneq ($(SCAN_FINAL_DB),$(SCAN_DB))
$(SCAN_FINAL_DB): scan-force
	@$(call scan_copy,$(SCAN_FINAL_ODB),$@)
endif

$(SCAN_SYNTH_DB): scan-force
	@$(call scan_copy,$(SCAN_RESULTS)/1_synth.odb,$@)

own-floorplan: $(SCAN_FINAL_DB) $(SCAN_SYNTH_DB)
	$(SCAN_ORFS) RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CWP_CHECK_STAGE=placed CWP_CHECK_ODB=$(SCAN_FINAL_DB) CWP_CHECK_SYNTH_ODB=$(SCAN_SYNTH_DB)

own-placed: $(SCAN_FINAL_DB)
	$(SCAN_ORFS) RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_final \
	  CWP_CHECK_ODB=$(SCAN_FINAL_DB)

# The decision stage's slack (the specification's Revision B section: at
# least 30% in revision A), at the slow corner alone, from the final
# database and its SPEF. The bad case asks for more slack than a period.
SCAN_FINAL_SPEF = $(basename $(SCAN_FINAL_ODB)).spef
SCAN_MARK_SLACK = $(SCAN_ORFS) RUN_SCRIPT=flow/scripts/check_mark_slack.tcl CORNERS=slow \
                  CWP_CHECK_ODB=$(SCAN_FINAL_DB) CWP_CHECK_SPEF=$(SCAN_FINAL_SPEF)

own-clock-tree:
	$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) check-clock-tree CLOCK_ODB=$(SCAN_FINAL_ODB)

SCAN_MARK_SLACK_PCT ?= 30
own-mark-slack: $(SCAN_FINAL_DB)
	$(SCAN_MARK_SLACK) RUN_LOG_NAME_STEM=check_mark_slack CWP_MARK_SLACK_PCT=$(SCAN_MARK_SLACK_PCT)

own-mark-slack-bad: $(SCAN_FINAL_DB)
	flow/scripts/expect_failure.sh "FAIL: the decision stage has" \
	  $(SCAN_MARK_SLACK) RUN_LOG_NAME_STEM=check_mark_slack_bad CWP_MARK_SLACK_PCT=101
