# Power estimate of the placed levels from the workload's activity

# Placed levels and results
# The place folders may be pointed at another build to estimate it.
POWER_QUAD_PLACE ?= $(QUAD_BUILD)/place
POWER_QUAD_DIR   ?= $(QUAD_BUILD)/power
POWER_TOP_PLACE  ?= $(TOP_BUILD)/place
POWER_TOP_DIR    ?= $(TOP_BUILD)/power
POWER_TOP_VIEWS  ?= $(TOP_PARTITION_VIEWS)

POWER_CORNER   := typ_1p20V_25C
POWER_GROUPS   := flow/common/power_groups.py
POWER_SCRIPT   := flow/common/power_estimate.tcl
POWER_DUMP     := flow/common/power_dump.sv
POWER_BENCH    := tb/acq_tb.sv
POWER_CASES    := $(wildcard tests/cases/workload.*)
POWER_WORKLOAD := +test=workload

# Calibration on release 1.1
# From release 1.1's placed partition and top, estimated here, against the
# power tables of its sign-off. The scan flop's clock pin costs sign-off
# 8.34 fJ a transition more than the estimate gives it. Each tree is the
# clock power of sign-off less that of the clock gates here, at the
# equivalent free-running sinks of that placement.
POWER_FLOP_CELLS      := sg13g2_sdfrbpq_*
POWER_FLOP_CLOCK_FJ   := 8.34
POWER_QUAD_TREE_MW    := 5.46
POWER_QUAD_TREE_SINKS := 3233
POWER_TOP_TREE_MW     := 4.91
POWER_TOP_TREE_SINKS  := 1461

# Workload simulations
# The partition runs as its placed netlist inside the top's RTL. For the
# top's own activity the top's placed netlist runs with the partitions' RTL,
# which gives their ports the same values on every cycle, runs faster and
# keeps their nets out of the dump. The kit's models have no delays, so
# glitches are not counted.
POWER_QUAD_SCOPE := acq_tb.dut.u_quad0
POWER_TOP_SCOPE  := acq_tb.dut
POWER_TOP_RTL    := $(filter-out %/$(QUAD).sv,$(TOP_RTL))

# $(call power_sim,scope,design files,folder): the bench must pass on the netlists
power_sim = $(call sim_run,acq_tb,$(call sim_top,power_dump) $(call sim_define,POWER_SCOPE=$(1)) $(CHECK_SIM) \
	$(2) $(POWER_BENCH) $(POWER_DUMP) $(POWER_WORKLOAD) +power_vcd=$(3)/activity.vcd,$(3)/sim.log) \
	|| { tail -20 $(3)/sim.log; exit 1; }; \
	grep -q '^BENCH PASS' $(3)/sim.log || { tail -20 $(3)/sim.log; exit 1; }

POWER_SIM_WORDS = $(value sim_run) $(value power_sim) $(CHECK_SIM) $(POWER_WORKLOAD)

$(POWER_QUAD_DIR)/sim.sum: FORCE | $(POWER_QUAD_PLACE)/$(QUAD).odb
	$(call stamp,$(POWER_QUAD_PLACE)/$(QUAD).v $(POWER_TOP_RTL) $(POWER_BENCH) $(POWER_CASES) $(POWER_DUMP),$(POWER_TOP_RTL) \
	  $(POWER_QUAD_SCOPE) $(POWER_SIM_WORDS))

$(POWER_QUAD_DIR)/activity.vcd: $(POWER_QUAD_DIR)/sim.sum
	@start=$$(date +%s); \
	$(call power_sim,$(POWER_QUAD_SCOPE),$(POWER_TOP_RTL) $(POWER_QUAD_PLACE)/$(QUAD).v,$(@D)); \
	echo "workload simulation: $$(( $$(date +%s) - start )) s"

$(POWER_TOP_DIR)/sim.sum: FORCE | $(POWER_TOP_PLACE)/$(TOP).odb
	$(call stamp,$(QUAD_RTL) $(POWER_TOP_PLACE)/$(TOP).v $(PLL_VIEWS)/$(PLL).sv $(POWER_BENCH) $(POWER_CASES) \
	  $(POWER_DUMP),$(QUAD_RTL) $(POWER_TOP_SCOPE) $(POWER_SIM_WORDS))

$(POWER_TOP_DIR)/activity.vcd: $(POWER_TOP_DIR)/sim.sum
	@start=$$(date +%s); \
	$(call power_sim,$(POWER_TOP_SCOPE),$(PLL_VIEWS)/$(PLL).sv $(QUAD_RTL) $(POWER_TOP_PLACE)/$(TOP).v,$(@D)); \
	echo "workload simulation: $$(( $$(date +%s) - start )) s"

# Estimates
# $(call power_env,level settings,design,sdc,place folder,result folder,scope,tree mW,tree sinks)
power_env = FLOW_SETTINGS=$(1) FLOW_DESIGN=$(2) FLOW_SDC=$(3) FLOW_CORNER=$(POWER_CORNER) \
	FLOW_DEF=$(4)/$(2).def FLOW_POWER_DIR=$(5) FLOW_ACTIVITY=$(5)/activity.vcd \
	FLOW_ACTIVITY_SCOPE=$(subst .,/,$(6)) FLOW_TREE_MW=$(7) FLOW_TREE_SINKS=$(8) \
	FLOW_FLOP_CELLS="$(POWER_FLOP_CELLS)" FLOW_FLOP_CLOCK_FJ=$(POWER_FLOP_CLOCK_FJ)

POWER_FLOW := $(addprefix flow/common/,kit.tcl constraints.tcl parasitics.tcl top_views.tcl) $(POWER_SCRIPT)
POWER_WORDS = $(value pnr_run) $(value power_env) $(POWER_CORNER) $(POWER_FLOP_CELLS) $(POWER_FLOP_CLOCK_FJ)

$(POWER_QUAD_DIR)/inputs.sum: $(POWER_QUAD_DIR)/sim.sum FORCE
	$(call stamp,$< $(POWER_QUAD_PLACE)/$(QUAD).def $(POWER_FLOW) flow/quad/settings.tcl $(QUAD_SDC),$(POWER_WORDS) \
	  $(POWER_QUAD_TREE_MW) $(POWER_QUAD_TREE_SINKS))

$(POWER_QUAD_DIR)/summary.rpt: $(POWER_QUAD_DIR)/inputs.sum | $(POWER_QUAD_DIR)/activity.vcd
	$(call power_env,flow/quad/settings.tcl,$(QUAD),$(QUAD_SDC),$(POWER_QUAD_PLACE),$(@D),$(POWER_QUAD_SCOPE),$(POWER_QUAD_TREE_MW),$(POWER_QUAD_TREE_SINKS)) \
	$(call pnr_run,$(POWER_SCRIPT),$(@D)/power.log) > /dev/null || { tail -20 $(@D)/power.log; exit 1; }

$(POWER_QUAD_DIR)/groups.rst: $(POWER_QUAD_DIR)/summary.rpt $(POWER_GROUPS)
	$(POWER_GROUPS) $(@D)/instances.tsv --title "$(QUAD) at placement" > $@

$(POWER_TOP_DIR)/inputs.sum: $(POWER_TOP_DIR)/sim.sum $(POWER_QUAD_DIR)/inputs.sum FORCE
	$(call stamp,$(POWER_TOP_DIR)/sim.sum $(POWER_QUAD_DIR)/inputs.sum $(POWER_TOP_PLACE)/$(TOP).def $(POWER_FLOW) \
	  flow/top/settings.tcl $(TOP_SDC) \
	  $(POWER_TOP_VIEWS)/$(QUAD).lef $(POWER_TOP_VIEWS)/$(QUAD)_$(POWER_CORNER).lib $(PLL_VIEWS)/$(PLL).lef \
	  $(PLL_VIEWS)/$(PLL)_$(POWER_CORNER).lib,$(POWER_WORDS) $(POWER_TOP_TREE_MW) $(POWER_TOP_TREE_SINKS))

$(POWER_TOP_DIR)/summary.rpt: $(POWER_TOP_DIR)/inputs.sum | $(POWER_TOP_DIR)/activity.vcd $(POWER_QUAD_DIR)/summary.rpt
	$(call power_env,flow/top/settings.tcl,$(TOP),$(TOP_SDC),$(POWER_TOP_PLACE),$(@D),$(POWER_TOP_SCOPE),$(POWER_TOP_TREE_MW),$(POWER_TOP_TREE_SINKS)) \
	FLOW_PARTITION_VIEWS=$(POWER_TOP_VIEWS) FLOW_PLL_VIEWS=$(PLL_VIEWS) FLOW_PARTITION_SUMMARY=$(POWER_QUAD_DIR)/summary.rpt \
	$(call pnr_run,$(POWER_SCRIPT),$(@D)/power.log) > /dev/null || { tail -20 $(@D)/power.log; exit 1; }

$(POWER_TOP_DIR)/groups.rst: $(POWER_TOP_DIR)/summary.rpt $(POWER_GROUPS)
	$(POWER_GROUPS) $(@D)/instances.tsv --title "$(TOP) at placement, own cells" > $@

# Targets
.PHONY: help-power quad-power top-power

help: help-power
help-power:
	@echo "make quad-power | top-power   power at placement from the workload's activity, typical corner"

quad-power: $(POWER_QUAD_DIR)/groups.rst
	@grep '^power estimate' $(POWER_QUAD_DIR)/summary.rpt

top-power: $(POWER_TOP_DIR)/groups.rst
	@grep '^power estimate' $(POWER_TOP_DIR)/summary.rpt
