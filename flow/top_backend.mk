# Top level acq_top: clock tree through GDS, picture and sign-off

TOP_BACKEND_FLOW := $(TOP_FLOW) $(addprefix flow/top/,corner_views.tcl clock_delays.tcl reports.tcl session.tcl) \
                    $(addprefix flow/common/,kit_corners.tcl global_repair.tcl detail_route.tcl) \
                    $(PNR_HOOKS)
TOP_BACKEND_ENV   = $(TOP_ENV) FLOW_HOOKS=$(PNR_HOOKS)
TOP_CAPTURE_SDC  := constraints/$(TOP).capture.sdc
KLAYOUT          ?= klayout

# Trunk, spine, local trees and padding, repair at both corners
$(TOP_BUILD)/cts/inputs.sum: $(TOP_BUILD)/place/inputs.sum FORCE
	$(call stamp,$< $(TOP_BACKEND_FLOW) flow/top/cts.tcl,$(value pnr_run))

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/inputs.sum | $(TOP_BUILD)/place/$(TOP).odb
	$(TOP_BACKEND_ENV) $(call pnr_run,flow/top/cts.tcl,$(@D)/cts.log) > /dev/null \
	  || { tail -20 $(@D)/cts.log; exit 1; }
	cat $(@D)/summary.rpt

# Diodes at the partitions, global route, repair, antennas, detailed route
$(TOP_BUILD)/route/inputs.sum: $(TOP_BUILD)/cts/inputs.sum FORCE
	$(call stamp,$< $(TOP_BACKEND_FLOW) flow/top/route.tcl,$(value pnr_run))

$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/route/inputs.sum | $(TOP_BUILD)/cts/$(TOP).odb
	$(TOP_BACKEND_ENV) $(call pnr_run,flow/top/route.tcl,$(@D)/route.log) > /dev/null \
	  || { tail -20 $(@D)/route.log; exit 1; }
	cat $(@D)/summary.rpt

# Hold ECO on the routed database, on extracted wires at slow and fast
$(TOP_BUILD)/eco/inputs.sum: $(TOP_BUILD)/route/inputs.sum FORCE
	$(call stamp,$< $(TOP_BACKEND_FLOW) flow/top/eco.tcl,$(value pnr_run))

$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_BUILD)/eco/inputs.sum | $(TOP_BUILD)/route/$(TOP).odb
	$(TOP_BACKEND_ENV) FLOW_ECO_STAGE=eco FLOW_ECO_INPUT=route \
	$(call pnr_run,flow/top/eco.tcl,$(@D)/eco.log) > /dev/null \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	cat $(@D)/summary.rpt

# The same on the capture constraints, where rst_ni is timed against both
# clocks at the tester's 0 ns minimum, which the functional ones leave out
$(TOP_BUILD)/eco_capture/inputs.sum: $(TOP_BUILD)/eco/inputs.sum FORCE
	$(call stamp,$< $(TOP_BACKEND_FLOW) flow/top/eco.tcl $(TOP_CAPTURE_SDC),$(value pnr_run))

$(TOP_BUILD)/eco_capture/$(TOP).odb: $(TOP_BUILD)/eco_capture/inputs.sum | $(TOP_BUILD)/eco/$(TOP).odb
	$(TOP_BACKEND_ENV) FLOW_SDC=$(TOP_CAPTURE_SDC) FLOW_ECO_STAGE=eco_capture FLOW_ECO_INPUT=eco \
	$(call pnr_run,flow/top/eco.tcl,$(@D)/eco.log) > /dev/null \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	cat $(@D)/summary.rpt

# Fill, final database and netlist, parasitics at every corner
$(TOP_BUILD)/final/inputs.sum: $(TOP_BUILD)/eco_capture/inputs.sum FORCE
	$(call stamp,$< $(TOP_BACKEND_FLOW) flow/top/finish.tcl,$(value pnr_run) $(QUAD_CORNERS))

$(TOP_BUILD)/final/$(TOP).odb: $(TOP_BUILD)/final/inputs.sum | $(TOP_BUILD)/eco_capture/$(TOP).odb
	$(TOP_BACKEND_ENV) FLOW_CORNERS="$(QUAD_CORNERS)" \
	$(call pnr_run,flow/top/finish.tcl,$(@D)/finish.log) > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }
	cat $(@D)/summary.rpt

# GDS: the routed DEF over the kit's cells and the partitions' GDS. The PLL
# has no layout and stays a black box with the pins of its LEF.
TOP_GDS_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_GDS_BLOCKS := $(QUAD_BUILD)/final/$(QUAD).gds

$(TOP_BUILD)/final/gds.sum: $(TOP_BUILD)/final/inputs.sum FORCE | $(TOP_GDS_BLOCKS)
	$(call stamp,$< $(TOP_GDS_BLOCKS) flow/top/gds_merge.py,$(TOP_GDS_CELLS) $(TOP_LEFS) $(PLL))

# $(call top_gds_merge,def): the merge into the target
define top_gds_merge
$(KLAYOUT) -zz -r flow/top/gds_merge.py -rd tech=$(KIT_PLATFORM)/sg13g2.lyt \
  -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS_CELLS)" -rd blocks="$(TOP_GDS_BLOCKS)" \
  -rd boxes=$(PLL) -rd top=$(TOP) \
  -rd design_def=$(1) -rd out=$@ > $(@D)/gds.log 2>&1 \
  || { tail -20 $(@D)/gds.log; exit 1; }
tail -2 $(@D)/gds.log
endef

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/gds.sum | $(TOP_BUILD)/final/$(TOP).odb
	$(call top_gds_merge,$(TOP_BUILD)/final/$(TOP).def)

# Picture of the routed top
$(TOP_BUILD)/picture/$(TOP)_routed.png: $(TOP_BUILD)/final/inputs.sum flow/common/top_picture.tcl | $(TOP_BUILD)/final/$(TOP).odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_BUILD)/final/$(TOP).def FLOW_IMAGE=$@ FLOW_LEFS="$(TOP_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/top_picture.tcl > $(@D)/routed_picture.log 2>&1 \
	  || { tail -20 $(@D)/routed_picture.log; exit 1; }

# Targets
.PHONY: help-top-backend top-cts top-route top-eco top-finish top-gds top-routed-picture top-signoff

help: help-top-backend
help-top-backend:
	@echo "make top-cts | top-route | top-eco | top-finish | top-gds | top-routed-picture | top-signoff"

top-cts:            $(TOP_BUILD)/cts/$(TOP).odb
top-route:          $(TOP_BUILD)/route/$(TOP).odb
top-eco:            $(TOP_BUILD)/eco/$(TOP).odb $(TOP_BUILD)/eco_capture/$(TOP).odb
top-finish:         $(TOP_BUILD)/final/$(TOP).odb
top-gds:            $(TOP_BUILD)/final/$(TOP).gds
top-routed-picture: $(TOP_BUILD)/picture/$(TOP)_routed.png

# Whole sign-off run of the routed top, both modes. The partition's own run
# must have passed on the same GDS first (make quad-signoff). SIGNOFF_FLAGS
# takes --record after a change that moves the figures.
SIGNOFF_FLAGS ?=
top-signoff: top-gds
	$(SIGNOFF) run signoff/$(TOP).toml --out build/signoff/$(TOP) -j 6 $(SIGNOFF_FLAGS)
