# late changes: revision B (path-metric saturation) and revision C (second-hypothesis CRC flag),
# each the committed base with its own patch, in a copy under ECO_BUILD

ECO_BUILD ?= build
ECO_JOBS ?= 2
ECO_TREE = rtl tb model tests constraints signoff doc flow design.json
ECO_CONFIGS = signoff/pbch_eco1.toml signoff/pbch_eco2.toml
ECO_BASE_RESULTS = build/eco5/results/asap7/pbch/base
eco_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: rev-a rev-b rev-c bench-rev-a bench-rev-b bench-rev-c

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
