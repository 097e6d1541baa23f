# The 1.125 GHz grade of release 1.2: the sources of release 1.1 built afresh at 888 ps in their own
# folder, a drop-in for the outline and pins of release 1.1

.PHONY: grade grade-sources signoff-1125 handoff-1125

# the RTL and testbench of release 1.1 with the grade's patch, and the ECO's description at the
# grade's period
GRADE_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DESIGN) $(GRADE_PATCHES) scripts/eco_sources.sh \
    scripts/grade_sources.sh
$(GRADE_DIR)/sources.sum: $(GRADE_SOURCE_INPUTS) FORCE
	$(call content_sum,$@,$(GRADE_SOURCE_INPUTS),period $(GRADE_PERIOD))

$(GRADE_DESIGN): $(GRADE_DIR)/sources.sum
	@scripts/grade_sources.sh $(GRADE_SOURCES) $(GRADE_PERIOD) $(GRADE_PATCHES)

grade-sources: $(GRADE_DESIGN)

# the grade's layout, through the estimate-path ECO and the GDS
grade: grade-sources grade-fix-sources
	$(MAKE) --no-print-directory route part-fix LAYOUT=1125

# sign-off of the grade: the layout of release 1.1 that its frozen table starts from, then the
# grade's layout, views, sign-off run and project checks
signoff-1125: grade-sources grade-fix-sources
	$(MAKE) --no-print-directory eco LAYOUT=1.1
	$(MAKE) --no-print-directory signoff LAYOUT=1125

handoff-1125: grade-sources grade-fix-sources
	$(MAKE) --no-print-directory handoff LAYOUT=1125
