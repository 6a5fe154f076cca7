# Mask compare of release 2.2 against release 2.1
# Both tops' GDS are XORed layer by layer. Only the five lowest metal and
# via layers may differ, and the layers that did are the masks 2.2 needs.
# It takes check_result and case_result from the own checks' make file, so
# it is included after that one.
MASK_OLD_GDS ?= $(TOP_BUILD)/final/$(TOP).gds
MASK_NEW_GDS ?= build/$(TOP)_eco2/final/$(TOP).gds
MASK_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3
MASK_REPORT  := $(CHECKS)/masks/masks.log

mask-compare: $(MASK_OLD_GDS) $(MASK_NEW_GDS) checks/mask_compare.py
	@mkdir -p $(dir $(MASK_REPORT))
	@checks/mask_compare.py $(MASK_OLD_GDS) $(MASK_NEW_GDS) --top $(TOP) --allow $(MASK_ALLOWED) \
	  > $(MASK_REPORT) 2>&1; \
	status=$$?; $(call check_result,$(MASK_REPORT),$$status)

# A filler of the 2.2 top moves east by one site
$(CHECKS)/cases/moved_filler/$(TOP).gds: $(MASK_NEW_GDS) tests/cases/gds_faults.py
	mkdir -p $(@D)
	tests/cases/gds_faults.py move-filler $< $@ --top $(TOP)

mask-compare-filler-case: $(MASK_OLD_GDS) $(CHECKS)/cases/moved_filler/$(TOP).gds checks/mask_compare.py
	@checks/mask_compare.py $(MASK_OLD_GDS) $(CHECKS)/cases/moved_filler/$(TOP).gds --top $(TOP) \
	  --allow $(MASK_ALLOWED) > $(CHECKS)/cases/moved_filler/masks.log 2>&1; \
	status=$$?; $(call case_result,$(CHECKS)/cases/moved_filler/masks.log,$$status,^FAIL  (Activ|GatPoly|Cont|nSD|pSD|NWell) )

.PHONY: help-mask-compare mask-compare mask-compare-filler-case

help: help-mask-compare
help-mask-compare:
	@echo "make mask-compare              GDS of release 2.1 and 2.2 XORed, only Metal1 to Metal3 and their vias may differ"
	@echo "make mask-compare-filler-case  the same with a filler of 2.2 moved, which must fail"
