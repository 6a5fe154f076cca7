# ECO 2 (release 2.2): the frame-abandoned flag and metal revision 0x01 on
# release 2.1's final top, in the metal layers alone
#
# Release 2.1's RTL, testbench, cases and layout scripts are not changed
# here, and none of its stages hashes a file of this one, so make still
# rebuilds release 2.1 from the same stage inputs. The ECO has its own build
# folder, and reuses the partition unchanged.

ECO2        := acq_top_eco2
ECO2_BUILD  := build/$(ECO2)
ECO2_SRC    := $(ECO2_BUILD)/src
ECO2_PATCH  := eco/frame_abandoned.patch

# Files that the patch changes, read from its headers
ECO2_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO2_PATCH))
ECO2_COPIES  := $(addprefix $(ECO2_SRC)/,$(ECO2_CHANGED))

# The top's RTL with the patched files from the copy
ECO2_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO2_CHANGED)),$(ECO2_SRC)/$(file),$(file)))

# Patched copy
# The model and the changed files are copied and patched afresh whenever
# the patch or one of them changes, and the patched generator writes every
# case beside the copy. The patched testbench reads its cases from there.
ECO2_MODEL := $(wildcard model/*.py)

$(ECO2_SRC)/inputs.sum: FORCE
	$(call stamp,$(ECO2_PATCH) $(sort $(ECO2_CHANGED) $(ECO2_MODEL)),$(ECO2_CHANGED))

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sum
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/tests
	for file in $(sort $(ECO2_CHANGED) $(ECO2_MODEL)); do mkdir -p $(ECO2_SRC)/$$(dirname $$file) && cp $$file $(ECO2_SRC)/$$file; done
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH) > $@.log || { cat $@.log; exit 1; }
	python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_SRC)/tests/cases >> $@.log || { cat $@.log; exit 1; }
	for file in tests/cases/*.hex; do cmp -s $$file $(ECO2_SRC)/$$file || echo "case changed: $$file"; done >> $@.log
	cat $@.log
	cp $@.log $@

$(ECO2_COPIES): $(ECO2_SRC)/applied
	@test -f $@

# Synthesis of the patched copy, the reference for equivalence
# Same script, constraints, libraries and black boxes as release 2.1's top.
$(ECO2_BUILD)/synth/inputs.sum: $(ECO2_SRC)/inputs.sum FORCE | $(TOP_MADE_VIEWS)
	$(call stamp,$< $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_SLOW_LIBS) $(filter-out $(ECO2_SRC)/%,$(ECO2_RTL)),$(ECO2_RTL) $(TOP_SLOW_LIBS) $(SYNTH_DONT_USE) $(TOP_BOXES) $(value synth_run))

$(ECO2_BUILD)/synth/$(TOP).v: $(ECO2_BUILD)/synth/inputs.sum | $(ECO2_COPIES)
	$(call top_synth,$(ECO2_RTL))

# ECO stage on release 2.1's final top
# The edit joins the spares and cuts nets in release 2.1's database and
# writes the routing plan. The router then works in a scratch session with
# every other net held, and a stub that leaves markers against anything but
# its own net moves to the next pin of that net. The new wiring is spliced
# into the patched DEF, and the joined layout must be clean.
ECO2_FLOW  := $(addprefix flow/eco2/,settings.tcl edit.tcl route.tcl splice.py join.tcl) flow/common/kit.tcl \
              flow/top/settings.tcl $(ECO_HOOKS)
ECO2_ENV    = FLOW_DESIGN=$(TOP) FLOW_DIR=$(ECO2_BUILD) FLOW_SETTINGS=flow/top/settings.tcl FLOW_LEFS="$(TOP_LEFS)" \
              FLOW_HOOKS=$(ECO_HOOKS)
ECO2_TRIES := 12
ECO2_EDITS := 8

$(ECO2_BUILD)/eco/inputs.sum: $(TOP_BUILD)/final/inputs.sum FORCE
	$(call stamp,$(TOP_BUILD)/final/inputs.sum $(ECO2_FLOW) $(TOP_BUILD)/place/scan_chains.txt,$(value pnr_run) $(TOP_LEFS) $(ECO2_TRIES) $(ECO2_EDITS) $(ECO2_WHOLE))

$(ECO2_BUILD)/eco/$(TOP).odb: $(ECO2_BUILD)/eco/inputs.sum | $(TOP_BUILD)/final/$(TOP).odb
	rm -f $(@D)/route_result.txt $@
	@avoid=""; for edit in $$(seq 1 $(ECO2_EDITS)); do \
	  rm -f $(@D)/targets.txt; \
	  $(ECO2_ENV) FLOW_START_ODB=$(TOP_BUILD)/final/$(TOP).odb FLOW_CHAINS=$(TOP_BUILD)/place/scan_chains.txt \
	  FLOW_ECO_WHOLE="$(ECO2_WHOLE)" FLOW_ECO_AVOID="$$avoid" $(call pnr_run,flow/eco2/edit.tcl,$(@D)/edit_$$edit.log) > /dev/null \
	    || { tail -20 $(@D)/edit_$$edit.log; exit 1; }; \
	  grep '^eco:' $(@D)/edit_$$edit.log; cat $(@D)/touched.rpt; \
	  for try in $$(seq 1 $(ECO2_TRIES)); do \
	    $(ECO2_ENV) $(call pnr_run,flow/eco2/route.tcl,$(@D)/route_$${edit}_$$try.log) > /dev/null \
	      || { tail -20 $(@D)/route_$${edit}_$$try.log; exit 1; }; \
	    grep '^eco: .*\(markers\|avoid\)' $(@D)/route_$${edit}_$$try.log; \
	    if grep -q '^avoid ' $(@D)/route_result.txt; then avoid="$$avoid $$(cut -d' ' -f2 $(@D)/route_result.txt)"; break; fi; \
	    grep -qx clean $(@D)/route_result.txt || continue; \
	    flow/eco2/splice.py $(@D)/$(TOP).patched.def $(@D)/$(TOP).routed.def $(@D)/route_plan.txt $(@D)/stubs.txt \
	      --output $(@D)/$(TOP).def > $(@D)/splice.log || { cat $(@D)/splice.log; exit 1; }; \
	    $(ECO2_ENV) $(call pnr_run,flow/eco2/join.tcl,$(@D)/join_$${edit}_$$try.log) > /dev/null \
	      || { tail -20 $(@D)/join_$${edit}_$$try.log; exit 1; }; \
	    grep '^eco: .*markers' $(@D)/join_$${edit}_$$try.log; \
	    if grep -qx clean $(@D)/route_result.txt; then \
	      echo "eco: wiring clean in edit $$edit, try $$try, nets avoided:$${avoid:- none}"; cat $(@D)/splice.log; exit 0; fi; \
	  done; \
	  grep -q '^avoid ' $(@D)/route_result.txt || break; \
	done; echo "eco: wiring not clean"; exit 1

# Fill, final database and netlist, parasitics at every corner, as in
# release 2.1. Every site is already filled, so fill adds no cell.
$(ECO2_BUILD)/final/inputs.sum: $(ECO2_BUILD)/eco/inputs.sum FORCE
	$(call stamp,$< $(TOP_BACKEND_FLOW) flow/top/finish.tcl,$(value pnr_run) $(QUAD_CORNERS))

$(ECO2_BUILD)/final/$(TOP).odb: $(ECO2_BUILD)/final/inputs.sum | $(ECO2_BUILD)/eco/$(TOP).odb
	$(TOP_BACKEND_ENV) FLOW_DIR=$(ECO2_BUILD) FLOW_CORNERS="$(QUAD_CORNERS)" \
	$(call pnr_run,flow/top/finish.tcl,$(@D)/finish.log) > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }
	cat $(@D)/summary.rpt

$(ECO2_BUILD)/final/gds.sum: $(ECO2_BUILD)/final/inputs.sum FORCE | $(TOP_GDS_BLOCKS)
	$(call stamp,$< $(TOP_GDS_BLOCKS) flow/top/gds_merge.py,$(TOP_GDS_CELLS) $(TOP_LEFS) $(PLL))

$(ECO2_BUILD)/final/$(TOP).gds: $(ECO2_BUILD)/final/gds.sum | $(ECO2_BUILD)/final/$(TOP).odb
	$(call top_gds_merge,$(ECO2_BUILD)/final/$(TOP).def)

# Setup and hold of the new paths in both modes at slow and fast, for the run record
$(ECO2_BUILD)/paths/%.rpt: $(ECO2_BUILD)/final/inputs.sum flow/eco2/paths.tcl constraints/$(TOP).%.sdc | $(ECO2_BUILD)/final/$(TOP).odb
	$(TOP_BACKEND_ENV) FLOW_DIR=$(ECO2_BUILD) FLOW_SDC=constraints/$(TOP).$*.sdc FLOW_MODE=$* \
	$(call pnr_run,flow/eco2/paths.tcl,$(ECO2_BUILD)/paths_$*.log) > /dev/null \
	  || { tail -20 $(ECO2_BUILD)/paths_$*.log; exit 1; }
	cat $@

# Targets
.PHONY: help-eco2 eco2-src eco2-synth eco2-layout eco2-finish eco2-gds eco2-paths eco2-signoff

help: help-eco2
help-eco2:
	@echo "make eco2-src | eco2-synth | eco2-layout | eco2-finish | eco2-gds | eco2-paths | eco2-signoff   ECO 2, release 2.2"
	@echo "make own-checks-eco2 | mask-compare | handoff-eco2"

eco2-src:    $(ECO2_COPIES)
eco2-synth:  $(ECO2_BUILD)/synth/$(TOP).v
eco2-layout: $(ECO2_BUILD)/eco/$(TOP).odb
eco2-finish: $(ECO2_BUILD)/final/$(TOP).odb
eco2-gds:    $(ECO2_BUILD)/final/$(TOP).gds
eco2-paths:  $(ECO2_BUILD)/paths/func.rpt $(ECO2_BUILD)/paths/shift.rpt

# Sign-off run of the ECO. The partition's run must have passed on the same
# GDS first (make quad-signoff).
eco2-signoff: eco2-gds eco2-src eco2-synth
	$(SIGNOFF) run signoff/$(ECO2).toml --out build/signoff/$(ECO2) -j 6 $(SIGNOFF_FLAGS)

# Mask compare against release 2.1, and its planted case of a net that
# gained a pin routed again whole, built as the ECO with that net cut
MASK_NEW_GDS     := $(ECO2_BUILD)/final/$(TOP).gds
ECO2_WHOLE_BUILD := build/$(ECO2)_whole
ECO2_WHOLE_NET   := u_shotseq.state_q[0]

mask-compare-whole-case: $(TOP_BUILD)/final/$(TOP).gds checks/mask_compare.py
	@mkdir -p $(CHECKS)/cases/whole_net
	@$(MAKE) --no-print-directory eco2-gds ECO2_BUILD=$(ECO2_WHOLE_BUILD) ECO2_WHOLE='$(ECO2_WHOLE_NET)' \
	  > $(CHECKS)/cases/whole_net/build.log 2>&1 || { tail -20 $(CHECKS)/cases/whole_net/build.log; exit 1; }
	@checks/mask_compare.py $< $(ECO2_WHOLE_BUILD)/final/$(TOP).gds --top $(TOP) --allow $(MASK_ALLOWED) \
	  > $(CHECKS)/cases/whole_net/masks.log 2>&1; \
	status=$$?; $(call case_result,$(CHECKS)/cases/whole_net/masks.log,$$status,^FAIL  (Via3|Metal4|Via4|Metal5) )

OWN_CHECK_CASES += mask-compare-filler-case mask-compare-whole-case
.PHONY: mask-compare-whole-case

# Own checks on the ECO's layout
# The top's checks with the ECO's build folder, RTL, chain list and used
# spares, and the revision bench's copy that expects 0x01. The floorplan and
# spare checks read the ECO's final layout alone, since its placed layout is
# release 2.1's.
ECO2_OWN_CHECKS := scan-shift-top four-state-top decision-latency flat-timing top-floorplan-check top-spare-check \
                   avdd-current gate-timing pins-kept revision-netlist mask-compare

ECO2_CHECKS     := build/checks/eco2
ECO2_CHECK_VARS  = CHECKS=$(ECO2_CHECKS) CHECK_TOP_BUILD=$(ECO2_BUILD) CHECK_TOP_RTL="$(ECO2_RTL)" \
                   CHECK_TOP_CHAINS=$(ECO2_BUILD)/eco/scan_chains.txt CHECK_TOP_USED_SPARES=$(ECO2_BUILD)/eco/used_spares.txt \
                   CHECK_TOP_FLOORPLAN_DEFS=$(ECO2_BUILD)/final/$(TOP).def CHECK_TOP_SYNTH=$(ECO2_BUILD)/synth/$(TOP).v \
                   CHECK_REVISION_TB=$(ECO2_SRC)/tests/revision_tb.sv GATE_TIMING_TOP=build/signoff/$(ECO2)/timing

own-checks-eco2: eco2-gds eco2-src eco2-synth
	@$(MAKE) --no-print-directory own-checks $(ECO2_CHECK_VARS) OWN_CHECKS="$(ECO2_OWN_CHECKS)"

# Hand-off of release 2.2: the views from the ECO's database, the reload
# check against the ECO's flat timing, and the changed masks in the manifest
ECO2_HANDOFF_VARS = HANDOFF=build/handoff-2.2 HANDOFF_WORK=build/handoff-2.2_work \
                    HANDOFF_TOP_FINAL=$(ECO2_BUILD)/final HANDOFF_FLAT=$(ECO2_CHECKS)/flat \
                    HANDOFF_MASKS=$(ECO2_CHECKS)/masks/masks.log

handoff-eco2: eco2-gds
	@$(MAKE) --no-print-directory flat-timing mask-compare $(ECO2_CHECK_VARS)
	@$(MAKE) --no-print-directory handoff-reload $(ECO2_HANDOFF_VARS)

# Continuous integration: the ECO's function checks on its patched copy
ci-eco2-function: eco2-src
	$(SIGNOFF) run signoff/$(ECO2).toml --only lock,design,bench --out build/signoff/ci_eco2 -j 6

CI_FUNCTION += ci-eco2-function

.PHONY: own-checks-eco2 handoff-eco2 ci-eco2-function

# Picture of the ECO's cells and new wiring, from both releases' GDS
doc/images/acq_top_eco2_cells.png: $(ECO2_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).gds flow/eco2/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/eco2/picture.py -rd base=$(TOP_BUILD)/final/$(TOP).gds \
	  -rd eco=$(ECO2_BUILD)/final/$(TOP).gds -rd placed=$(ECO2_BUILD)/final/$(TOP).def \
	  -rd used=$(ECO2_BUILD)/eco/used_spares.txt -rd lef=$(KIT_PLATFORM)/lef/sg13g2_stdcell.lef -rd out=$@

.PHONY: eco2-picture
eco2-picture: doc/images/acq_top_eco2_cells.png
