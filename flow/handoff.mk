# Hand-off views of the routed block

HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
CORNER ?= ss
ROUTED := $(ROUTED_DIR)/detail_route.odb
HANDOFF_COMMON := flow/handoff_common.tcl $(FLOW_COMMON)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty views \
    handoff-readback

# Run one view's script in the router, with its log and run time beside the view: script, log name
# and settings. The script takes the build's folders from the environment.
define handoff_view
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff $(2)"
	@start=$$(date +%s); \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FLOW=$(ROUTED_DIR) $(FLOW_ENV) $(3) $(ROUTER) flow/handoff_$(1).tcl \
	    > $(HANDOFF_DIR)/$(2).log 2>&1 \
	    || { grep -E "ERROR|Error" $(HANDOFF_DIR)/$(2).log | tail -20; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/$(2).time
endef

$(HANDOFF_DIR)/$(TOP).v: $(ROUTED) flow/handoff_netlist.tcl $(HANDOFF_COMMON)
	$(call handoff_view,netlist,netlist)

$(HANDOFF_DIR)/$(TOP).lef: $(ROUTED) flow/handoff_lef.tcl $(HANDOFF_COMMON)
	$(call handoff_view,lef,lef)

$(HANDOFF_SPEF) &: $(ROUTED) flow/handoff_spef.tcl $(HANDOFF_COMMON)
	$(call handoff_view,spef,spef)

# write one SDC a mode, from constraints/MODE.sdc on the built clock trees
$(HANDOFF_SDC): $(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(ROUTED) flow/handoff_sdc.tcl flow/corners.tcl \
    $(HANDOFF_COMMON)
	$(call handoff_view,sdc,sdc_$*,HANDOFF_MODE=$*)

# Each corner's view is written in a session of its own, since with several corners loaded the fast
# view takes the slow delays.
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_func.sdc $(ROUTED) flow/handoff_liberty.tcl \
    flow/corner_session.tcl $(HANDOFF_COMMON)
	$(call handoff_view,liberty,liberty_$*,HANDOFF_CORNER=$*)

$(HANDOFF_DIR)/$(TOP).gds: $(ROUTED_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff-netlist: $(HANDOFF_DIR)/$(TOP).v
handoff-gds: $(HANDOFF_DIR)/$(TOP).gds
handoff-lef: $(HANDOFF_DIR)/$(TOP).lef
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_SDC)
handoff-liberty: $(HANDOFF_DIR)/$(TOP)_$(CORNER).lib

# write the netlist first, which the scan-shift simulation reads
handoff: handoff-netlist handoff-gds handoff-lef handoff-spef handoff-sdc $(HANDOFF_LIBERTY)

# Committed views
# The LEF and the Liberty views are committed in views/ as they were built, header and all, so
# that the sign-off command can compare them with a fresh build.
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY)

views: $(HANDOFF_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/
	@echo "views: $(notdir $(HANDOFF_VIEWS)) copied into $(VIEWS_DIR)/"

# Read-back of the views
# Each view is read by the tool that consumes it. The netlist's functional run comes first, since
# the Liberty read-back compares its port timing with that run's port slack.
READBACK_DIR := $(HANDOFF_DIR)/readback
READBACK_DEF ?= $(ROUTED_DIR)/detail_route.def
READBACK_TIMING ?= $(ROUTED_DIR)/detail_route.timing.txt
READBACK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
READBACK_LIBERTY ?= $(HANDOFF_DIR)/$(TOP)_ss.lib
READBACK_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
READBACK_SPEF ?= $(HANDOFF_DIR)/$(TOP)_ss.spef
READBACK_SDC ?= $(HANDOFF_DIR)/$(TOP)_%.sdc
READBACK_GDS ?= $(HANDOFF_DIR)/$(TOP).gds
READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
READBACK_STEPS ?= netlist_func netlist_shift liberty lef gds

# Every step runs, and the target fails if one of them failed.
handoff-readback: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_DIR)/$(TOP)_ss.spef $(HANDOFF_SDC) $(HANDOFF_DIR)/$(TOP).gds $(ROUTED)
	@mkdir -p $(READBACK_DIR)
	@failed=""; \
	for step in $(READBACK_STEPS); do \
	  case $$step in netlist_*) script=netlist; mode=$${step#netlist_};; *) script=$$step; mode=func;; esac; \
	  log=$(READBACK_DIR)/$$step.log; \
	  echo "readback $$step"; \
	  if [ $$script = gds ]; then \
	    $(READBACK_PYTHON) scripts/readback_gds.py $(READBACK_GDS) $(READBACK_DEF) > $$log 2>&1; \
	  else \
	    READBACK_DIR=$(READBACK_DIR) READBACK_MODE=$$mode READBACK_DEF=$(READBACK_DEF) \
	    READBACK_TIMING=$(READBACK_TIMING) READBACK_LEF=$(READBACK_LEF) READBACK_LIBERTY=$(READBACK_LIBERTY) \
	    READBACK_NETLIST=$(READBACK_NETLIST) READBACK_SPEF=$(READBACK_SPEF) \
	    READBACK_SDC=$(subst %,$$mode,$(READBACK_SDC)) $(FLOW_ENV) $(ROUTER) scripts/readback_$$script.tcl > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  grep "^readback" $$log; \
	  if [ $$status -ne 0 ]; then \
	    grep -E "ERROR|Error|Traceback" $$log | tail -5; \
	    echo "readback $$step failed, log in $$log"; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-readback: FAIL in$$failed"; exit 1; fi; \
	echo "handoff-readback: every view read back"
