# SRAM VIEWS
# Sign-off adds each SRAM's power from power.macro_mw, the specification's figure. The kit's Liberty gives every
# SRAM about 3 mW of its own, which would count twice, so sign-off reads copies without the power groups.
SRAM_MACROS := fakeram_256x64 fakeram_256x128
SRAM_KIT_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB_DIR := build/lib/sram
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro).lib)

.PHONY: sram-libs

$(SRAM_LIB_DIR)/%.lib: $(SRAM_KIT_DIR)/%.lib scripts/sram_liberty.py
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/sram_liberty.py $< $@

sram-libs: $(SRAM_LIBS)
