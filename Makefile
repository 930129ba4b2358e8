# tideway-pbch: every result is rebuilt from this file and the committed sources

.PHONY: all ci model cases check-cases unit unit-back unit-front unit-dec unit-top bench mutants early signoff signoff-a release

all: place

# landing checks (the README's test command)
ci:
	scripts/ci.sh

# reference model and generated cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --out build/cases_regen
	cmp tests/cases/tones.hex build/cases_regen/tones.hex
	cmp tests/cases/expect.hex build/cases_regen/expect.hex
	cmp tests/cases/pbch_cases_pkg.sv build/cases_regen/pbch_cases_pkg.sv

# unit benches against the model
unit: unit-back unit-front unit-dec unit-top

unit-back:
	tests/unit/back/run.sh

unit-front:
	tests/unit/front/run.sh

unit-dec:
	tests/unit/polar_dec/run.sh 4 8

unit-top:
	tests/unit/top/run.sh

# sign-off bench, mutants and the early checks on the global placement
bench:
	signoff run signoff/pbch.toml --only lock,design,bench

mutants:
	signoff run signoff/pbch.toml --only lock,design,bench,mutants

early: global-place
	signoff run signoff/pbch.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

# the whole sign-off from a clean checkout: revision A's flow to GDS, the command in both modes
# at every corner and the project's own scripts (build/signoff_full/report.json holds A's
# verdict), then revisions B and C: their synthesis and eco on A's final database side by side,
# then each one's sign-off run and own checks (eco/eco.mk; verdicts in build/rev_b/signoff and
# build/rev_c/signoff)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-a || status=1; \
	$(MAKE) --no-print-directory layout-revisions || status=1; \
	for rev in b c; do \
	  $(MAKE) --no-print-directory signoff-rev-$$rev || status=1; \
	done; \
	exit $$status

signoff-a: finish
	signoff run signoff/pbch.toml -D results=$(FLOW_RESULTS) -j $(SIGNOFF_JOBS) --record --out build/signoff_full; \
	  status=$$?; scripts/own_checks.sh $(FLOW_RESULTS) build/own_checks_run || status=1; exit $$status

# the release bars on each revision's built results, once nothing is pending
release:
	status=0; \
	signoff run signoff/pbch.toml -D results=$(FLOW_RESULTS) -j $(SIGNOFF_JOBS) --release \
	  --out build/release_a || status=1; \
	$(MAKE) --no-print-directory release-rev-b release-rev-c || status=1; \
	exit $$status

# flow
FLOW_HOME ?= /opt/orfs/flow
# the thread count of every stage. detailed routing holds about 45 GB whatever the count, and its
# time falls with more threads (record of the end-of-line probe, "Memory of the whole design's first
# pass")
NUM_CORES ?= 14
SIGNOFF_JOBS ?= 8
FLOW_CONFIG ?= flow/config.mk
FLOW_BUILD ?= build/pbch
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/pbch/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place global-place cts cts-tree route eco finish gds-patch gds-patch-selftest power-sources check-utilization-start check-utilization check-slvt check-clock-tree clock-levels own-checks-selftest scan-shift scan-shift-selftest fourstate fourstate-selftest own-checks place-check check-floorplan check-floorplan-selftest flow-gate flow-gate-selftest ir-macro

# content stamps (scripts/flow_stamps.py): before the flow is called, the stages whose inputs are
# unchanged in content are dated as up to date and the others as out of date; after it, the
# stages that it wrote are stamped. the stamp covers the make variables given on the command line
# that reach the flow, and the thread count.
STAMP_EXTRA = NUM_CORES=$(NUM_CORES) FLOW_CONFIG=$(FLOW_CONFIG) $(filter-out NUM_CORES=% SIGNOFF_JOBS=% FLOW_BUILD=% ECO_BUILD=% CI_JOBS=% HANDOFF_%,$(MAKEOVERRIDES))
STAMPS = python3 scripts/flow_stamps.py
STAMP_PREPARE = $(STAMPS) prepare $(FLOW_BUILD) --extra '$(STAMP_EXTRA)'
STAMP_RECORD = $(STAMPS) record $(FLOW_BUILD) --extra '$(STAMP_EXTRA)'

synth:
	$(STAMP_PREPARE)
	$(ORFS) synth && cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v; \
	  status=$$?; $(STAMP_RECORD) || status=1; exit $$status

floorplan: synth
	$(STAMP_PREPARE)
	$(ORFS) floorplan; status=$$?; $(STAMP_RECORD) || status=1; exit $$status

# ORFS place runs global placement, port buffering and resizing, then
# detailed placement, so that the checks see a legal placement.
place: floorplan
	$(STAMP_PREPARE)
	$(ORFS) place && cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb; \
	  status=$$?; $(STAMP_RECORD) || status=1; exit $$status

# global placement alone (ORFS 3_3), with the scan chains stitched; CI checks this database
global-place: floorplan
	$(STAMP_PREPARE)
	$(ORFS) 3_3_place_gp

# clock trees and their repair in a stage of the project's own (flow/cts_stage.tcl): the flow's
# run target pipes its log through tee, so the stage is judged by the database that it writes
cts: place
	$(STAMP_PREPARE)
	if [ ! $(FLOW_RESULTS)/4_cts.odb -nt $(FLOW_RESULTS)/3_place.odb ]; then \
	  rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.sdc; \
	  /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.' -o $(FLOW_BUILD)/cts.time \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/cts_stage.tcl) RUN_LOG_NAME_STEM=4_1_cts; \
	  cat $(FLOW_BUILD)/cts.time; \
	  test -s $(FLOW_RESULTS)/4_1_cts.odb -a -s $(FLOW_RESULTS)/4_cts.sdc || exit 1; \
	  $(ORFS) do-4_cts; \
	fi; \
	status=$$?; $(STAMP_RECORD) || status=1; exit $$status

# the trees alone on the placed database, judged by the clock tree check on the placement estimate
cts-tree: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_stage.tcl) RUN_LOG_NAME_STEM=4_1_tree PBCH_CTS_TREE_ONLY=1
	CHECK_ODB=$(FLOW_RESULTS)/4_1_tree.odb CHECK_SDC=constraints/func.sdc CHECK_CLOCK_LAYER=M5 \
	  openroad -exit -no_splash -threads 4 scripts/check_clock_tree.tcl

# global route with repair, then detailed route, then the eco stage (the flow runs it ahead of the
# filler cells); each is stamped as it ends, so that a stop in a later one keeps it
route: cts
	$(STAMP_PREPARE)
	$(ORFS) grt && $(STAMP_RECORD) && $(ORFS) 5_2_route && $(STAMP_RECORD) && $(ORFS) route; \
	  status=$$?; $(STAMP_RECORD) || status=1; exit $$status

# the eco stage on the routed database (flow/eco.tcl), then filler cells
eco:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; status=$$?; $(STAMP_RECORD) || status=1; exit $$status

# fill, final report and GDS. the flow's DEF-to-GDS merge drops a few short wire ends
# (scripts/gds_wire_patch.py), so 6_final.gds is the merged GDS with the database's missing
# wire shapes drawn in
finish: route
	$(STAMP_PREPARE)
	$(ORFS) finish && $(MAKE) gds-patch; status=$$?; $(STAMP_RECORD) || status=1; exit $$status

gds-patch-selftest:
	tests/cases/gds_patch/selftest.sh

gds-patch:
	WIRE_ODB=$(FLOW_RESULTS)/6_final.odb WIRE_OUT=$(FLOW_RESULTS)/6_final.wires \
	  openroad -python -exit -no_splash scripts/wire_shapes.py
	$${PYTHON_EXE:-python3} scripts/gds_wire_patch.py $(FLOW_RESULTS)/6_final.wires \
	  $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds

# supply feed points under the bump array, for sign-off's drop analysis (signoff/pbch.power.toml)
power-sources:
	POWER_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_OUT=signoff/pbch.power.toml \
	  openroad -exit -no_splash -threads 1 scripts/power_sources.tcl

# own sign-off scripts on the flow's results
check-utilization-start:
	CHECK_UTIL_MODE=start CHECK_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	  openroad -exit -no_splash -threads 4 scripts/check_utilization.tcl

check-utilization:
	CHECK_UTIL_MODE=final CHECK_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash -threads 4 scripts/check_utilization.tcl

check-slvt:
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash -threads 4 scripts/check_slvt.tcl

check-clock-tree:
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_SDC=constraints/func.sdc \
	  openroad -exit -no_splash -threads 4 scripts/check_clock_tree.tcl

# arrival by level of the routed clock tree (the routed column of the specification's budget)
clock-levels:
	LEVELS_ODB=$(FLOW_RESULTS)/6_final.odb LEVELS_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  LEVELS_SDC=constraints/func.sdc openroad -exit -no_splash -threads 2 scripts/clock_levels.tcl

own-checks-selftest:
	tests/cases/own_checks/selftest.sh build/own_checks

# scan shift through every chain of the final netlist, and a four-state reset simulation of the RTL
scan-shift:
	python3 scripts/scan_shift_sim.py $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.json

scan-shift-selftest:
	tests/cases/scan_shift/selftest.sh

fourstate:
	python3 scripts/fourstate_sim.py

fourstate-selftest:
	tests/cases/fourstate/selftest.sh

# every own check on one flow run
own-checks:
	scripts/own_checks.sh $(FLOW_RESULTS)

check-floorplan:
	CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

flow-gate:
	scripts/ci_flow_gate.sh $(FLOW_BUILD) $(FLOW_CONFIG)

place-check: place
	$(MAKE) --no-print-directory check-floorplan flow-gate

check-floorplan-selftest:
	CHECK_ODB=$(abspath $(FLOW_RESULTS)/3_3_place_gp.odb) \
	  tests/cases/floorplan_check_selftest.sh $(FLOW_BUILD) $(FLOW_CONFIG)

flow-gate-selftest:
	tests/cases/floorplan_gate_selftest.sh $(FLOW_BUILD) $(FLOW_CONFIG)

ir-macro:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/ir_macro_only.tcl) RUN_LOG_NAME_STEM=ir_macro_only
include eco/eco.mk
include handoff.mk
# end flow

# layout picture of a database: units, macros by role and the clk tree
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_OUT ?= runs/layout.png
picture:
	dump=$$(mktemp) && \
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=$$dump openroad -exit -no_splash -threads 1 scripts/layout_dump.tcl && \
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $$dump $(PICTURE_OUT) 900; \
	status=$$?; rm -f $$dump; exit $$status
