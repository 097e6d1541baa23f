# Layout checks of the routed block

CHECK_DIR := $(LAYOUT_DIR)/checks
CHECK_ROUTED ?= $(ROUTED_DIR)/detail_route.def
CHECK_SITES ?= $(FLOW_DIR)/slices.def
CHECK_FLOORPLAN ?= $(FLOW_DIR)/floorplan.def

.PHONY: checks check-slices check-vt check-outline check-clock-gating check-channels
.PHONY: check-slices-only check-vt-only check-outline-only check-clock-gating-only check-floorplan-only check-channels-only
.PHONY: check-spares check-spares-only

# Run one check in the router, show its report and keep the whole log. The check fails on its own
# exit status, also when the router stops before the check ends.
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "check $(1)"
	@CHECK_ROUTED=$(CHECK_ROUTED) CHECK_SITES=$(CHECK_SITES) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) \
	    SLICE_TABLE=$(SLICE_TABLE) $(FLOW_ENV) $(ROUTER) scripts/check_$(1).tcl > $(CHECK_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep "^$(1): " $(CHECK_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(CHECK_DIR)/$(1).log | tail -5; \
	    echo "check $(1) failed, log in $(CHECK_DIR)/$(1).log"; exit 1; fi
endef

check-slices: $(FLOW_DIR)/slices.odb $(ROUTED_DIR)/detail_route.odb $(SLICE_TABLE)
	$(call run_check,slices)

check-vt: $(ROUTED_DIR)/detail_route.odb
	$(call run_check,vt)

check-outline: $(FLOW_DIR)/floorplan.odb $(ROUTED_DIR)/detail_route.odb
	$(call run_check,outline)

check-clock-gating: $(ROUTED_DIR)/detail_route.odb
	$(call run_check,clock_gating)

# the channels between the power memories, on the routed layout
check-channels: $(ROUTED_DIR)/detail_route.odb
	$(call run_check,channels)

# the spare clusters, tied and open in the base layers and tied or used in the metal revision
SPARE_STATE ?= $(if $(filter metal,$(LAYOUT)),metal,base)
check-spares check-spares-only: export SPARE_TABLE := $(SPARE_TABLE)
check-spares check-spares-only: export CHECK_SPARE_STATE := $(SPARE_STATE)

check-spares: $(ROUTED_DIR)/detail_route.odb
	$(call run_check,spares)

checks: check-slices check-vt check-outline check-clock-gating

# The checks alone, on the built files as they stand. These have no prerequisites, so that a
# damaged copy of the build is checked without making any stage again.
check-slices-only:
	$(call run_check,slices)

check-vt-only:
	$(call run_check,vt)

check-outline-only:
	$(call run_check,outline)

check-clock-gating-only:
	$(call run_check,clock_gating)

check-channels-only:
	$(call run_check,channels)

check-spares-only:
	$(call run_check,spares)

check-floorplan-only:
	CHECK_DEF=$(FLOW_DIR)/detail_place.def $(FLOW_ENV) $(ROUTER) scripts/check_floorplan.tcl
