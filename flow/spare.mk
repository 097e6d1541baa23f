# The spare base of release 1.5: the compact version's netlist laid out afresh in its outline, pins
# and straps, with spare-cell clusters fixed before global placement

.PHONY: spare signoff-spare handoff-spare spare-table

# the part's layout, through the hold ECO stage, the estimate-path ECO and the GDS
spare: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory route lp-hold part-fix LAYOUT=spare

# sign-off of the part: the layout of release 1.4 that its frozen table starts from, then the part's
# layout, views, sign-off run and project checks
signoff-spare: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory compact
	$(MAKE) --no-print-directory signoff LAYOUT=spare

handoff-spare: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory handoff LAYOUT=spare

# the table of cluster places, drawn from the placement start and committed
spare-table: lp-sources
	$(MAKE) --no-print-directory slices LAYOUT=spare
	SPARE_TABLE_OUT=flow/spares_compact.tsv FLOW_FOLDER=$(SPARE_DIR)/flow FLOW_GRADE=flow/spare.tcl \
	    $(ROUTER) scripts/spare_grid.tcl > $(SPARE_DIR)/spare_grid.log 2>&1 || { tail -20 $(SPARE_DIR)/spare_grid.log; exit 1; }
	@grep "^Spare grid" $(SPARE_DIR)/spare_grid.log
