# PARASITIC CORRELATION
# Holds the estimates of the tree and of global route against the extraction of the routed database, at
# either level, and fits each layer's values to that extraction. CORRELATE_BUILD is the folder of a routed
# level (its 4_cts.odb, 5_1_grt.odb, 5_route.odb and 5_route.spef, and 6_final.def and 6_final.spef for the
# fit). The estimates are taken with the level's own values and with the kit's (CORR_RC=kit).
CORRELATE_LEVEL ?= top
CORRELATE_BUILD ?= $(if $(filter top,$(CORRELATE_LEVEL)),$(TOP_DIR),$(PART_DIR))
CORRELATE_DIR ?= build/correlate/$(CORRELATE_LEVEL)

define correlate_session
	@mkdir -p $(CORRELATE_DIR)
	@echo "openroad scripts/correlate.tcl ($(1))"
	@CORR_LEVEL=$(CORRELATE_LEVEL) CORR_OUT=$(CORRELATE_DIR)/$(1) BUILD_DIR=$(CORRELATE_DIR) VIEWS_DIR=$(PART_VIEWS) \
		$(2) $(OPENROAD) scripts/correlate.tcl > $(CORRELATE_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(CORRELATE_DIR)/$(1).log; exit 1; }
endef

correlate:
	$(call correlate_session,route,CORR_DB=$(CORRELATE_BUILD)/5_route.odb CORR_SPEF=$(CORRELATE_BUILD)/5_route.spef)
	$(call correlate_session,grt,CORR_DB=$(CORRELATE_BUILD)/5_1_grt.odb CORR_ESTIMATE=global_routing)
	$(call correlate_session,cts,CORR_DB=$(CORRELATE_BUILD)/4_cts.odb CORR_ESTIMATE=placement)
	$(call correlate_session,grt_kit,CORR_DB=$(CORRELATE_BUILD)/5_1_grt.odb CORR_ESTIMATE=global_routing CORR_RC=kit)
	$(call correlate_session,cts_kit,CORR_DB=$(CORRELATE_BUILD)/4_cts.odb CORR_ESTIMATE=placement CORR_RC=kit)
	@$(PYTHON) scripts/correlate.py route route=$(CORRELATE_DIR)/route grt=$(CORRELATE_DIR)/grt cts=$(CORRELATE_DIR)/cts \
		grt_kit=$(CORRELATE_DIR)/grt_kit cts_kit=$(CORRELATE_DIR)/cts_kit | tee $(CORRELATE_DIR)/slack.txt
	@$(PYTHON) scripts/correlate_rc.py $(CORRELATE_BUILD)/6_final.def $(CORRELATE_BUILD)/6_final.spef \
		| tee $(CORRELATE_DIR)/layers.txt
	@$(PYTHON) scripts/correlate_rc.py --detour $(CORRELATE_DIR)/grt_slow.spef $(CORRELATE_BUILD)/5_route.spef \
		| tee -a $(CORRELATE_DIR)/layers.txt

.PHONY: correlate
