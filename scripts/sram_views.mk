# SRAM VIEWS
# Sign-off adds each SRAM's power from power.macro_mw, the specification's figure. The kit's Liberty gives every
# SRAM about 3 mW of its own, which would count twice, so sign-off reads copies without the power groups.
SRAM_MACROS := fakeram_256x64 fakeram_256x128
SRAM_KIT_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB_DIR := build/lib/sram
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro).lib)
SRAM_FAULT_DIR := $(CHECKS_DIR)/sram

.PHONY: sram-libs sram-arcs sram-arcs-fault

$(SRAM_LIB_DIR)/%.lib: $(SRAM_KIT_DIR)/%.lib scripts/sram_liberty.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/sram_liberty.py $< $@

sram-libs: $(SRAM_LIBS)

# ARC CHECK
sram-arcs: $(SRAM_LIBS)
	@for macro in $(SRAM_MACROS); do \
		$(PYTHON) scripts/sram_arcs.py $(SRAM_KIT_DIR)/$$macro.lib $(SRAM_LIB_DIR)/$$macro.lib || exit 1; \
	done

# ARC CHECK FAULT
# One clock-to-output value of the read data is changed, and the check must name that table.
sram-arcs-fault: $(SRAM_LIB_DIR)/fakeram_256x64.lib
	@mkdir -p $(SRAM_FAULT_DIR)
	@$(PYTHON) tests/cases/sram_table_value.py $< $(SRAM_FAULT_DIR)/fakeram_256x64.lib
	@if $(PYTHON) scripts/sram_arcs.py $(SRAM_KIT_DIR)/fakeram_256x64.lib $(SRAM_FAULT_DIR)/fakeram_256x64.lib \
		> $(SRAM_FAULT_DIR)/arcs.log 2>&1; then \
		cat $(SRAM_FAULT_DIR)/arcs.log; echo "sram_arcs passed a changed table value"; exit 1; fi
	@grep -E '^\+cell\(fakeram_256x64\) / bus\(rd_out\) / timing #1 / cell_rise' $(SRAM_FAULT_DIR)/arcs.log \
		|| { cat $(SRAM_FAULT_DIR)/arcs.log; echo "sram_arcs failed, but not on the changed table"; exit 1; }
	@grep '^FAIL sram_arcs' $(SRAM_FAULT_DIR)/arcs.log
	@echo "sram_arcs refused the changed cell_rise value"

# Every sign-off run reads the views, the early ones and CI's too.
ci-bench ci-mutants early top-early: $(SRAM_LIBS)
