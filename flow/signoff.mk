# Whole sign-off, outside CI

SIGNOFF_LOGS := build/checks/signoff

# $(call signoff_step,step,targets,step that must pass first)
# The targets run in a make of their own, with their output in the step's
# log. A step whose predecessor failed is skipped, because it would judge
# the layout of an earlier build.
define signoff_step
mkdir -p $(SIGNOFF_LOGS); \
if [ -n "$(3)" ] && ! grep -qx 'pass $(3)' $(SIGNOFF_LOGS)/results 2>/dev/null; then \
  result=skip; \
elif $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  result=pass; \
else \
  result=FAIL; \
fi; \
echo "$$result $(1)" >> $(SIGNOFF_LOGS)/results; \
echo "--- $(1): $$result"; \
test $$result != FAIL || tail -n 8 $(SIGNOFF_LOGS)/$(1).log
endef

# The last verdict line of a level's sign-off run, such as SIGNOFF OPEN
signoff_verdict = $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log 2>/dev/null | tail -n 1 | cut -d ' ' -f 1-2)

# The count line of an own-checks step, such as 9 passed and 0 failed
own_check_count = $$(sed -n 's/^own checks: \(.*\), \(.*\)/\1 and \2/p' $(SIGNOFF_LOGS)/$(1).log 2>/dev/null | tail -n 1)

# Both levels are brought up to date through GDS, the partition first with
# its views. The partition is judged first, since the top's levels check
# reads its run, then the top, and the own checks run last. Only SIGNOFF
# PASS at both levels and every own check passing sign the design off.
# SIGNOFF OPEN, which exits 0, does not.
signoff:
	@rm -f $(SIGNOFF_LOGS)/results $(SIGNOFF_LOGS)/*.log; $(call signoff_step,quad-build,quad-gds quad-views,)
	@$(call signoff_step,top-build,top-gds,quad-build)
	@$(call signoff_step,$(QUAD),quad-signoff,quad-build)
	@$(call signoff_step,$(TOP),top-signoff,top-build)
	@$(call signoff_step,own-checks,own-checks,top-build)
	@quad="$(call signoff_verdict,$(QUAD))"; top="$(call signoff_verdict,$(TOP))"; \
	own="$(call own_check_count,own-checks)"; \
	failed=$$(grep -vc '^pass ' $(SIGNOFF_LOGS)/results); \
	if [ "$$quad" = "SIGNOFF PASS" ] && [ "$$top" = "SIGNOFF PASS" ] && [ $$failed -eq 0 ]; then \
	  state="signed off"; else state="not signed off"; fi; \
	echo "signoff: $$state ($(QUAD) $${quad:-not judged}, $(TOP) $${top:-not judged}," \
	  "own checks $${own:-not run})"; \
	test "$$state" = "signed off"

.PHONY: signoff help-signoff

help: help-signoff
help-signoff:
	@echo "make signoff           both levels to GDS, the sign-off command on each, then the own checks (outside CI)"

# The kit's extra DRC rules on both levels' final GDS
# A run with --release leaves them out above 10,000 cells, so they run here,
# each level with its own output folder. The partition runs first with LVS,
# since the top takes its GDS as a black box only after a run in which DRC
# and LVS passed on that same file.
extra-drc: quad-gds top-gds
	$(SIGNOFF) run signoff/$(QUAD).toml --only drc,lvs --out build/signoff/drc_$(QUAD) > build/signoff/drc_$(QUAD).log 2>&1; \
	$(SIGNOFF) run signoff/$(TOP).toml --only drc --out build/signoff/drc_$(TOP) > build/signoff/drc_$(TOP).log 2>&1; \
	tail -n 5 build/signoff/drc_$(QUAD).log build/signoff/drc_$(TOP).log; \
	grep -q '^PASS  drc' build/signoff/drc_$(QUAD).log && grep -q '^PASS  drc' build/signoff/drc_$(TOP).log

.PHONY: extra-drc help-extra-drc
help-signoff: help-extra-drc
help-extra-drc:
	@echo "make extra-drc         the kit's extra DRC rules on both levels' final GDS (outside CI, about 45 minutes)"

# Power during a memory self-test
# Sign-off's power check on the first test of the self-test run, at each
# level with its own output folder. The top's run counts the partitions at
# their workload power, so the test note adds the partition's own figure.
selftest-power:
	$(SIGNOFF) run signoff/$(QUAD).selftest.toml --only power --out build/signoff/selftest_$(QUAD) > build/signoff/selftest_$(QUAD).log 2>&1; \
	$(SIGNOFF) run signoff/$(TOP).selftest.toml --only power --out build/signoff/selftest_$(TOP) > build/signoff/selftest_$(TOP).log 2>&1; \
	grep -h '^figures:' build/signoff/selftest_$(QUAD).log build/signoff/selftest_$(TOP).log; \
	grep -q '^PASS  power' build/signoff/selftest_$(QUAD).log && grep -q '^PASS  power' build/signoff/selftest_$(TOP).log

.PHONY: selftest-power help-selftest-power
help-signoff: help-selftest-power
help-selftest-power:
	@echo "make selftest-power    power of both levels during a memory self-test, for the test note (outside CI)"
