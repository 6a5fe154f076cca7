# Acquisition front end: build entry point

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

OPENROAD ?= openroad
SIGNOFF  ?= signoff

# Kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
export FLOW_HOME PDK_ROOT

# Scan flops come later from the swap, and latches and tristates have no place here
SYNTH_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn*

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
# $(call stamp,files,words)
define stamp
	$(shell mkdir -p $(@D))$(file >$@.words,$(2))
	@sum=$$(cat $(1) $@.words | sha256sum | cut -c1-32); \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/quad.mk
-include flow/top.mk
-include flow/quad_backend.mk
-include flow/top_backend.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/atpg.mk
include flow/power_table.mk
include flow/power.mk
include flow/proofs.mk
include flow/acc_proof.mk
include flow/regport_bench.mk

.PHONY: help ci ci-flow ci-quad-function ci-top-function

help:
	@echo "make quad-synth | quad-floorplan | quad-pdn | quad-place | quad-abstract | quad-picture"
	@echo "make quad-equiv | quad-early | check-floorplan | check-floorplan-case"
	@echo "make ci-flow    partition through global placement, its checks and equivalence"
	@echo "make ci         every check of a landing, with a summary line (build/ci has the logs)"

# Partition through global placement, its checks, its early constraint run and equivalence
ci-flow: quad-place quad-place-checks check-floorplan check-floorplan-case quad-early quad-equiv

# Continuous integration
# The function checks of both levels run beside the flow. Each step runs in
# a make of its own, so that one failure never stops the rest, and is
# counted. The partition's abstract is built before the top's steps, which
# then read it in place of the stand-in. Other make files add their steps
# to CI_TARGETS.
CI_DIR       := build/ci
CI_STEP_TIME := 60m
CI_SIGNOFF   := --only lock,design,bench,coverage,mutants -j 6
CI_FUNCTION  += ci-quad-function ci-top-function
CI_FLOW      := quad-place quad-place-checks check-floorplan check-floorplan-case quad-equiv \
                quad-early quad-abstract $(CI_TARGETS)

ci-quad-function:
	$(SIGNOFF) run signoff/$(QUAD).toml $(CI_SIGNOFF) --out build/signoff/ci_quad

ci-top-function:
	$(SIGNOFF) run signoff/$(TOP).toml $(CI_SIGNOFF) --out build/signoff/ci_top

# $(call ci_lane,steps)
define ci_lane
for step in $(1); do \
  start=$$(date +%s); \
  if timeout -k 1m $(CI_STEP_TIME) $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; \
  then result=pass; else result=FAIL; fi; \
  echo "$$result $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_DIR)/results; \
done
endef

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/results
	@( $(call ci_lane,$(CI_FUNCTION)) ) & ( $(call ci_lane,$(CI_FLOW)) ); wait
	@for step in $$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $(CI_DIR)/results); do \
	  echo "--- $$step, last lines of $(CI_DIR)/$$step.log"; tail -n 12 $(CI_DIR)/$$step.log; done
	@passed=$$(grep -c '^pass ' $(CI_DIR)/results); \
	 failed=$$(( $(words $(CI_FUNCTION) $(CI_FLOW)) - passed )); \
	 echo "ci: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# Pictures for the documents
# Small pictures of each routed level, committed under doc/images.
DOC_IMAGE_WIDTH := 640
.PHONY: doc-pictures
doc-pictures: quad-finish top-finish
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(QUAD_BUILD)/final/$(QUAD).def FLOW_IMAGE=doc/images/acq_quad_routed.png \
	FLOW_IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) FLOW_LEFS="$(QUAD_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/picture.tcl > $(QUAD_BUILD)/final/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_BUILD)/final/$(TOP).def FLOW_IMAGE=doc/images/acq_top_routed.png \
	FLOW_IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) FLOW_LEFS="$(TOP_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/top_picture.tcl > $(TOP_BUILD)/final/doc_picture.log 2>&1

# Pin list of the routed top, included by the integration notes
.PHONY: doc-pins
doc-pins: doc/acq_top_pins.rst

doc/acq_top_pins.rst: $(TOP_BUILD)/final/$(TOP).def flow/pin_list.py
	python3 flow/pin_list.py $< --lef $(TECH_LEF) --output $@

# Hand-off views
include flow/handoff.mk

