# mmse_detector implementation

include tools/tools.mk

TOP := mmse_detector
DESIGN := design.json
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

# the RTL files that a design description names
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

# The layout that the hand-off, the sign-off and the project's checks read: release 1.1, the ECO on
# the routed layout of release 1.0, or with LAYOUT=1.0 the layout of release 1.0 itself, or with
# LAYOUT=1125 the 1.125 GHz grade, built afresh in its own folder from the sources of release 1.1,
# or with LAYOUT=lp the low-power version of release 1.3, the same sources with each memory clock
# pin gated, built afresh at 941 ps, or with LAYOUT=compact the compact version of release 1.4, the
# low-power version's sources laid out afresh in a smaller outline, or with LAYOUT=spare the spare
# base of release 1.5, the compact version laid out afresh with spare-cell clusters. Each of these
# but release 1.0 ends in the estimate-path ECO, whose RTL patch its sources carry last.
LAYOUT ?= 1.1
FIX_PATCHES := fix/rtl.patch fix/tb.patch
ECO_DIR := $(BUILD)/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
GRADE_DIR := $(BUILD)/1125
GRADE_SOURCES := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SOURCES)/design.json
# the grade's sources with the estimate-path patches, which its bench and sign-off read
GRADE_FIX_SOURCES := $(GRADE_DIR)/fix-src
GRADE_FIX_DESIGN := $(GRADE_FIX_SOURCES)/design.json
# the grade's core_clk period in ps, which its synthesis, layout and design description take, and
# its bound on the core reset and the crossings in shift mode, one shift period
GRADE_PERIOD := 888
GRADE_SHIFT_BOUND := 10000
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard grade/rtl.patch)
LP_DIR := $(BUILD)/lp
LP_SOURCES := $(LP_DIR)/src
LP_DESIGN := $(LP_SOURCES)/design.json
LP_PERIOD := 941
LP_PATCHES := $(ECO_PATCHES) lp/rtl.patch
# the low-power sources with the estimate-path patches, which the bench and sign-off of the
# low-power version, the compact version and the spare base read
LP_FIX_SOURCES := $(LP_DIR)/fix-src
LP_FIX_DESIGN := $(LP_FIX_SOURCES)/design.json
LP_FIX_PATCHES := $(LP_PATCHES) $(FIX_PATCHES)
COMPACT_DIR := $(BUILD)/compact
SPARE_DIR := $(BUILD)/spare
METAL_DIR := $(BUILD)/metal
METAL_SOURCES := $(METAL_DIR)/src
METAL_DESIGN := $(METAL_SOURCES)/design.json
METAL_PATCHES := $(LP_PATCHES) metal/rtl.patch metal/tb.patch $(FIX_PATCHES)
# the stage folder and, for the grade, its period and settings, for every router session
FLOW_ENV = FLOW_FOLDER=$(FLOW_DIR)
ifeq ($(LAYOUT),1.0)
LAYOUT_DIR := $(BUILD)
ROUTED_DIR := $(FLOW_DIR)
LAYOUT_DESIGN := $(DESIGN)
VIEWS_DIR := views
SIGNOFF_NAME := $(TOP)
else ifeq ($(LAYOUT),1.1)
LAYOUT_DIR := $(ECO_DIR)
# the estimate-path ECO on the routed layout of the ECO of release 1.1
FIX_START_DIR := $(ECO_FLOW_DIR)
ROUTED_DIR := $(ECO_DIR)/fix
LAYOUT_DESIGN := $(ECO_DESIGN)
REFERENCE_DIR := $(ECO_DIR)/synth
VIEWS_DIR := views/1.1
SIGNOFF_NAME := $(TOP)_eco
else ifeq ($(LAYOUT),1125)
SYNTH_DIR := $(GRADE_DIR)/synth
FLOW_DIR := $(GRADE_DIR)/flow
LAYOUT_DIR := $(GRADE_DIR)
# the estimate-path ECO on the grade's routed layout
FIX_START_DIR := $(FLOW_DIR)
ROUTED_DIR := $(GRADE_DIR)/fix
LAYOUT_DESIGN := $(GRADE_FIX_DESIGN)
REFERENCE_DIR := $(GRADE_DIR)/fix-synth
VIEWS_DIR := views/1125
SIGNOFF_NAME := $(TOP)_1125
GRADE_SETTINGS := flow/grade_1125.tcl
FLOW_ENV = FLOW_FOLDER=$(FLOW_DIR) CORE_PERIOD=$(GRADE_PERIOD) SHIFT_BOUND=$(GRADE_SHIFT_BOUND) FLOW_GRADE=$(GRADE_SETTINGS)
# the grade's RTL files, from the description that 'make grade-sources' writes
RTL ?= $(call design_files,$(GRADE_DESIGN))
else ifeq ($(LAYOUT),lp)
SYNTH_DIR := $(LP_DIR)/synth
FLOW_DIR := $(LP_DIR)/flow
LAYOUT_DIR := $(LP_DIR)
# the routed layout after the hold ECO stage and the estimate-path ECO
HOLD_DIR := $(LP_DIR)/hold
FIX_START_DIR := $(HOLD_DIR)
ROUTED_DIR := $(LP_DIR)/fix
LAYOUT_DESIGN := $(LP_FIX_DESIGN)
REFERENCE_DIR := $(LP_DIR)/fix-synth
VIEWS_DIR := views/lp
SIGNOFF_NAME := $(TOP)_lp
GRADE_SETTINGS := flow/lp.tcl
GRADE_PERIOD := $(LP_PERIOD)
FLOW_ENV = FLOW_FOLDER=$(FLOW_DIR) FLOW_GRADE=$(GRADE_SETTINGS)
# the part's RTL files, from the description that 'make lp-sources' writes
RTL ?= $(call design_files,$(LP_DESIGN))
else ifeq ($(LAYOUT),compact)
SYNTH_DIR := $(COMPACT_DIR)/synth
FLOW_DIR := $(COMPACT_DIR)/flow
LAYOUT_DIR := $(COMPACT_DIR)
# the routed layout after the hold ECO stage and the estimate-path ECO
HOLD_DIR := $(COMPACT_DIR)/hold
FIX_START_DIR := $(HOLD_DIR)
ROUTED_DIR := $(COMPACT_DIR)/fix
# the low-power version's sources, and their synthesis as the low-power version's reference
LAYOUT_DESIGN := $(LP_FIX_DESIGN)
REFERENCE_DIR := $(LP_DIR)/fix-synth
VIEWS_DIR := views/compact
SIGNOFF_NAME := $(TOP)_compact
# the part's settings, read after those of the low-power version
GRADE_SETTINGS := flow/compact.tcl
GRADE_INCLUDES := flow/lp.tcl
GRADE_PERIOD := $(LP_PERIOD)
SLICE_TABLE := flow/slices_compact.tsv
# the routed picture at the scale of release 1.3's, whose die is 201.474 um wide
PICTURE_SCALE_WIDTH := 201.474
FLOW_ENV = FLOW_FOLDER=$(FLOW_DIR) FLOW_GRADE=$(GRADE_SETTINGS)
RTL ?= $(call design_files,$(LP_DESIGN))
else ifeq ($(LAYOUT),spare)
SYNTH_DIR := $(SPARE_DIR)/synth
FLOW_DIR := $(SPARE_DIR)/flow
LAYOUT_DIR := $(SPARE_DIR)
HOLD_DIR := $(SPARE_DIR)/hold
FIX_START_DIR := $(HOLD_DIR)
ROUTED_DIR := $(SPARE_DIR)/fix
LAYOUT_DESIGN := $(LP_FIX_DESIGN)
REFERENCE_DIR := $(LP_DIR)/fix-synth
VIEWS_DIR := views/spare
SIGNOFF_NAME := $(TOP)_spare
# the part's settings, read after those of the compact version
GRADE_SETTINGS := flow/spare.tcl
GRADE_INCLUDES := flow/lp.tcl flow/compact.tcl
GRADE_PERIOD := $(LP_PERIOD)
SLICE_TABLE := flow/slices_compact.tsv
SPARE_TABLE := flow/spares_compact.tsv
PICTURE_SCALE_WIDTH := 201.474
DROPIN_REFERENCE := views/compact/$(TOP).lef
FLOW_ENV = FLOW_FOLDER=$(FLOW_DIR) FLOW_GRADE=$(GRADE_SETTINGS)
RTL ?= $(call design_files,$(LP_DESIGN))
else ifeq ($(LAYOUT),metal)
# the spare base's stages, then the metal change in a folder of its own
SYNTH_DIR := $(SPARE_DIR)/synth
FLOW_DIR := $(SPARE_DIR)/flow
LAYOUT_DIR := $(METAL_DIR)
ROUTED_DIR := $(METAL_DIR)/eco
LAYOUT_DESIGN := $(METAL_DESIGN)
REFERENCE_DIR := $(METAL_DIR)/synth
VIEWS_DIR := views/metal
SIGNOFF_NAME := $(TOP)_metal
GRADE_SETTINGS := flow/spare.tcl
GRADE_INCLUDES := flow/lp.tcl flow/compact.tcl
GRADE_PERIOD := $(LP_PERIOD)
SLICE_TABLE := flow/slices_compact.tsv
SPARE_TABLE := flow/spares_compact.tsv
PICTURE_SCALE_WIDTH := 201.474
FLOW_ENV = FLOW_FOLDER=$(FLOW_DIR) FLOW_GRADE=$(GRADE_SETTINGS)
RTL ?= $(call design_files,$(LP_DESIGN))
else
$(error LAYOUT is 1.0, 1.1, 1125, lp, compact, spare or metal, not $(LAYOUT))
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
LAYOUT_RTL = $(call design_files,$(LAYOUT_DESIGN))

# sources from the design description, unless given on the command line
RTL ?= $(call design_files,$(DESIGN))
PARAMETERS ?=
SLICE_TABLE ?= flow/slices.tsv
# the abstract that the pins stage reads: release 1.1's for a drop-in, release 1.3's pin order for
# the compact version, release 1.4's for the spare base
PIN_ABSTRACT := $(if $(filter compact,$(LAYOUT)),views/lp/$(TOP).lef,$(if $(filter spare metal,$(LAYOUT)),views/compact/$(TOP).lef,views/1.1/$(TOP).lef))
NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_INCLUDES) $(GRADE_SETTINGS)
# the grade's period, in its content sums
SUM_GRADE := $(if $(GRADE_SETTINGS), period $(GRADE_PERIOD))
# the spare base fixes its spare clusters after the slices
SPARE_STAGE := $(if $(filter spare metal,$(LAYOUT)),spares)
STAGES := floorplan pins macros grid scan slices $(SPARE_STAGE) global_place detail_place

.PHONY: all synth $(STAGES) place gds route picture picture-routed check-floorplan early bench bench-sim model-selftest ci signoff signoff-1.0 clean FORCE
.DELETE_ON_ERROR:

all: place

# Content sums
# A step runs again when the content of its inputs changes, whatever their dates or paths: each sum
# file is rewritten only when the sum differs, and the step's result depends on the sum file alone.
# The sums leave out the files' names, so that a build folder elsewhere finds its steps up to date.
# Each make writes the new sum under a name of its own, so that two makes that read the same sum at
# once neither see a half-written file nor take each other's.
define content_sum
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; \
	{ for file in $(2); do sha256sum < $$file || exit 1; done; echo '$(3)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "changed: $(notdir $(1))"; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) tools/synthesis.tcl constraints/func.sdc
$(SYNTH_DIR)/synth.sum: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL)" || { echo "no RTL: the design description that synthesis reads is missing or names no files"; exit 1; }
	$(call content_sum,$@,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTHESIS_EFFORT) $(PARAMETERS) $(TOP)$(SUM_GRADE))

$(NETLIST): $(SYNTH_DIR)/synth.sum
	@echo "synthesis of $(TOP)"
	@start=$$(date +%s); \
	SYNTH_OUTPUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=constraints/func.sdc $(FLOW_ENV) SYNTH_EFFORT=$(SYNTHESIS_EFFORT) THREADS=$(THREADS) \
	$(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/synth.time
	@grep "^Synthesis:" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# layout stages, each on the database of the one before
floorplan_INPUT := $(NETLIST)
pins_INPUT := $(FLOW_DIR)/floorplan.odb $(if $(GRADE_SETTINGS),$(PIN_ABSTRACT))
macros_INPUT := $(FLOW_DIR)/pins.odb
grid_INPUT := $(FLOW_DIR)/macros.odb
scan_INPUT := $(FLOW_DIR)/grid.odb
slices_INPUT := $(FLOW_DIR)/scan.odb $(SLICE_TABLE)
spares_INPUT := $(FLOW_DIR)/slices.odb $(SPARE_TABLE)
global_place_INPUT := $(FLOW_DIR)/$(if $(SPARE_STAGE),spares,slices).odb constraints/func.sdc
detail_place_INPUT := $(FLOW_DIR)/global_place.odb constraints/func.sdc

define stage
$(FLOW_DIR)/$(1).sum: $$($(1)_INPUT) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(call content_sum,$$@,$$($(1)_INPUT) flow/$(1).tcl $(FLOW_COMMON),$(TOOL_VERSIONS) $(THREADS)$(SUM_GRADE))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	NETLIST=$(NETLIST) SLICE_TABLE=$(SLICE_TABLE) $(FLOW_ENV) $(ROUTER) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_DIR)/$(1).log | tail -20; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time

$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

place: detail_place
	@cat $(FLOW_DIR)/detail_place.timing.txt

# stages from the placed design to the routed one, with the router's hooks
ROUTE_STAGES := scan_stitch clock_tree global_route detail_route
.PHONY: $(ROUTE_STAGES)
ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/memory_gates.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
scan_stitch_INPUT := $(FLOW_DIR)/detail_place.odb constraints/func.sdc
clock_tree_INPUT := $(FLOW_DIR)/scan_stitch.odb constraints/func.sdc
global_route_INPUT := $(FLOW_DIR)/clock_tree.odb constraints/func.sdc
detail_route_INPUT := $(FLOW_DIR)/global_route.odb constraints/func.sdc

define route_stage
$(FLOW_DIR)/$(1).sum: $$($(1)_INPUT) flow/$(1).tcl $(ROUTE_COMMON) FORCE
	$$(call content_sum,$$@,$$($(1)_INPUT) flow/$(1).tcl $(ROUTE_COMMON),$(TOOL_VERSIONS) $(THREADS)$(SUM_GRADE))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	FLOW_HOOKS=$(FLOW_HOOKS) $(FLOW_ENV) $(ROUTER) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { grep -E "ERROR|Error" $(FLOW_DIR)/$(1).log | tail -20; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time

$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach name,$(ROUTE_STAGES),$(eval $(call route_stage,$(name))))

# the GDS, streamed by KLayout, and the final DEF, from a routed folder
define stream_gds
	@echo "stage gds"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd def_file=$(1)/detail_route.def -rd gds_file=$(1)/final.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(1)/gds.log 2>&1 \
	    || { tail -20 $(1)/gds.log; exit 1; }; \
	cp $(1)/detail_route.def $(1)/final.def; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(1)/gds.time
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/detail_route.odb flow/gds.py
	$(call stream_gds,$(FLOW_DIR))

gds: $(FLOW_DIR)/final.gds

route: gds
	@cat $(FLOW_DIR)/clock_tree.timing.txt $(FLOW_DIR)/global_route.timing.txt $(FLOW_DIR)/detail_route.timing.txt

# picture of the placed layout, drawn by OpenROAD
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/detail_place.odb flow/picture.tcl flow/common.tcl
	PICTURE_DEF=$(FLOW_DIR)/detail_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

picture: $(FLOW_DIR)/layout.png

# picture of the routed layout, its cells coloured by unit, drawn by KLayout
$(ROUTED_DIR)/layout_routed.png: $(ROUTED_DIR)/detail_route.odb flow/picture_units.py flow/units.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_units.py \
	    -rd def_file=$(ROUTED_DIR)/detail_route.def -rd image_file=$@ $(if $(PICTURE_SCALE_WIDTH),-rd scale_width=$(PICTURE_SCALE_WIDTH)) \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ROUTED_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(ROUTED_DIR)/picture_routed.log; exit 1; }

picture-routed: $(ROUTED_DIR)/layout_routed.png

# The floorplan and scan targets, held against the placed design. The ECO starts from the routed
# layout of this placement and moves none of its cells.
check-floorplan: $(FLOW_DIR)/detail_place.odb
	CHECK_DEF=$(FLOW_DIR)/detail_place.def $(FLOW_ENV) $(ROUTER) scripts/check_floorplan.tcl

# constraints and taps, in every mode, on the placement of release 1.0
early: $(FLOW_DIR)/detail_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/detail_place.def --out $(BUILD)/signoff-early

# testbench, its coverage and its mutants, by the sign-off command
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: $(LAYOUT_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(THREADS) --out $(LAYOUT_DIR)/signoff-bench

# the mutants check alone
bench-mutants: $(LAYOUT_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(LAYOUT_DIR)/signoff-mutants

# the testbench in the four-state simulator
bench-sim: $(LAYOUT_DESIGN)
	BENCH_DESIGN=$(LAYOUT_DESIGN) BENCH_SIMULATOR="$(SIMULATOR_BENCH)" scripts/run_bench.sh $(LAYOUT_DIR)/bench-sim

# the model's self-test
model-selftest:
	SELFTEST_SIM="$(SIMULATOR_SELFTEST)" model/run_selftest.sh

# The test command: the bench in both simulators, the flow through placement and the checks that
# need no routing.
# The bench runs beside synthesis and the layout stages, each on its own threads. The sign-off
# command compiles the bench once for each check and takes those builds one at a time on its
# threads, so the mutants check runs in a sign-off run of its own beside the other bench checks.
# Two flow steps run at a time: the four-state runs beside synthesis, and the equivalence proof
# beside the early sign-off run.
# The bench of the other RTL that a release ships, that of release 1.0, the grade's and the low-power
# version's, runs alone.
.PHONY: ci-flow bench-mutants bench-run bench-releases
ci:
	$(MAKE) -j 4 --no-print-directory bench bench-mutants ci-flow bench-releases BENCH_CHECKS=lock,design,bench,coverage

bench-run: $(LAYOUT_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out $(LAYOUT_DIR)/signoff-bench-run

bench-releases:
	$(MAKE) --no-print-directory bench-run LAYOUT=1.0
	$(MAKE) --no-print-directory bench-run LAYOUT=1125
	$(MAKE) --no-print-directory bench-run LAYOUT=lp
	$(MAKE) --no-print-directory bench-run LAYOUT=metal

ci-flow: bench-sim place check-floorplan equivalence early

# Sign-off: the routed design and its hand-off views, every check of the sign-off command in both
# modes at every corner, then the project's own checks. Every step runs, and the target fails if
# any of them failed. SIGNOFF_FLAGS passes options such as --record to the sign-off command.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_PROJECT_CHECKS ?= check-floorplan check-slices check-vt check-outline check-clock-gating scan-shift powerup
# the grade and the low-power version are also drop-ins for the abstract of release 1.1
ifneq ($(filter 1125 lp,$(LAYOUT)),)
SIGNOFF_PROJECT_CHECKS += check-dropin
endif
# the low-power version's memory clock gates, which open only in the cycles of an access
ifneq ($(filter lp compact spare metal,$(LAYOUT)),)
SIGNOFF_PROJECT_CHECKS += check-gate-activity
endif
# the compact version's channels between the power memories, read on the routed layout
ifneq ($(filter compact spare metal,$(LAYOUT)),)
SIGNOFF_PROJECT_CHECKS += check-channels
endif
# the spare base, a drop-in for the abstract and straps of release 1.4, and the spare clusters
ifneq ($(filter spare metal,$(LAYOUT)),)
SIGNOFF_PROJECT_CHECKS += check-spares
endif
ifeq ($(LAYOUT),spare)
SIGNOFF_PROJECT_CHECKS += check-dropin
endif

signoff: route $(if $(filter 1.1,$(LAYOUT)),eco) $(if $(filter lp compact spare,$(LAYOUT)),lp-hold) \
    $(if $(filter 1.1 1125 lp compact spare,$(LAYOUT)),part-fix) $(if $(filter metal,$(LAYOUT)),metal-eco) handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME) \
	    || failed="$$failed sign-off"; \
	for check in $(SIGNOFF_PROJECT_CHECKS); do \
	  echo "signoff: project check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every project check passed"

# release 1.0 as it was signed off
signoff-1.0:
	$(MAKE) --no-print-directory signoff LAYOUT=1.0

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-bench $(BUILD)/equivalence \
	    $(BUILD)/handoff $(BUILD)/checks $(BUILD)/scan-shift $(BUILD)/powerup $(BUILD)/reports \
	    $(BUILD)/signoff-mutants $(BUILD)/bench-sim $(BUILD)/gate-activity $(ECO_DIR)

FORCE:

include tests/scan/rules.mk
include tests/powerup/rules.mk
include tests/gating/rules.mk
include tests/mutants/rules.mk
include tests/mutants/extra_benches.mk
include scripts/checks.mk
include scripts/reports.mk
include flow/handoff.mk
include scripts/dropin.mk

include flow/eco.mk
include flow/grade.mk
include flow/lp.mk
include flow/compact.mk
include flow/spare.mk
include flow/fix.mk
include flow/metal.mk
include tools/mutant_equivalence.mk
