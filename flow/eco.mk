# ECO of release 1.1 on the routed layout of release 1.0

.PHONY: eco eco-sources eco-synth

# the RTL and testbench of release 1.0 with the ECO's patches
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(ECO_PATCHES) scripts/eco_sources.sh
$(ECO_DIR)/sources.sum: $(ECO_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(ECO_SOURCE_INPUTS),)

$(ECO_DESIGN): $(ECO_DIR)/sources.sum
	@scripts/eco_sources.sh $(ECO_SOURCES) $(ECO_PATCHES)

eco-sources: $(ECO_DESIGN)

# the synthesized netlist of release 1.0 with the same change, the reference of the equivalence check
ECO_SYNTH_INPUTS := $(NETLIST) flow/eco_netlist.tcl flow/eco_edits.tcl $(FLOW_COMMON)
$(ECO_DIR)/synth/synth.sum: $(ECO_SYNTH_INPUTS) FORCE
	$(call content_sum,$@,$(ECO_SYNTH_INPUTS),$(TOOL_VERSIONS))

$(ECO_SYNTH): $(ECO_DIR)/synth/synth.sum
	@echo "eco netlist"
	@ECO_SYNTH_START=$(NETLIST) ECO_SYNTH_NETLIST=$@ $(ROUTER) flow/eco_netlist.tcl > $(ECO_DIR)/synth/eco_netlist.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ECO_DIR)/synth/eco_netlist.log | tail -20; rm -f $@; exit 1; }
	@grep "^ECO:" $(ECO_DIR)/synth/eco_netlist.log

eco-synth: $(ECO_SYNTH)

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

eco: $(ECO_FLOW_DIR)/final.gds $(ECO_SYNTH) $(ECO_DESIGN)
	@cat $(ECO_FLOW_DIR)/detail_route.timing.txt
