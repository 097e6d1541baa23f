# Reports on the routed block

REPORT_DIR := $(LAYOUT_DIR)/reports
REPORT_CORNERS := ss tt ff
REPORT_ROUTED ?= $(ROUTED_DIR)/detail_route.odb
PORT_CLOCK_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/port_clocks_$(corner).txt)

.PHONY: port-clocks

# One corner's report by a script in scripts/, in a router session of its own, since with several
# corners loaded the arrivals mix corners. $(1) is the script's name, $(2) the target's name and
# $(3) the prefix of the script's environment variables. The script writes the report only when
# every part was found; a failed run leaves none.
define corner_report
	@mkdir -p $(REPORT_DIR)
	@echo "report $(2) $*"
	@$(3)_CORNER=$* $(3)_ROUTED=$(REPORT_ROUTED) $(3)_REPORT=$@ $(FLOW_ENV) \
	    $(ROUTER) scripts/$(1).tcl > $(REPORT_DIR)/$(1)_$*.log 2>&1; \
	status=$$?; \
	grep "^$(1): " $(REPORT_DIR)/$(1)_$*.log; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(REPORT_DIR)/$(1)_$*.log | tail -5; \
	    echo "$(2) $* failed, log in $(REPORT_DIR)/$(1)_$*.log"; rm -f $@; exit 1; fi
endef

$(PORT_CLOCK_REPORTS): $(REPORT_DIR)/port_clocks_%.txt: $(REPORT_ROUTED) scripts/port_clocks.tcl \
    flow/corner_session.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call corner_report,port_clocks,port-clocks,PORT_CLOCKS)

# Table of the mean latency, the skew within each group and the furthest register from the clock's
# mean, one column set a corner. A line that does not parse, or a group missing at a corner, fails.
define PORT_CLOCKS_TABLE
FNR == 1 { files++; corner[files] = toupper(FILENAME); sub(/.*PORT_CLOCKS_/, "", corner[files]); sub(/\.TXT$$/, "", corner[files]) }
/^#/ || /^(flop|gates|idle|pins|straps) / { next }
/^(clock|group) / {
    fields = ($$1 == "group") ? 9 : 8
    if (NF != fields || $$4 !~ /^[0-9]+$$/ || $$6 !~ /^[0-9.]+$$/ || $$8 !~ /^[0-9.]+$$/ || $$NF !~ /^[0-9.]+$$/) {
        print "port-clocks: unparsed line in " FILENAME ": " $$0; failed = 1; exit 1
    }
    name = ($$1 == "clock") ? "all flip-flops" : $$2
    if (!(name SUBSEP $$3 in seen)) { seen[name, $$3] = 1; order[++rows] = name SUBSEP $$3; count[name, $$3] = $$4 }
    mean[name, $$3, files] = $$6; skew[name, $$3, files] = $$8; off[name, $$3, files] = ($$1 == "group") ? $$9 : "-"
    next
}
{ print "port-clocks: unparsed line in " FILENAME ": " $$0; failed = 1; exit 1 }
END {
    if (failed) exit 1
    printf "%-16s %-10s %6s", "group", "clock", "flops"
    for (f = 1; f <= files; f++) printf "  %7s %5s %5s", corner[f] " mean", "skew", "off"
    printf "\n"
    for (r = 1; r <= rows; r++) {
        split(order[r], key, SUBSEP)
        printf "%-16s %-10s %6d", key[1], key[2], count[key[1], key[2]]
        for (f = 1; f <= files; f++) {
            if (!((key[1], key[2], f) in mean)) { print "\nport-clocks: " key[1] " missing at " corner[f]; exit 1 }
            printf "  %7.1f %5.1f %5s", mean[key[1], key[2], f], skew[key[1], key[2], f], off[key[1], key[2], f]
        }
        printf "\n"
    }
    print "latency midway between early and late arrival, ps; off: furthest flip-flop from the mean of all its clock's flip-flops"
}
endef
export PORT_CLOCKS_TABLE

port-clocks: $(PORT_CLOCK_REPORTS)
	@awk "$$PORT_CLOCKS_TABLE" $^

# Clock skew between launch and capture registers, in a router session for each corner like the port
# registers.
CLOCK_SKEW_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/clock_skew_pairs_$(corner).txt)

.PHONY: clock-skew-pairs

$(CLOCK_SKEW_REPORTS): $(REPORT_DIR)/clock_skew_pairs_%.txt: $(REPORT_ROUTED) scripts/clock_skew_pairs.tcl \
    flow/corner_session.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call corner_report,clock_skew_pairs,clock-skew-pairs,CLOCK_SKEW)

clock-skew-pairs: $(CLOCK_SKEW_REPORTS)
	@grep -H -E "^path (setup|hold) +1 " $^

# Worst paths of a stage by unit and cause: setup at SS and hold at FF in both modes, each in a router
# session of its own, on the clock tree stage unless STAGE_PATHS_STAGE names another.
STAGE_PATHS_STAGE ?= clock_tree
STAGE_PATHS_RUNS := setup_ss_func setup_ss_shift hold_ff_func hold_ff_shift
STAGE_PATHS_REPORTS := $(foreach run,$(STAGE_PATHS_RUNS),$(REPORT_DIR)/stage_paths_$(STAGE_PATHS_STAGE)_$(run).txt)

.PHONY: stage-paths

$(STAGE_PATHS_REPORTS): $(REPORT_DIR)/stage_paths_$(STAGE_PATHS_STAGE)_%.txt: $(FLOW_DIR)/$(STAGE_PATHS_STAGE).odb \
    scripts/stage_paths.tcl flow/corner_session.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)
	@mkdir -p $(REPORT_DIR)
	@echo "report stage-paths $*"
	@set -- $(subst _, ,$*); \
	STAGE_PATHS_DATABASE=$< STAGE_PATHS_CHECK=$$1 STAGE_PATHS_CORNER=$$2 STAGE_PATHS_MODE=$$3 STAGE_PATHS_REPORT=$@ \
	    $(FLOW_ENV) $(ROUTER) scripts/stage_paths.tcl > $(REPORT_DIR)/stage_paths_$(STAGE_PATHS_STAGE)_$*.log 2>&1; \
	status=$$?; \
	grep "^stage_paths: " $(REPORT_DIR)/stage_paths_$(STAGE_PATHS_STAGE)_$*.log; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(REPORT_DIR)/stage_paths_$(STAGE_PATHS_STAGE)_$*.log | tail -5; \
	    echo "stage-paths $* failed"; rm -f $@; exit 1; fi

stage-paths: $(STAGE_PATHS_REPORTS)
	@for report in $^; do echo; cat $$report; done

# Clock arrival at each memory clock pin against the flip-flops that drive the memory's inputs, in a
# router session for each corner like the port registers. The sign-off command's skew leaves the
# memories and the clock gates out.
MEMORY_CLOCK_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/memory_clocks_$(corner).txt)

.PHONY: memory-clocks

$(MEMORY_CLOCK_REPORTS): $(REPORT_DIR)/memory_clocks_%.txt: $(REPORT_ROUTED) scripts/memory_clocks.tcl \
    flow/corner_session.tcl flow/memory_gates.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call corner_report,memory_clocks,memory-clocks,MEMORY_CLOCKS)

# The compact version's FF report takes each pin's setup cap from the SS report, as do the spare
# base's and the metal revision's.
ifneq ($(filter compact spare metal,$(LAYOUT)),)
$(REPORT_DIR)/memory_clocks_ff.txt: $(REPORT_DIR)/memory_clocks_ss.txt
$(REPORT_DIR)/memory_clocks_ff.txt: export MEMORY_CLOCKS_SETUP = $(REPORT_DIR)/memory_clocks_ss.txt
endif

memory-clocks: $(MEMORY_CLOCK_REPORTS)
	@for report in $^; do echo; cat $$report; done

# The enable paths of the memory clock gates, from the requesting flip-flop to the gate beside the
# memory, setup at SS in the functional mode, at placement and after the clock trees.
GATE_ENABLE_STAGES := detail_place clock_tree
GATE_ENABLE_REPORTS := $(foreach stage,$(GATE_ENABLE_STAGES),$(REPORT_DIR)/gate_enable_paths_$(stage).txt)

.PHONY: gate-enable-paths

$(GATE_ENABLE_REPORTS): $(REPORT_DIR)/gate_enable_paths_%.txt: $(FLOW_DIR)/%.odb scripts/stage_paths.tcl \
    flow/corner_session.tcl constraints/func.sdc $(FLOW_COMMON)
	@mkdir -p $(REPORT_DIR)
	@echo "report gate-enable-paths $*"
	@STAGE_PATHS_DATABASE=$< STAGE_PATHS_CHECK=setup STAGE_PATHS_CORNER=ss STAGE_PATHS_MODE=func \
	    STAGE_PATHS_TO='*_gate.icg/ENA' STAGE_PATHS_REPORT=$@ \
	    $(FLOW_ENV) $(ROUTER) scripts/stage_paths.tcl > $(REPORT_DIR)/gate_enable_paths_$*.log 2>&1; \
	status=$$?; \
	grep "^stage_paths: " $(REPORT_DIR)/gate_enable_paths_$*.log; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(REPORT_DIR)/gate_enable_paths_$*.log | tail -5; \
	    echo "gate-enable-paths $* failed"; rm -f $@; exit 1; fi

gate-enable-paths: $(GATE_ENABLE_REPORTS)
	@for report in $^; do echo; cat $$report; done

# Cell area and density by floorplan band and unit, against the layout's band file, on a stage's DEF
# or with BAND_STAGE=routed on the routed layout's final DEF. The report reads the DEF that is there
# and starts no layout stage.
BAND_STAGE ?= detail_place
BAND_FILE ?= flow/bands_$(LAYOUT).tsv
BAND_DEF := $(if $(filter routed,$(BAND_STAGE)),$(ROUTED_DIR)/final.def,$(FLOW_DIR)/$(BAND_STAGE).def)
BAND_REPORT := $(REPORT_DIR)/bands_$(BAND_STAGE).txt

.PHONY: band-table

$(BAND_REPORT): $(BAND_DEF) $(BAND_FILE) scripts/band_table.py flow/units.py
	@mkdir -p $(REPORT_DIR)
	@echo "report band-table $(BAND_STAGE)"
	@python3 scripts/band_table.py --def $(BAND_DEF) --bands $(BAND_FILE) \
	    --platform $(FLOW_HOME)/platforms/asap7 > $@.new || { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

band-table: $(BAND_REPORT)
	@cat $(BAND_REPORT)

# Hold buffers of a layout by the stage that inserted them, the unit that they feed and the kind of
# path, read from each stage's database after placement and from the routed one. The report builds
# no database, so it fails on a stage that has not run.
.PHONY: hold-buffers

HOLD_BUFFERS_REPORT = $(REPORT_DIR)/hold_buffers.txt

hold-buffers: scripts/hold_buffers.tcl $(FLOW_COMMON)
	@mkdir -p $(REPORT_DIR)
	@echo "report hold-buffers $(LAYOUT)"
	@HOLD_BUFFERS_ROUTED=$(ROUTED_DIR)/detail_route.odb HOLD_BUFFERS_REPORT=$(HOLD_BUFFERS_REPORT) $(FLOW_ENV) \
	    $(ROUTER) scripts/hold_buffers.tcl > $(REPORT_DIR)/hold_buffers.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(REPORT_DIR)/hold_buffers.log | tail -5; \
	    echo "hold-buffers failed, log in $(REPORT_DIR)/hold_buffers.log"; rm -f $(HOLD_BUFFERS_REPORT); exit 1; fi
	@cat $(HOLD_BUFFERS_REPORT)

# The spare cells' leakage at TT by cell type, against the other standard cells and the memories, in
# a session of the one corner. A layout without spare cells fails.
.PHONY: spare-leakage

SPARE_LEAKAGE_REPORT := $(REPORT_DIR)/spare_leakage_tt.txt

$(SPARE_LEAKAGE_REPORT): $(REPORT_DIR)/spare_leakage_%.txt: $(REPORT_ROUTED) scripts/spare_leakage.tcl \
    flow/corner_session.tcl $(FLOW_COMMON)
	$(call corner_report,spare_leakage,spare-leakage,SPARE_LEAKAGE)

spare-leakage: $(SPARE_LEAKAGE_REPORT)
	@cat $(SPARE_LEAKAGE_REPORT)
