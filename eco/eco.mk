# late changes: revision B (path-metric saturation) and revision C (second-hypothesis CRC flag),
# each the committed base with its own patch, in a copy under ECO_BUILD

ECO_BUILD ?= build
ECO_JOBS ?= 2
ECO_TREE = rtl tb model tests constraints signoff doc flow scripts design.json runs/signoff.csv
ECO_CONFIGS = signoff/pbch_eco1.toml signoff/pbch_eco2.toml
# revision A's final database, which both late changes start from
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
eco_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: rev-a rev-b rev-c bench-rev-a bench-rev-b bench-rev-c synth-rev-b synth-rev-c layout-rev-b layout-rev-c \
	edits-rev-b edits-rev-b-selftest eco-timing-rev-b eco-timing-rev-c layout-finish-rev-b layout-finish-rev-c \
	signoff-rev-b signoff-rev-c release-rev-b release-rev-c layout-revisions

# source copies: tracked files of HEAD, the eco configurations as they stand, then the patch
rev-a rev-b rev-c: rev-%:
	rm -rf $(ECO_BUILD)/rev_$*/src
	mkdir -p $(ECO_BUILD)/rev_$*/src
	git archive HEAD $(ECO_TREE) | tar -x -C $(ECO_BUILD)/rev_$*/src
	cp $(ECO_CONFIGS) $(ECO_BUILD)/rev_$*/src/signoff/
	if [ $* != a ]; then patch -p1 -F0 -N -s -d $(ECO_BUILD)/rev_$*/src < eco/rev_$*.patch; fi

# the base revision's own bench, and the directed full-scale cases of revision B on the base
# revision's decoder, whose metrics wrap
bench-rev-a: rev-a rev-b
	cd $(ECO_BUILD)/rev_a/src && python3 model/test_model.py $(call eco_log,../model.log)
	cd $(ECO_BUILD)/rev_a/src && signoff run signoff/pbch.toml --only lock,design,bench -j $(ECO_JOBS) \
	  --out $(abspath $(ECO_BUILD))/rev_a/signoff $(call eco_log,../signoff.log)
	cp $(ECO_BUILD)/rev_b/src/tests/unit/polar_dec/gen_full_scale.py \
	  $(ECO_BUILD)/rev_b/src/tests/unit/polar_dec/run_full_scale.sh $(ECO_BUILD)/rev_a/src/tests/unit/polar_dec/
	cd $(ECO_BUILD)/rev_a/src && BENCH_DIR=$(abspath $(ECO_BUILD))/rev_a/full_scale \
	  tests/unit/polar_dec/run_full_scale.sh wrap $(call eco_log,../full_scale.log)
	tail -n 1 $(ECO_BUILD)/rev_a/signoff.log

# function level: model self-test and case check, the sign-off bench in the copy, and the
# decoder unit benches for revision B
bench-rev-b: rev-b
	cd $(ECO_BUILD)/rev_b/src && python3 model/test_model.py $(call eco_log,../model.log)
	cd $(ECO_BUILD)/rev_b/src && python3 model/gen_cases.py --check $(call eco_log,../cases.log)
	cd $(ECO_BUILD)/rev_b/src && signoff run signoff/pbch_eco1.toml --only lock,design,bench -j $(ECO_JOBS) \
	  -D results=$(abspath $(ECO_BUILD))/rev_b/results/asap7/pbch/base -D start=$(abspath $(ECO_BASE_RESULTS))/6_final.odb \
	  --out $(abspath $(ECO_BUILD))/rev_b/signoff $(call eco_log,../signoff.log)
	cd $(ECO_BUILD)/rev_b/src && BENCH_DIR=$(abspath $(ECO_BUILD))/rev_b/unit_dec \
	  tests/unit/polar_dec/run.sh 4 8 $(call eco_log,../unit_dec.log)
	cd $(ECO_BUILD)/rev_b/src && BENCH_DIR=$(abspath $(ECO_BUILD))/rev_b/full_scale \
	  tests/unit/polar_dec/run_full_scale.sh saturate $(call eco_log,../full_scale.log)
	tail -n 1 $(ECO_BUILD)/rev_b/signoff.log

bench-rev-c: rev-c
	cd $(ECO_BUILD)/rev_c/src && python3 model/test_model.py $(call eco_log,../model.log)
	cd $(ECO_BUILD)/rev_c/src && python3 model/gen_cases.py --check $(call eco_log,../cases.log)
	cd $(ECO_BUILD)/rev_c/src && signoff run signoff/pbch_eco2.toml --only lock,design,bench -j $(ECO_JOBS) \
	  -D results=$(abspath $(ECO_BUILD))/rev_c/results/asap7/pbch/base -D start=$(abspath $(ECO_BASE_RESULTS))/6_final.odb \
	  --out $(abspath $(ECO_BUILD))/rev_c/signoff $(call eco_log,../signoff.log)
	tail -n 1 $(ECO_BUILD)/rev_c/signoff.log

# layout of a revision: the revision's own synthesis (ORFS in the copy, work folder
# ECO_BUILD/rev_X), then the functional eco of A's final database (scripts/eco_patch.tcl), which
# proves the patched netlist equal to the revision's and follows its edits with the global router,
# the eco route of the nets that lost their wires (flow/eco_route.tcl), and the flow's final
# report, GDS merge and wire patch on the revision's copy of the configuration
rev_work = $(abspath $(ECO_BUILD))/rev_$(1)
rev_results = $(call rev_work,$(1))/results/asap7/pbch/base
rev_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(call rev_work,$(1))/src/flow/config.mk WORK_HOME=$(call rev_work,$(1)) NUM_CORES=$(NUM_CORES)
rev_time = /usr/bin/time -a -o $(call rev_work,$(1))/steps.txt -f "$(2): %e s, %M kB"

# the revision's synthesis is kept when the content of its copy's sources is unchanged
# (scripts/flow_stamps.py, as for revision A's stages)
synth-rev-b synth-rev-c: synth-rev-%: rev-%
	python3 scripts/flow_stamps.py prepare $(call rev_work,$*) --root $(call rev_work,$*)/src --extra 'NUM_CORES=$(NUM_CORES)'
	$(call rev_time,$*,synth) $(call rev_orfs,$*) synth $(call eco_log,$(call rev_work,$*)/synth.log)
	python3 scripts/flow_stamps.py record $(call rev_work,$*) --root $(call rev_work,$*)/src --extra 'NUM_CORES=$(NUM_CORES)'

# both revisions' synthesis and layout side by side, each logged to ECO_BUILD/rev_X/layout.log;
# their sign-off runs then follow one after the other, since each merges its record into
# runs/signoff.csv
layout-revisions:
	mkdir -p $(call rev_work,b) $(call rev_work,c)
	status=0; \
	$(MAKE) --no-print-directory synth-rev-b layout-rev-b > $(call rev_work,b)/layout.log 2>&1 & pid_b=$$!; \
	$(MAKE) --no-print-directory synth-rev-c layout-rev-c > $(call rev_work,c)/layout.log 2>&1 & pid_c=$$!; \
	wait $$pid_b || { status=1; echo "revision B: synthesis or layout failed"; tail -n 20 $(call rev_work,b)/layout.log; }; \
	wait $$pid_c || { status=1; echo "revision C: synthesis or layout failed"; tail -n 20 $(call rev_work,c)/layout.log; }; \
	exit $$status

# revision B's edits are written for A's netlist by scripts/eco_saturation_edits.py, which puts
# the saturation on the nets where A forms the sums; revision C's come from the difference of the
# two netlists (scripts/eco_patch_diff.py). the route of a window takes ECO_ROUTE_WINDOW_THREADS_X
# threads (revision B's one window of about 600 nets took 100 minutes on one and 11 on eight;
# revision C's run eco-c2 was routed on one)
ECO_ROUTE_WINDOW_THREADS_b ?= 8
ECO_ROUTE_WINDOW_THREADS_c ?= 8
layout-rev-b layout-rev-c: layout-rev-%:
	test -s $(call rev_results,$*)/1_2_yosys.v
	test -s $(ECO_BASE_RESULTS)/6_final.odb
	rm -rf $(call rev_work,$*)/eco
	mkdir -p $(call rev_work,$*)/eco $(call rev_work,$*)/reports/asap7/pbch/base
	if [ $* = b ]; then $(MAKE) --no-print-directory edits-rev-b; fi
	$(call rev_time,$*,eco_patch) env ECO_ODB=$(abspath $(ECO_BASE_RESULTS))/6_final.odb \
	  ECO_NETLIST=$(call rev_results,$*)/1_2_yosys.v ECO_OUT=$(call rev_work,$*)/eco/patched.odb \
	  ECO_WORK=$(call rev_work,$*)/eco ECO_PREFIX=eco_$*_ ECO_EQUIV=1 ECO_GLOBAL_ROUTE=1 \
	  $(if $(filter b,$*),ECO_EDITS=$(call rev_work,$*)/eco/edits.txt) \
	  ECO_SCAN_CHAINS=$(abspath $(ECO_BASE_RESULTS))/scan_chains.json \
	  ECO_SCAN_CHAINS_OUT=$(call rev_results,$*)/scan_chains.json \
	  openroad -exit -no_splash -threads 1 scripts/eco_patch.tcl $(call eco_log,$(call rev_work,$*)/eco/patch.log)
	if [ $* = b ]; then cp $(ECO_BASE_RESULTS)/scan_chains.json $(call rev_results,$*)/scan_chains.json; fi
	$(call rev_time,$*,eco_route) env ECO_ROUTE_RUN_IN=$(call rev_work,$*)/eco/patched.odb \
	  ECO_ROUTE_RUN_OUT=$(call rev_results,$*)/6_1_eco_routed.odb RESULTS_DIR=$(call rev_work,$*)/eco \
	  REPORTS_DIR=$(call rev_work,$*)/reports/asap7/pbch/base OPENROAD_EXE=$$(command -v openroad) \
	  ECO_ROUTE_WINDOW_THREADS=$(ECO_ROUTE_WINDOW_THREADS_$*) \
	  NUM_CORES=$(NUM_CORES) openroad -exit -no_splash -threads 1 scripts/eco_route_run.tcl \
	  $(call eco_log,$(call rev_work,$*)/eco/route.log)
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(call rev_results,$*)/6_1_fill.sdc
	$(MAKE) --no-print-directory eco-timing-rev-$* layout-finish-rev-$*

# revision B's edits on A's final netlist, checked against B's synthesized netlist on random
# patterns here and proved equal to it by scripts/eco_patch.tcl
edits-rev-b:
	test -s $(call rev_results,b)/1_2_yosys.v
	mkdir -p $(call rev_work,b)/eco
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(ECO_BASE_RESULTS))/6_final.odb $(call rev_work,b)/eco/base.v \
	  > $(call rev_work,b)/eco/base_netlist.tcl
	openroad -exit -no_splash -threads 1 $(call rev_work,b)/eco/base_netlist.tcl $(call eco_log,$(call rev_work,b)/eco/base_netlist.log)
	$(call rev_time,b,eco_edits) python3 scripts/eco_saturation_edits.py --db $(call rev_work,b)/eco/base.v \
	  --revision $(call rev_results,b)/1_2_yosys.v --platform $(FLOW_HOME)/platforms/asap7 --prefix eco_b_ \
	  --edits $(call rev_work,b)/eco/edits.txt --renames $(call rev_work,b)/eco/registers.txt \
	  $(call eco_log,$(call rev_work,b)/eco/edits.log)
	tail -n 1 $(call rev_work,b)/eco/edits.log

# the edits' check on a bad input: against revision A's own synthesized netlist, which wraps and
# does not normalize the metrics, it must fail at the 288 saturated register inputs and at bit 11
# of the traceback's path metric
edits-rev-b-selftest:
	test -s $(call rev_work,b)/eco/base.v
	if python3 scripts/eco_saturation_edits.py --db $(call rev_work,b)/eco/base.v \
	  --revision $(ECO_BASE_RESULTS)/1_2_yosys.v --platform $(FLOW_HOME)/platforms/asap7 \
	  --edits $(call rev_work,b)/eco/selftest_edits.txt > $(call rev_work,b)/eco/selftest.log 2>&1; then \
	  echo "edits-rev-b-selftest: FAIL, the check passed revision A's netlist"; exit 1; fi
	grep -q "differs from the revision at 289 points" $(call rev_work,b)/eco/selftest.log
	echo "edits-rev-b-selftest: PASS, the check fails on revision A's netlist at the 289 register inputs"

# timing stage of a revision: revision A's post-route eco swaps (flow/eco.tcl) on the eco-routed
# database, to ECO_SETUP_MARGIN_X ps of setup slack at SS, the eco's own cells first; the flow's 'run' target pipes its log, so
# the stage passes only when its database and closing line are written
# revision B's margin is 1 ps, so that the stage leaves revision A's worst paths (outside the
# leaf loop: +3.6 ps at sign-off on full-a1e, +17.4 ps on full-a2, +30.3 ps on full-a3) alone
# and every swap counts against the 300-cell goal only where the patch needs it; the gap from
# the flow's extraction to sign-off is below 0.1 ps
ECO_SETUP_MARGIN_b ?= 1
ECO_SETUP_MARGIN_c ?= 5
eco-timing-rev-b eco-timing-rev-c: eco-timing-rev-%:
	test -s $(call rev_results,$*)/6_1_eco_routed.odb
	rm -f $(call rev_results,$*)/6_1_eco_timing.odb $(call rev_results,$*)/6_1_fill.odb
	$(call rev_time,$*,eco_timing) env ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$*) ECO_SWAP_FIRST='eco_$*_*' \
	  $(call rev_orfs,$*) run RUN_SCRIPT=$(call rev_work,$*)/src/scripts/eco_timing_run.tcl RUN_LOG_NAME_STEM=6_eco_timing \
	  $(call eco_log,$(call rev_work,$*)/eco/timing.log)
	grep -q "^eco_timing: wrote 6_1_eco_timing.odb" $(call rev_work,$*)/eco/timing.log
	test -s $(call rev_results,$*)/6_1_eco_timing.odb
	mv $(call rev_results,$*)/6_1_eco_timing.odb $(call rev_results,$*)/6_1_fill.odb
	grep "^eco: " $(call rev_work,$*)/eco/timing.log

layout-finish-rev-b layout-finish-rev-c: layout-finish-rev-%:
	test -s $(call rev_results,$*)/6_1_fill.odb
	$(call rev_time,$*,final_report) $(call rev_orfs,$*) do-6_report $(call eco_log,$(call rev_work,$*)/eco/report.log)
	$(call rev_time,$*,gds) $(call rev_orfs,$*) do-gds $(call eco_log,$(call rev_work,$*)/eco/gds.log)
	$(MAKE) --no-print-directory gds-patch FLOW_BUILD=$(call rev_work,$*)
	cat $(call rev_work,$*)/eco/report.txt

# sign-off of a revision in its copy, against A's final database as the frozen start
signoff-rev-b signoff-rev-c: signoff-rev-%:
	cd $(call rev_work,$*)/src && signoff run signoff/$(if $(filter b,$*),pbch_eco1,pbch_eco2).toml \
	  -D results=$(call rev_results,$*) -D start=$(abspath $(ECO_BASE_RESULTS))/6_final.odb \
	  -j $(SIGNOFF_JOBS) --record --out $(call rev_work,$*)/signoff; \
	  status=$$?; name=$(if $(filter b,$*),pbch_eco1,pbch_eco2); \
	  { grep -v "^$$name," $(CURDIR)/runs/signoff.csv; grep "^$$name," runs/signoff.csv; } > runs/signoff.merged && \
	  mv runs/signoff.merged $(CURDIR)/runs/signoff.csv; \
	  OWN_CHECKS_FLOORPLAN=$(abspath $(ECO_BASE_RESULTS))/2_1_floorplan.odb scripts/own_checks.sh $(call rev_results,$*) $(call rev_work,$*)/own_checks || status=1; \
	  exit $$status

release-rev-b release-rev-c: release-rev-%:
	cd $(call rev_work,$*)/src && signoff run signoff/$(if $(filter b,$*),pbch_eco1,pbch_eco2).toml \
	  -D results=$(call rev_results,$*) -D start=$(abspath $(ECO_BASE_RESULTS))/6_final.odb \
	  -j $(SIGNOFF_JOBS) --release --out $(call rev_work,$*)/release
