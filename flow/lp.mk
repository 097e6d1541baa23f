# The low-power version of release 1.3: the sources of release 1.1 with each memory clock pin behind
# a gate of its own, built afresh at 941 ps in their own folder, a drop-in for release 1.1

.PHONY: lp lp-sources signoff-lp handoff-lp

# the RTL and testbench of release 1.1 with the low-power patch after the ECO's
LP_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(LP_PATCHES) scripts/eco_sources.sh
$(LP_DIR)/sources.sum: $(LP_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(LP_SOURCE_INPUTS),low power)

$(LP_DESIGN): $(LP_DIR)/sources.sum
	@scripts/eco_sources.sh $(LP_SOURCES) $(LP_PATCHES)

lp-sources: $(LP_DESIGN)

# the part's layout, through the hold ECO, the estimate-path ECO and the GDS
lp: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory route lp-hold part-fix LAYOUT=lp

# sign-off of the part: the layout of release 1.1 that its frozen table starts from, then the part's
# layout, views, sign-off run and project checks
signoff-lp: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory eco LAYOUT=1.1
	$(MAKE) --no-print-directory signoff LAYOUT=lp

handoff-lp: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory handoff LAYOUT=lp

# The hold ECO on the routed database, saved as the routed stage of its own folder, for the
# low-power version, its compact version and the spare base. The rules are read with the part's
# folders alone.
ifneq ($(filter lp compact spare,$(LAYOUT)),)
.PHONY: lp-hold
HOLD_ECO_INPUTS := $(FLOW_DIR)/detail_route.odb flow/hold_eco.tcl flow/routed_report.tcl flow/corner_session.tcl \
    $(ROUTE_COMMON) constraints/func.sdc
$(HOLD_DIR)/hold_eco.sum: $(HOLD_ECO_INPUTS) FORCE
	$(call content_sum,$@,$(HOLD_ECO_INPUTS),$(TOOL_VERSIONS) $(THREADS)$(SUM_GRADE))

$(HOLD_DIR)/detail_route.odb: $(HOLD_DIR)/hold_eco.sum
	@echo "stage hold_eco"
	@start=$$(date +%s); \
	HOLD_ECO_START=$(FLOW_DIR)/detail_route.odb HOLD_ECO_FOLDER=$(HOLD_DIR) FLOW_HOOKS=$(FLOW_HOOKS) $(FLOW_ENV) \
	    $(ROUTER) flow/hold_eco.tcl > $(HOLD_DIR)/hold_eco.log 2>&1 \
	    || { grep -E "ERROR|Error" $(HOLD_DIR)/hold_eco.log | tail -20; rm -f $@; exit 1; }; \
	FLOW_FOLDER=$(HOLD_DIR) FLOW_GRADE=$(GRADE_SETTINGS) $(ROUTER) flow/routed_report.tcl > $(HOLD_DIR)/report.log 2>&1 \
	    || { grep -E "ERROR|Error" $(HOLD_DIR)/report.log | tail -20; rm -f $@; exit 1; }; \
	echo "hold_eco: $$(( $$(date +%s) - start )) s" | tee $(HOLD_DIR)/hold_eco.time
	@grep -E "^(Hold ECO|Route):" $(HOLD_DIR)/hold_eco.log

$(HOLD_DIR)/final.gds: $(HOLD_DIR)/detail_route.odb flow/gds.py
	$(call stream_gds,$(HOLD_DIR))

lp-hold: $(HOLD_DIR)/final.gds
	@cat $(HOLD_DIR)/detail_route.timing.txt
endif
