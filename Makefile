# Acquisition front end: build entry point

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

OPENROAD ?= openroad

include tools/tools.mk
include flow/quad.mk
-include flow/top.mk

.PHONY: help ci-flow

help:
	@echo "make quad-synth | quad-floorplan | quad-pdn | quad-place | quad-abstract | quad-picture"
	@echo "make ci-flow          partition through global placement, its checks and equivalence"
	@echo "make check-floorplan  placed partition against the floorplan and scan targets"

# CI: the partition through global placement, its checks and equivalence
ci-flow: quad-place quad-place-checks check-floorplan quad-equiv
