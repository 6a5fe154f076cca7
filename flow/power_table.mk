# Power by group of cells from the sign-off power runs, with the share of
# cycles in which each enable register loads on the workload

PTABLE := build/ptable

YOSYS     ?= yosys
VERILATOR ?= verilator

# Sign-off runs and RTL
# The sign-off folders may be those of another checkout, and the RTL that of
# a commit (PTABLE_REVISION), taken out into the build folder.
PTABLE_SIGNOFF  ?= build/signoff
PTABLE_QUAD_RUN ?= $(PTABLE_SIGNOFF)/$(QUAD)
PTABLE_TOP_RUN  ?= $(PTABLE_SIGNOFF)/$(TOP)
PTABLE_REVISION ?=
PTABLE_DIR      := $(PTABLE)/$(or $(PTABLE_REVISION),work)

ifneq ($(PTABLE_REVISION),)
PTABLE_RTL_DIR   := $(PTABLE_DIR)/rtl
PTABLE_RTL_INPUT := $(PTABLE_RTL_DIR)/revision

$(PTABLE_RTL_INPUT):
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(PTABLE_REVISION) rtl | tar -x -C $(@D) --strip-components=1
	git rev-parse $(PTABLE_REVISION) > $@
else
PTABLE_RTL_DIR   := rtl
PTABLE_RTL_INPUT := $(wildcard rtl/*.sv)
endif

# Enable registers
# Only the cells' functions are read, so the corner does not matter.
PTABLE_CELLS  := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PTABLE_MACROS := $(KIT_SRAM)/lib/$(QUAD_SRAM)_typ_1p20V_25C.lib $(PLL_VIEWS)/$(PLL)_typ_1p20V_25C.lib

$(PTABLE_DIR)/enables.v: $(PTABLE_RTL_INPUT) flow/common/enable_shares.py
	mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -l $(@D)/instrument.log -y flow/common/enable_shares.py -- instrument --top $(TOP) \
	  $(addprefix --cells ,$(PTABLE_CELLS)) $(addprefix --lib ,$(PTABLE_MACROS)) --out $(@D) \
	  $$(flow/common/rtl_files.py $(TOP) $(PTABLE_RTL_DIR)/*.sv)

# Workload
# Verilator runs the bench with sign-off's options and seed. The simulator's
# own run of this bench ends 82 cycles later than sign-off's, so it would
# count the loads of another run.
PTABLE_MODELS := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/verilog/$(QUAD_SRAM).v \
                 $(PLL_VIEWS)/$(PLL).sv
PTABLE_BENCH  := tb/acq_tb.sv

$(PTABLE_DIR)/sim/bench: $(PTABLE_DIR)/enables.v $(PTABLE_MODELS) $(PTABLE_BENCH)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module acq_tb --Mdir $(@D) -o bench -j $(THREADS) \
	  $(PTABLE_MODELS) $< $(PTABLE_BENCH) > $(PTABLE_DIR)/build.log 2>&1 || { tail -20 $(PTABLE_DIR)/build.log; exit 1; }

# The same runs as sign-off's power runs: the partition's gives the main
# clock's period, the top's the reference's
PTABLE_QUAD_ARGS := +test=workload +period_of=clk +period_ns=8.333
PTABLE_TOP_ARGS  := +test=workload +period_ns=50

# $(call ptable_run,arguments): the bench must pass
ptable_run = $< +verilator+seed+1 $(1) > $@ 2>&1 && grep -q '^BENCH PASS' $@ || { tail -20 $@; exit 1; }

$(PTABLE_DIR)/quad.log: $(PTABLE_DIR)/sim/bench $(wildcard tests/cases/workload.*)
	$(call ptable_run,$(PTABLE_QUAD_ARGS))

$(PTABLE_DIR)/top.log: $(PTABLE_DIR)/sim/bench $(wildcard tests/cases/workload.*)
	$(call ptable_run,$(PTABLE_TOP_ARGS))

# Sign-off takes the partition's activity from its first instance
$(PTABLE_DIR)/shares_quad.tsv: $(PTABLE_DIR)/quad.log $(PTABLE_QUAD_RUN)/report.json
	flow/common/enable_shares.py collect --scope u_quad0. --report $(PTABLE_QUAD_RUN)/report.json \
	  $(@D)/registers.tsv $< > $@

$(PTABLE_DIR)/shares_top.tsv: $(PTABLE_DIR)/top.log $(PTABLE_TOP_RUN)/report.json
	flow/common/enable_shares.py collect --report $(PTABLE_TOP_RUN)/report.json $(@D)/registers.tsv $< > $@

# Tables
PTABLE_QUAD_POWER := $(PTABLE_QUAD_RUN)/power/instances.tsv
PTABLE_TOP_POWER  := $(PTABLE_TOP_RUN)/power/instances.tsv

$(PTABLE_DIR)/tables.rst: $(PTABLE_DIR)/shares_quad.tsv $(PTABLE_DIR)/shares_top.tsv flow/common/power_groups.py \
    $(PTABLE_QUAD_POWER) $(PTABLE_TOP_POWER)
	flow/common/power_groups.py $(PTABLE_QUAD_POWER) --activity $(PTABLE_QUAD_RUN)/activity/activity.tcl \
	  --enables $(@D)/shares_quad.tsv --title "Partition $(QUAD)" > $@
	flow/common/power_groups.py $(PTABLE_TOP_POWER) --activity $(PTABLE_TOP_RUN)/activity/activity.tcl \
	  --enables $(@D)/shares_top.tsv --block $(QUAD)=$(PTABLE_QUAD_POWER) --title "Top $(TOP)" >> $@

.PHONY: help-power-table power-table

help: help-power-table
help-power-table:
	@echo "make power-table   power by group and enable load shares from the sign-off power runs"

power-table: $(PTABLE_DIR)/tables.rst
	@for run in $(PTABLE_QUAD_RUN) $(PTABLE_TOP_RUN); do \
	  echo "$$run: sign-off $$(grep -o '"power_mw": [0-9.]*' $$run/report.json | head -1)"; done
	@grep -h '^# run' $(PTABLE_DIR)/shares_quad.tsv $(PTABLE_DIR)/shares_top.tsv
	@grep -E '^\.\. table::|^   total' $<
	@echo "tables: $<"
