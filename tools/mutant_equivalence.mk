# Equivalence proofs of surviving mutants

# The Makefile may include this file before it sets BUILD, so the folder is read only in the recipe.
MUTANT_BUDGET ?= 300
MUTANT_LIBERTY ?= $(foreach group,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

# proofs that must reach their verdict, bad inputs included
MUTANT_PROOFS ?= booth_row_sum booth_product anticipator_window power_unit power_outside_reset \
	booth_zero_row_sum booth_zero_fma booth_zero_fma_open anticipator_window_narrow
# proofs that have found no answer within their budget
MUTANT_PROOFS_OPEN ?= booth_fma booth_fma_open

# Booth digit 2 with its -0 taken as negative: the rows keep their sum
booth_row_sum_PATCH := tests/mutants/booth_digit.patch
booth_row_sum_TOP := booth_row_sum
booth_row_sum_FILES := rtl/booth_multiplier.sv tests/mutants/booth_row_sum.sv
booth_row_sum_EXPECT := equivalent

# the original rows add up to the product, which bounds the sum that reaches the anticipator
booth_product_PATCH := tests/mutants/booth_product.patch
booth_product_TOP := booth_row_sum
booth_product_FILES := $(booth_row_sum_FILES)
booth_product_EXPECT := equivalent
booth_product_BUDGET := 900

# the anticipator's count against the normalizer's window, for every pair in range
anticipator_window_PATCH := tests/mutants/anticipator_window_held.patch
anticipator_window_TOP := anticipator_window
anticipator_window_FILES := rtl/leading_zero_anticipator.sv tests/mutants/anticipator_window.sv
anticipator_window_EXPECT := equivalent

# the whole FMA, as written and with its inner stages open
booth_fma_PATCH := tests/mutants/booth_digit.patch
booth_fma_TOP := fma
booth_fma_FILES := rtl/booth_multiplier.sv rtl/leading_zero_anticipator.sv rtl/fma.sv
booth_fma_CLOCKS := core_clk
booth_fma_EXPECT := equivalent
booth_fma_BUDGET := 1800

booth_fma_open_PATCH := tests/mutants/booth_digit.patch
booth_fma_open_TOP := fma
booth_fma_open_FILES := $(booth_fma_FILES)
booth_fma_open_TRANSFORM := tests/mutants/open_stages.py rtl/fma.sv
booth_fma_open_CLOCKS := core_clk
booth_fma_open_EXPECT := equivalent
booth_fma_open_BUDGET := 1800

# the power memory's write enable set by the core reset, at the unit and outside the reset
power_unit_PATCH := tests/mutants/power_write_enable.patch
power_unit_TOP := beam_power
power_unit_FILES := rtl/beam_power.sv
power_unit_CLOCKS := core_clk
power_unit_EXPECT := different

power_outside_reset_PATCH := tests/mutants/power_write_enable.patch
power_outside_reset_TOP := beam_power_outside_reset
power_outside_reset_FILES := rtl/beam_power.sv tests/mutants/beam_power_outside_reset.sv
power_outside_reset_CLOCKS := core_clk
power_outside_reset_EXPECT := equivalent

# bad inputs: the Booth term stuck at 0, and a window one bit narrower
booth_zero_row_sum_PATCH := tests/mutants/booth_digit_zero.patch
booth_zero_row_sum_TOP := booth_row_sum
booth_zero_row_sum_FILES := $(booth_row_sum_FILES)
booth_zero_row_sum_EXPECT := different

booth_zero_fma_PATCH := tests/mutants/booth_digit_zero.patch
booth_zero_fma_TOP := fma
booth_zero_fma_FILES := $(booth_fma_FILES)
booth_zero_fma_CLOCKS := core_clk
booth_zero_fma_EXPECT := different

booth_zero_fma_open_PATCH := tests/mutants/booth_digit_zero.patch
booth_zero_fma_open_TOP := fma
booth_zero_fma_open_FILES := $(booth_fma_FILES)
booth_zero_fma_open_TRANSFORM := $(booth_fma_open_TRANSFORM)
booth_zero_fma_open_CLOCKS := core_clk
booth_zero_fma_open_EXPECT := different

anticipator_window_narrow_PATCH := $(anticipator_window_PATCH)
anticipator_window_narrow_TOP := anticipator_window
anticipator_window_narrow_FILES := $(anticipator_window_FILES)
anticipator_window_narrow_PARAMETERS := WINDOW_LOW=75
anticipator_window_narrow_EXPECT := different

# Keep the default goal of the Makefile, which has set none yet where this file is included.
mutant_default_goal := $(.DEFAULT_GOAL)

.PHONY: mutant-proofs mutant-proofs-open $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOFS_OPEN))

define mutant_proof
mutant-proof-$(1):
	@MUTANT_NAME=$(1) MUTANT_PATCH=$$($(1)_PATCH) MUTANT_TOP=$$($(1)_TOP) MUTANT_FILES="$$($(1)_FILES)" \
	MUTANT_TRANSFORM="$$($(1)_TRANSFORM)" MUTANT_PARAMETERS="$$($(1)_PARAMETERS)" \
	MUTANT_CLOCKS="$$($(1)_CLOCKS)" MUTANT_CONSTANTS="$$($(1)_CONSTANTS)" MUTANT_EXPECT=$$($(1)_EXPECT) \
	MUTANT_BUDGET=$$(or $$($(1)_BUDGET),$$(MUTANT_BUDGET)) MUTANT_FOLDER=$$(BUILD)/mutants/$(1) \
	MUTANT_LIBERTY="$$(MUTANT_LIBERTY)" THREADS=$$(THREADS) REFERENCE="$$(REFERENCE)" \
	UNIT_SYNTHESIS="$$(UNIT_SYNTHESIS)" EQUIVALENCE_COMMAND="$$(EQUIVALENCE)" \
	bash tools/mutant_equivalence.sh
endef
$(foreach proof,$(MUTANT_PROOFS) $(MUTANT_PROOFS_OPEN),$(eval $(call mutant_proof,$(proof))))

# Every proof runs, and the target fails if one of them fails.
define mutant_proof_list
	@failed=""; \
	for proof in $(1); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$proof || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: FAIL on$$failed"; exit 1; fi; \
	echo "mutant proofs: pass"
endef

mutant-proofs:
	$(call mutant_proof_list,$(MUTANT_PROOFS))

mutant-proofs-open:
	$(call mutant_proof_list,$(MUTANT_PROOFS_OPEN))

.DEFAULT_GOAL := $(mutant_default_goal)
