# Accumulator proofs

SBY ?= sby

# Release 2.0's accumulator against release 1.1's (equal), and the first-shot
# rule of a channel under the shot protocol (first), each beside a cover run
# that must reach its traces. A task passes only with a PASS status.
ACC_PROOF       := tests/acc_proof/acc_proof.sby
ACC_PROOF_DIR   := build/acc/proof
ACC_PROOF_TASKS := equal first equal_reach first_reach
ACC_PROOF_FILES := $(ACC_PROOF) rtl/acq_accumulator.sv rtl/clock_gate.sv rtl/acq_mbist_stage.sv rtl/acq_channel.sv \
                   $(wildcard tests/acc_proof/*.sv tests/acc_proof/*.v)
ACC_CASE_DIR    := build/acc/case

# $(call acc_proof_lines,log): the verdict and summary lines of a run
ACC_PROOF_LINES := (reached|failed|counterexample|successful|engine_0 .abc pdr. returned)
acc_proof_lines = grep -E '\] (DONE|summary: +$(ACC_PROOF_LINES))' $(1) | sed 's/^SBY *[0-9:]* //'

acc-proof: $(ACC_PROOF_FILES)
	@mkdir -p $(ACC_PROOF_DIR)
	@start=$$(date +%s); \
	$(SBY) -f -j $(THREADS) --prefix $(ACC_PROOF_DIR)/run $(ACC_PROOF) > $(ACC_PROOF_DIR)/sby.log 2>&1; \
	status=$$?; \
	$(call acc_proof_lines,$(ACC_PROOF_DIR)/sby.log); \
	echo "accumulator proofs: $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for task in $(ACC_PROOF_TASKS); do \
	  if grep -q '^PASS' $(ACC_PROOF_DIR)/run_$$task/status 2>/dev/null; then \
	    echo "PASS accumulator proof $$task"; \
	  else \
	    echo "FAIL accumulator proof $$task"; failed=1; \
	  fi; \
	done; \
	test $$status -eq 0 && test $$failed -eq 0

# Cases
# One copy leaves out the read while the flag is clear, so a sum is written
# without its word. The other reports a record done after its first word, so
# the next mark may change the flag while words are in flight. The base case
# of the first-shot rule runs to 40 steps there, because its first failing
# state lies beyond the 12 steps that the induction needs.
$(ACC_CASE_DIR)/read_without_first/acq_accumulator.sv: rtl/acq_accumulator.sv
	mkdir -p $(@D)
	sed 's/<= pend_q && !first_i;/<= pend_q \&\& first_i;/' $< > $@
	! cmp -s $< $@

$(ACC_CASE_DIR)/early_done/acq_accumulator.sv: rtl/acq_accumulator.sv
	mkdir -p $(@D)
	sed "s/add_word_q == 9'd511/add_word_q == 9'd0/" $< > $@
	! cmp -s $< $@

$(ACC_CASE_DIR)/%/acc_proof.sby: $(ACC_PROOF) $(ACC_CASE_DIR)/%/acq_accumulator.sv
	sed -e 's#^rtl/acq_accumulator.sv$$#$(@D)/acq_accumulator.sv#' \
	  -e 's/^first: depth 12$$/first: depth 40/' $< > $@
	! cmp -s $< $@

# $(call acc_case_run,case,task,pattern): the task must fail from reset, on the planted property
acc_case_run = $(SBY) -f -d $(ACC_CASE_DIR)/$(1)/run $(ACC_CASE_DIR)/$(1)/acc_proof.sby $(2) \
	> $(ACC_CASE_DIR)/$(1)/sby.log 2>&1; \
	status=$$?; \
	$(call acc_proof_lines,$(ACC_CASE_DIR)/$(1)/sby.log); \
	test $$status -eq 2 && grep -Eq 'failed assertion $(3) ' $(ACC_CASE_DIR)/$(1)/sby.log \
	&& echo "case failed as planted: $(1), $(3)"

ACC_CASES := $(ACC_CASE_DIR)/read_without_first/acc_proof.sby $(ACC_CASE_DIR)/early_done/acc_proof.sby

acc-proof-case: $(ACC_PROOF_FILES) $(ACC_CASES)
	@$(call acc_case_run,read_without_first,equal,acc_proof_top\.writes_equal); read=$$?; \
	$(call acc_case_run,early_done,first,first_rule_top\.one_record); \
	test $$? -eq 0 && test $$read -eq 0

# Checks in CI
CI_TARGETS += acc-proof acc-proof-case

.PHONY: help-acc-proof acc-proof acc-proof-case

help: help-acc-proof
help-acc-proof:
	@echo "make acc-proof | acc-proof-case"
