# Register port testbench
# The port alone, with both clocks driven by the testbench and a register
# bank model of fixed latency. The case copy lets a request in as soon as a
# port reset ends, and must fail on the holding registers' timing.
REGPORT_BENCH       := build/regport_bench
REGPORT_BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
REGPORT_BENCH_RTL   := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/metal_revision.sv
REGPORT_BENCH_TB    := tb/acq_regport_tb.sv
REGPORT_CASE_COPY   := $(REGPORT_BENCH)/case/acq_regport.sv

# $(call regport_bench_run,port,log)
regport_bench_run = $(call sim_run,acq_regport_tb,$(SIM_MODEL_OPTIONS) $(call sim_define,FUNCTIONAL) \
	$(REGPORT_BENCH_CELLS) $(REGPORT_BENCH_RTL) $(1) $(REGPORT_BENCH_TB),$(2))

regport-bench: rtl/acq_regport.sv $(REGPORT_BENCH_RTL) $(REGPORT_BENCH_TB)
	@mkdir -p $(REGPORT_BENCH)
	@$(call regport_bench_run,$<,$(REGPORT_BENCH)/sim.log); status=$$?; \
	grep -E '^(BENCH|[0-9]+ phases)' $(REGPORT_BENCH)/sim.log | head -20; \
	test $$status -eq 0 && tail -n 1 $(REGPORT_BENCH)/sim.log | grep -q '^BENCH PASS' \
	&& ! grep -q '^BENCH FAIL' $(REGPORT_BENCH)/sim.log

$(REGPORT_CASE_COPY): rtl/acq_regport.sv
	mkdir -p $(@D)
	sed "s/(settle_q == 3'd0);/1'b1;/" $< > $@
	! cmp -s $< $@

regport-bench-case: $(REGPORT_CASE_COPY) $(REGPORT_BENCH_RTL) $(REGPORT_BENCH_TB)
	@$(call regport_bench_run,$<,$(<D)/sim.log); status=$$?; \
	grep '^BENCH FAIL' $(<D)/sim.log | head -5; \
	test $$status -ne 0 && grep -Eq '^BENCH FAIL phase [0-9.]+ ns: holding registers changed' $(<D)/sim.log \
	&& echo "case failed as planted: holding registers reloaded before the copy edge"

.PHONY: regport-bench regport-bench-case

CI_TARGETS += regport-bench regport-bench-case

help: help-regport-bench
.PHONY: help-regport-bench
help-regport-bench:
	@echo "make regport-bench       the register port alone: a port reset cutting a main-clock write, and withdrawn accesses"
	@echo "make regport-bench-case  the same on a port that takes a request at once after its reset, which must fail"
