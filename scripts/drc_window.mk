# ROUTING CHECK WINDOW
# check_drc on one window of the final top database at two gcell sizes, with every marker looked up in the
# streamed GDS and the kit's deck run on a clip of the window. The inputs are not made from here.
DRC_WINDOW_DIR ?= build/checks/drc_window
DRC_WINDOW_DB ?= $(TOP_DIR)/6_final.odb
DRC_WINDOW_GDS ?= $(TOP_DIR)/$(TOP).gds
DRC_WINDOW ?= 70 100 80 108
DRC_WINDOW_GCELLS ?= router 2.428
DRC_WINDOW_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc

.PHONY: top-drc-window top-drc-window-fault

# output folder, extra options
define drc_window_gds
	$(PYTHON) scripts/drc_window.py --gds $(DRC_WINDOW_GDS) --markers $(DRC_WINDOW_DIR)/markers.tsv \
		--window $(DRC_WINDOW) --deck $(DRC_WINDOW_DECK) --out $(1) $(2) > $(1)/gds.log 2>&1
endef

top-drc-window:
	@mkdir -p $(DRC_WINDOW_DIR)
	@DRC_WINDOW_DB=$(DRC_WINDOW_DB) DRC_WINDOW="$(DRC_WINDOW)" DRC_WINDOW_GCELLS="$(DRC_WINDOW_GCELLS)" \
		DRC_WINDOW_DIR=$(DRC_WINDOW_DIR) /usr/bin/time -f 'time %e s, peak memory %M kB' \
		openroad -exit -no_init -threads 4 scripts/drc_window.tcl > $(DRC_WINDOW_DIR)/check.log 2>&1
	@grep -E '^(DRC_WINDOW|time) ' $(DRC_WINDOW_DIR)/check.log
	@$(call drc_window_gds,$(DRC_WINDOW_DIR)) || { tail -1 $(DRC_WINDOW_DIR)/gds.log; exit 1; }
	@tail -1 $(DRC_WINDOW_DIR)/gds.log

# The first marker's metal is cut out of the clip, and both the measurement and the deck must find the gap.
top-drc-window-fault:
	@test -f $(DRC_WINDOW_DIR)/markers.tsv || { echo "run top-drc-window first"; exit 1; }
	@mkdir -p $(DRC_WINDOW_DIR)/fault
	@if $(call drc_window_gds,$(DRC_WINDOW_DIR)/fault,--cut); then \
		echo "drc_window.py passed a clip with a cut wire"; exit 1; fi
	@grep -q 'deck results within 100 nm: M' $(DRC_WINDOW_DIR)/fault/gds_markers.rpt \
		|| { echo "the deck did not flag the cut"; exit 1; }
	@tail -1 $(DRC_WINDOW_DIR)/fault/gds.log
