# Equivalence check

# The Makefile includes this file before it sets TOP, RTL and the build folders, so those are read
# only in the recipe. The prerequisite is the stage's own target, which brings its database up to
# date with the RTL first.
EQUIVALENCE_STAGE ?= detail_place
EQUIVALENCE_SOURCE ?= $(if $(filter synth,$(EQUIVALENCE_STAGE)),$(NETLIST),$(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb)
EQUIVALENCE_HINTS ?= $(SYNTH_DIR)/hints
EQUIVALENCE_FOLDER ?= $(BUILD)/equivalence/$(EQUIVALENCE_STAGE)
EQUIVALENCE_BUDGET ?= 300

# scan held off, with the chain outputs left out of both designs
EQUIVALENCE_CLOCKS ?= core_clk fabric_clk
EQUIVALENCE_CONSTANTS ?= scan_en=0 scan_mode=0
EQUIVALENCE_REMOVED_PORTS ?= scan_out

# Keep the default goal of the Makefile, which has set none yet where this file is included.
equivalence_default_goal := $(.DEFAULT_GOAL)

.PHONY: equivalence

equivalence: $(EQUIVALENCE_STAGE)
	@EQUIVALENCE_TOP=$(TOP) EQUIVALENCE_RTL="$(RTL)" EQUIVALENCE_PARAMETERS="$(PARAMETERS)" \
	EQUIVALENCE_SOURCE=$(EQUIVALENCE_SOURCE) EQUIVALENCE_HINTS=$(EQUIVALENCE_HINTS) \
	EQUIVALENCE_FOLDER=$(EQUIVALENCE_FOLDER) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) \
	EQUIVALENCE_CLOCKS="$(EQUIVALENCE_CLOCKS)" EQUIVALENCE_CONSTANTS="$(EQUIVALENCE_CONSTANTS)" \
	EQUIVALENCE_REMOVED_PORTS="$(EQUIVALENCE_REMOVED_PORTS)" THREADS=$(THREADS) \
	ROUTER="$(ROUTER)" EQUIVALENCE_COMMAND="$(EQUIVALENCE)" \
	bash tools/equivalence.sh

.DEFAULT_GOAL := $(equivalence_default_goal)
