# Hand-off views of the routed block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
CORNER ?= ss
ROUTED := $(FLOW_DIR)/detail_route.odb
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty

# Run one view's script in the router, with its log and run time beside the view: script, log name
# and settings.
define handoff_view
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff $(2)"
	@start=$$(date +%s); \
	$(3) $(ROUTER) flow/handoff_$(1).tcl > $(HANDOFF_DIR)/$(2).log 2>&1 \
	    || { grep -E "ERROR|Error" $(HANDOFF_DIR)/$(2).log | tail -20; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/$(2).time
endef

$(HANDOFF_DIR)/$(TOP).v: $(ROUTED) flow/handoff_netlist.tcl $(FLOW_COMMON)
	$(call handoff_view,netlist,netlist)

$(HANDOFF_DIR)/$(TOP).lef: $(ROUTED) flow/handoff_lef.tcl $(FLOW_COMMON)
	$(call handoff_view,lef,lef)

$(HANDOFF_SPEF) &: $(ROUTED) flow/handoff_spef.tcl $(FLOW_COMMON)
	$(call handoff_view,spef,spef)

$(HANDOFF_DIR)/$(TOP).sdc: $(ROUTED) flow/handoff_sdc.tcl flow/corners.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call handoff_view,sdc,sdc)

# Each corner's view is written in a session of its own, since with several corners loaded the fast
# view takes the slow delays.
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).sdc $(ROUTED) flow/handoff_liberty.tcl $(FLOW_COMMON)
	$(call handoff_view,liberty,liberty_$*,HANDOFF_CORNER=$*)

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff-netlist: $(HANDOFF_DIR)/$(TOP).v
handoff-gds: $(HANDOFF_DIR)/$(TOP).gds
handoff-lef: $(HANDOFF_DIR)/$(TOP).lef
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_DIR)/$(TOP).sdc
handoff-liberty: $(HANDOFF_DIR)/$(TOP)_$(CORNER).lib

# the netlist first, which the scan-shift simulation reads
handoff: handoff-netlist handoff-gds handoff-lef handoff-spef handoff-sdc $(HANDOFF_LIBERTY)
