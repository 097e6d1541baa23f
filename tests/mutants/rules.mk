# Inverse unit clock gate in an idle part, in the RTL

INVERSE_IDLE_DIR := $(LAYOUT_DIR)/inverse-idle
INVERSE_IDLE_PLUSARGS ?= +test=single

.PHONY: check-inverse-idle check-inverse-idle-only

define inverse_idle_run
	INVERSE_IDLE_SIMULATOR="$(SIMULATOR_BENCH)" INVERSE_IDLE_DESIGN=$(LAYOUT_DESIGN) \
	INVERSE_IDLE_PLUSARGS="$(INVERSE_IDLE_PLUSARGS)" tests/mutants/run_inverse_idle.sh $(INVERSE_IDLE_DIR)
endef

check-inverse-idle: $(LAYOUT_DESIGN)
	$(inverse_idle_run)

# the run alone, on the sources that are there, with nothing remade
check-inverse-idle-only:
	$(inverse_idle_run)
