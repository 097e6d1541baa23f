# Memory clock gate activity on the workload, in the RTL and on the routed netlist

GATE_ACTIVITY_DIR := $(LAYOUT_DIR)/gate-activity
GATE_ACTIVITY_RUNS ?= rtl netlist
GATE_ACTIVITY_NETLIST ?= $(SCAN_NETLIST)
GATE_ACTIVITY_PLUSARGS ?= +test=workload
# the workload's accesses of each pin, which a run may exceed by 1% at most
GATE_ACTIVITY_BUDGET ?= tests/gating/workload_accesses.txt
# every clock pin of the nine memories: rclk and wclk of seven register files, clk of two RAMs
GATE_ACTIVITY_PINS := 16

.PHONY: check-gate-activity check-gate-activity-only

# Every run goes ahead, and the target fails if one of them fails.
define gate_activity_runs
	@failed=""; \
	for design in $(GATE_ACTIVITY_RUNS); do \
	  if [ $$design = rtl ]; then simulator="$(SIMULATOR_BENCH)"; else simulator="$(SIMULATOR_BENCH_GATES)"; fi; \
	  GATE_ACTIVITY_SIMULATOR="$$simulator" GATE_ACTIVITY_DESIGN=$(LAYOUT_DESIGN) \
	  GATE_ACTIVITY_NETLIST=$(GATE_ACTIVITY_NETLIST) GATE_ACTIVITY_PINS=$(GATE_ACTIVITY_PINS) \
	  GATE_ACTIVITY_PLUSARGS="$(GATE_ACTIVITY_PLUSARGS)" GATE_ACTIVITY_BUDGET=$(GATE_ACTIVITY_BUDGET) \
	  CELL_MODELS=$(CELL_MODELS) \
	      tests/gating/run_gate_activity.sh $(GATE_ACTIVITY_DIR) $$design || failed="$$failed $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-activity: FAIL on$$failed"; exit 1; fi; \
	echo "gate-activity: pass"
endef

check-gate-activity: $(LAYOUT_DESIGN) $(if $(filter netlist,$(GATE_ACTIVITY_RUNS)),$(GATE_ACTIVITY_NETLIST))
	$(gate_activity_runs)

# the runs alone, on the sources and netlist that are there, with nothing remade
check-gate-activity-only:
	$(gate_activity_runs)
