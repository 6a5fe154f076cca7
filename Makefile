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

.PHONY: help ci ci-flow

help:
	@echo "make quad-synth | quad-floorplan | quad-pdn | quad-place | quad-abstract | quad-picture"
	@echo "make quad-equiv | quad-early | check-floorplan | check-floorplan-case"
	@echo "make ci-flow    partition through global placement, its checks and equivalence"

# Partition through global placement, its checks, its early constraint run and equivalence
ci-flow: quad-place quad-place-checks check-floorplan quad-early quad-equiv

# Other parts of CI add their targets to CI_TARGETS in their own make files
ci: ci-flow $(CI_TARGETS)
