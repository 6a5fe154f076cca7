# Own checks: what the sign-off command does not measure

CHECKS := build/checks

# Latest netlist and layout of each level
# The final files once the back end has made them, else the placed ones. A
# level with neither fails at its first check, naming the final file.
CHECK_TOP_BUILD  := $(TOP_BUILD)
CHECK_TOP_RTL    := $(TOP_RTL)
CHECK_QUAD_STAGE := $(firstword $(foreach stage,final place,$(if $(wildcard $(QUAD_BUILD)/$(stage)/$(QUAD).v),$(stage))) final)
CHECK_TOP_STAGE  := $(firstword $(foreach stage,final route cts place,$(if $(wildcard $(CHECK_TOP_BUILD)/$(stage)/$(TOP).v),$(stage))) final)
CHECK_QUAD_NETLIST := $(QUAD_BUILD)/$(CHECK_QUAD_STAGE)/$(QUAD).v
CHECK_TOP_NETLIST  := $(CHECK_TOP_BUILD)/$(CHECK_TOP_STAGE)/$(TOP).v
CHECK_TOP_DEF      := $(CHECK_TOP_BUILD)/$(CHECK_TOP_STAGE)/$(TOP).def
CHECK_QUAD_CHAINS  := $(QUAD_BUILD)/place/scan_chains.txt
CHECK_TOP_CHAINS   := $(TOP_BUILD)/place/scan_chains.txt

# Spares used by a metal change
# Empty for a release's own layouts. An ECO's layout is checked with its own
# chain list and its list of used spares, as in
#   make top-floorplan-check top-spare-check CHECK_TOP_FLOORPLAN_DEFS=ECO_DEF \
#     CHECK_TOP_CHAINS=ECO_CHAINS CHECK_TOP_USED_SPARES=USED_SPARES
CHECK_TOP_USED_SPARES :=

# Kit models for simulation
CHECK_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_SRAM)/verilog/$(QUAD_SRAM).v
CHECK_SIM := $(SIM_MODEL_OPTIONS) $(call sim_include,checks) $(CHECK_MODELS)

# $(call check_result,log,status): print the result lines; pass on exit 0 with RESULT PASS and no FAIL
check_result = grep -E '^(PASS|FAIL|note|RESULT)' $(1); \
	test $(2) -eq 0 && grep -q '^RESULT PASS' $(1) && ! grep -q '^FAIL' $(1)

# $(call case_result,log,status,pattern): a case must fail, and for the reason planted in it
case_result = grep -E '^(FAIL|RESULT)' $(1) | head -20; \
	test $(2) -ne 0 && ! grep -q '^RESULT PASS' $(1) && grep -Eq '$(3)' $(1) \
	&& echo "case failed as planted: $(3)"

# $(call rtl_with,file,replacement): the top's RTL with one file replaced
rtl_with = $(patsubst $(1),$(2),$(CHECK_TOP_RTL))

# Scan shift
# Every chain of each level's scan-inserted netlist is shifted from X,
# with the partitions simulated as their netlists inside the top.
$(CHECKS)/scan_quad/lengths.txt: $(CHECK_QUAD_CHAINS) checks/scan_lengths.py
	mkdir -p $(@D)
	checks/scan_lengths.py $< > $@

$(CHECKS)/scan_top/lengths.txt: $(CHECK_TOP_CHAINS) $(CHECK_QUAD_CHAINS) checks/scan_lengths.py
	mkdir -p $(@D)
	checks/scan_lengths.py $< --partition $(CHECK_QUAD_CHAINS) > $@

scan-shift-quad: $(CHECKS)/scan_quad/lengths.txt $(CHECK_QUAD_NETLIST)
	@echo "scan shift: $(CHECK_QUAD_NETLIST)"
	@$(call sim_run,scan_shift_tb,$(CHECK_SIM) $(CHECK_QUAD_NETLIST) checks/scan_shift_tb.sv \
	  $$(cat $<),$(CHECKS)/scan_quad/sim.log); status=$$?; \
	$(call check_result,$(CHECKS)/scan_quad/sim.log,$$status)

scan-shift-top: $(CHECKS)/scan_top/lengths.txt $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST)
	@echo "scan shift: $(CHECK_TOP_NETLIST) with $(CHECK_QUAD_NETLIST)"
	@$(call sim_run,scan_shift_tb,$(CHECK_SIM) $(call sim_define,SCAN_TOP) $(PLL_VIEWS)/$(PLL).sv \
	  $(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) checks/scan_shift_tb.sv $$(cat $<),$(CHECKS)/scan_top/sim.log); \
	status=$$?; $(call check_result,$(CHECKS)/scan_top/sim.log,$$status)

# The partition's chain 1 loses a flop in its middle
$(CHECKS)/cases/bypassed_flop/$(QUAD).v: $(CHECK_QUAD_NETLIST) $(CHECK_QUAD_CHAINS) checks/netlist_faults.py
	mkdir -p $(@D)
	checks/netlist_faults.py bypass-flop $(CHECK_QUAD_CHAINS) 1 < $< > $@

scan-shift-quad-case: $(CHECKS)/cases/bypassed_flop/$(QUAD).v $(CHECKS)/scan_quad/lengths.txt
	@$(call sim_run,scan_shift_tb,$(CHECK_SIM) $< checks/scan_shift_tb.sv \
	  $$(cat $(CHECKS)/scan_quad/lengths.txt),$(<D)/sim.log); status=$$?; \
	$(call case_result,$(<D)/sim.log,$$status,^FAIL  chain 1: [0-9]+ flops .expected [0-9]+.)

# The top's scan_out_o[4] is tied low
$(CHECKS)/cases/tied_scan_out/$(TOP).v: $(CHECK_TOP_NETLIST) checks/netlist_faults.py
	mkdir -p $(@D)
	checks/netlist_faults.py tie-output 'scan_out_o[4]' < $< > $@

scan-shift-top-case: $(CHECKS)/cases/tied_scan_out/$(TOP).v $(CHECKS)/scan_top/lengths.txt
	@$(call sim_run,scan_shift_tb,$(CHECK_SIM) $(call sim_define,SCAN_TOP) $(PLL_VIEWS)/$(PLL).sv \
	  $(CHECK_QUAD_NETLIST) $< checks/scan_shift_tb.sv $$(cat $(CHECKS)/scan_top/lengths.txt),$(<D)/sim.log); \
	status=$$?; $(call case_result,$(<D)/sim.log,$$status,^FAIL  chain 4:)

# Four states from power-up
# The top's RTL, then the latest netlists of both levels in functional mode.
four-state-top: $(CHECK_TOP_RTL) $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST)
	@mkdir -p $(CHECKS)/four_state
	@echo "four states: RTL"
	@$(call sim_run,four_state_tb,$(CHECK_SIM) $(CHECK_TOP_RTL) checks/four_state_tb.sv,$(CHECKS)/four_state/rtl.log); \
	status=$$?; $(call check_result,$(CHECKS)/four_state/rtl.log,$$status); rtl=$$?; \
	echo "four states: $(CHECK_TOP_NETLIST) with $(CHECK_QUAD_NETLIST)"; \
	$(call sim_run,four_state_tb,$(CHECK_SIM) $(PLL_VIEWS)/$(PLL).sv $(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
	  checks/four_state_tb.sv,$(CHECKS)/four_state/netlist.log); \
	status=$$?; $(call check_result,$(CHECKS)/four_state/netlist.log,$$status) && test $$rtl -eq 0

# The register port's acknowledge register loses its reset
$(CHECKS)/cases/ack_without_reset/acq_regport.sv: rtl/acq_regport.sv checks/rtl_faults.py
	mkdir -p $(@D)
	checks/rtl_faults.py no-reset ack_q < $< > $@

four-state-top-case: $(CHECKS)/cases/ack_without_reset/acq_regport.sv
	@$(call sim_run,four_state_tb,$(CHECK_SIM) $(call rtl_with,rtl/acq_regport.sv,$<) checks/four_state_tb.sv,$(<D)/sim.log); \
	status=$$?; $(call case_result,$(<D)/sim.log,$$status,^FAIL  reg_ack_o)

# Power-up from random starts
# The main bench's power-up case holds both resets low from time zero, so no
# flop sees a reset edge and every register clears only if its clock runs
# during the main reset. Sign-off runs it from one random start, so here it
# runs from one two-state random start of every flop in the top for each
# seed, four seeds at a time. A failing seed fails the check.
POWER_UP_DIR   := $(CHECKS)/power_up
POWER_UP_SEEDS := $(shell seq 1 16)
POWER_UP_LANES := 4
POWER_UP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_UP_BENCH := tb/sram_bench.sv tb/sram_macro_model.sv tb/acq_tb.sv
POWER_UP_SIM   := $(SIM_MODEL_OPTIONS) $(call sim_define,FUNCTIONAL) $(call sim_timescale,1ns/1ps) \
                  $(call sim_include,tb) $(POWER_UP_CELLS)

# $(call power_up_run,rtl files,folder): one log and exit status a seed, then a line a seed
power_up_run = mkdir -p $(2) && rm -f $(2)/seed_*; \
	printf '%s\n' $(POWER_UP_SEEDS) | xargs -P $(POWER_UP_LANES) -I SEED sh -c \
	  '$(call sim_run,acq_tb,$(POWER_UP_SIM) $(call sim_random_start,$(TOP),SEED) $(1) $(POWER_UP_BENCH) \
	  +test=power_up,$(2)/seed_SEED.log); echo $$? > $(2)/seed_SEED.status'; \
	for seed in $(POWER_UP_SEEDS); do \
	  if test "$$(cat $(2)/seed_$$seed.status)" = 0 && grep -q '^BENCH PASS' $(2)/seed_$$seed.log; then \
	    echo "PASS  seed $$seed"; \
	  else \
	    echo "FAIL  seed $$seed: $$(grep -m 1 -e '^BENCH FAIL' -e 'rror' $(2)/seed_$$seed.log)"; \
	  fi; \
	done > $(2)/seeds.log; \
	passed=$$(grep -c '^PASS' $(2)/seeds.log); \
	grep '^FAIL' $(2)/seeds.log; \
	echo "power-up: $$passed of $(words $(POWER_UP_SEEDS)) seeds passed"

power-up: THREADS := 1
power-up: $(CHECK_TOP_RTL) $(POWER_UP_BENCH)
	@$(call power_up_run,$(CHECK_TOP_RTL),$(POWER_UP_DIR)); \
	test $$passed -eq $(words $(POWER_UP_SEEDS))

# The top's clock gates lose their main-reset term, as before the specification
# asked for it. The self-test flag's gate had it already and keeps it.
POWER_UP_GATED := rtl/acq_shotseq.sv rtl/acq_readout.sv rtl/acq_receive_buffer.sv rtl/acq_regbank.sv
POWER_UP_CASE  := $(CHECKS)/cases/gates_closed_in_reset

$(POWER_UP_CASE)/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed -e '/mbist_start/b' -e 's/^\( *\.en_i *\)(\(.*\)) || !rst_ni)/\1\2)/' -e 's/ || !rst_ni)/)/' $< > $@
	! cmp -s $< $@

power-up-case: THREADS := 1
power-up-case: $(patsubst rtl/%,$(POWER_UP_CASE)/%,$(POWER_UP_GATED)) $(POWER_UP_BENCH)
	@$(call power_up_run,$(filter-out $(POWER_UP_GATED),$(CHECK_TOP_RTL)) \
	  $(patsubst rtl/%,$(POWER_UP_CASE)/%,$(POWER_UP_GATED)),$(POWER_UP_CASE)); \
	test $$passed -lt $(words $(POWER_UP_SEEDS)) \
	&& grep -Eq '^FAIL  seed [0-9]+: BENCH FAIL (register 01[234] reads|frame 0 channel)' $(POWER_UP_CASE)/seeds.log \
	&& echo "case failed as planted: registers or the first frame keep their random start"

CI_TARGETS += power-up power-up-case

.PHONY: power-up power-up-case

# Metal revision on the netlists
# Sign-off runs the extra testbenches on the RTL alone, so the one that reads
# REVISION by name also runs here on the synthesized and the final top.
CHECK_TOP_SYNTH    := $(TOP_BUILD)/synth/$(TOP).v
CHECK_REVISION_TB  := tests/revision_tb.sv

# $(call revision_run,netlist,log)
revision_run = $(call sim_run,revision_tb,$(CHECK_SIM) $(PLL_VIEWS)/$(PLL).sv $(CHECK_QUAD_NETLIST) $(1) \
	$(CHECK_REVISION_TB),$(2)); \
	status=$$?; grep -E '^BENCH' $(2); \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $(2); then echo "PASS  REVISION read on $(1)"; \
	else echo "FAIL  REVISION read on $(1)"; fi

revision-netlist: $(CHECK_TOP_SYNTH) $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST)
	@mkdir -p $(CHECKS)/revision
	@{ $(call revision_run,$(CHECK_TOP_SYNTH),$(CHECKS)/revision/synth.log); \
	   $(call revision_run,$(CHECK_TOP_NETLIST),$(CHECKS)/revision/final.log); } > $(CHECKS)/revision/revision.log; \
	cat $(CHECKS)/revision/revision.log; \
	grep -q '^FAIL' $(CHECKS)/revision/revision.log || echo "RESULT PASS"; \
	! grep -q '^FAIL' $(CHECKS)/revision/revision.log

# Bit 3 read from its tie-high, as a metal change would join it
$(CHECKS)/cases/revision_high/$(TOP).v: $(CHECK_TOP_NETLIST) checks/netlist_faults.py
	mkdir -p $(@D)
	checks/netlist_faults.py revision-high 3 < $< > $@

revision-netlist-case: $(CHECKS)/cases/revision_high/$(TOP).v $(CHECK_QUAD_NETLIST)
	@$(call revision_run,$<,$(<D)/sim.log) > $(<D)/revision.log; \
	cat $(<D)/revision.log; \
	grep -q '^FAIL  REVISION' $(<D)/revision.log && grep -q 'expected 00' $(<D)/sim.log \
	  && echo "case failed as planted: REVISION reads bit 3 set"

# Interface decision latency, in the top's RTL
decision-latency: $(CHECK_TOP_RTL)
	@mkdir -p $(CHECKS)/latency
	@$(call sim_run,decision_latency_tb,$(CHECK_SIM) $(CHECK_TOP_RTL) checks/decision_latency_tb.sv,$(CHECKS)/latency/sim.log); \
	status=$$?; $(call check_result,$(CHECKS)/latency/sim.log,$$status)

# The decision register moves two edges later
$(CHECKS)/cases/late_decision/acq_iface_gate.sv: rtl/acq_iface_gate.sv checks/rtl_faults.py
	mkdir -p $(@D)
	checks/rtl_faults.py late-decision < $< > $@

decision-latency-case: $(CHECKS)/cases/late_decision/acq_iface_gate.sv
	@$(call sim_run,decision_latency_tb,$(CHECK_SIM) $(call rtl_with,rtl/acq_iface_gate.sv,$<) \
	  checks/decision_latency_tb.sv,$(<D)/sim.log); \
	status=$$?; $(call case_result,$(<D)/sim.log,$$status,decided at edge 8 .at most 7.)

# Flat timing
# Both levels' netlists with the partition's parasitics under each instance.
# Until the top has extracted parasitics, they are estimated from its
# latest placement.
CHECK_MODES   := func shift capture
CHECK_CORNERS := slow fast
CHECK_CELL_CORNER_slow := slow_1p08V_125C
CHECK_CELL_CORNER_fast := fast_1p32V_m40C
CHECK_SRAM_CORNER_slow := slow_1p08V_125C
CHECK_SRAM_CORNER_fast := fast_1p32V_m55C

check_libs = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CELL_CORNER_$(1)).lib \
	$(KIT_SRAM)/lib/$(QUAD_SRAM)_$(CHECK_SRAM_CORNER_$(1)).lib $(PLL_VIEWS)/$(PLL)_$(CHECK_CELL_CORNER_$(1)).lib
check_quad_spef = $(QUAD_BUILD)/final/$(QUAD)_$(CHECK_CELL_CORNER_$(1)).spef
check_top_final_spef = $(CHECK_TOP_BUILD)/final/$(TOP)_$(CHECK_CELL_CORNER_$(1)).spef

CHECK_TOP_ESTIMATED := $(CHECKS)/flat/$(TOP).estimated.spef
ifeq ($(CHECK_TOP_STAGE)$(wildcard $(call check_top_final_spef,slow)),final$(call check_top_final_spef,slow))
check_top_spef = $(call check_top_final_spef,$(1))
CHECK_TOP_NOTE :=
else
check_top_spef = $(CHECK_TOP_ESTIMATED)
CHECK_TOP_NOTE := $(CHECK_TOP_STAGE) stage, parasitics estimated from its placement
endif

$(CHECK_TOP_ESTIMATED): $(CHECK_TOP_DEF) checks/top_parasitics.tcl
	mkdir -p $(@D)
	FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$< CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_SPEF=$@ \
	$(call pnr_run,checks/top_parasitics.tcl,$(@D)/estimate.log) > /dev/null \
	  || { tail -20 $(@D)/estimate.log; exit 1; }

# $(call flat_run,mode,corner,top netlist,sdc,log)
flat_run = FLOW_SETTINGS=flow/top/settings.tcl CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	CHECK_LIBS="$(call check_libs,$(2))" CHECK_TOP=$(TOP) CHECK_TOP_NETLIST=$(3) \
	CHECK_TOP_SPEF=$(call check_top_spef,$(2)) CHECK_TOP_NOTE="$(CHECK_TOP_NOTE)" \
	CHECK_QUAD_NETLIST=$(QUAD_BUILD)/final/$(QUAD).v CHECK_QUAD_SPEF=$(call check_quad_spef,$(2)) \
	CHECK_SDC=$(4) CHECK_REPORTS=$(basename $(5)) $(call pnr_run,checks/flat_timing.tcl,$(5)) > /dev/null 2>&1

flat-timing: $(CHECK_TOP_NETLIST) $(QUAD_BUILD)/final/$(QUAD).v \
    $(foreach corner,$(CHECK_CORNERS),$(call check_quad_spef,$(corner)) $(call check_top_spef,$(corner)))
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  echo "flat timing: $(mode) at $(corner)"; \
	  $(call flat_run,$(mode),$(corner),$(CHECK_TOP_NETLIST),constraints/$(TOP).$(mode).sdc,$(CHECKS)/flat/$(mode)_$(corner).log); \
	  status=$$?; $(call check_result,$(CHECKS)/flat/$(mode)_$(corner).log,$$status) || failed=1;)) \
	test $$failed -eq 0

# The clock of u_quad3 passes ten delay cells, the constraints limit clock
# slew, and their port budgets no longer count from the mean clock arrival
$(CHECKS)/cases/late_partition_clock/$(TOP).v: $(CHECK_TOP_NETLIST) checks/netlist_faults.py
	mkdir -p $(@D)
	checks/netlist_faults.py late-clock u_quad3 clk_i < $< > $@

$(CHECKS)/cases/late_partition_clock/$(TOP).func.sdc: constraints/$(TOP).func.sdc
	mkdir -p $(@D)
	{ sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $<; \
	  echo 'set_max_transition 0.05 -clock_path [get_clocks clk]'; } > $@

flat-timing-case: $(CHECKS)/cases/late_partition_clock/$(TOP).v $(CHECKS)/cases/late_partition_clock/$(TOP).func.sdc \
    $(call check_top_spef,slow)
	@$(call flat_run,func,slow,$<,$(<D)/$(TOP).func.sdc,$(<D)/flat.log); \
	status=$$?; $(call case_result,$(<D)/flat.log,$$status,^FAIL  clock slew slow) \
	&& grep -q '^FAIL  insertion slow' $(<D)/flat.log && grep -q '^FAIL  skew slow' $(<D)/flat.log \
	&& echo "case failed as planted: insertion and skew" \
	&& grep -q '^FAIL  port reference' $(<D)/flat.log && echo "case failed as planted: port reference"

# clk_adc_o leaves through ten delay cells, later than every sink of clk
$(CHECKS)/cases/late_clock_output/$(TOP).v: $(CHECK_TOP_NETLIST) checks/netlist_faults.py
	mkdir -p $(@D)
	checks/netlist_faults.py late-output clk_adc_o < $< > $@

flat-timing-output-case: $(CHECKS)/cases/late_clock_output/$(TOP).v $(call check_top_spef,slow)
	@$(call flat_run,func,slow,$<,constraints/$(TOP).func.sdc,$(<D)/flat.log); \
	status=$$?; $(call case_result,$(<D)/flat.log,$$status,^FAIL  output clk_adc_o slow) \
	&& grep -q '^PASS  output clk_pulser_o slow' $(<D)/flat.log && echo "case failed as planted: clk_adc_o alone, clk_pulser_o passes"

# The capture constraints hold rst_ni high as shift does, so no reset path is timed
$(CHECKS)/cases/held_reset/$(TOP).capture.sdc: constraints/$(TOP).capture.sdc
	mkdir -p $(@D)
	{ cat $<; echo 'set_case_analysis 1 [get_ports rst_ni]'; } > $@

flat-timing-reset-case: $(CHECKS)/cases/held_reset/$(TOP).capture.sdc $(CHECK_TOP_NETLIST) $(call check_top_spef,slow)
	@$(call flat_run,capture,slow,$(CHECK_TOP_NETLIST),$<,$(<D)/flat.log); \
	status=$$?; $(call case_result,$(<D)/flat.log,$$status,^FAIL  rst_ni recovery/setup slow +no timed path) \
	&& grep -q '^PASS  rst_reg_ni recovery/setup slow' $(<D)/flat.log && echo "case failed as planted: rst_ni alone"

# Routed partition utilization
quad-utilization: $(QUAD_BUILD)/final/$(QUAD).def
	@mkdir -p $(CHECKS)/layout
	@FLOW_LEFS="$(QUAD_LEFS)" FLOW_DEF=$< \
	$(call pnr_run,checks/utilization.tcl,$(CHECKS)/layout/utilization.log) > /dev/null 2>&1; \
	status=$$?; $(call check_result,$(CHECKS)/layout/utilization.log,$$status)

# The routed partition loses the rows of its southern quarter
$(CHECKS)/cases/small_core/$(QUAD).def: $(QUAD_BUILD)/final/$(QUAD).def checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py shrink-core < $< > $@

quad-utilization-case: $(CHECKS)/cases/small_core/$(QUAD).def
	@FLOW_LEFS="$(QUAD_LEFS)" FLOW_DEF=$< \
	$(call pnr_run,checks/utilization.tcl,$(<D)/utilization.log) > /dev/null 2>&1; \
	status=$$?; $(call case_result,$(<D)/utilization.log,$$status,^FAIL  utilization)

# Floorplan targets of both levels
# Each level's floorplan check runs on its placed DEF, as in CI, and on its
# latest layout after it, whose routed wires it reads as well: the signal
# layers at both levels, and the nets over the PLL at the top.
CHECK_QUAD_DEF := $(QUAD_BUILD)/$(CHECK_QUAD_STAGE)/$(QUAD).def
CHECK_QUAD_FLOORPLAN_DEFS := $(QUAD_BUILD)/place/$(QUAD).def $(filter-out %/place/$(QUAD).def,$(CHECK_QUAD_DEF))
CHECK_TOP_FLOORPLAN_DEFS  := $(TOP_BUILD)/place/$(TOP).def $(filter-out %/place/$(TOP).def,$(CHECK_TOP_DEF))

# $(call floorplan_checks,check,defs,label[,used spares]): check is also the script's name
define floorplan_checks
mkdir -p $(CHECKS)/layout; \
failed=0; \
$(foreach def,$(2), \
  log=$(CHECKS)/layout/$(1)_$(notdir $(patsubst %/,%,$(dir $(def)))).log; \
  echo "$(3): $(def)"; \
  $(call $(1),$(def),,$(4)) > $$log 2>&1; \
  status=$$?; grep -E '^(pass|FAIL|Error|$(1):)' $$log; \
  test $$status -eq 0 && grep -q '^$(1): all passed' $$log || failed=1;) \
test $$failed -eq 0
endef

quad-floorplan-check: $(CHECK_QUAD_FLOORPLAN_DEFS)
	@$(call floorplan_checks,check_floorplan,$^,partition floorplan)

top-floorplan-check: $(CHECK_TOP_FLOORPLAN_DEFS)
	@$(call floorplan_checks,check_floorplan_top,$^,top floorplan,$(CHECK_TOP_USED_SPARES))

# A signal wire on TopMetal1 in the partition's latest layout
$(CHECKS)/cases/high_wire/$(QUAD).def: $(CHECK_QUAD_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py add-wire TopMetal1 < $< > $@

quad-floorplan-check-case: $(CHECKS)/cases/high_wire/$(QUAD).def
	@$(call check_floorplan,$<) > $(<D)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(<D)/floorplan.log; \
	test $$status -ne 0 && grep -q '^FAIL  signal wires' $(<D)/floorplan.log && echo "case failed as planted: signal wires"

# The self-test stage of channel 1 in the partition's latest layout moves
# 100 um south, away from its SRAM's BIST pins
$(CHECKS)/cases/far_stage/$(QUAD).def: $(CHECK_QUAD_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py move-cells 'u_ch1.u_mbist_stage.*' 0 -100 < $< > $@

quad-floorplan-check-stage-case: $(CHECKS)/cases/far_stage/$(QUAD).def
	@$(call check_floorplan,$<,$(CHECK_QUAD_CHAINS)) > $(<D)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(<D)/floorplan.log; \
	test $$status -ne 0 && grep -Eq '^FAIL  self-test stage 1 +[1-9][0-9]* cells' $(<D)/floorplan.log \
	&& echo "case failed as planted: self-test stage 1"

# A cell stands inside the PLL's ring, made by the floorplan check's own
# generator, and a foreign net's wire crosses the PLL in the latest layout
$(CHECKS)/cases/pll_ring_cell/$(TOP).def: $(TOP_BUILD)/place/$(TOP).def tests/cases/pll_ring_cell.py
	mkdir -p $(@D)
	tests/cases/pll_ring_cell.py $(PLL) < $< > $@

$(CHECKS)/cases/wire_over_pll/$(TOP).def: $(CHECK_TOP_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py add-wire TopMetal1 --over $(PLL) < $< > $@

# The first registers of chains 0 and 1 trade places in the chain list
$(CHECKS)/cases/swapped_heads/scan_chains.txt: $(CHECK_TOP_CHAINS) checks/chain_faults.py
	mkdir -p $(@D)
	checks/chain_faults.py swap-heads 0 1 < $< > $@

top-floorplan-check-case: $(CHECKS)/cases/pll_ring_cell/$(TOP).def $(CHECKS)/cases/wire_over_pll/$(TOP).def \
    $(CHECKS)/cases/swapped_heads/scan_chains.txt
	@$(call check_floorplan_top,$<) > $(<D)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(<D)/floorplan.log; \
	test $$status -ne 0 && grep -q '^FAIL  PLL keep-out' $(<D)/floorplan.log && echo "case failed as planted: PLL keep-out"
	@$(call check_floorplan_top,$(word 2,$^)) > $(dir $(word 2,$^))floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(dir $(word 2,$^))floorplan.log; \
	test $$status -ne 0 && grep -q '^FAIL  nets over the PLL' $(dir $(word 2,$^))floorplan.log \
	&& echo "case failed as planted: nets over the PLL"
	@$(call check_floorplan_top,$(TOP_BUILD)/place/$(TOP).def,$(word 3,$^)) > $(dir $(word 3,$^))floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(dir $(word 3,$^))floorplan.log; \
	test $$status -ne 0 && grep -q '^FAIL  chain 0 head' $(dir $(word 3,$^))floorplan.log \
	&& grep -q '^FAIL  chain 1 head' $(dir $(word 3,$^))floorplan.log && echo "case failed as planted: chain heads"

# Analog supply current
avdd-current: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECKS)/layout
	@echo "analog supply: $(CHECK_TOP_DEF)"
	@FLOW_SETTINGS=flow/top/settings.tcl FLOW_LEFS="$(TOP_LEFS)" FLOW_TECH_LEF=$(TECH_LEF) FLOW_DEF=$< \
	$(call pnr_run,checks/avdd_current.tcl,$(CHECKS)/layout/avdd.log) > /dev/null 2>&1; \
	status=$$?; $(call check_result,$(CHECKS)/layout/avdd.log,$$status)

# The AVDD strap is narrowed to 0.1 um, under the 0.19 um that 3 mA needs
$(CHECKS)/cases/narrow_avdd/$(TOP).def: $(CHECK_TOP_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py narrow-strap AVDD TopMetal2 100 < $< > $@

avdd-current-case: $(CHECKS)/cases/narrow_avdd/$(TOP).def
	@FLOW_SETTINGS=flow/top/settings.tcl FLOW_LEFS="$(TOP_LEFS)" FLOW_TECH_LEF=$(TECH_LEF) FLOW_DEF=$< \
	$(call pnr_run,checks/avdd_current.tcl,$(<D)/avdd.log) > /dev/null 2>&1; \
	status=$$?; $(call case_result,$(<D)/avdd.log,$$status,^FAIL  AVDD wire TopMetal2)

# Supply points of the top's IR check
# The configuration's [power] sources must be the straps' ends of the final
# DEF, as flow/common/power_sources.py writes them, so that a new outline
# cannot leave the IR check feeding points inside the die.
power-sources: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECKS)/power_sources
	@python3 flow/common/power_sources.py $(CHECK_TOP_DEF) --compare signoff/$(TOP).toml > $(CHECKS)/power_sources/compare.log 2>&1; \
	status=$$?; $(call check_result,$(CHECKS)/power_sources/compare.log,$$status)

# One VDD point moved 1 um along its strap
power-sources-case: $(CHECK_TOP_DEF)
	@mkdir -p $(CHECKS)/cases/power_sources
	@sed '/^sources\.VDD = \[/{n;s/\["TopMetal2", 204\.16, /["TopMetal2", 205.16, /}' signoff/$(TOP).toml \
	  > $(CHECKS)/cases/power_sources/$(TOP).toml
	@python3 flow/common/power_sources.py $(CHECK_TOP_DEF) --compare $(CHECKS)/cases/power_sources/$(TOP).toml \
	  > $(CHECKS)/cases/power_sources/compare.log 2>&1; \
	status=$$?; $(call case_result,$(CHECKS)/cases/power_sources/compare.log,$$status,^FAIL  power sources VDD)

# Pins of release 1.1
# Every signal pin of both levels' latest layouts stands where the pin
# tables of release 1.1 put it, or, on another outline, on the same edge in
# the same order.
# $(call settings_words,level,words): words with the level's settings in them
settings_words = $(shell echo 'source flow/$(1)/settings.tcl; puts "$(2)"' | tclsh)
PIN_OUTLINE_QUAD = $(call settings_words,quad,$$pin_table_outline)
PIN_OUTLINE_TOP  = $(call settings_words,top,$$pin_table_outline)

pins-kept: $(CHECK_QUAD_DEF) $(CHECK_TOP_DEF)
	@mkdir -p $(CHECKS)/pins
	@{ flow/pin_positions.py compare $(CHECK_QUAD_DEF) flow/quad/pins.tsv --outline $(PIN_OUTLINE_QUAD); \
	   flow/pin_positions.py compare $(CHECK_TOP_DEF) flow/top/pins.tsv --outline $(PIN_OUTLINE_TOP); } \
	  > $(CHECKS)/pins/pins.log 2>&1; \
	status=$$?; $(call check_result,$(CHECKS)/pins/pins.log,$$status)

# The top's rec_valid_o three tracks down the east edge, past rec_ready_i
$(CHECKS)/cases/moved_pin/$(TOP).def: $(CHECK_TOP_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py move-pin rec_valid_o -1260 < $< > $@

pins-kept-case: $(CHECKS)/cases/moved_pin/$(TOP).def
	@flow/pin_positions.py compare $< flow/top/pins.tsv --outline $(PIN_OUTLINE_TOP) > $(<D)/pins.log 2>&1; \
	status=$$?; $(call case_result,$(<D)/pins.log,$$status,^FAIL  .*rec_valid_o)

# The top's latest layout on a die 100 um wider and 200 um taller, its pins
# moved with their edges, and once more with rec_last_o and rec_valid_o
# swapped. The first keeps every edge and order and must pass.
$(CHECKS)/cases/grown_die/$(TOP).def: $(CHECK_TOP_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py grow-die 100 200 < $< > $@

$(CHECKS)/cases/grown_die/swapped.def: $(CHECKS)/cases/grown_die/$(TOP).def checks/def_faults.py
	checks/def_faults.py swap-pins rec_last_o rec_valid_o < $< > $@

pins-kept-outline-case: $(CHECKS)/cases/grown_die/$(TOP).def $(CHECKS)/cases/grown_die/swapped.def
	@flow/pin_positions.py compare $(word 2,$^) flow/top/pins.tsv --outline $(PIN_OUTLINE_TOP) > $(<D)/swapped.log 2>&1; \
	status=$$?; $(call case_result,$(<D)/swapped.log,$$status,^FAIL  east edge: pin [0-9]+ from the start is rec_valid_o)
	@flow/pin_positions.py compare $< flow/top/pins.tsv --outline $(PIN_OUTLINE_TOP) > $(<D)/pins.log 2>&1; \
	status=$$?; $(call check_result,$(<D)/pins.log,$$status) && echo "grown die with its pins on their edges passes"

# Spare groups and revision pairs
# Each level's placed layout, and its latest one after it, against the
# level's settings. The kit's cell views are read with the macros' views
# that the level's flow names.
# $(call spare_options,level,words): words with the level's settings in them
spare_options = $(shell echo 'source flow/$(1)/settings.tcl; puts "$(2)"' | tclsh)

SPARE_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_QUAD_LEFS = $(filter-out %/sg13g2_stdcell.lef,$(QUAD_LEFS)) $(SPARE_CELL_LEF)
SPARE_TOP_LEFS  = $(filter-out %/sg13g2_stdcell.lef,$(TOP_LEFS)) $(SPARE_CELL_LEF)

SPARE_QUAD_OPTIONS = $(call spare_options,quad,--halo $$macro_halo_x $$macro_halo_y --strap-layer $$strap_layer \
	--groups [expr {$$spare_group_rows * $$spare_group_columns}])

# The top's east column takes a group every spare_east_pitch of core height,
# each partition one in the west margin, and the clock logic and the register
# port three more. The west margin's groups may stand across its strap, since
# a spare flop fits on neither side of it.
SPARE_TOP_OPTIONS = $(call spare_options,top,--halo $$macro_halo_x $$macro_halo_y --strap-layer $$strap_layer \
	--groups [expr {int(($$die_height - 2 * $$core_margin) / $$spare_east_pitch) + [llength $$partition_instances] + 3}] \
	--revision-bits $$revision_bits --straps-allowed-west-of $$west_margin)

# $(call spare_run,def,chains,level,log[,more options[,used spares]])
spare_run = checks/spare_check.py $(1) --chains $(2) $(addprefix --lef ,$(SPARE_$(3)_LEFS)) $(SPARE_$(3)_OPTIONS) $(5) \
	$(if $(6),--used $(6)) > $(4) 2>&1

# $(call spare_checks,defs,chains,level[,used spares]). A layout after
# placement is routed, and its tie nets' wiring is judged.
define spare_checks
mkdir -p $(CHECKS)/spares; \
failed=0; \
$(foreach def,$(1), \
  log=$(CHECKS)/spares/$(notdir $(basename $(def)))_$(notdir $(patsubst %/,%,$(dir $(def)))).log; \
  echo "spare check: $(def)"; \
  $(call spare_run,$(def),$(2),$(3),$$log,$(if $(filter %/place/$(notdir $(def)),$(def)),,--routed),$(4)); \
  status=$$?; grep -Ev '^(PASS|FAIL|note|RESULT)' $$log; \
  $(call check_result,$$log,$$status) || failed=1;) \
test $$failed -eq 0
endef

quad-spare-check: $(CHECK_QUAD_FLOORPLAN_DEFS) $(CHECK_QUAD_CHAINS)
	@$(call spare_checks,$(CHECK_QUAD_FLOORPLAN_DEFS),$(CHECK_QUAD_CHAINS),QUAD)

top-spare-check: $(CHECK_TOP_FLOORPLAN_DEFS) $(CHECK_TOP_CHAINS)
	@$(call spare_checks,$(CHECK_TOP_FLOORPLAN_DEFS),$(CHECK_TOP_CHAINS),TOP,$(CHECK_TOP_USED_SPARES))

# Group 05 of the placed partition loses its XOR
$(CHECKS)/cases/spare_missing_cell/$(QUAD).def: $(QUAD_BUILD)/place/$(QUAD).def checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py remove-cell spare_05_xor < $< > $@

quad-spare-check-case: $(CHECKS)/cases/spare_missing_cell/$(QUAD).def
	@$(call spare_run,$<,$(CHECK_QUAD_CHAINS),QUAD,$(<D)/spares.log); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  group cells: spare_05 lacks spare_05_xor)

# The NAND of group 07 drives the group's buffer, as a metal change would
# wire it. Listed as used spares, the same connections pass.
$(CHECKS)/cases/spare_output/$(QUAD).def: $(QUAD_BUILD)/place/$(QUAD).def checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py connect-output spare_07_nand_0 Y spare_07_buf A < $< > $@

quad-spare-check-output-case: $(CHECKS)/cases/spare_output/$(QUAD).def
	@$(call spare_run,$<,$(CHECK_QUAD_CHAINS),QUAD,$(<D)/spares.log); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  outputs: spare_07_nand_0/Y drives 1 load on)
	@printf '%s\n' 'spare_07_nand_0 Y=spare_07_nand_0_y' 'spare_07_buf A=spare_07_nand_0_y' > $(<D)/used.txt
	@$(call spare_run,$<,$(CHECK_QUAD_CHAINS),QUAD,$(<D)/used.log,--used $(<D)/used.txt); \
	status=$$?; $(call check_result,$(<D)/used.log,$$status) && echo "used spares pass: $(<D)/used.txt"

# Flop 1 of group 03 is stitched into chain 0 after its 100th flop, in the
# layout and in the chain list
$(CHECKS)/cases/spare_in_chain/$(QUAD).def: $(QUAD_BUILD)/place/$(QUAD).def $(CHECK_QUAD_CHAINS) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py stitch-spare spare_03_flop_1 $(CHECK_QUAD_CHAINS) 0 100 < $< > $@

$(CHECKS)/cases/spare_in_chain/scan_chains.txt: $(CHECK_QUAD_CHAINS) checks/chain_faults.py
	mkdir -p $(@D)
	checks/chain_faults.py insert-flop spare_03_flop_1 0 100 < $< > $@

quad-spare-check-chain-case: $(CHECKS)/cases/spare_in_chain/$(QUAD).def $(CHECKS)/cases/spare_in_chain/scan_chains.txt
	@$(call spare_run,$<,$(word 2,$^),QUAD,$(<D)/spares.log); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  chains: spare_03_flop_1 is in the chain list) \
	&& grep -q '^FAIL  chains: spare_03_flop_1/Q reaches .*/SCD' $(<D)/spares.log \
	&& grep -q '^FAIL  chains: spare_03_flop_1/SCD on .*, not tied' $(<D)/spares.log \
	&& echo "case failed as planted: Q into the next scan input, SCD from the previous flop"

# The first register of chain 0 moves to the partition's north-west corner,
# under the SRAMs, where no group is near
$(CHECKS)/cases/spare_far_register/$(QUAD).def: $(QUAD_BUILD)/place/$(QUAD).def $(CHECK_QUAD_CHAINS) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py move-cell "$$(awk '$$1 == "0" && $$2 == "0" {print $$3}' $(CHECK_QUAD_CHAINS))" 10 750 < $< > $@

quad-spare-check-distance-case: $(CHECKS)/cases/spare_far_register/$(QUAD).def
	@$(call spare_run,$<,$(CHECK_QUAD_CHAINS),QUAD,$(<D)/spares.log); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  register distance: [^ ]+ at [0-9.]+ um from spare_[0-9]+ on clk_i$$)

# The tie-high of revision bit 3 moves two rows up, away from its tie-low
$(CHECKS)/cases/split_revision_pair/$(TOP).def: $(TOP_BUILD)/place/$(TOP).def checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py move-cell 'u_regport.u_revision.g_bit[3].u_high' 0 7.56 --by < $< > $@

top-spare-check-case: $(CHECKS)/cases/split_revision_pair/$(TOP).def
	@$(call spare_run,$<,$(CHECK_TOP_CHAINS),TOP,$(<D)/spares.log); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  revision pairs: bit 3 cells do not abut in one row)

# The second tie-low net of group 16 in the top's latest layout climbs to
# Metal4 through a Via3
$(CHECKS)/cases/high_tie/$(TOP).def: $(CHECK_TOP_DEF) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py raise-net spare_16_low_1 < $< > $@

top-spare-check-wiring-case: $(CHECKS)/cases/high_tie/$(TOP).def
	@$(call spare_run,$<,$(CHECK_TOP_CHAINS),TOP,$(<D)/spares.log,--routed); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  tie wiring: spare_16_low_1 of spare_16 reaches Via3)

# The stitched spare of the chain case fails the partition's chain coverage
quad-floorplan-check-spare-case: $(CHECKS)/cases/spare_in_chain/$(QUAD).def $(CHECKS)/cases/spare_in_chain/scan_chains.txt
	@$(call check_floorplan,$<,$(word 2,$^)) > $(<D)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(<D)/floorplan.log; \
	test $$status -ne 0 && grep -q '^FAIL  chain coverage .* 1 spares listed spare_03_flop_1' $(<D)/floorplan.log \
	&& echo "case failed as planted: chain coverage"

# Flop 0 of group 16 joins chain 7 between bits 9 and 11 of the sequencer's
# shot counter beside it, takes their scan enable and reset, and is listed as
# used, as a metal change would wire it. Flop 1 of group 15 then joins the
# same chain between two readout registers, listed as used nowhere.
$(CHECKS)/cases/used_spare/$(TOP).def: $(CHECK_TOP_DEF) $(CHECK_TOP_CHAINS) checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py stitch-spare spare_16_flop_0 $(CHECK_TOP_CHAINS) 7 294 --join SCE RESET_B \
	  --used $(@D)/used.txt < $< > $@

$(CHECKS)/cases/used_spare/used.txt: $(CHECKS)/cases/used_spare/$(TOP).def
	@test -f $@

$(CHECKS)/cases/used_spare/scan_chains.txt: $(CHECK_TOP_CHAINS) checks/chain_faults.py
	mkdir -p $(@D)
	checks/chain_faults.py insert-flop spare_16_flop_0 7 294 < $< > $@

$(CHECKS)/cases/unused_spare/$(TOP).def: $(CHECKS)/cases/used_spare/$(TOP).def $(CHECKS)/cases/used_spare/scan_chains.txt \
    checks/def_faults.py
	mkdir -p $(@D)
	checks/def_faults.py stitch-spare spare_15_flop_1 $(word 2,$^) 7 238 < $< > $@

$(CHECKS)/cases/unused_spare/scan_chains.txt: $(CHECKS)/cases/used_spare/scan_chains.txt checks/chain_faults.py
	mkdir -p $(@D)
	checks/chain_faults.py insert-flop spare_15_flop_1 7 238 < $< > $@

# Unused layout and chains first, then the used ones and the used list
CHECK_USED_SPARE_CASE := $(addprefix $(CHECKS)/cases/,unused_spare/$(TOP).def unused_spare/scan_chains.txt \
	used_spare/$(TOP).def used_spare/scan_chains.txt used_spare/used.txt)

# Given the used list, both checks must fail on the unlisted flop alone and
# pass the layout without it
top-floorplan-check-used-case: $(CHECK_USED_SPARE_CASE)
	@$(call check_floorplan_top,$<,$(word 2,$^),$(word 5,$^)) > $(<D)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL' $(<D)/floorplan.log; \
	test $$status -ne 0 && grep -q '^FAIL  chain coverage .* 1 spares listed spare_15_flop_1$$' $(<D)/floorplan.log \
	&& test $$(grep -c '^FAIL' $(<D)/floorplan.log) -eq 1 && echo "case failed as planted: chain coverage on spare_15_flop_1 alone"
	@$(call check_floorplan_top,$(word 3,$^),$(word 4,$^),$(word 5,$^)) > $(dir $(word 3,$^))floorplan.log 2>&1; \
	status=$$?; grep -E '^(FAIL|pass  (used spares|chain 7 |chain coverage))' $(dir $(word 3,$^))floorplan.log; \
	test $$status -eq 0 && grep -q '^check_floorplan_top: all passed' $(dir $(word 3,$^))floorplan.log \
	&& echo "used spares pass: $(word 5,$^)"

top-spare-check-used-case: $(CHECK_USED_SPARE_CASE)
	@$(call spare_run,$<,$(word 2,$^),TOP,$(<D)/spares.log,,$(word 5,$^)); \
	status=$$?; $(call case_result,$(<D)/spares.log,$$status,^FAIL  chains: spare_15_flop_1 is in the chain list) \
	&& ! grep -q '^FAIL .*spare_16_flop_0' $(<D)/spares.log && echo "case failed as planted: spare_15_flop_1 alone"
	@$(call spare_run,$(word 3,$^),$(word 4,$^),TOP,$(dir $(word 3,$^))spares.log,,$(word 5,$^)); \
	status=$$?; $(call check_result,$(dir $(word 3,$^))spares.log,$$status) && echo "used spares pass: $(word 5,$^)"

CI_TARGETS += quad-spare-check quad-spare-check-case quad-spare-check-output-case quad-spare-check-chain-case \
              quad-spare-check-distance-case

# Clock gate enables
# Setup and hold at the enable pin of every clock gate of both levels, in
# both modes at every corner, as the sign-off runs of the layouts timed them.
GATE_TIMING_QUAD := build/signoff/$(QUAD)/timing
GATE_TIMING_TOP  := build/signoff/$(TOP)/timing

gate-timing:
	@mkdir -p $(CHECKS)/gates
	@checks/gate_timing.py --level $(QUAD) $(CHECK_QUAD_NETLIST) $(GATE_TIMING_QUAD) \
	  --level $(TOP) $(CHECK_TOP_NETLIST) $(GATE_TIMING_TOP) > $(CHECKS)/gates/gates.log 2>&1; \
	status=$$?; $(call check_result,$(CHECKS)/gates/gates.log,$$status)

# One gate's hold slack at the fast corner turned negative
gate-timing-case:
	@rm -rf $(CHECKS)/cases/gate_hold && mkdir -p $(CHECKS)/cases/gate_hold
	@cp -r $(GATE_TIMING_QUAD) $(CHECKS)/cases/gate_hold/timing
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "slack" && $$3 == "hold" && $$6 ~ /\/GATE$$/ {$$5 = -0.012; done = 1} 1' \
	  $(GATE_TIMING_QUAD)/func/fast_1p32V_m40C/sta.tsv > $(CHECKS)/cases/gate_hold/timing/func/fast_1p32V_m40C/sta.tsv
	@checks/gate_timing.py --level $(QUAD) $(CHECK_QUAD_NETLIST) $(CHECKS)/cases/gate_hold/timing \
	  > $(CHECKS)/cases/gate_hold/gates.log 2>&1; \
	status=$$?; $(call case_result,$(CHECKS)/cases/gate_hold/gates.log,$$status,^FAIL  $(QUAD) func fast_1p32V_m40C hold: worst -0.012)

# All checks and all failing cases
# Each runs in a make of its own, so that one failure stops none of the
# others, and the count comes last.
OWN_CHECKS       := scan-shift-quad scan-shift-top four-state-top decision-latency flat-timing \
                    quad-utilization quad-floorplan-check top-floorplan-check avdd-current gate-timing pins-kept \
                    quad-spare-check top-spare-check revision-netlist power-sources
OWN_CHECK_CASES  := $(addsuffix -case,$(OWN_CHECKS)) flat-timing-output-case flat-timing-reset-case \
                    quad-floorplan-check-spare-case \
                    quad-spare-check-output-case quad-spare-check-chain-case quad-spare-check-distance-case \
                    top-floorplan-check-used-case top-spare-check-used-case top-spare-check-wiring-case \
                    quad-floorplan-check-stage-case pins-kept-outline-case

# $(call check_lane,targets,folder,label)
define check_lane
mkdir -p $(2) && rm -f $(2)/results; \
for step in $(1); do \
  if $(MAKE) --no-print-directory $$step > $(2)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
  echo "--- $$step: $$result"; grep -E '^(PASS|FAIL|note|RESULT|Error|case failed|check_floorplan|partition floorplan|top floorplan|scan shift|four states|flat timing|analog supply|spare check|used spares|BENCH)' $(2)/$$step.log; \
  echo "$$result $$step" >> $(2)/results; \
done; \
passed=$$(grep -c '^pass ' $(2)/results); failed=$$(grep -c '^FAIL ' $(2)/results); \
echo "$(3): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

own-checks:
	@$(call check_lane,$(OWN_CHECKS),$(CHECKS)/own,own checks)

own-check-cases:
	@$(call check_lane,$(OWN_CHECK_CASES),$(CHECKS)/cases/own,failing cases)

.PHONY: help-checks own-checks own-check-cases $(OWN_CHECKS) $(OWN_CHECK_CASES)

help: help-checks
help-checks:
	@echo "make own-checks        scan shift, four states, decision latency, flat timing, layout targets, clock gate timing and spares"
	@echo "make own-check-cases   each of those on its failing case, which must fail"
	@echo "make scan-shift-quad | scan-shift-top | four-state-top | decision-latency | flat-timing"
	@echo "make quad-utilization | quad-floorplan-check | top-floorplan-check | avdd-current | gate-timing | pins-kept, and each with -case"
	@echo "make quad-spare-check | top-spare-check   spare groups and revision pairs of both layouts of a level, and each with -case"
	@echo "make quad-spare-check-output-case | quad-spare-check-chain-case | quad-spare-check-distance-case | quad-floorplan-check-spare-case"
	@echo "make top-floorplan-check-used-case | top-spare-check-used-case   a used spare flop in a chain passes, an unlisted one fails"
	@echo "make top-spare-check-wiring-case   a tie net on Metal4 fails"
	@echo "make quad-floorplan-check-stage-case   a self-test stage far from its SRAM fails"
	@echo "make pins-kept-outline-case   a pin out of order on a grown die fails, the die alone passes"
	@echo "make power-up | power-up-case   the bench's power-up in reset from 16 random starts, and with the top's gates shut in reset"
