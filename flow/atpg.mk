# Stuck-at patterns of the flat design, and their check

# Layouts read
# The final netlists and chain lists of the build folder. Another build is
# read by pointing ATPG_BUILD at it; a metal change's own top netlist and
# chain list are given by name, as in
#   make atpg pattern-check ATPG_BUILD=OTHER/build \
#     ATPG_TOP_NETLIST=OTHER/build/acq_top_eco2/final/acq_top.v \
#     ATPG_TOP_CHAINS=OTHER/build/acq_top_eco2/eco/scan_chains.txt
ATPG_BUILD        ?= build
ATPG_QUAD_NETLIST ?= $(ATPG_BUILD)/$(QUAD)/final/$(QUAD).v
ATPG_TOP_NETLIST  ?= $(ATPG_BUILD)/$(TOP)/final/$(TOP).v
ATPG_QUAD_CHAINS  ?= $(ATPG_BUILD)/$(QUAD)/place/scan_chains.txt
ATPG_TOP_CHAINS   ?= $(ATPG_BUILD)/$(TOP)/place/scan_chains.txt
ATPG_OUT          ?= build/atpg/$(TOP)

# Solver package, in a virtual environment of the build folder
ATPG_VENV    := build/atpg/venv
ATPG_PYTHON  := $(ATPG_VENV)/bin/python
ATPG_SAT     := python-sat==1.9.dev27
ATPG_LIBRARY := build/atpg/faultsim.so
ATPG_SOURCES := $(wildcard atpg/*.py)

# Cell functions come from the typical view; every corner's view has the same ones
ATPG_CELL_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_MACRO_LIB := $(KIT_SRAM)/lib/$(QUAD_SRAM)_typ_1p20V_25C.lib $(PLL_VIEWS)/$(PLL)_typ_1p20V_25C.lib

# Test mode
# Capture holds scan mode and drops scan enable; the PLL stays in reset
# through scan_mode_i. A pattern pulses one clock, or one reset with the
# clocks stopped.
ATPG_MODE := --constant scan_mode_i=1 --constant scan_en_i=0 --shift scan_en_i=1 \
             --clock pll_ref_i --clock reg_clk_i --reset rst_ni --reset rst_reg_ni
ATPG_GROUPS := $(addprefix --group ,u_quad0 u_quad1 u_quad2 u_quad3)

.PHONY: atpg atpg-venv atpg-case atpg-case-case pattern-check pattern-check-case help-atpg

atpg-venv: $(ATPG_PYTHON)

$(ATPG_PYTHON):
	python3 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --quiet $(ATPG_SAT)

$(ATPG_LIBRARY): atpg/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -o $@ $<

# $(call atpg_run,netlists,top,chains,partition chains,macro views,mode,groups,out)
atpg_run = $(ATPG_PYTHON) atpg/atpg.py $(addprefix --netlist ,$(1)) --top $(2) --chains $(3) \
	$(if $(4),--partition-chains $(4)) --liberty $(ATPG_CELL_LIB) $(addprefix --macro-liberty ,$(5)) \
	$(6) $(7) --library $(ATPG_LIBRARY) --threads $(THREADS) --out $(8) > $(8)/atpg.log 2>&1

atpg: $(ATPG_OUT)/patterns.stil

$(ATPG_OUT)/patterns.stil: $(ATPG_TOP_NETLIST) $(ATPG_QUAD_NETLIST) $(ATPG_TOP_CHAINS) $(ATPG_QUAD_CHAINS) \
    $(ATPG_SOURCES) $(ATPG_LIBRARY) | $(ATPG_PYTHON)
	mkdir -p $(@D)
	$(call atpg_run,$(ATPG_TOP_NETLIST) $(ATPG_QUAD_NETLIST),$(TOP),$(ATPG_TOP_CHAINS),$(ATPG_QUAD_CHAINS),\
	  $(ATPG_MACRO_LIB),$(ATPG_MODE),$(ATPG_GROUPS),$(@D)) || { tail -20 $(@D)/atpg.log; exit 1; }
	cat $(@D)/report.txt

# Known answer
# A hand-written netlist whose every fault class was counted by hand. Both
# runs must give exactly those counts and that coverage: the usual one, and
# one with no random patterns, so that the solver finds every pattern. The
# pattern check then replays each run's STIL file on the netlist.
ATPG_CASE     := tests/cases/atpg
ATPG_CASE_OUT := build/atpg/case
ATPG_CASE_MODE := --constant scan_mode_i=1 --constant scan_en_i=0 --shift scan_en_i=1 --clock clk_i --reset rst_ni

atpg-case: $(ATPG_LIBRARY) $(ATPG_SOURCES) | $(ATPG_PYTHON)
	@failed=0; \
	for variant in random solver; do \
	  out=$(ATPG_CASE_OUT)/$$variant; mkdir -p $$out; \
	  extra=$$(test $$variant = solver && echo --random-limit 0); \
	  $(call atpg_run,$(ATPG_CASE)/netlist.v,atpg_case,$(ATPG_CASE)/scan_chains.txt,,,$(ATPG_CASE_MODE) $$extra,,$$out); \
	  status=$$?; echo "known answer, $$variant patterns:"; \
	  if test $$status -ne 0; then tail -20 $$out/atpg.log; failed=1; continue; fi; \
	  $(ATPG_CASE)/compare.py $(ATPG_CASE)/expected.txt $$out/classes.txt || failed=1; \
	  echo "pattern check, $$variant patterns:"; \
	  checks/pattern_check.py $$out/patterns.stil --faults $$out/faults.txt --top atpg_case --work $$out/check \
	    --sample 16 --netlist $(ATPG_CASE)/netlist.v > $$out/check.log 2>&1 \
	  && $(call sim_run,pattern_check_tb,$(CHECK_SIM) $$out/check/netlist.v $(call sim_include,$$out/check) \
	     $$out/check/pattern_check_tb.sv,$$out/check/sim.log); \
	  status=$$?; cat $$out/check/sim.log >> $$out/check.log 2>/dev/null; \
	  $(call check_result,$$out/check.log,$$status) || failed=1; \
	done; test $$failed -eq 0

# The tie cell is taken out, so its net is undriven: the counts must not match
atpg-case-case: $(ATPG_LIBRARY) $(ATPG_SOURCES) | $(ATPG_PYTHON)
	@out=$(ATPG_CASE_OUT)/no_tie; mkdir -p $$out; \
	sed '/sg13g2_tiehi u_high/d' $(ATPG_CASE)/netlist.v > $$out/netlist.v; \
	$(call atpg_run,$$out/netlist.v,atpg_case,$(ATPG_CASE)/scan_chains.txt,,,$(ATPG_CASE_MODE),,$$out) \
	  || { tail -20 $$out/atpg.log; exit 1; }; \
	$(ATPG_CASE)/compare.py $(ATPG_CASE)/expected.txt $$out/classes.txt > $$out/compare.log; \
	status=$$?; $(call case_result,$$out/compare.log,$$status,^FAIL  tied: 0)

# Pattern check
# The STIL file is read back into a bench that shifts the chain test
# through every chain and replays every pattern on both netlists, then
# replays the pattern of each sampled fault with the fault forced.
PATTERN_CHECK := $(CHECKS)/patterns

# $(call pattern_check,stil,folder[,options])
define pattern_check
mkdir -p $(2); \
checks/pattern_check.py $(1) --faults $(ATPG_OUT)/faults.txt --top $(TOP) --work $(2) $(3) \
  --netlist $(ATPG_TOP_NETLIST) --netlist $(ATPG_QUAD_NETLIST) > $(2)/check.log 2>&1 \
  && $(call sim_run,pattern_check_tb,$(CHECK_SIM) $(PLL_VIEWS)/$(PLL).sv $(2)/netlist.v \
     $(call sim_include,$(2)) $(2)/pattern_check_tb.sv,$(2)/sim.log); \
status=$$?; cat $(2)/sim.log >> $(2)/check.log 2>/dev/null
endef

pattern-check: $(ATPG_OUT)/patterns.stil
	@$(call pattern_check,$<,$(PATTERN_CHECK)); $(call check_result,$(PATTERN_CHECK)/check.log,$$status)

# One expected bit of the fifth pattern's unload flipped. Only the first ten
# patterns and ten faults are replayed, without the chain test, to keep the
# case short.
$(CHECKS)/cases/flipped_bit/patterns.stil: $(ATPG_OUT)/patterns.stil checks/stil_faults.py
	mkdir -p $(@D)
	checks/stil_faults.py flip-expected 4 < $< > $@

pattern-check-case: $(CHECKS)/cases/flipped_bit/patterns.stil
	@$(call pattern_check,$<,$(<D)/check,--first 10 --sample 10 --no-chain-test); $(call case_result,$(<D)/check/check.log,$$status,^FAIL  pattern 4: 1 mismatches)

# The known answer runs in CI, and the pattern check joins the own checks.
# This file is included after the own checks' file and ahead of the CI lists.
CI_TARGETS      += atpg-case atpg-case-case
OWN_CHECKS      += pattern-check
OWN_CHECK_CASES += pattern-check-case

help: help-atpg
help-atpg:
	@echo "make atpg              stuck-at patterns of the flat design in STIL, with the class table (ATPG_BUILD=...)"
	@echo "make pattern-check     the patterns and a fault sample replayed on the netlists, and -case"
	@echo "make atpg-case         the pattern generator on its hand-counted netlist"
