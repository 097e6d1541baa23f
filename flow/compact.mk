# The compact version of release 1.4: the low-power version's sources and netlist settings, laid out
# afresh in its own folder in a 3:2 outline sized at 65% starting utilization

.PHONY: compact signoff-compact handoff-compact

# the part's layout, through the hold ECO stage, the estimate-path ECO and the GDS
compact: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory route lp-hold part-fix LAYOUT=compact

# sign-off of the part: the layout of release 1.3 that its frozen table starts from, then the part's
# layout, views, sign-off run and project checks
signoff-compact: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory signoff LAYOUT=compact

handoff-compact: lp-sources lp-fix-sources
	$(MAKE) --no-print-directory handoff LAYOUT=compact
