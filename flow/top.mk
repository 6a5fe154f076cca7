# Top level acq_top: synthesis through global placement, picture and checks

TOP       := acq_top
TOP_BUILD := build/$(TOP)
PLL       := acq_pll
PLL_VIEWS := views/pll
ifndef TOP_RTL
TOP_RTL   := $(shell flow/common/rtl_files.py $(TOP) $(wildcard rtl/*.sv) $(PLL_VIEWS)/$(PLL).sv)
endif
TOP_SDC   ?= constraints/$(TOP).func.sdc
TOP_BOXES := $(QUAD) $(PLL)

# Partition views
# The partition's final views once its back end has run (make quad-views),
# else its early abstract (make quad-abstract, as in CI), else a stand-in
# with its pins and boundary budgets. The final views are brought up to date
# ahead of the top's synthesis, so a changed partition is routed again
# first. The early abstract is only hashed into the stages, never made here.
ifneq ($(wildcard $(QUAD_BUILD)/views/$(QUAD).lef),)
TOP_PARTITION_VIEWS ?= $(QUAD_BUILD)/views
else ifneq ($(wildcard $(QUAD_BUILD)/abstract/$(QUAD).lef),)
TOP_PARTITION_VIEWS ?= $(QUAD_BUILD)/abstract
else
TOP_PARTITION_VIEWS ?= $(TOP_BUILD)/quad_placeholder
endif
TOP_PARTITION_LEF  := $(TOP_PARTITION_VIEWS)/$(QUAD).lef
TOP_PARTITION_LIBS := $(foreach corner,$(QUAD_CORNERS),$(TOP_PARTITION_VIEWS)/$(QUAD)_$(corner).lib)
TOP_MADE_VIEWS     := $(filter $(TOP_BUILD)/% $(QUAD_BUILD)/views/%,$(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS))

TOP_SLOW_LIBS := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLL_VIEWS)/$(PLL)_slow_1p08V_125C.lib \
                 $(TOP_PARTITION_VIEWS)/$(QUAD)_slow_1p08V_125C.lib
TOP_VIEWS     := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS) $(PLL_VIEWS)/$(PLL).lef \
                 $(foreach corner,$(QUAD_CORNERS),$(PLL_VIEWS)/$(PLL)_$(corner).lib)
TOP_LEFS      := $(TECH_LEF) $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PARTITION_LEF) $(PLL_VIEWS)/$(PLL).lef
TOP_FLOW      := $(addprefix flow/common/,kit.tcl constraints.tcl parasitics.tcl tracks.tcl \
                   supplies.tcl scan_swap.tcl scan_chains.tcl pin_table.tcl spares.tcl) $(wildcard flow/common/top_*.tcl) flow/top/settings.tcl \
                 flow/quad/settings.tcl

$(TOP_BUILD)/quad_placeholder/$(QUAD).lef: flow/common/top_partition_placeholder.tcl \
    flow/quad/settings.tcl flow/top/settings.tcl rtl/$(QUAD).sv
	tclsh $< flow/quad/settings.tcl flow/top/settings.tcl rtl/$(QUAD).sv $(@D) $(QUAD_CORNERS)

$(TOP_BUILD)/quad_placeholder/$(QUAD)_%.lib: $(TOP_BUILD)/quad_placeholder/$(QUAD).lef
	@test -f $@

# Synthesis
# The partition and the PLL stay black boxes, timed by their Liberty views.
$(TOP_BUILD)/synth/inputs.sum: FORCE | $(TOP_MADE_VIEWS)
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_SLOW_LIBS),$(TOP_RTL) $(TOP_SLOW_LIBS) $(SYNTH_DONT_USE) $(TOP_BOXES) $(value synth_run))

# $(call top_synth,rtl): the top's synthesis into the target's folder
define top_synth
rm -rf $(@D)/stages
SYNTH_TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_RTL="$(1)" SYNTH_SDC=$(TOP_SDC) \
SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(TOP_BOXES)" \
$(call synth_run,$(@D)/synth.log) || { tail -20 $(@D)/synth.log; exit 1; }
flow/common/count_cells.py $(@D)/cells.rpt > $(@D)/counts.txt
cat $(@D)/counts.txt
endef

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sum
	$(call top_synth,$(TOP_RTL))

# Layout stages
TOP_ENV = FLOW_DESIGN=$(TOP) FLOW_DIR=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) \
          FLOW_SETTINGS=flow/top/settings.tcl FLOW_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
          FLOW_PLL_VIEWS=$(PLL_VIEWS)

$(TOP_BUILD)/floorplan/inputs.sum: $(TOP_BUILD)/synth/inputs.sum FORCE | $(TOP_MADE_VIEWS)
	$(call stamp,$< $(TOP_FLOW) $(TOP_VIEWS) flow/top/floorplan.tcl flow/top/pins.tsv,$(value pnr_run))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.sum | $(TOP_BUILD)/synth/$(TOP).v
	$(TOP_ENV) $(call pnr_run,flow/top/floorplan.tcl,$(@D)/floorplan.log) > /dev/null \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(TOP_BUILD)/pdn/inputs.sum: $(TOP_BUILD)/floorplan/inputs.sum FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/pdn.tcl,$(value pnr_run) $(TECH_LEF))

$(TOP_BUILD)/pdn/$(TOP).odb: $(TOP_BUILD)/pdn/inputs.sum | $(TOP_BUILD)/floorplan/$(TOP).odb
	$(TOP_ENV) $(call pnr_run,flow/top/pdn.tcl,$(@D)/pdn.log) > /dev/null \
	  || { tail -20 $(@D)/pdn.log; exit 1; }

$(TOP_BUILD)/place/inputs.sum: $(TOP_BUILD)/pdn/inputs.sum FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/place.tcl,$(value pnr_run))

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/inputs.sum | $(TOP_BUILD)/pdn/$(TOP).odb
	$(TOP_ENV) $(call pnr_run,flow/top/place.tcl,$(@D)/place.log) > /dev/null \
	  || { tail -20 $(@D)/place.log; exit 1; }
	cat $(@D)/summary.rpt

# Picture of the placed top
$(TOP_BUILD)/picture/$(TOP).png: $(TOP_BUILD)/place/inputs.sum flow/common/top_picture.tcl | $(TOP_BUILD)/place/$(TOP).odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_BUILD)/place/$(TOP).def FLOW_IMAGE=$@ FLOW_LEFS="$(TOP_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/top_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# Floorplan, grid and scan targets of the placed top
# $(call check_floorplan_top,def[,chain list[,used spares]])
check_floorplan_top = FLOW_SETTINGS=flow/top/settings.tcl FLOW_DEF=$(1) FLOW_LEFS="$(TOP_LEFS)" \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CHAINS=$(or $(2),$(CHECK_TOP_CHAINS)) $(if $(3),FLOW_USED_SPARES=$(3)) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan_top.tcl

# The check must fail on a top with a cell inside the PLL ring
$(TOP_BUILD)/cases/pll_ring_cell.def: $(TOP_BUILD)/place/inputs.sum tests/cases/pll_ring_cell.py | $(TOP_BUILD)/place/$(TOP).odb
	mkdir -p $(@D)
	tests/cases/pll_ring_cell.py $(PLL) < $(TOP_BUILD)/place/$(TOP).def > $@

# Checks in CI
CI_TARGETS += top-place top-place-checks check-floorplan-top check-floorplan-top-case top-early

# Targets
.PHONY: help-top top-synth top-floorplan top-pdn top-place top-picture top-place-checks \
        check-floorplan-top check-floorplan-top-case top-early

help: help-top
help-top:
	@echo "make top-synth | top-floorplan | top-pdn | top-place | top-picture"
	@echo "make top-place-checks | check-floorplan-top | check-floorplan-top-case | top-early"

top-synth:     $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
top-pdn:       $(TOP_BUILD)/pdn/$(TOP).odb
top-place:     $(TOP_BUILD)/place/$(TOP).odb
top-picture:   $(TOP_BUILD)/picture/$(TOP).png

top-place-checks: $(TOP_BUILD)/place/$(TOP).odb
	flow/common/place_checks.py $(TOP_BUILD)/place/checks.rpt

check-floorplan-top: $(TOP_BUILD)/place/$(TOP).odb
	$(call check_floorplan_top,$(TOP_BUILD)/place/$(TOP).def) 2>&1 | grep -v '^\[INFO' \
	  | tee $(TOP_BUILD)/place/check_floorplan.rpt; exit $${PIPESTATUS[0]}

check-floorplan-top-case: $(TOP_BUILD)/cases/pll_ring_cell.def
	! $(call check_floorplan_top,$<) > $(TOP_BUILD)/cases/pll_ring_cell.rpt 2>&1
	grep FAIL $(TOP_BUILD)/cases/pll_ring_cell.rpt

# Constraints of the placed top against its limits, with the partition views
# that the top was placed against
top-early: $(TOP_BUILD)/place/$(TOP).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_BUILD)/place/$(TOP).def -j 4 \
	  -D quad_views=$(TOP_PARTITION_VIEWS)
