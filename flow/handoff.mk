# Hand-off views for chip integration

HANDOFF            ?= build/handoff
HANDOFF_WORK       ?= build/handoff_work
HANDOFF_QUAD_FINAL ?= $(QUAD_BUILD)/final
HANDOFF_QUAD_VIEWS ?= $(QUAD_BUILD)/views
HANDOFF_TOP_FINAL  ?= $(TOP_BUILD)/final
HANDOFF_FLAT       ?= $(CHECKS)/flat
HANDOFF_MODES      := func shift capture
HANDOFF_SCRIPTS    := $(wildcard flow/handoff/*.tcl) flow/common/constraints.tcl

# The layouts and the flat timing run are brought up to date first only
# where the hand-off is taken from the build's own folders
HANDOFF_LAYOUTS := $(if $(filter $(TOP_BUILD)/final,$(HANDOFF_TOP_FINAL)),top-gds) \
                   $(if $(filter $(QUAD_BUILD)/final $(QUAD_BUILD)/views,$(HANDOFF_QUAD_FINAL) $(HANDOFF_QUAD_VIEWS)),quad-gds quad-views) \
                   $(if $(filter $(CHECKS)/flat,$(HANDOFF_FLAT)),flat-timing)

# Commit of the tree, marked dirty where tracked files differ from it
HANDOFF_REVISION := $(shell git rev-parse --short=12 HEAD 2>/dev/null)
HANDOFF_COMMIT   := $(if $(HANDOFF_REVISION),$(HANDOFF_REVISION)$(shell git diff --quiet HEAD -- || echo -dirty))

# Each file's build record holds the commit that wrote it
handoff_record = mkdir -p $$(dirname $(HANDOFF_WORK)/built/$(1)) && echo '$(HANDOFF_COMMIT)' > $(HANDOFF_WORK)/built/$(1)

define handoff_copy
@mkdir -p $(@D)
cp $< $@
@$(call handoff_record,$(patsubst $(HANDOFF)/%,%,$@))
endef

# Copies
HANDOFF_TOP_COPIES  := $(addprefix $(HANDOFF)/$(TOP)/,$(TOP).gds $(TOP).v $(foreach corner,$(QUAD_CORNERS),$(TOP)_$(corner).spef))
HANDOFF_QUAD_COPIES := $(addprefix $(HANDOFF)/$(QUAD)/,$(QUAD).gds $(QUAD).v $(foreach corner,$(QUAD_CORNERS),$(QUAD)_$(corner).spef))
HANDOFF_QUAD_VIEW_COPIES := $(addprefix $(HANDOFF)/$(QUAD)/,$(QUAD).lef $(foreach corner,$(QUAD_CORNERS),$(QUAD)_$(corner).lib))
HANDOFF_PLL_COPIES  := $(addprefix $(HANDOFF)/$(PLL)/,$(PLL).lef $(PLL).sv $(foreach corner,$(QUAD_CORNERS),$(PLL)_$(corner).lib))

$(HANDOFF_TOP_COPIES): $(HANDOFF)/$(TOP)/%: $(HANDOFF_TOP_FINAL)/%
	$(handoff_copy)

$(HANDOFF_QUAD_COPIES): $(HANDOFF)/$(QUAD)/%: $(HANDOFF_QUAD_FINAL)/%
	$(handoff_copy)

$(HANDOFF_QUAD_VIEW_COPIES): $(HANDOFF)/$(QUAD)/%: $(HANDOFF_QUAD_VIEWS)/%
	$(handoff_copy)

$(HANDOFF_PLL_COPIES): $(HANDOFF)/$(PLL)/%: $(PLL_VIEWS)/%
	$(handoff_copy)

$(HANDOFF)/$(TOP)/gds_notes.txt: flow/handoff/gds_notes.txt
	$(handoff_copy)

# Top views, one corner a session
# set_driving_cell names the slow library, which is not loaded at the other
# corners, and would count into every arc of the view.
$(HANDOFF_WORK)/$(TOP).views.sdc: constraints/$(TOP).func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

HANDOFF_TOP_MACROS = $(HANDOFF_QUAD_VIEWS)/$(QUAD) $(PLL_VIEWS)/$(PLL)

$(HANDOFF)/$(TOP)/$(TOP)_%.lib: $(HANDOFF_WORK)/$(TOP).views.sdc $(HANDOFF_TOP_FINAL)/$(TOP).odb \
    $(HANDOFF_TOP_FINAL)/$(TOP)_%.spef $(HANDOFF_QUAD_VIEWS)/$(QUAD)_%.lib $(HANDOFF_QUAD_VIEWS)/$(QUAD).lef \
    $(PLL_VIEWS)/$(PLL)_%.lib $(PLL_VIEWS)/$(PLL).lef $(HANDOFF_SCRIPTS) flow/top/settings.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FLOW_SETTINGS=flow/top/settings.tcl FLOW_DESIGN=$(TOP) FLOW_CORNERS=$* FLOW_VIEW_SDC=$< \
	HANDOFF_FINAL=$(HANDOFF_TOP_FINAL) HANDOFF_MACRO_VIEWS="$(HANDOFF_TOP_MACROS)" HANDOFF_OUT=$(@D) \
	$(call pnr_run,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/logs/views_$*.log) > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/logs/views_$*.log; exit 1; }
	@$(call handoff_record,$(TOP)/$(@F))
	@if [ $* = slow_1p08V_125C ]; then $(call handoff_record,$(TOP)/$(TOP).lef); fi

$(HANDOFF)/$(TOP)/$(TOP).lef: $(HANDOFF)/$(TOP)/$(TOP)_slow_1p08V_125C.lib
	@test -f $@

# Standalone constraints by level and mode
# Each is written from its level's routed layout at every corner, so that the
# port budgets name the register nearest the mean clock arrival at all of them.
$(HANDOFF)/constraints/$(QUAD).%.sdc: constraints/$(QUAD).%.sdc $(HANDOFF_QUAD_FINAL)/$(QUAD).odb \
    $(foreach corner,$(QUAD_CORNERS),$(HANDOFF_QUAD_FINAL)/$(QUAD)_$(corner).spef) $(HANDOFF_SCRIPTS) flow/quad/settings.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FLOW_SETTINGS=flow/quad/settings.tcl FLOW_DESIGN=$(QUAD) FLOW_CORNERS="$(QUAD_CORNERS)" \
	HANDOFF_FINAL=$(HANDOFF_QUAD_FINAL) HANDOFF_MACRO_VIEWS= HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call pnr_run,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/logs/$(QUAD).$*.sdc.log) > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(QUAD).$*.sdc.log; exit 1; }
	@$(call handoff_record,constraints/$(@F))

$(HANDOFF)/constraints/$(TOP).%.sdc: constraints/$(TOP).%.sdc $(HANDOFF_TOP_FINAL)/$(TOP).odb \
    $(foreach corner,$(QUAD_CORNERS),$(HANDOFF_TOP_FINAL)/$(TOP)_$(corner).spef $(HANDOFF_QUAD_VIEWS)/$(QUAD)_$(corner).lib) \
    $(HANDOFF_SCRIPTS) flow/top/settings.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FLOW_SETTINGS=flow/top/settings.tcl FLOW_DESIGN=$(TOP) FLOW_CORNERS="$(QUAD_CORNERS)" \
	HANDOFF_FINAL=$(HANDOFF_TOP_FINAL) HANDOFF_MACRO_VIEWS="$(HANDOFF_TOP_MACROS)" HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	$(call pnr_run,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/logs/$(TOP).$*.sdc.log) > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(TOP).$*.sdc.log; exit 1; }
	@$(call handoff_record,constraints/$(@F))

# Flat timing reports
# Copied as the flat run left them, but for its constraint copies, which
# still source the budget helper. Each mode and corner must have its log and
# both slack reports, written after the final netlists.
HANDOFF_FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

$(HANDOFF_WORK)/flat.list: FORCE
	@mkdir -p $(@D)
	@missing=0; \
	for run in $(HANDOFF_FLAT_RUNS); do \
	  for file in $$run.log $${run}_setup.rpt $${run}_hold.rpt; do \
	    if [ ! -s $(HANDOFF_FLAT)/$$file ]; then echo "flat timing: $(HANDOFF_FLAT)/$$file is missing"; missing=1; \
	    elif [ $(HANDOFF_FLAT)/$$file -ot $(HANDOFF_TOP_FINAL)/$(TOP).v ] || [ $(HANDOFF_FLAT)/$$file -ot $(HANDOFF_QUAD_FINAL)/$(QUAD).v ]; then \
	      echo "flat timing: $(HANDOFF_FLAT)/$$file is older than a final netlist"; missing=1; fi; \
	  done; \
	done; \
	test $$missing -eq 0
	rm -rf $(HANDOFF)/flat $(HANDOFF_WORK)/built/flat
	mkdir -p $(HANDOFF)/flat
	find $(HANDOFF_FLAT) -maxdepth 1 -type f ! -name '*.sdc' ! -name '*.spef' -exec cp {} $(HANDOFF)/flat/ \;
	@for file in $$(cd $(HANDOFF) && find flat -type f); do $(call handoff_record,$$file); done
	@ls $(HANDOFF)/flat > $@

# Production test
# The stuck-at patterns with their report, the chains' lengths and ends as
# the patterns define them, and the test note.
HANDOFF_ATPG ?= $(ATPG_OUT)
HANDOFF_TEST_FILES := $(addprefix $(HANDOFF)/test/,patterns.stil report.txt chain_lengths.txt test.rst)

$(HANDOFF)/test/patterns.stil $(HANDOFF)/test/report.txt: $(HANDOFF)/test/%: $(HANDOFF_ATPG)/%
	$(handoff_copy)

$(HANDOFF_ATPG)/report.txt: $(HANDOFF_ATPG)/patterns.stil
	@test -f $@

$(HANDOFF)/test/test.rst: doc/test.rst
	$(handoff_copy)

$(HANDOFF)/test/chain_lengths.txt: $(HANDOFF_ATPG)/patterns.stil
	@mkdir -p $(@D)
	awk 'BEGIN { print "chain\tflops\tscan in\tscan out" } \
	  /ScanChain "/ { gsub(/"/, "", $$2); chain = $$2 } /ScanLength/ { sub(/;/, "", $$2); length_ = $$2 } \
	  /ScanIn "/ { split($$0, in_, "\""); } \
	  /ScanOut "/ { split($$0, out_, "\""); print chain "\t" length_ "\t" in_[2] "\t" out_[2] }' $< > $@
	test $$(wc -l < $@) -gt 1
	@$(call handoff_record,test/$(@F))

# Everything, then the manifest
HANDOFF_FILES := $(HANDOFF_TEST_FILES) $(HANDOFF_TOP_COPIES) $(HANDOFF)/$(TOP)/gds_notes.txt $(HANDOFF)/$(TOP)/$(TOP).lef \
                 $(foreach corner,$(QUAD_CORNERS),$(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib) \
                 $(HANDOFF_QUAD_COPIES) $(HANDOFF_QUAD_VIEW_COPIES) $(HANDOFF_PLL_COPIES) \
                 $(foreach level,$(QUAD) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/constraints/$(level).$(mode).sdc))

# A metal change's hand-off lists the masks that it changed, from the mask
# compare against its base
HANDOFF_MASKS ?=

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_WORK)/flat.list flow/handoff/manifest.py $(HANDOFF_MASKS) FORCE
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no commit of the tree found"; exit 1; }
	flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_WORK)/built $@ $(HANDOFF_MASKS)

.PHONY: handoff handoff-files handoff-reload handoff-reload-case help-handoff

handoff: $(HANDOFF_LAYOUTS)
	@$(MAKE) --no-print-directory handoff-files

handoff-files: $(HANDOFF)/MANIFEST.txt
	@cat $<

# Reload check
# The hand-off folder alone, with the kit's cell and SRAM views, timed flat
# in each mode at the slow and fast corners, against the flat run's worst
# slack.
# $(call reload_run,mode,corner,constraints,log)
reload_run = HANDOFF=$(HANDOFF) HANDOFF_TOP=$(TOP) HANDOFF_QUAD=$(QUAD) HANDOFF_PLL=$(PLL) \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(CHECK_CELL_CORNER_$(2)) HANDOFF_CORNER_LABEL=$(2) HANDOFF_SDC=$(3) \
	HANDOFF_FLAT_LOG=$(HANDOFF_FLAT)/$(1)_$(2).log HANDOFF_REPORTS=$(basename $(4)) \
	HANDOFF_KIT_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CELL_CORNER_$(2)).lib $(KIT_SRAM)/lib/$(QUAD_SRAM)_$(CHECK_SRAM_CORNER_$(2)).lib" \
	$(call pnr_run,flow/handoff/reload.tcl,$(4)) > /dev/null 2>&1

handoff-reload: handoff
	@mkdir -p $(HANDOFF_WORK)/reload
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  echo "hand-off reload: $(mode) at $(corner)"; \
	  $(call reload_run,$(mode),$(corner),$(HANDOFF)/constraints/$(TOP).$(mode).sdc,$(HANDOFF_WORK)/reload/$(mode)_$(corner).log); \
	  status=$$?; $(call check_result,$(HANDOFF_WORK)/reload/$(mode)_$(corner).log,$$status) || failed=1;)) \
	test $$failed -eq 0

# The record stream's output budget grows from 4.2 to 7.9 ns in the hand-off's functional constraints
$(HANDOFF_WORK)/cases/changed_budget/$(TOP).func.sdc: $(HANDOFF)/constraints/$(TOP).func.sdc
	mkdir -p $(@D)
	sed '/^set_output_delay 4\.2000 .* -max .*rec_data_o/s/^set_output_delay 4\.2000 /set_output_delay 7.9000 /' $< > $@
	! cmp -s $< $@

handoff-reload-case: $(HANDOFF_WORK)/cases/changed_budget/$(TOP).func.sdc
	@$(call reload_run,func,slow,$<,$(<D)/reload.log); \
	status=$$?; $(call case_result,$(<D)/reload.log,$$status,^FAIL  setup func slow)

help: help-handoff
help-handoff:
	@echo "make handoff           hand-off views of both levels in $(HANDOFF), with their manifest"
	@echo "make handoff-reload    flat timing from the hand-off alone against the flat run (handoff-reload-case must fail)"
