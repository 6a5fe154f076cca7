# Formal proofs

SBY       ?= sby
PROOF_DIR := build/line_proof

# Pre-trigger line against release 1.1's line
# The line as built and one at a depth between two powers of two must both be
# proved. The case copy reads one row too far back and must give a
# counterexample from reset on the outputs.
LINE_PROOF       := tests/line_proof/line_proof.sby
LINE_PROOF_TASKS := depth32 depth24
LINE_PROOF_FILES := $(LINE_PROOF) rtl/acq_pretrig_line.sv rtl/clock_gate.sv $(wildcard tests/line_proof/*.sv)
LINE_CASE_COPY   := $(PROOF_DIR)/case/acq_pretrig_line.sv

# $(call line_proof_run,task): run one task of the proof, with its log beside its folder
line_proof_run = start=$$(date +%s); \
	$(SBY) -f -d $(PROOF_DIR)/$(1) $(LINE_PROOF) $(1) > $(PROOF_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'summary: (successful|counterexample|  failed)|DONE' $(PROOF_DIR)/$(1).log; \
	echo "line proof $(1): $$(( $$(date +%s) - start )) s"

line-proof: $(LINE_PROOF_FILES)
	@mkdir -p $(PROOF_DIR)
	@failed=0; \
	for task in $(LINE_PROOF_TASKS); do \
	  $(call line_proof_run,$$task); \
	  if [ $$status -eq 0 ] && grep -q 'successful proof by k-induction' $(PROOF_DIR)/$$task.log; then \
	    echo "PASS line proof $$task"; \
	  else \
	    echo "FAIL line proof $$task"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

$(LINE_CASE_COPY): rtl/acq_pretrig_line.sv
	mkdir -p $(@D)
	sed 's/write_q + ~tap_q/write_q - tap_q/' $< > $@
	! cmp -s $< $@

line-proof-case: $(LINE_PROOF_FILES) $(LINE_CASE_COPY)
	@mkdir -p $(PROOF_DIR)
	@$(call line_proof_run,broken); \
	test $$status -eq 2 \
	&& grep -q 'counterexample trace \[basecase\]' $(PROOF_DIR)/broken.log \
	&& grep -q 'failed assertion .* at outputs_equal_o ' $(PROOF_DIR)/broken.log \
	&& echo "case failed as planted: outputs differ from reset"

# Checks in CI
CI_TARGETS += line-proof line-proof-case

.PHONY: help-proofs line-proof line-proof-case

help: help-proofs
help-proofs:
	@echo "make line-proof | line-proof-case"
