# TOP SCAN SHIFT
# The netlists and flow reports are named by absolute paths, so that no stage rule matches them and a check
# never starts the flow.
SCAN_TOP_DIR ?= build/checks/scan_top
# Revision B names its own top netlist and partition folder. The stitch log is the base top's in both.
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_PART_DIR ?= $(PART_DIR)
SCAN_TOP_NETLISTS := $(abspath $(SCAN_TOP_NETLIST) $(SCAN_PART_DIR)/6_final.v)
SCAN_TOP_REPORTS := $(abspath $(TOP_DIR)/logs/3_1_scan.log $(SCAN_PART_DIR)/reports/scan_lengths.txt)
SCAN_TOP_LENGTHS := $(SCAN_TOP_DIR)/scan_lengths.txt
SCAN_TOP_CUT := 11

.PHONY: top-scan-shift top-scan-shift-fault

$(SCAN_TOP_LENGTHS): $(SCAN_TOP_REPORTS) tests/scan_top_lengths.py
	@mkdir -p $(SCAN_TOP_DIR)
	@$(PYTHON) tests/scan_top_lengths.py $(SCAN_TOP_REPORTS) $@ $(SCAN_TOP_DIR)/scan_chains.txt

top-scan-shift: $(SCAN_TOP_NETLISTS) $(SCAN_TOP_LENGTHS)
	@$(TIMED) $@ tests/scan_shift_top.sh $^ $(SCAN_TOP_DIR)/shift > $(SCAN_TOP_DIR)/scan_shift.log 2>&1 \
		|| { tail -20 $(SCAN_TOP_DIR)/scan_shift.log; exit 1; }
	@grep -E '^(netlists|chain|SCAN)' $(SCAN_TOP_DIR)/scan_shift.log

# The cut chain must be the only one that fails, and the run must reach its verdict.
top-scan-shift-fault: $(SCAN_TOP_NETLISTS) $(SCAN_TOP_LENGTHS)
	@$(PYTHON) tests/cases/break_top_chain.py $< $(SCAN_TOP_CUT) $(SCAN_TOP_DIR)/broken_chain.v
	@if $(TIMED) $@ tests/scan_shift_top.sh $(SCAN_TOP_DIR)/broken_chain.v $(wordlist 2,3,$^) $(SCAN_TOP_DIR)/shift_broken \
		> $(SCAN_TOP_DIR)/scan_shift_broken.log 2>&1; then echo "the top shift test passed a cut chain"; exit 1; fi
	@grep -qx 'SCAN FAIL' $(SCAN_TOP_DIR)/scan_shift_broken.log \
		|| { tail -20 $(SCAN_TOP_DIR)/scan_shift_broken.log; echo "the top shift test reached no verdict"; exit 1; }
	@failed="$$(grep -E '^chain [0-9]+:.* FAIL$$' $(SCAN_TOP_DIR)/scan_shift_broken.log | cut -d: -f1 | tr '\n' ' ')"; \
		[ "$$failed" = "chain $(SCAN_TOP_CUT) " ] || { echo "the cut of chain $(SCAN_TOP_CUT) failed: $$failed"; exit 1; }
	@grep -E '^(chain $(SCAN_TOP_CUT):|SCAN)' $(SCAN_TOP_DIR)/scan_shift_broken.log
	@rm $(SCAN_TOP_DIR)/broken_chain.v
	@echo "the top shift test refused the cut of chain $(SCAN_TOP_CUT)"
