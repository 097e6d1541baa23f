# The compact version of release 1.4: the low-power version's sources and netlist settings, laid out
# afresh in its own folder in a 3:2 outline sized at 65% starting utilization

.PHONY: compact signoff-compact handoff-compact

# the part's layout, through the hold ECO stage and the GDS
compact: lp-sources
	$(MAKE) --no-print-directory route lp-hold LAYOUT=compact

# sign-off of the part: the layout of release 1.3 that its frozen table starts from, then the part's
# layout, views, sign-off run and project checks
signoff-compact: lp-sources
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory signoff LAYOUT=compact

handoff-compact: lp-sources
	$(MAKE) --no-print-directory handoff LAYOUT=compact

# The memory clock leads trimmed on the routed layout, ahead of the hold ECO: setup into the memories
# at SS in a session of its own, then the moves and buffers at FF.
ifeq ($(LAYOUT),compact)
MEMORY_TRIM_INPUTS := $(FLOW_DIR)/detail_route.odb flow/memory_trim.tcl flow/memory_setup.tcl flow/corner_session.tcl \
    $(ROUTE_COMMON) constraints/func.sdc
$(MEMORY_TRIM_DIR)/memory_trim.sum: $(MEMORY_TRIM_INPUTS) FORCE
	$(call content_sum,$@,$(MEMORY_TRIM_INPUTS),$(TOOL_VERSIONS) $(THREADS)$(SUM_GRADE))

$(MEMORY_TRIM_DIR)/detail_route.odb: $(MEMORY_TRIM_DIR)/memory_trim.sum
	@echo "stage memory_trim"
	@start=$$(date +%s); \
	export MEMORY_TRIM_START=$(FLOW_DIR)/detail_route.odb MEMORY_TRIM_FOLDER=$(MEMORY_TRIM_DIR) \
	    MEMORY_TRIM_SETUP=$(MEMORY_TRIM_DIR)/memory_setup_ss.txt; \
	$(FLOW_ENV) $(ROUTER) flow/memory_setup.tcl > $(MEMORY_TRIM_DIR)/memory_setup.log 2>&1 \
	    || { grep -E "ERROR|Error" $(MEMORY_TRIM_DIR)/memory_setup.log | tail -20; rm -f $@; exit 1; }; \
	FLOW_HOOKS=$(FLOW_HOOKS) $(FLOW_ENV) $(ROUTER) flow/memory_trim.tcl > $(MEMORY_TRIM_DIR)/memory_trim.log 2>&1 \
	    || { grep -E "ERROR|Error" $(MEMORY_TRIM_DIR)/memory_trim.log | tail -20; rm -f $@; exit 1; }; \
	echo "memory_trim: $$(( $$(date +%s) - start )) s" | tee $(MEMORY_TRIM_DIR)/memory_trim.time
	@grep -E "^(Memory trim|Route):" $(MEMORY_TRIM_DIR)/memory_trim.log
endif
