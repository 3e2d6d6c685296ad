# Frozen sources of release 1.2 against eco/frozen.sha256

FROZEN_MANIFEST := eco/frozen.sha256
FROZEN_DIR := build/frozen

.PHONY: frozen-inputs check-frozen check-frozen-faults

# Every project file that the base of GRADE reads, from synthesis to the
# routed layout, and its layout settings with the checkout's path as ".".
# The settings are printed by make itself, since the shell would expand the
# cell patterns in them.
frozen-inputs:
	$(info settings $(GRADE) $(subst $(ROOT),.,$(FLOW_SETTINGS)))
	@for file in $(DESIGN) $(SYNTH_INPUTS) $(SHIFT_SDC) $(GRADE_OUTLINE); do echo "file $$file"; done
	@python3 scripts/flow_stages.py $(FLOW_CONFIG) | while read -r stage file; do echo "file $$file"; done

$(FROZEN_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -s frozen-inputs GRADE=$$grade || exit 1; \
	done > $@

check-frozen: $(FROZEN_DIR)/inputs.txt
	python3 eco/check_frozen.py $(FROZEN_MANIFEST) $<

# the same check on copies of the frozen sources with planted faults
check-frozen-faults: $(FROZEN_DIR)/inputs.txt
	eco/frozen_faults.sh $(FROZEN_MANIFEST) $< $(FROZEN_DIR)/faults
