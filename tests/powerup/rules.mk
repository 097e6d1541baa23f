# Power-up from unknown registers, on the RTL and on the routed netlist

POWERUP_DIR := $(LAYOUT_DIR)/powerup
POWERUP_RUNS ?= rtl netlist
POWERUP_NETLIST ?= $(SCAN_NETLIST)
# +keep_going checks to the end and names the first fault of every port.
POWERUP_PLUSARGS ?=

.PHONY: powerup powerup-only

# Every run goes ahead, and the target fails if one of them fails.
define powerup_runs
	@failed=""; \
	for design in $(POWERUP_RUNS); do \
	  if [ $$design = rtl ]; then simulator="$(SIMULATOR_POWERUP)"; else simulator="$(SIMULATOR_POWERUP_GATES)"; fi; \
	  POWERUP_SIMULATOR="$$simulator" POWERUP_RTL="$(LAYOUT_RTL)" POWERUP_NETLIST=$(POWERUP_NETLIST) \
	  POWERUP_PLUSARGS="$(POWERUP_PLUSARGS)" CELL_MODELS=$(CELL_MODELS) \
	      tests/powerup/run_powerup.sh $(POWERUP_DIR) $$design || failed="$$failed $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "powerup: FAIL on$$failed"; exit 1; fi; \
	echo "powerup: pass"
endef

powerup: $(LAYOUT_DESIGN) $(if $(filter netlist,$(POWERUP_RUNS)),$(POWERUP_NETLIST))
	$(powerup_runs)

# the runs alone, on the RTL and netlist that are there, with nothing remade
powerup-only:
	$(powerup_runs)
