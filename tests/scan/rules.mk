# Scan shift of the routed netlist

SCAN_NETLIST ?= $(LAYOUT_DIR)/handoff/$(TOP).v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SHIFT_DIR := $(LAYOUT_DIR)/scan-shift
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_SHIFT_RUN = SCAN_SIMULATOR="$(SIMULATOR_SCAN)" CELL_MODELS=$(CELL_MODELS) \
    tests/scan/run_scan_shift.sh $(SCAN_SHIFT_DIR) $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)

.PHONY: scan-shift scan-shift-only

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	$(SCAN_SHIFT_RUN)

# The simulation alone, on the netlist and listing that are there. Nothing is remade, so a damaged
# copy of the netlist is run as it is.
scan-shift-only:
	$(SCAN_SHIFT_RUN)
