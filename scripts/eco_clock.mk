# ECO CLOCK CHECK
# Every register that revision B adds must hang on a clock net and a clock buffer that the base database
# already has. The base database is named by its absolute path, so that make finds no rule for it and
# checks no base stamp. A missing file still stops the target.
ECO_CLOCK_DIR := build/checks/eco_clock
ECO_CLOCK_BASE_DB := $(abspath $(PART_DIR)/6_final.odb)
ECO_CLOCK_ECO_DB := $(REVB_PART_DIR)/6_final.odb

.PHONY: check-revb-clock check-revb-clock-fault

check-revb-clock: $(ECO_CLOCK_BASE_DB) $(ECO_CLOCK_ECO_DB)
	@mkdir -p $(ECO_CLOCK_DIR)
	@BASE_DB=$(ECO_CLOCK_BASE_DB) ECO_DB=$(ECO_CLOCK_ECO_DB) $(OPENROAD) scripts/check_eco_clock.tcl 2>&1 \
		| tee $(ECO_CLOCK_DIR)/check_eco_clock.log | grep -E '^(PASS|FAIL|ECO_CLOCK)'

check-revb-clock-fault: $(ECO_CLOCK_BASE_DB) $(ECO_CLOCK_ECO_DB)
	@mkdir -p $(ECO_CLOCK_DIR)
	@ECO_DB=$(ECO_CLOCK_ECO_DB) FAULT_DB=$(ECO_CLOCK_DIR)/own_buffer.odb $(OPENROAD) \
		tests/cases/eco_clock_own_buffer.tcl > $(ECO_CLOCK_DIR)/own_buffer.log 2>&1 \
		|| { tail -20 $(ECO_CLOCK_DIR)/own_buffer.log; exit 1; }
	@if BASE_DB=$(ECO_CLOCK_BASE_DB) ECO_DB=$(ECO_CLOCK_DIR)/own_buffer.odb $(OPENROAD) scripts/check_eco_clock.tcl \
		> $(ECO_CLOCK_DIR)/check_own_buffer.log 2>&1; then \
		echo "check_eco_clock passed a new register on a clock buffer of its own"; exit 1; fi
	@grep -E '^FAIL fallback\$$_DFF_P_: clock net clknet_revb_fallback ' $(ECO_CLOCK_DIR)/check_own_buffer.log
	@echo "check_eco_clock refused the new register on a clock buffer of its own"
