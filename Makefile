# Acquisition front end: build entry point

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

OPENROAD ?= openroad
SIGNOFF  ?= signoff

include tools/tools.mk
include flow/quad.mk
-include flow/top.mk

.PHONY: help ci ci-flow

help:
	@echo "make quad-synth | quad-floorplan | quad-pdn | quad-place | quad-abstract | quad-picture"
	@echo "make quad-equiv | quad-early | check-floorplan | check-floorplan-case"
	@echo "make ci-flow    partition through global placement, its checks and equivalence"

# Partition through global placement, its checks and equivalence
ci-flow: quad-place quad-place-checks check-floorplan quad-equiv

# Other parts of CI add their targets to CI_TARGETS in their own make files
ci: ci-flow $(CI_TARGETS)
