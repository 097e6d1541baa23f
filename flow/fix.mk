# The estimate-path ECO on a part's routed layout, and the synthesis of the part's sources that the
# equivalence checks take as reference

.PHONY: part-fix reference-synth grade-fix-sources lp-fix-sources

# the grade's sources and the low-power sources with the estimate-path patches last
GRADE_FIX_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(GRADE_PATCHES) $(FIX_PATCHES) \
    scripts/eco_sources.sh scripts/grade_sources.sh
$(GRADE_FIX_SOURCES).sum: $(GRADE_FIX_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(GRADE_FIX_SOURCE_INPUTS),period $(GRADE_PERIOD))

$(GRADE_FIX_DESIGN): $(GRADE_FIX_SOURCES).sum
	@scripts/grade_sources.sh $(GRADE_FIX_SOURCES) $(GRADE_PERIOD) $(GRADE_PATCHES) $(FIX_PATCHES)

grade-fix-sources: $(GRADE_FIX_DESIGN)

LP_FIX_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(LP_FIX_PATCHES) scripts/eco_sources.sh
$(LP_FIX_SOURCES).sum: $(LP_FIX_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(LP_FIX_SOURCE_INPUTS),low power)

$(LP_FIX_DESIGN): $(LP_FIX_SOURCES).sum
	@scripts/eco_sources.sh $(LP_FIX_SOURCES) $(LP_FIX_PATCHES)

lp-fix-sources: $(LP_FIX_DESIGN)

# The part's sources synthesized as its layout's netlist was, with the same settings. Only the RTL
# differs from that synthesis.
ifdef REFERENCE_DIR
REFERENCE_NETLIST := $(REFERENCE_DIR)/$(TOP).v
REFERENCE_RTL = $(call design_files,$(LAYOUT_DESIGN))
$(REFERENCE_DIR)/synth.sum: $(LAYOUT_DESIGN) tools/synthesis.tcl constraints/func.sdc FORCE
	$(call content_sum,$@,$(REFERENCE_RTL) tools/synthesis.tcl constraints/func.sdc,$(TOOL_VERSIONS) $(SYNTHESIS_EFFORT) $(TOP)$(SUM_GRADE))

$(REFERENCE_NETLIST): $(REFERENCE_DIR)/synth.sum
	@echo "synthesis of $(TOP), the reference of $(SIGNOFF_NAME)"
	@start=$$(date +%s); \
	SYNTH_OUTPUT=$(REFERENCE_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(REFERENCE_RTL)" SYNTH_PARAMETERS="" \
	SYNTH_SDC=constraints/func.sdc $(FLOW_ENV) SYNTH_EFFORT=$(SYNTHESIS_EFFORT) THREADS=$(THREADS) \
	$(SYNTHESIS) > $(REFERENCE_DIR)/synth.log 2>&1 || { tail -20 $(REFERENCE_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(REFERENCE_DIR)/synth.time
	@grep "^Synthesis:" $(REFERENCE_DIR)/synth.log

reference-synth: $(REFERENCE_NETLIST)
endif

# the ECO on the part's last routed stage, saved as the routed stage of its own folder
ifdef FIX_START_DIR
FIX_INPUTS := $(FIX_START_DIR)/detail_route.odb flow/fix_eco.tcl flow/eco_edits.tcl $(ROUTE_COMMON) constraints/func.sdc
$(ROUTED_DIR)/fix.sum: $(FIX_INPUTS) FORCE
	$(call content_sum,$@,$(FIX_INPUTS),$(TOOL_VERSIONS) $(THREADS)$(SUM_GRADE))

$(ROUTED_DIR)/detail_route.odb: $(ROUTED_DIR)/fix.sum
	@echo "stage fix"
	@start=$$(date +%s); \
	FIX_START=$(FIX_START_DIR)/detail_route.odb FIX_FOLDER=$(ROUTED_DIR) FLOW_HOOKS=$(FLOW_HOOKS) $(FLOW_ENV) \
	    $(ROUTER) flow/fix_eco.tcl > $(ROUTED_DIR)/fix.log 2>&1 \
	    || { grep -E "ERROR|Error" $(ROUTED_DIR)/fix.log | tail -20; rm -f $@; exit 1; }; \
	echo "fix: $$(( $$(date +%s) - start )) s" | tee $(ROUTED_DIR)/fix.time
	@grep -E "^(fix|ECO|Route):" $(ROUTED_DIR)/fix.log | grep -v -E "^fix: (reroute|(slow|fast) (max|min) through)"

$(ROUTED_DIR)/final.gds: $(ROUTED_DIR)/detail_route.odb flow/gds.py
	$(call stream_gds,$(ROUTED_DIR))

part-fix: $(ROUTED_DIR)/final.gds $(REFERENCE_NETLIST) $(LAYOUT_DESIGN)
	@cat $(ROUTED_DIR)/detail_route.timing.txt
endif
