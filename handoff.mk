# hand-off views
# HANDOFF_BUILD puts the views of one flow run's database under another build folder
HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF = $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs/handoff
HANDOFF_ROWS = $(HANDOFF_BUILD)/reports/handoff
HANDOFF_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_MODES = func shift
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_THREADS ?= 4
HANDOFF_REVISION ?= A
HANDOFF_RUN ?= $(notdir $(FLOW_BUILD))
HANDOFF_SIGNOFF ?= build/signoff_full/report.json
HANDOFF_SIGNOFF_RUN ?= signoff-$(HANDOFF_RUN)

# each session's wall time and peak memory go to steps.txt
handoff_openroad = /usr/bin/time -a -o $(HANDOFF_LOGS)/steps.txt -f "$(1): %e s, %M kB" \
	openroad -exit -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_VIEWS = $(HANDOFF)/pbch.gds $(HANDOFF)/pbch.v $(HANDOFF)/pbch.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pbch_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/pbch_$(mode).sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pbch_$(mode)_$(corner).lib))

.PHONY: handoff handoff-check handoff-figures handoff-selftest

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 scripts/handoff_check.py $(HANDOFF) --corners $(HANDOFF_CORNERS)

$(HANDOFF_LOGS):
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)

$(HANDOFF)/pbch.gds: $(FLOW_RESULTS)/6_final.gds | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/pbch.v: $(FLOW_RESULTS)/6_final.v | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/pbch.lef: $(HANDOFF_ODB) | $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(call handoff_openroad,lef) scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1

# parasitics
# the platform has one set of RC rules, so the first corner is extracted and the others are copies
HANDOFF_FIRST = $(firstword $(HANDOFF_CORNERS))

$(HANDOFF)/pbch_$(HANDOFF_FIRST).spef: $(HANDOFF_ODB) | $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_OUT=$@ $(call handoff_openroad,spef) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef.log 2>&1

$(foreach corner,$(filter-out $(HANDOFF_FIRST),$(HANDOFF_CORNERS)),$(HANDOFF)/pbch_$(corner).spef): \
		$(HANDOFF)/pbch_$(HANDOFF_FIRST).spef
	cp $< $@

# constraints by mode, resolved against the built tree at every corner
define handoff_sdc_rule
$(HANDOFF)/pbch_$(1).sdc: constraints/$(1).sdc $(HANDOFF_ODB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pbch_$(corner).spef)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE_SDC=$$< HANDOFF_SPEF=$(HANDOFF)/pbch_%c.spef \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUT=$$@ \
	  $(call handoff_openroad,sdc_$(1)) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1
endef

# timing views, one mode and corner a session
define handoff_lib_rule
$(HANDOFF)/pbch_$(1)_$(2).lib: $(HANDOFF)/pbch_$(1).sdc $(HANDOFF)/pbch_$(2).spef $(HANDOFF_ODB)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$$< HANDOFF_SPEF=$(HANDOFF)/pbch_$(2).spef HANDOFF_CORNER=$(2) \
	  HANDOFF_OUT=$$@ $(call handoff_openroad,lib_$(1)_$(2)) scripts/handoff_lib.tcl > $(HANDOFF_LOGS)/lib_$(1)_$(2).log 2>&1
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(mode),$(corner)))))

# figures of the integration notes: clock insertion per corner, flavour mix, and power and drop
# from a sign-off report (HANDOFF_SIGNOFF), as table rows
handoff-figures: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_ROWS)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(HANDOFF)/pbch_func.sdc HANDOFF_SPEF=$(HANDOFF)/pbch_$$corner.spef \
	    HANDOFF_CORNER=$$corner HANDOFF_VT=$$([ $$corner = $(HANDOFF_FIRST) ] && echo 1 || echo 0) \
	    HANDOFF_ROWS=$(HANDOFF_ROWS) HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_RUN=$(HANDOFF_RUN) \
	    $(call handoff_openroad,figures_$$corner) scripts/handoff_figures.tcl > $(HANDOFF_LOGS)/figures_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/handoff_rows.py $(HANDOFF_ROWS) --corners $(HANDOFF_CORNERS) --revision $(HANDOFF_REVISION) \
	  --signoff $(HANDOFF_SIGNOFF) --signoff-run $(HANDOFF_SIGNOFF_RUN) \
	  --views $(HANDOFF) > $(HANDOFF_ROWS)/figures.rst
	cat $(HANDOFF_ROWS)/figures.rst

handoff-selftest:
	tests/cases/handoff/selftest.sh $(HANDOFF_BUILD)/handoff_selftest
