# ECO 1 (release 1.1): the stall counter on release 1.0's routed top
#
# Release 1.0's RTL, constraints and layout scripts are not changed here, and
# none of its stages hashes a file of this one, so make still rebuilds the
# 1.0 databases from the same stage inputs. The ECO has its own build folder.

ECO         := acq_top_eco
ECO_BUILD   := build/$(ECO)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCH   := eco/stall_count.patch

# Files that the patch changes, read from its headers
ECO_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH))
ECO_COPIES  := $(addprefix $(ECO_SRC)/,$(ECO_CHANGED))

# The top's RTL with the patched files from the copy
ECO_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_SRC)/$(file),$(file)))

# Patched copy
# The files that the patch touches are copied and patched afresh whenever
# the patch or one of them changes.
$(ECO_SRC)/inputs.sum: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_CHANGED),$(ECO_CHANGED))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	for file in $(ECO_CHANGED); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file; done
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $@.log || { cat $@.log; exit 1; }
	cp $@.log $@

$(ECO_COPIES): $(ECO_SRC)/applied
	@test -f $@

# Synthesis of the patched copy, the reference for equivalence
# Same script, constraints, libraries and black boxes as release 1.0's top.
$(ECO_BUILD)/synth/inputs.sum: $(ECO_SRC)/inputs.sum FORCE | $(TOP_MADE_VIEWS)
	$(call stamp,$< $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_SLOW_LIBS) $(filter-out $(ECO_SRC)/%,$(ECO_RTL)),$(ECO_RTL) $(TOP_SLOW_LIBS) $(SYNTH_DONT_USE) $(TOP_BOXES) $(value synth_run))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.sum | $(ECO_COPIES)
	$(call top_synth,$(ECO_RTL))

# Targets
.PHONY: help-eco eco-src eco-synth

help: help-eco
help-eco:
	@echo "make eco-src | eco-synth | eco-layout | eco-finish | eco-gds | eco-picture   ECO 1, stage by stage"
	@echo "make eco-signoff | own-checks-eco | handoff-eco | eco-leaf-case                ECO 1, its checks and hand-off"

eco-src:   $(ECO_COPIES)
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

# ECO stage on release 1.0's top after its hold ECO, before fill
# The cones of the new registers come from the patched copy's netlist.
ECO_REGISTERS := $(shell sed -n 's/^set eco_register_prefixes {\(.*\)}/\1/p' flow/eco/settings.tcl)
ECO_FLOW      := $(TOP_BACKEND_FLOW) flow/top/session.tcl flow/top/finish.tcl \
                 flow/eco/settings.tcl flow/eco/stall_count.tcl flow/eco/cones.py $(ECO_HOOKS)
ECO_ENV        = $(TOP_BACKEND_ENV) FLOW_DIR=$(ECO_BUILD) FLOW_ECO_HOOKS=$(ECO_HOOKS)

$(ECO_BUILD)/eco/cones.tcl: $(ECO_BUILD)/synth/inputs.sum flow/eco/cones.py flow/eco/settings.tcl | $(ECO_BUILD)/synth/$(TOP).v
	mkdir -p $(@D)
	flow/eco/cones.py $(ECO_BUILD)/synth/$(TOP).v --registers $(addsuffix *,$(ECO_REGISTERS)) > $@

$(ECO_BUILD)/eco/inputs.sum: $(TOP_BUILD)/eco/inputs.sum $(ECO_BUILD)/synth/inputs.sum FORCE
	$(call stamp,$(TOP_BUILD)/eco/inputs.sum $(ECO_BUILD)/synth/inputs.sum $(ECO_FLOW) $(TOP_BUILD)/place/scan_chains.txt,$(value pnr_run))

$(ECO_BUILD)/eco/$(TOP).odb: $(ECO_BUILD)/eco/inputs.sum $(ECO_BUILD)/eco/cones.tcl | $(TOP_BUILD)/eco/$(TOP).odb
	$(ECO_ENV) FLOW_ECO_CONES=$(ECO_BUILD)/eco/cones.tcl FLOW_CHAINS=$(TOP_BUILD)/place/scan_chains.txt \
	$(call pnr_run,flow/eco/stall_count.tcl,$(@D)/eco.log) > /dev/null \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	cat $(@D)/summary.rpt

# Fill, final database and netlist, parasitics at every corner, as in release 1.0
$(ECO_BUILD)/final/inputs.sum: $(ECO_BUILD)/eco/inputs.sum FORCE
	$(call stamp,$< $(ECO_FLOW),$(value pnr_run) $(QUAD_CORNERS))

$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/inputs.sum | $(ECO_BUILD)/eco/$(TOP).odb
	$(ECO_ENV) FLOW_CORNERS="$(QUAD_CORNERS)" \
	$(call pnr_run,flow/top/finish.tcl,$(@D)/finish.log) > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }
	cat $(@D)/summary.rpt

$(ECO_BUILD)/final/gds.sum: $(ECO_BUILD)/final/inputs.sum FORCE | $(TOP_GDS_BLOCKS)
	$(call stamp,$< $(TOP_GDS_BLOCKS) flow/top/gds_merge.py,$(TOP_GDS_CELLS) $(TOP_LEFS) $(PLL))

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/gds.sum | $(ECO_BUILD)/final/$(TOP).odb
	$(call top_gds_merge,$(ECO_BUILD)/final/$(TOP).def)

.PHONY: eco-layout eco-finish eco-gds
eco-layout: $(ECO_BUILD)/eco/$(TOP).odb
eco-finish: $(ECO_BUILD)/final/$(TOP).odb
eco-gds:    $(ECO_BUILD)/final/$(TOP).gds

# A new flop forced onto a leaf behind the read data holding registers'
# clock gate: the leaf trace must stop at the gate and refuse it
ECO_GATED_LEAF := clknet_leaf_0__00251_
ECO_CASE_BUILD := build/acq_top_eco_case

eco-leaf-case: $(ECO_BUILD)/eco/cones.tcl | $(TOP_BUILD)/eco/$(TOP).odb
	@mkdir -p $(ECO_CASE_BUILD)/eco
	@$(ECO_ENV) FLOW_DIR=$(ECO_CASE_BUILD) FLOW_ECO_CONES=$< FLOW_CHAINS=$(TOP_BUILD)/place/scan_chains.txt \
	  FLOW_ECO_FORCE_LEAF=$(ECO_GATED_LEAF) \
	  $(call pnr_run,flow/eco/stall_count.tcl,$(ECO_CASE_BUILD)/eco/eco.log) > /dev/null 2>&1; \
	status=$$?; grep -E '^eco: leaf|no leaf' $(ECO_CASE_BUILD)/eco/eco.log | head -3; \
	test $$status -ne 0 && grep -q "^eco: leaf $(ECO_GATED_LEAF) refused, clock gate u_regport.u_rdata_hold_gate" \
	  $(ECO_CASE_BUILD)/eco/eco.log && echo "case failed as planted: gated leaf refused"

# Own checks on the ECO's layout: the top's checks with its build folder,
# its RTL and its chain list
ECO_OWN_CHECKS := scan-shift-top four-state-top decision-latency flat-timing top-floorplan-check avdd-current

ECO_CHECKS     := build/checks/eco
ECO_CHECK_VARS  = CHECKS=$(ECO_CHECKS) CHECK_TOP_BUILD=$(ECO_BUILD) \
                  CHECK_TOP_CHAINS=$(ECO_BUILD)/eco/scan_chains.txt CHECK_TOP_RTL="$(ECO_RTL)" \
                  CHECK_TOP_FLOORPLAN_DEFS=$(ECO_BUILD)/final/$(TOP).def

own-checks-eco: eco-gds
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) OWN_CHECKS="$(ECO_OWN_CHECKS)"

# Hand-off of release 1.1: the views from the ECO's database, the reload
# check against the ECO's flat timing
ECO_HANDOFF_VARS = HANDOFF=build/handoff-1.1 HANDOFF_WORK=build/handoff-1.1_work \
                   HANDOFF_TOP_FINAL=$(ECO_BUILD)/final HANDOFF_FLAT=$(ECO_CHECKS)/flat

handoff-eco: eco-gds
	@$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_VARS)
	@$(MAKE) --no-print-directory handoff-reload $(ECO_HANDOFF_VARS)

# Sign-off run of the ECO. Release 1.0's partition run must have passed on
# the same GDS first.
eco-signoff: eco-gds eco-src
	$(SIGNOFF) run signoff/$(ECO).toml --out build/signoff/$(ECO) -j 6 $(SIGNOFF_FLAGS)

# Continuous integration: the ECO's function checks on its patched copy
ci-eco-function: eco-src
	$(SIGNOFF) run signoff/$(ECO).toml --only lock,design,bench --out build/signoff/ci_eco -j 6

CI_FUNCTION += ci-eco-function

.PHONY: eco-leaf-case own-checks-eco handoff-eco eco-signoff ci-eco-function
OWN_CHECK_CASES += eco-leaf-case

# Picture of the ECO's cells in the east column, from the routed DEF
doc/images/acq_top_eco_cells.svg: $(ECO_BUILD)/final/$(TOP).def flow/eco/placement_svg.py | $(ECO_BUILD)/eco/$(TOP).odb
	flow/eco/placement_svg.py $< $(ECO_BUILD)/eco/eco_cells.txt --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --area 1995 960 2195 3512 --scale 1.0 --output $@

.PHONY: eco-picture
eco-picture: doc/images/acq_top_eco_cells.svg
