# Partition acq_quad: synthesis through global placement, views and checks

QUAD       := acq_quad
QUAD_BUILD := build/$(QUAD)
ifndef QUAD_RTL
QUAD_RTL   := $(shell flow/common/rtl_files.py $(QUAD) $(wildcard rtl/*.sv))
endif
QUAD_SDC   ?= constraints/$(QUAD).func.sdc
# The power estimate's scripts share the folder and feed no layout stage
QUAD_FLOW  := $(filter-out $(addprefix flow/common/,power_estimate.tcl power_groups.py enable_shares.py), \
                $(wildcard flow/common/*.tcl flow/common/*.py)) flow/quad/settings.tcl

QUAD_SRAM  := RM_IHPSG13_1P_512x32_c2_bm_bist
QUAD_LIBS    := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_SRAM)/lib/$(QUAD_SRAM)_slow_1p08V_125C.lib
QUAD_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Synthesis
$(QUAD_BUILD)/synth/inputs.sum: FORCE
	$(call stamp,$(QUAD_RTL) $(QUAD_SDC) $(SYNTH_SCRIPT),$(QUAD_RTL) $(QUAD_LIBS) $(SYNTH_DONT_USE) $(value synth_run))

$(QUAD_BUILD)/synth/$(QUAD).v: $(QUAD_BUILD)/synth/inputs.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=$(QUAD) SYNTH_DIR=$(@D) SYNTH_RTL="$(QUAD_RTL)" SYNTH_SDC=$(QUAD_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(QUAD_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(call synth_run,$(@D)/synth.log) || { tail -20 $(@D)/synth.log; exit 1; }
	flow/common/count_cells.py $(@D)/cells.rpt > $(@D)/counts.txt
	cat $(@D)/counts.txt

# Layout stages
# Each stage reads the checkpoint of the one before and writes its own.
QUAD_ENV = FLOW_DESIGN=$(QUAD) FLOW_DIR=$(QUAD_BUILD) FLOW_SDC=$(QUAD_SDC) \
           FLOW_SETTINGS=flow/quad/settings.tcl

$(QUAD_BUILD)/floorplan/inputs.sum: $(QUAD_BUILD)/synth/inputs.sum FORCE
	$(call stamp,$< $(QUAD_FLOW) flow/quad/floorplan.tcl flow/quad/pins.tsv,$(value pnr_run))

$(QUAD_BUILD)/floorplan/$(QUAD).odb: $(QUAD_BUILD)/floorplan/inputs.sum | $(QUAD_BUILD)/synth/$(QUAD).v
	$(QUAD_ENV) $(call pnr_run,flow/quad/floorplan.tcl,$(@D)/floorplan.log) > /dev/null \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(QUAD_BUILD)/pdn/inputs.sum: $(QUAD_BUILD)/floorplan/inputs.sum FORCE
	$(call stamp,$< $(QUAD_FLOW) flow/quad/pdn.tcl,$(value pnr_run))

$(QUAD_BUILD)/pdn/$(QUAD).odb: $(QUAD_BUILD)/pdn/inputs.sum | $(QUAD_BUILD)/floorplan/$(QUAD).odb
	$(QUAD_ENV) $(call pnr_run,flow/quad/pdn.tcl,$(@D)/pdn.log) > /dev/null \
	  || { tail -20 $(@D)/pdn.log; exit 1; }

$(QUAD_BUILD)/place/inputs.sum: $(QUAD_BUILD)/pdn/inputs.sum FORCE
	$(call stamp,$< $(QUAD_FLOW) flow/quad/place.tcl,$(value pnr_run))

$(QUAD_BUILD)/place/$(QUAD).odb: $(QUAD_BUILD)/place/inputs.sum | $(QUAD_BUILD)/pdn/$(QUAD).odb
	$(QUAD_ENV) $(call pnr_run,flow/quad/place.tcl,$(@D)/place.log) > /dev/null \
	  || { tail -20 $(@D)/place.log; exit 1; }
	cat $(@D)/summary.rpt

# Early views for the top
# set_driving_cell names the slow library, which is not loaded at the other corners.
$(QUAD_BUILD)/abstract/inputs.sum: $(QUAD_BUILD)/place/inputs.sum FORCE
	$(call stamp,$< $(QUAD_FLOW) flow/quad/abstract.tcl,$(value pnr_run) $(QUAD_CORNERS))

$(QUAD_BUILD)/abstract/$(QUAD).abstract.sdc: $(QUAD_BUILD)/abstract/inputs.sum
	grep -v '^[[:space:]]*set_driving_cell' $(QUAD_SDC) > $@

$(QUAD_BUILD)/abstract/$(QUAD)_%.lib: $(QUAD_BUILD)/abstract/$(QUAD).abstract.sdc | $(QUAD_BUILD)/place/$(QUAD).odb
	$(QUAD_ENV) FLOW_CORNER=$* FLOW_VIEW_SDC=$< \
	$(call pnr_run,flow/quad/abstract.tcl,$(@D)/abstract_$*.log) > /dev/null \
	  || { tail -20 $(@D)/abstract_$*.log; exit 1; }

$(QUAD_BUILD)/abstract/$(QUAD).lef: $(QUAD_BUILD)/abstract/$(QUAD)_slow_1p08V_125C.lib

# Picture of the placed partition
QUAD_LEFS = $(TECH_LEF) $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM)/lef/$(QUAD_SRAM).lef

$(QUAD_BUILD)/picture/$(QUAD).png: $(QUAD_BUILD)/place/inputs.sum flow/common/picture.tcl | $(QUAD_BUILD)/place/$(QUAD).odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(QUAD_BUILD)/place/$(QUAD).def FLOW_IMAGE=$@ FLOW_LEFS="$(QUAD_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# Equivalence of the placed, scan-stitched netlist with the RTL
# Scan outputs leave both sides, and shift is held off.
QUAD_EQUIV := $(QUAD_BUILD)/equiv

$(QUAD_EQUIV)/in/ref.v: $(QUAD_BUILD)/synth/inputs.sum | $(QUAD_BUILD)/synth/$(QUAD).v
	mkdir -p $(@D)
	$(call ref_run,$(QUAD),$(QUAD_LIBS),scan_out_o,$(QUAD_RTL),$@) > $(QUAD_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(QUAD_EQUIV)/ref.log; exit 1; }

$(QUAD_EQUIV)/inputs.sum: $(QUAD_BUILD)/place/inputs.sum FORCE
	$(call stamp,$< flow/common/drop_ports.py,$(value ref_run) $(value equiv_job) $(value equiv_run))

$(QUAD_EQUIV)/report.json: $(QUAD_EQUIV)/inputs.sum $(QUAD_EQUIV)/in/ref.v | $(QUAD_BUILD)/place/$(QUAD).odb
	rm -rf $(@D)/in/stages
	cp -r $(QUAD_BUILD)/synth/stages $(@D)/in/stages
	flow/common/drop_ports.py scan_out_o < $(QUAD_BUILD)/place/$(QUAD).v > $(@D)/in/net.v
	$(file >$(@D)/job.yaml,$(call equiv_job,$(QUAD),$(QUAD_LIBS),clk_i,scan_en_i: 0,$(@D)))
	$(call equiv_run,$(@D)) || { tail -20 $(@D)/equiv.log; exit 1; }
	tail -1 $(@D)/equiv.log

# Floorplan and scan targets of the placed partition
# $(call check_floorplan,def[,chain list])
check_floorplan = FLOW_SETTINGS=flow/quad/settings.tcl FLOW_TARGETS=flow/quad/targets.tcl FLOW_DEF=$(1) FLOW_LEFS="$(QUAD_LEFS)" \
	FLOW_CHAINS=$(or $(2),$(QUAD_BUILD)/place/scan_chains.txt) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan.tcl

# The check must fail on a partition whose first SRAM is turned over
$(QUAD_BUILD)/cases/rotated_sram.def: $(QUAD_BUILD)/place/inputs.sum tests/cases/rotated_sram.py | $(QUAD_BUILD)/place/$(QUAD).odb
	mkdir -p $(@D)
	tests/cases/rotated_sram.py $(QUAD_SRAM) < $(QUAD_BUILD)/place/$(QUAD).def > $@

# It must also fail on a partition whose logic fills 60% of the core
$(QUAD_BUILD)/cases/crowded_placement.def: $(QUAD_BUILD)/place/inputs.sum tests/cases/crowded_placement.py | $(QUAD_BUILD)/place/$(QUAD).odb
	mkdir -p $(@D)
	tests/cases/crowded_placement.py 60 $(QUAD_LEFS) < $(QUAD_BUILD)/place/$(QUAD).def > $@

# Targets
.PHONY: quad-synth quad-floorplan quad-pdn quad-place quad-abstract quad-picture \
        quad-place-checks quad-equiv quad-early check-floorplan check-floorplan-case

quad-synth:     $(QUAD_BUILD)/synth/$(QUAD).v
quad-floorplan: $(QUAD_BUILD)/floorplan/$(QUAD).odb
quad-pdn:       $(QUAD_BUILD)/pdn/$(QUAD).odb
quad-place:     $(QUAD_BUILD)/place/$(QUAD).odb
quad-abstract:  $(foreach corner,$(QUAD_CORNERS),$(QUAD_BUILD)/abstract/$(QUAD)_$(corner).lib)
quad-picture:   $(QUAD_BUILD)/picture/$(QUAD).png
quad-equiv:     $(QUAD_EQUIV)/report.json

quad-place-checks: $(QUAD_BUILD)/place/$(QUAD).odb
	flow/common/place_checks.py $(QUAD_BUILD)/place/checks.rpt

check-floorplan: $(QUAD_BUILD)/place/$(QUAD).odb
	$(call check_floorplan,$(QUAD_BUILD)/place/$(QUAD).def) 2>&1 | grep -v '^\[INFO' \
	  | tee $(QUAD_BUILD)/place/check_floorplan.rpt; exit $${PIPESTATUS[0]}

check-floorplan-case: $(QUAD_BUILD)/cases/rotated_sram.def $(QUAD_BUILD)/cases/crowded_placement.def
	! $(call check_floorplan,$<) > $(QUAD_BUILD)/cases/rotated_sram.rpt 2>&1
	grep FAIL $(QUAD_BUILD)/cases/rotated_sram.rpt
	! $(call check_floorplan,$(word 2,$^)) > $(QUAD_BUILD)/cases/crowded_placement.rpt 2>&1
	grep 'FAIL  utilization' $(QUAD_BUILD)/cases/crowded_placement.rpt

# Constraints of the placed partition against its limits
quad-early: $(QUAD_BUILD)/place/$(QUAD).odb
	$(SIGNOFF) run signoff/$(QUAD).toml --early $(QUAD_BUILD)/place/$(QUAD).def
