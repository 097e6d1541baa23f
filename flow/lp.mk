# The low-power version of release 1.3: the sources of release 1.1 with each memory clock pin behind
# a gate of its own, built afresh at 941 ps in their own folder, a drop-in for release 1.1

.PHONY: lp lp-sources signoff-lp handoff-lp

# the RTL and testbench of release 1.1 with the low-power patch after the ECO's
LP_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(LP_PATCHES) scripts/eco_sources.sh
$(LP_DIR)/sources.sum: $(LP_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(LP_SOURCE_INPUTS),low power)

$(LP_DESIGN): $(LP_DIR)/sources.sum
	@scripts/eco_sources.sh $(LP_SOURCES) $(LP_PATCHES)

lp-sources: $(LP_DESIGN)

# the part's layout, through the GDS
lp: lp-sources
	$(MAKE) --no-print-directory route LAYOUT=lp

# sign-off of the part: the layout of release 1.1 that its frozen table starts from, then the part's
# layout, views, sign-off run and project checks
signoff-lp: lp-sources
	$(MAKE) --no-print-directory eco LAYOUT=1.1
	$(MAKE) --no-print-directory signoff LAYOUT=lp

handoff-lp: lp-sources
	$(MAKE) --no-print-directory handoff LAYOUT=lp
