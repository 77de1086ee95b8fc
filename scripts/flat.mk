# FLAT TIMING
FLAT_DIR ?= build/flat
TOP_NETLIST ?= build/bfe_top/6_final.v
TOP_SPEF ?= build/bfe_top/6_final.spef
PART_NETLIST ?= build/bfe_part/6_final.v
PART_SPEF ?= build/bfe_part/6_final.spef
FLAT_THREADS ?= 2
FLAT_CUT_COPY := u_part3

.PHONY: flat-timing flat-timing-fault

# One sta session: mode, corner, output folder, extra environment.
define flat_session
TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PART_NETLIST=$(PART_NETLIST) PART_SPEF=$(PART_SPEF) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) OUT_DIR=$(3) $(4) /usr/bin/time -f 'time %e s, peak memory %M kB' \
	sta -exit -no_init -threads $(FLAT_THREADS) scripts/flat_sta.tcl > $(3)/flat_$(1)_$(2).log 2>&1
endef

# The inputs are not made from here, because that would start both flows. A missing input fails the session.
# Both modes of a corner run side by side, two threads each, at about 8 GB a session. FLAT_SIDE_BY_SIDE=0
# runs one session at a time, for a run beside a top sign-off.
FLAT_SIDE_BY_SIDE ?= 1

flat-timing: | $(LIB_STAMP)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in slow fast; do \
		$(call flat_session,func,$$corner,$(FLAT_DIR)) & func_job=$$!; \
		if [ $(FLAT_SIDE_BY_SIDE) = 0 ]; then wait $$func_job || status=1; func_job=; fi; \
		$(call flat_session,shift,$$corner,$(FLAT_DIR)) & shift_job=$$!; \
		[ -z "$$func_job" ] || wait $$func_job || status=1; \
		wait $$shift_job || status=1; \
	done; \
	for session in func_slow shift_slow func_fast shift_fast; do \
		log=$(FLAT_DIR)/flat_$$session.log; \
		grep -E '^(PASS|FAIL) flat_' $$log || { echo "FAIL flat_$$session: no verdict, see $$log"; status=1; }; \
		grep '^time ' $$log; \
	done; \
	exit $$status

# One copy reads a SPEF cut in half at a net boundary, and the session must refuse it on that copy's nets.
flat-timing-fault: | $(LIB_STAMP)
	@mkdir -p $(FLAT_DIR)/fault
	@$(PYTHON) tests/cases/flat_cut_spef.py $(PART_SPEF) $(FLAT_DIR)/fault/cut.spef
	@if $(call flat_session,func,slow,$(FLAT_DIR)/fault,PART_SPEF_$(FLAT_CUT_COPY)=$(FLAT_DIR)/fault/cut.spef); then \
		echo "flat timing passed a cut SPEF on $(FLAT_CUT_COPY)"; exit 1; fi
	@grep -E '^FAIL flat_func_slow: parasitics: .*$(FLAT_CUT_COPY)/' $(FLAT_DIR)/fault/flat_func_slow.log \
		|| { tail -5 $(FLAT_DIR)/fault/flat_func_slow.log; echo "flat timing failed, but not on $(FLAT_CUT_COPY)"; exit 1; }
	@echo "flat timing refused the cut SPEF on $(FLAT_CUT_COPY)"
