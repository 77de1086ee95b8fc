# FOUR-STATE SIMULATION
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_RUN := tests/fourstate/fourstate.sh

.PHONY: fourstate fourstate-fault

# The lead run lets rst_n fall from high, which starts the reset fill at row 0, so every result must be known.
fourstate:
	@echo "four-state run of the RTL"
	@$(FOURSTATE_RUN) rtl rtl $(FOURSTATE_DIR)/rtl
	@echo "four-state run of the Yosys model"
	@$(FOURSTATE_RUN) model rtl $(FOURSTATE_DIR)/model
	@echo "four-state run of the RTL with rst_n high for 10 cycles first"
	@$(FOURSTATE_RUN) rtl rtl $(FOURSTATE_DIR)/lead +reset_lead=10
	@grep -q '^results: .*, 0 with unknown bits' $(FOURSTATE_DIR)/lead/sim.log \
		|| { echo "the lead run left results unknown"; exit 1; }

# FAULT TEST
# A copy of the RTL loses the reset of the read-back merge's slot marker, which drives p0_res_valid. Both runs
# must fail on that output after release.
FOURSTATE_FAULT := $(FOURSTATE_DIR)/fault

fourstate-fault:
	@rm -rf $(FOURSTATE_FAULT)
	@mkdir -p $(FOURSTATE_FAULT)
	@cp -r rtl $(FOURSTATE_FAULT)/rtl
	@patch -s -p1 -d $(FOURSTATE_FAULT) < tests/cases/fourstate_due_reset.patch
	@for variant in rtl model; do \
		echo "four-state run of the $$variant without the reset of due"; \
		if $(FOURSTATE_RUN) $$variant $(FOURSTATE_FAULT)/rtl $(FOURSTATE_FAULT)/$$variant \
			> $(FOURSTATE_FAULT)/$$variant.out 2>&1; then \
			echo "the four-state check passed the $$variant without the reset of due"; exit 1; fi; \
		grep -E '^FOURSTATE FAIL cycle [0-9]+ \(after release\): p0_res_valid is x' $(FOURSTATE_FAULT)/$$variant/sim.log \
			|| { tail -20 $(FOURSTATE_FAULT)/$$variant.out; exit 1; }; \
	done
	@echo "the four-state check refused the missing reset"
