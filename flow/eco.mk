# ECO of release 1.1 on the routed layout of release 1.0, and the estimate-path ECO after it

.PHONY: eco eco-sources

# the RTL and testbench of release 1.0 with the ECO's patches and the estimate-path patches
ECO_SOURCE_PATCHES := $(ECO_PATCHES) $(FIX_PATCHES)
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(ECO_SOURCE_PATCHES) scripts/eco_sources.sh
$(ECO_DIR)/sources.sum: $(ECO_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(ECO_SOURCE_INPUTS),)

$(ECO_DESIGN): $(ECO_DIR)/sources.sum
	@scripts/eco_sources.sh $(ECO_SOURCES) $(ECO_SOURCE_PATCHES)

eco-sources: $(ECO_DESIGN)

# the ECO stage on the routed database, saved as the routed stage of its own folder
ECO_INPUTS := $(FLOW_DIR)/detail_route.odb flow/eco.tcl flow/eco_edits.tcl $(ROUTE_COMMON) constraints/func.sdc
$(ECO_FLOW_DIR)/eco.sum: $(ECO_INPUTS) FORCE
	$(call content_sum,$@,$(ECO_INPUTS),$(TOOL_VERSIONS) $(THREADS))

$(ECO_FLOW_DIR)/detail_route.odb: $(ECO_FLOW_DIR)/eco.sum
	@echo "stage eco"
	@start=$$(date +%s); \
	ECO_START=$(FLOW_DIR)/detail_route.odb ECO_FOLDER=$(ECO_FLOW_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(ROUTER) flow/eco.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO_FLOW_DIR)/eco.log | tail -20; rm -f $@; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_FLOW_DIR)/eco.time
	@grep -E "^(ECO|Route):" $(ECO_FLOW_DIR)/eco.log

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/detail_route.odb flow/gds.py
	$(call stream_gds,$(ECO_FLOW_DIR))

# the ECO and, with LAYOUT=1.1, the estimate-path ECO on it and the reference synthesis
eco: $(ECO_FLOW_DIR)/final.gds $(ECO_DESIGN) $(if $(filter 1.1,$(LAYOUT)),part-fix)
	@cat $(ECO_FLOW_DIR)/detail_route.timing.txt
