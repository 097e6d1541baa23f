# Extra benches of the sign-off configuration in the four-state simulator

EXTRA_BENCH_DIR := $(LAYOUT_DIR)/extra-benches
# part of a top or file name, to run some entries only
EXTRA_BENCH_SELECT ?=

.PHONY: check-extra-benches check-extra-benches-only

define extra_bench_runs
	EXTRA_BENCH_SIMULATOR="$(call SIMULATOR_EXTRA_BENCH,{top})" \
	    python3 tests/mutants/run_extra_benches.py $(SIGNOFF_CONFIG) $(EXTRA_BENCH_DIR) \
	    --design $(LAYOUT_DESIGN) --select "$(EXTRA_BENCH_SELECT)"
endef

check-extra-benches: $(LAYOUT_DESIGN)
	$(extra_bench_runs)

# the runs alone, on the sources that are there, with nothing remade
check-extra-benches-only:
	$(extra_bench_runs)
