# TARGET CHECKS
# Both levels are timed on their final databases and extracted parasitics. The top reads the partition views
# that it was built with.
CHECKS_DIR ?= build/checks
TARGETS_SCRIPT := scripts/check_targets.tcl
TARGETS_PART_DB ?= $(PART_DIR)/6_final.odb
TARGETS_PART_SPEF ?= $(PART_DIR)/6_final.spef
TARGETS_TOP_DB ?= $(TOP_DIR)/6_final.odb
TARGETS_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
TARGETS_FAULTS := slvt_share utilisation channels outline pin_order port_skew port_mean clock_slew
TARGETS_LINES := '^(PASS|FAIL|OPEN|TARGETS|  )'

.PHONY: check-targets-part check-targets-top check-targets-fault $(addprefix check-targets-fault-,$(TARGETS_FAULTS))

# level, database, parasitics, log, further settings
define run_targets
	CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) BUILD_DIR=$(basename $(4)) VIEWS_DIR=$(PART_VIEWS) $(5) \
		$(OPENROAD) $(TARGETS_SCRIPT) > $(4) 2>&1
endef

check-targets-part: $(TARGETS_PART_DB) $(TARGETS_PART_SPEF) | $(LIB_STAMP)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_targets,part,$<,$(TARGETS_PART_SPEF),$(CHECKS_DIR)/part.log) \
		|| { grep -E $(TARGETS_LINES) $(CHECKS_DIR)/part.log; exit 1; }
	@grep -E $(TARGETS_LINES) $(CHECKS_DIR)/part.log

check-targets-top: $(TARGETS_TOP_DB) | $(LIB_STAMP)
	@mkdir -p $(CHECKS_DIR)
	@$(call run_targets,top,$<,$(TARGETS_TOP_SPEF),$(CHECKS_DIR)/top.log) \
		|| { grep -E $(TARGETS_LINES) $(CHECKS_DIR)/top.log; exit 1; }
	@grep -E $(TARGETS_LINES) $(CHECKS_DIR)/top.log

# FAULT TESTS
# Each bad copy must fail its own item, and any other item that fails on it must fail on the clean input too.
# Both runs ignore signoff/pending, so that an open item still shows as failed. Where the clean input already
# fails the item, the planted fault must be named in the output.
FAULT_DIR := $(CHECKS_DIR)/fault

$(FAULT_DIR)/part_clean.log: $(TARGETS_PART_DB) $(TARGETS_PART_SPEF) FORCE | $(LIB_STAMP)
	@mkdir -p $(FAULT_DIR)
	@-$(call run_targets,part,$<,$(TARGETS_PART_SPEF),$@,CHECK_PENDING=/dev/null)

$(FAULT_DIR)/top_clean.log: $(TARGETS_TOP_DB) FORCE | $(LIB_STAMP)
	@mkdir -p $(FAULT_DIR)
	@-$(call run_targets,top,$<,$(TARGETS_TOP_SPEF),$@,CHECK_PENDING=/dev/null)

# fault, level, bad database, parasitics, further settings, pattern that names the fault, item if not the fault
define expect_fault
	@if $(call run_targets,$(2),$(3),$(4),$(FAULT_DIR)/$(1).log,CHECK_PENDING=/dev/null $(5)); then \
		echo "check_targets passed the bad input of $(1)"; exit 1; fi
	@grep -E '^FAIL $(or $(7),$(1)):' $(FAULT_DIR)/$(1).log
	@grep -Eq '$(6)' $(FAULT_DIR)/$(1).log || { echo "the fault of $(1) is not named"; exit 1; }
	@for item in $$(grep -oE '^FAIL [a-z_]+' $(FAULT_DIR)/$(1).log | cut -d' ' -f2 | sort -u); do \
		if [ $$item != $(or $(7),$(1)) ] && ! grep -q "^FAIL $$item:" $(FAULT_DIR)/$(2)_clean.log; then \
			echo "the bad input of $(1) also fails $$item"; exit 1; fi; done
	@echo "check_targets refused the bad input of $(1)"
endef

# builder, database, its copy
define build_fault
	@mkdir -p $(FAULT_DIR)
	@CHECK_DB=$(2) FAULT_DB=$(3) $(OPENROAD) tests/cases/check_targets_$(1).tcl > $(FAULT_DIR)/build_$(1).log 2>&1 \
		|| { tail -20 $(FAULT_DIR)/build_$(1).log; exit 1; }
	@grep -vE '^(OpenROAD|Features|This program|Components|\[INFO)' $(FAULT_DIR)/build_$(1).log
endef

check-targets-fault-slvt_share: $(FAULT_DIR)/part_clean.log
	$(call build_fault,slvt,$(TARGETS_PART_DB),$(FAULT_DIR)/slvt.odb)
	$(call expect_fault,slvt_share,part,$(FAULT_DIR)/slvt.odb,$(TARGETS_PART_SPEF),,^FAIL slvt_share)

check-targets-fault-utilisation: $(FAULT_DIR)/part_clean.log
	$(call build_fault,rows,$(TARGETS_PART_DB),$(FAULT_DIR)/rows.odb)
	$(call expect_fault,utilisation,part,$(FAULT_DIR)/rows.odb,$(TARGETS_PART_SPEF),,^FAIL utilisation)

check-targets-fault-channels: $(FAULT_DIR)/top_clean.log
	$(call build_fault,channel,$(TARGETS_TOP_DB),$(FAULT_DIR)/channel.odb)
	$(call expect_fault,channels,top,$(FAULT_DIR)/channel.odb,$(TARGETS_TOP_SPEF),,u_part4 to u_part5)

check-targets-fault-outline: $(FAULT_DIR)/top_clean.log
	$(call build_fault,stretch,$(TARGETS_TOP_DB),$(FAULT_DIR)/stretch.odb)
	$(call expect_fault,outline,top,$(FAULT_DIR)/stretch.odb,$(TARGETS_TOP_SPEF),,^FAIL outline)

check-targets-fault-pin_order: $(FAULT_DIR)/top_clean.log
	$(call build_fault,pins,$(TARGETS_TOP_DB),$(FAULT_DIR)/pins.odb)
	$(call expect_fault,pin_order,top,$(FAULT_DIR)/pins.odb,$(TARGETS_TOP_SPEF),,p4_desc_data\[10\] .*not east)

# The copy's delay buffers have no extracted parasitics, so it is always timed on placement estimates.
check-targets-fault-port_skew: $(FAULT_DIR)/top_clean.log
	$(call build_fault,clock_delay,$(TARGETS_TOP_DB),$(FAULT_DIR)/clock_delay.odb)
	$(call expect_fault,port_skew,top,$(FAULT_DIR)/clock_delay.odb,,,^  p3_res_valid.* ps from the mean at slow)

# Registers outside the pipe ports run late, so the port registers stand early against the mean of all
# registers while their own spread is unchanged. Every port register must then be beyond at SS.
check-targets-fault-port_mean: $(FAULT_DIR)/top_clean.log
	$(call build_fault,register_delay,$(TARGETS_TOP_DB),$(FAULT_DIR)/register_delay.odb)
	$(call expect_fault,port_mean,top,$(FAULT_DIR)/register_delay.odb,,,SS mean .* ([0-9]+) of \1 beyond;,port_skew)

check-targets-fault-clock_slew: $(FAULT_DIR)/top_clean.log
	@mkdir -p $(FAULT_DIR)
	@CHECK_SDC=constraints/bfe_top_func.sdc FAULT_SDC=$(FAULT_DIR)/slew_limit.sdc $(OPENROAD) \
		tests/cases/check_targets_slew_limit.tcl | grep '^wrote'
	$(call expect_fault,clock_slew,top,$(TARGETS_TOP_DB),$(TARGETS_TOP_SPEF),CHECK_SDC=$(FAULT_DIR)/slew_limit.sdc,^  [0-9]+ clock tree pins over 20)

check-targets-fault: $(addprefix check-targets-fault-,$(TARGETS_FAULTS))
