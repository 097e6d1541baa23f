# Drop-in check of the abstract against release 1.1

# Include this after flow/handoff.mk, because the prerequisite below is expanded where it is read
# and HANDOFF_DIR is set there.
DROPIN_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
DROPIN_REFERENCE ?= views/1.1/$(TOP).lef
DROPIN_LOG ?= $(LAYOUT_DIR)/checks/dropin.log

.PHONY: check-dropin check-dropin-only

# Compare the two abstracts, show the report and keep the whole log. The check fails on its own
# exit status, also when the script stops before the comparison.
define run_dropin
	@mkdir -p $(dir $(DROPIN_LOG))
	@echo "check dropin"
	@python3 scripts/check_dropin.py $(DROPIN_LEF) $(DROPIN_REFERENCE) > $(DROPIN_LOG) 2>&1; \
	status=$$?; \
	grep "^dropin: " $(DROPIN_LOG); \
	if [ $$status -ne 0 ]; then grep -v "^dropin: " $(DROPIN_LOG) | tail -5; \
	    echo "check dropin failed, log in $(DROPIN_LOG)"; exit 1; fi
endef

check-dropin: $(DROPIN_LEF)
	$(call run_dropin)

# The check alone, on the files as they stand, so that a damaged copy is checked without building
# the abstract again.
check-dropin-only:
	$(call run_dropin)
