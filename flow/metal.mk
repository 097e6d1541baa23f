# The metal revision of release 1.5: a change in metal and vias on the spare base's routed database

.PHONY: metal metal-sources metal-eco signoff-metal handoff-metal metal-bench-sim metal-ready-sweep

# the RTL and testbench of the spare base with the metal revision's patches after the low-power ones
METAL_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(METAL_PATCHES) scripts/eco_sources.sh
$(METAL_DIR)/sources.sum: $(METAL_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(METAL_SOURCE_INPUTS),metal)

$(METAL_DESIGN): $(METAL_DIR)/sources.sum
	@scripts/eco_sources.sh $(METAL_SOURCES) $(METAL_PATCHES)

metal-sources: $(METAL_DESIGN)

# the locked bench with the metal revision's test patch, in the four-state simulator
metal-bench-sim: $(METAL_DESIGN)
	BENCH_DESIGN=$(METAL_DESIGN) BENCH_SIMULATOR="$(SIMULATOR_BENCH)" scripts/run_bench.sh $(METAL_DIR)/bench-sim

# the core_ready cases alone over many releases, one run a seed, in the four-state simulator
METAL_SWEEP_TRIALS ?= 1920
METAL_SWEEP_SEEDS ?= 1 2 3 4 5
metal-ready-sweep: $(METAL_DESIGN)
	@mkdir -p $(METAL_DIR)/ready-sweep
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = [f"+test=core_ready +ready_trials={sys.argv[3]} +seed={seed}" for seed in sys.argv[4:]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $(METAL_DESIGN) $(METAL_DIR)/ready-sweep/design.json $(METAL_SWEEP_TRIALS) $(METAL_SWEEP_SEEDS)
	BENCH_DESIGN=$(METAL_DIR)/ready-sweep/design.json BENCH_SIMULATOR="$(SIMULATOR_BENCH)" \
	    scripts/run_bench.sh $(METAL_DIR)/ready-sweep
	@grep -H "^core_ready:" $(METAL_DIR)/ready-sweep/run.*.log

# the change on the spare base's routed database after its hold ECO and its estimate-path ECO, saved
# as the routed stage of its own folder
METAL_START := $(SPARE_DIR)/fix/detail_route.odb
METAL_INPUTS := $(METAL_START) flow/metal_eco.tcl flow/metal_common.tcl flow/eco_edits.tcl $(ROUTE_COMMON) constraints/func.sdc
$(METAL_DIR)/eco/metal.sum: $(METAL_INPUTS) FORCE
	$(call content_sum,$@,$(METAL_INPUTS),$(TOOL_VERSIONS) $(THREADS))

$(METAL_DIR)/eco/detail_route.odb: $(METAL_DIR)/eco/metal.sum
	@echo "stage metal"
	@start=$$(date +%s); \
	METAL_START=$(METAL_START) METAL_FOLDER=$(METAL_DIR)/eco FLOW_HOOKS=$(FLOW_HOOKS) $(FLOW_ENV) \
	    $(ROUTER) flow/metal_eco.tcl > $(METAL_DIR)/eco/metal.log 2>&1 \
	    || { grep -E "ERROR|Error" $(METAL_DIR)/eco/metal.log | tail -20; rm -f $@; exit 1; }; \
	echo "metal: $$(( $$(date +%s) - start )) s" | tee $(METAL_DIR)/eco/metal.time
	@grep -E "^(metal|Route):" $(METAL_DIR)/eco/metal.log | grep -v "^metal: reroute"

$(METAL_DIR)/eco/final.gds: $(METAL_DIR)/eco/detail_route.odb flow/gds.py
	$(call stream_gds,$(METAL_DIR)/eco)

ifeq ($(LAYOUT),metal)
metal-eco: $(METAL_DIR)/eco/final.gds $(REFERENCE_NETLIST) $(METAL_DESIGN)
	@cat $(METAL_DIR)/eco/detail_route.timing.txt
endif

# the spare base through its hold ECO and its estimate-path ECO, then the change
metal: lp-sources lp-fix-sources metal-sources
	$(MAKE) --no-print-directory spare
	$(MAKE) --no-print-directory metal-eco LAYOUT=metal

# sign-off of the part: the spare base that its frozen table starts from, then the change, its
# views, its sign-off run and the project checks
signoff-metal: lp-sources lp-fix-sources metal-sources
	$(MAKE) --no-print-directory spare
	$(MAKE) --no-print-directory signoff LAYOUT=metal

handoff-metal: lp-sources lp-fix-sources metal-sources
	$(MAKE) --no-print-directory handoff LAYOUT=metal
