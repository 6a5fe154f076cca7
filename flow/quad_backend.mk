# Partition acq_quad: clock tree through GDS, final views and sign-off

QUAD_BACKEND_SETTINGS := flow/quad/backend_settings.tcl
QUAD_BACKEND_FLOW     := $(QUAD_FLOW) $(QUAD_BACKEND_SETTINGS) $(PNR_HOOKS)
QUAD_BACKEND_ENV       = $(QUAD_ENV) FLOW_BACKEND_SETTINGS=$(QUAD_BACKEND_SETTINGS) FLOW_HOOKS=$(PNR_HOOKS)
KLAYOUT               ?= klayout

# Clock tree, repair at both corners
$(QUAD_BUILD)/cts/inputs.sum: $(QUAD_BUILD)/place/inputs.sum FORCE
	$(call stamp,$< $(QUAD_BACKEND_FLOW) flow/quad/cts.tcl,$(value pnr_run))

$(QUAD_BUILD)/cts/$(QUAD).odb: $(QUAD_BUILD)/cts/inputs.sum | $(QUAD_BUILD)/place/$(QUAD).odb
	$(QUAD_BACKEND_ENV) $(call pnr_run,flow/quad/cts.tcl,$(@D)/cts.log) > /dev/null \
	  || { tail -20 $(@D)/cts.log; exit 1; }
	cat $(@D)/summary.rpt

# Global route, antenna repair, detailed route
$(QUAD_BUILD)/route/inputs.sum: $(QUAD_BUILD)/cts/inputs.sum FORCE
	$(call stamp,$< $(QUAD_BACKEND_FLOW) flow/quad/route.tcl,$(value pnr_run))

$(QUAD_BUILD)/route/$(QUAD).odb: $(QUAD_BUILD)/route/inputs.sum | $(QUAD_BUILD)/cts/$(QUAD).odb
	$(QUAD_BACKEND_ENV) $(call pnr_run,flow/quad/route.tcl,$(@D)/route.log) > /dev/null \
	  || { tail -20 $(@D)/route.log; exit 1; }
	cat $(@D)/summary.rpt

# Fill, parasitics at every corner, final database, netlist and reports
$(QUAD_BUILD)/final/inputs.sum: $(QUAD_BUILD)/route/inputs.sum FORCE
	$(call stamp,$< $(QUAD_BACKEND_FLOW) flow/quad/finish.tcl,$(value pnr_run) $(QUAD_CORNERS))

$(QUAD_BUILD)/final/$(QUAD).odb: $(QUAD_BUILD)/final/inputs.sum | $(QUAD_BUILD)/route/$(QUAD).odb
	$(QUAD_BACKEND_ENV) FLOW_CORNERS="$(QUAD_CORNERS)" \
	$(call pnr_run,flow/quad/finish.tcl,$(@D)/finish.log) > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }
	cat $(@D)/summary.rpt

# GDS: the routed DEF merged with the kit's cell and SRAM layouts
QUAD_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(KIT_SRAM)/gds/$(QUAD_SRAM).gds

$(QUAD_BUILD)/final/gds.sum: $(QUAD_BUILD)/final/inputs.sum FORCE
	$(call stamp,$< flow/gds_merge.py,$(QUAD_GDS_CELLS) $(QUAD_LEFS))

$(QUAD_BUILD)/final/$(QUAD).gds: $(QUAD_BUILD)/final/gds.sum | $(QUAD_BUILD)/final/$(QUAD).odb
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd tech=$(KIT_PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(QUAD_LEFS)" -rd cells="$(QUAD_GDS_CELLS)" -rd top=$(QUAD) \
	  -rd design_def=$(QUAD_BUILD)/final/$(QUAD).def -rd out=$@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log

# Final views for the top, one corner a session
# set_driving_cell names the slow library, which is not loaded at the other
# corners, and would count into every arc of the view.
$(QUAD_BUILD)/views/inputs.sum: $(QUAD_BUILD)/final/inputs.sum FORCE
	$(call stamp,$< $(QUAD_BACKEND_FLOW) flow/quad/views.tcl,$(value pnr_run) $(QUAD_CORNERS))

$(QUAD_BUILD)/views/$(QUAD).views.sdc: $(QUAD_BUILD)/views/inputs.sum
	grep -v '^[[:space:]]*set_driving_cell' $(QUAD_SDC) > $@

$(QUAD_BUILD)/views/$(QUAD)_%.lib: $(QUAD_BUILD)/views/$(QUAD).views.sdc | $(QUAD_BUILD)/final/$(QUAD).odb
	$(QUAD_BACKEND_ENV) FLOW_CORNER=$* FLOW_VIEW_SDC=$< \
	$(call pnr_run,flow/quad/views.tcl,$(@D)/views_$*.log) > /dev/null \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(QUAD_BUILD)/views/$(QUAD).lef: $(QUAD_BUILD)/views/$(QUAD)_slow_1p08V_125C.lib

# Picture of the routed partition
$(QUAD_BUILD)/picture/$(QUAD)_routed.png: $(QUAD_BUILD)/final/inputs.sum flow/common/picture.tcl | $(QUAD_BUILD)/final/$(QUAD).odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(QUAD_BUILD)/final/$(QUAD).def FLOW_IMAGE=$@ FLOW_LEFS="$(QUAD_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/picture.tcl > $(@D)/routed_picture.log 2>&1 \
	  || { tail -20 $(@D)/routed_picture.log; exit 1; }

# Outline for the utilization target from the routed partition, and the
# die that follows. It proposes settings and changes none.
$(QUAD_BUILD)/final/outline.rpt: $(QUAD_BUILD)/final/$(QUAD).odb flow/common/outline.tcl \
    flow/quad/settings.tcl flow/top/settings.tcl
	FLOW_DEF=$(QUAD_BUILD)/final/$(QUAD).def FLOW_LEFS="$(QUAD_LEFS)" FLOW_REPORT=$@ \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/outline.tcl > $(@D)/outline.log 2>&1 \
	  || { tail -20 $(@D)/outline.log; exit 1; }
	cat $@

# Targets
.PHONY: quad-cts quad-route quad-finish quad-gds quad-views quad-routed-picture quad-signoff quad-outline

quad-outline:        $(QUAD_BUILD)/final/outline.rpt

quad-cts:            $(QUAD_BUILD)/cts/$(QUAD).odb
quad-route:          $(QUAD_BUILD)/route/$(QUAD).odb
quad-finish:         $(QUAD_BUILD)/final/$(QUAD).odb
quad-gds:            $(QUAD_BUILD)/final/$(QUAD).gds
quad-views:          $(QUAD_BUILD)/views/$(QUAD).lef \
                     $(foreach corner,$(QUAD_CORNERS),$(QUAD_BUILD)/views/$(QUAD)_$(corner).lib)
quad-routed-picture: $(QUAD_BUILD)/picture/$(QUAD)_routed.png

# Whole sign-off run of the routed partition, both modes. SIGNOFF_FLAGS
# takes --record after a change that moves the figures.
SIGNOFF_FLAGS ?=
quad-signoff: quad-gds
	$(SIGNOFF) run signoff/$(QUAD).toml --out build/signoff/$(QUAD) -j 6 $(SIGNOFF_FLAGS)
