# ---------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the cwp block
# ---------------------------------------------------------------
SHELL      := /bin/bash
BUILD      := build
RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/icg_cell.sv

.PHONY: all lint test xcheck xcheck-selftest tied signoff-ci early packer-rates

all: test

# ---------------------------------------------------------------
# RTL checks
# ---------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module cwp tests/lint/cwp.vlt $(RTL_FILES) $(SIM_MODELS)

xcheck:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -gno-assertions -o $(BUILD)/xcheck/cwp_xcheck.vvp -s cwp_xcheck_tb \
	  $(RTL_FILES) $(SIM_MODELS) tests/xcheck/cwp_xcheck_tb.sv 2> $(BUILD)/xcheck/compile.log
	vvp -n $(BUILD)/xcheck/cwp_xcheck.vvp | tee $(BUILD)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck.log

# The check must fail on a design whose control output has no reset
xcheck-selftest:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/bad.vvp -s cwp_xcheck_tb tests/cases/xcheck_unreset.sv tests/xcheck/cwp_xcheck_tb.sv
	vvp -n $(BUILD)/xcheck/bad.vvp | tee $(BUILD)/xcheck/bad.log
	grep -q '^XCHECK FAIL' $(BUILD)/xcheck/bad.log

# Packer bits that synthesis ties must hold from a random start. The
# design's assertions are left out, since they fire before reset acts.
tied:
	@mkdir -p $(BUILD)/tied
	verilator --binary --timing -j 2 -Wno-fatal --no-assert --x-assign unique --x-initial unique \
	  --top-module cwp_tied_tb -Mdir $(BUILD)/tied/obj \
	  $(RTL_FILES) $(SIM_MODELS) tests/tied/cwp_tied_tb.sv > $(BUILD)/tied/build.log 2>&1
	for seed in 1 2 3; do \
	  $(BUILD)/tied/obj/Vcwp_tied_tb +verilator+rand+reset+2 +verilator+seed+$$seed; \
	done | tee $(BUILD)/tied/tied.log
	test $$(grep -c '^TIED PASS' $(BUILD)/tied/tied.log) -eq 3

# route_touched.tcl reads the router's patch rectangles from a DEF: the
# parser must place each one, and stop on a RECT that follows no point;
# route_touched.tcl's reader must keep each escaped name as the database
# spells it, and stop on a patch of a net that the block lacks.
def-patches:
	@mkdir -p $(BUILD)/def_patches
	python3 flow/scripts/def_patches.py tests/cases/def_patches_good.def $(BUILD)/def_patches/good.txt
	diff tests/cases/def_patches_expected.txt $(BUILD)/def_patches/good.txt
	flow/scripts/expect_failure.sh "cannot place the RECT" \
	  python3 flow/scripts/def_patches.py tests/cases/def_patches_bad.def $(BUILD)/def_patches/bad.txt
	tclsh tests/cases/route_patches.tcl $(BUILD)/def_patches/good.txt | tee $(BUILD)/def_patches/read.log
	grep -qx 'ROUTE PATCHES PASS' $(BUILD)/def_patches/read.log
	cp $(BUILD)/def_patches/good.txt $(BUILD)/def_patches/unknown.txt
	flow/scripts/expect_failure.sh "a patch names no net of the block: n2" \
	  tclsh tests/cases/route_patches.tcl $(BUILD)/def_patches/unknown.txt bad

# eco_rounds.sh with a stand-in for the flow's make: met in the second
# round, its result is the first round's database, with the first round's
# cells counted; the rounds run out at the limit; after the limit, the last
# extraction's slew decides as its setup does (met or not met, as in run
# 19's revision B: setup +23.60 ps with one pin over the slew limit); a
# round whose log lacks its last line, or an extraction line without its
# slew count, stops it.
ECO_ROUNDS_TEST = $(BUILD)/eco_rounds
eco-rounds:
	rm -rf $(ECO_ROUNDS_TEST) && mkdir -p $(ECO_ROUNDS_TEST)
	echo start > $(ECO_ROUNDS_TEST)/in.odb
	ECO_TEST_LOGS=$(ECO_ROUNDS_TEST) ECO_TEST_MET=2 flow/scripts/eco_rounds.sh 3 $(ECO_ROUNDS_TEST) $(ECO_ROUNDS_TEST) \
	  $(ECO_ROUNDS_TEST)/in.odb tests/cases/eco_rounds_make.sh | tee $(ECO_ROUNDS_TEST)/met.log
	grep -qx 'eco_rounds: 7 cells added, resized or moved in all rounds' $(ECO_ROUNDS_TEST)/met.log
	printf 'start\nround 1\n' | diff - $(ECO_ROUNDS_TEST)/5_2_route.odb
	ECO_TEST_LOGS=$(ECO_ROUNDS_TEST) flow/scripts/eco_rounds.sh 2 $(ECO_ROUNDS_TEST) $(ECO_ROUNDS_TEST) \
	  $(ECO_ROUNDS_TEST)/in.odb tests/cases/eco_rounds_make.sh | tee $(ECO_ROUNDS_TEST)/unmet.log
	grep -q '^eco_rounds: not met after 2 rounds of repair' $(ECO_ROUNDS_TEST)/unmet.log
	grep -qx 'eco_rounds: 14 cells added, resized or moved in all rounds' $(ECO_ROUNDS_TEST)/unmet.log
	printf 'start\nround 1\nround 2\n' | diff - $(ECO_ROUNDS_TEST)/5_2_route.odb
	ECO_TEST_LOGS=$(ECO_ROUNDS_TEST) ECO_TEST_SETUP=23.60 ECO_TEST_SLEW=1 flow/scripts/eco_rounds.sh 2 $(ECO_ROUNDS_TEST) \
	  $(ECO_ROUNDS_TEST) $(ECO_ROUNDS_TEST)/in.odb tests/cases/eco_rounds_make.sh | tee $(ECO_ROUNDS_TEST)/slew.log
	grep -q '^eco_rounds: not met after 2 rounds of repair: .*slew violations 1$$' $(ECO_ROUNDS_TEST)/slew.log
	ECO_TEST_LOGS=$(ECO_ROUNDS_TEST) ECO_TEST_SETUP=23.60 flow/scripts/eco_rounds.sh 2 $(ECO_ROUNDS_TEST) \
	  $(ECO_ROUNDS_TEST) $(ECO_ROUNDS_TEST)/in.odb tests/cases/eco_rounds_make.sh | tee $(ECO_ROUNDS_TEST)/last.log
	grep -q '^eco_rounds: met after 2 rounds of repair: .*slew violations 0$$' $(ECO_ROUNDS_TEST)/last.log
	flow/scripts/expect_failure.sh "no setup, hold and slew in" \
	  env ECO_TEST_LOGS=$(ECO_ROUNDS_TEST) ECO_TEST_OLD_LINE=1 flow/scripts/eco_rounds.sh 1 $(ECO_ROUNDS_TEST) \
	  $(ECO_ROUNDS_TEST) $(ECO_ROUNDS_TEST)/in.odb tests/cases/eco_rounds_make.sh
	flow/scripts/expect_failure.sh "round 2: eco_route.tcl did not finish" \
	  env ECO_TEST_LOGS=$(ECO_ROUNDS_TEST) ECO_TEST_CRASH=2 flow/scripts/eco_rounds.sh 3 $(ECO_ROUNDS_TEST) \
	  $(ECO_ROUNDS_TEST) $(ECO_ROUNDS_TEST)/in.odb tests/cases/eco_rounds_make.sh

test: lint xcheck xcheck-selftest tied def-patches eco-rounds

# Ring words per cycle under the loads of the specification's rate table
packer-rates:
	python3 tests/rates/packer_rates.py $(BUILD)/rates | tee $(BUILD)/rates.txt

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
signoff-ci:
	signoff run signoff/cwp.toml --only lock,design,bench,coverage,mutants

-include flow/flow.mk
-include flow/scan.mk
-include flow/clock.mk
-include eco/eco.mk
