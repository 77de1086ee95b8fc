# REVISION B
# The ECO works on a copy of the frozen RTL and on the signed-off database, and writes only into its own
# folders. It reads build/bfe_part as it lies and never names a base stage as a prerequisite, so that no base
# stamp is checked or rebuilt from here.
REVB_DIR := build/revb
REVB_PART_DIR := build/bfe_part_revb
REVB_JSON := designs/bfe_part_revb.json
REVB_PATCH := eco/revb/rtl.patch
REVB_BASE_DB := $(PART_DIR)/6_final.odb
REVB_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REVB_JSON)"))["files"]))')

.PHONY: revb-rtl revb-synth revb-eco revb-gds revb-views revb-scan revb-scan-fault revb-top-gds revb-top-db \
	revb-top-views

define run_revb
	@mkdir -p $(3)/reports $(3)/logs
	@echo "openroad $(1) ($(3))"
	@BUILD_DIR=$(3) $(OPENROAD) $(1) > $(3)/logs/$(2).log 2>&1 || { tail -30 $(3)/logs/$(2).log; exit 1; }
endef

# PATCHED RTL
$(REVB_DIR)/hash/rtl: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(REVB_PATCH))

$(REVB_DIR)/rtl/.patched: $(REVB_DIR)/hash/rtl
	@rm -rf $(REVB_DIR)/rtl
	@mkdir -p $(REVB_DIR)/rtl
	@cp rtl/*.sv $(REVB_DIR)/rtl/
	patch -p1 -s -d $(REVB_DIR) < $(REVB_PATCH)
	@touch $@

revb-rtl: $(REVB_DIR)/rtl/.patched

# SYNTHESIS
# The frozen script reads its design file and build folder from the environment.
$(REVB_PART_DIR)/hash/synth: $(REVB_DIR)/rtl/.patched FORCE
	$(call stamp,$(REVB_JSON) $(REVB_RTL_FILES) flow/part/synth.tcl,BMAC_WAYS=$(BMAC_WAYS))

$(REVB_PART_DIR)/1_synth.v: $(REVB_PART_DIR)/hash/synth | $(LIB_STAMP)
	@mkdir -p $(REVB_PART_DIR)/reports $(REVB_PART_DIR)/logs
	@echo "yosys flow/part/synth.tcl ($(REVB_JSON))"
	@BUILD_DIR=$(REVB_PART_DIR) DESIGN_JSON=$(REVB_JSON) $(YOSYS) -c flow/part/synth.tcl \
		> $(REVB_PART_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(REVB_PART_DIR)/logs/1_synth.log; exit 1; }

revb-synth: $(REVB_PART_DIR)/1_synth.v

# ECO
# The patch is worked out from the signed-off netlist and the new synthesis, applied to the signed-off
# database, placed and routed where it changed, filled and extracted in its own folder. A repair round on
# those extracted wires then resizes gates on the paths that the patch left short.
REVB_PATCH_DIR := $(REVB_PART_DIR)/patch
REVB_ECO_SCRIPTS := eco/revb/patch.py eco/revb/eco.tcl
export REVB_BASE_DB REVB_PATCH_DIR

$(REVB_PATCH_DIR)/hash/eco: $(REVB_PART_DIR)/1_synth.v FORCE
	$(call stamp,$< $(REVB_BASE_DB) $(PART_DIR)/6_final.v $(PART_DIR)/6_final.def $(REVB_ECO_SCRIPTS) \
		flow/common/summary.tcl $(FLOW_COMMON))

$(REVB_PATCH_DIR)/5_3_eco.odb: $(REVB_PATCH_DIR)/hash/eco
	@mkdir -p $(REVB_PATCH_DIR)/reports $(REVB_PATCH_DIR)/logs
	$(PYTHON) eco/revb/patch.py --base $(PART_DIR)/6_final.v --base-def $(PART_DIR)/6_final.def \
		--new $(REVB_PART_DIR)/1_synth.v --lib-dir $(LIB_DIR) --tcl $(REVB_PATCH_DIR)/eco_patch.tcl \
		--report $(REVB_PATCH_DIR)/reports/eco_patch.txt
	$(call run_revb,eco/revb/eco.tcl,5_3_eco,$(REVB_PATCH_DIR))

# Fill, the final files and the extracted slack come from the partition's own final stage, in both folders.
$(REVB_PATCH_DIR)/hash/final: $(REVB_PATCH_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< flow/part/final.tcl flow/common/summary.tcl $(FLOW_COMMON))

$(REVB_PATCH_DIR)/6_final.odb: $(REVB_PATCH_DIR)/hash/final
	$(call run_revb,flow/part/final.tcl,6_final,$(REVB_PATCH_DIR))

$(REVB_PART_DIR)/hash/repair: $(REVB_PATCH_DIR)/6_final.odb FORCE
	$(call stamp,$< $(REVB_PATCH_DIR)/6_final.spef eco/revb/repair.tcl flow/common/summary.tcl $(FLOW_COMMON))

$(REVB_PART_DIR)/5_3_eco.odb: $(REVB_PART_DIR)/hash/repair
	$(call run_revb,eco/revb/repair.tcl,5_3_repair,$(REVB_PART_DIR))

$(REVB_PART_DIR)/hash/final: $(REVB_PART_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< flow/part/final.tcl flow/common/summary.tcl $(FLOW_COMMON))

$(REVB_PART_DIR)/6_final.odb: $(REVB_PART_DIR)/hash/final
	$(call run_revb,flow/part/final.tcl,6_final,$(REVB_PART_DIR))

$(REVB_PART_DIR)/6_final.def $(REVB_PART_DIR)/6_final.v $(REVB_PART_DIR)/6_final.spef: $(REVB_PART_DIR)/6_final.odb

revb-eco: $(REVB_PART_DIR)/6_final.odb

# GDS
# The same stream as the partition's, from this folder's DEF.
REVB_KLAYOUT_TECH := $(REVB_PART_DIR)/klayout.lyt

$(REVB_PART_DIR)/hash/gds: $(REVB_PART_DIR)/6_final.odb FORCE
	$(call stamp,$(REVB_PART_DIR)/6_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(REVB_PART_DIR)/6_final.gds: $(REVB_PART_DIR)/hash/gds
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(PART_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(REVB_KLAYOUT_TECH)
	@echo "klayout def2stream.py ($(REVB_PART_DIR))"
	@GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) $@ klayout -zz -rd design_name=$(PART) -rd in_def=$(REVB_PART_DIR)/6_final.def \
		-rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(REVB_KLAYOUT_TECH) \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(REVB_PART_DIR)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(REVB_PART_DIR)/logs/6_gds.log; exit 1; }

$(REVB_PART_DIR)/$(PART).gds: $(REVB_PART_DIR)/6_final.gds
	cp $< $@

revb-gds: $(REVB_PART_DIR)/$(PART).gds

# VIEWS
define run_revb_views
	@mkdir -p $(REVB_PART_DIR)/logs
	@echo "openroad flow/part/views.tcl ($(1), $(REVB_PART_DIR))"
	@PART_DB=$(REVB_PART_DIR)/6_final.odb VIEWS_DIR=$(REVB_PART_DIR) CORNER=$(1) $(OPENROAD) flow/part/views.tcl \
		> $(REVB_PART_DIR)/logs/7_views_$(1).log 2>&1 || { tail -30 $(REVB_PART_DIR)/logs/7_views_$(1).log; exit 1; }
endef

$(REVB_PART_DIR)/hash/views: $(REVB_PART_DIR)/6_final.odb FORCE
	$(call stamp,$< $(REVB_PART_DIR)/6_final.spef flow/part/views.tcl constraints/bfe_part_views.sdc)

$(REVB_PART_DIR)/$(PART)_slow.lib $(REVB_PART_DIR)/$(PART).lef &: $(REVB_PART_DIR)/hash/views | $(LIB_STAMP)
	$(call run_revb_views,slow)

$(REVB_PART_DIR)/$(PART)_typical.lib: $(REVB_PART_DIR)/hash/views | $(LIB_STAMP)
	$(call run_revb_views,typical)

$(REVB_PART_DIR)/$(PART)_fast.lib: $(REVB_PART_DIR)/hash/views | $(LIB_STAMP)
	$(call run_revb_views,fast)

$(REVB_PART_DIR)/$(PART).v $(REVB_PART_DIR)/$(PART).spef $(REVB_PART_DIR)/$(PART).sdc: \
	$(REVB_PART_DIR)/$(PART).%: $(REVB_PART_DIR)/hash/views
	cp $(REVB_PART_DIR)/6_final.$* $@

revb-views: $(foreach view,_slow.lib _typical.lib _fast.lib .lef .v .spef .sdc,$(REVB_PART_DIR)/$(PART)$(view))

# SCAN
# The chains are traced through the final database, and a random stream is shifted through each of them in
# the final netlist. A copy with the new register's scan input cut must be refused by the trace, and its
# netlist by the shift test.
REVB_LENGTHS := $(REVB_PART_DIR)/reports/scan_lengths.txt

$(REVB_LENGTHS): $(REVB_PART_DIR)/6_final.odb eco/revb/scan_lengths.tcl
	@REVB_DB=$< REVB_LENGTHS=$@ $(OPENROAD) eco/revb/scan_lengths.tcl > $(REVB_PART_DIR)/logs/scan_lengths.log 2>&1 \
		|| { tail -5 $(REVB_PART_DIR)/logs/scan_lengths.log; exit 1; }

revb-scan: $(REVB_LENGTHS) $(REVB_PART_DIR)/6_final.v
	@tests/scan_shift.sh $(REVB_PART_DIR)/6_final.v $(REVB_LENGTHS) $(REVB_PART_DIR)/test/shift \
		> $(REVB_PART_DIR)/logs/scan_shift.log 2>&1 || { tail -12 $(REVB_PART_DIR)/logs/scan_shift.log; exit 1; }
	@tail -10 $(REVB_PART_DIR)/logs/scan_shift.log | grep -E '^(chain|SCAN)'

revb-scan-fault: $(REVB_PART_DIR)/6_final.odb $(REVB_LENGTHS)
	@mkdir -p $(REVB_PART_DIR)/test
	@REVB_DB=$< REVB_CUT_DB=$(REVB_PART_DIR)/test/cut_chain.odb REVB_CUT_NETLIST=$(REVB_PART_DIR)/test/cut_chain.v \
		$(OPENROAD) tests/cases/revb_cut_chain.tcl > $(REVB_PART_DIR)/logs/cut_chain.log 2>&1 \
		|| { tail -5 $(REVB_PART_DIR)/logs/cut_chain.log; exit 1; }
	@if REVB_DB=$(REVB_PART_DIR)/test/cut_chain.odb REVB_LENGTHS=$(REVB_PART_DIR)/test/cut_lengths.txt \
		$(OPENROAD) eco/revb/scan_lengths.tcl > $(REVB_PART_DIR)/logs/cut_lengths.log 2>&1; then \
		echo "the chain trace passed a cut chain"; exit 1; fi
	@grep -E '^Error' $(REVB_PART_DIR)/logs/cut_lengths.log
	@echo "the chain trace refused the cut chain"
	@if tests/scan_shift.sh $(REVB_PART_DIR)/test/cut_chain.v $(REVB_LENGTHS) $(REVB_PART_DIR)/test/shift_cut \
		> $(REVB_PART_DIR)/logs/scan_shift_cut.log 2>&1; then echo "the shift test passed a cut chain"; exit 1; fi
	@grep -E '^(chain|SCAN)' $(REVB_PART_DIR)/logs/scan_shift_cut.log | grep -v ' 0 wrong'
	@echo "the shift test refused the cut chain"

# TOP
# The revision B partition keeps the signed-off partition's abstract (its LEF is the same to the byte), so
# the top keeps its placement and wires. Its own database is the base top's final DEF read back onto the
# revision B abstract (eco/revb/top.tcl), and its GDS and views are made from that database with the revision
# B partition's. It reads build/bfe_top as it lies, like the partition's ECO reads build/bfe_part.
REVB_TOP_DIR := build/bfe_top_revb

$(REVB_TOP_DIR)/hash/db: FORCE
	$(call stamp,$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef $(REVB_PART_DIR)/$(PART).lef \
		$(foreach corner,slow fast,$(REVB_PART_DIR)/$(PART)_$(corner).lib) eco/revb/top.tcl \
		flow/common/summary.tcl $(TOP_COMMON))

$(REVB_TOP_DIR)/6_final.odb: $(REVB_TOP_DIR)/hash/db | $(LIB_STAMP)
	@cmp -s $(PART_VIEWS)/$(PART).lef $(REVB_PART_DIR)/$(PART).lef \
		|| { echo "the revision B partition's abstract differs from the one the top was routed with"; exit 1; }
	@mkdir -p $(REVB_TOP_DIR)/reports $(REVB_TOP_DIR)/logs
	@echo "openroad eco/revb/top.tcl ($(REVB_TOP_DIR))"
	@BUILD_DIR=$(REVB_TOP_DIR) VIEWS_DIR=$(REVB_PART_DIR) REVB_TOP_BASE=$(TOP_DIR) $(OPENROAD) eco/revb/top.tcl \
		> $(REVB_TOP_DIR)/logs/6_final.log 2>&1 || { tail -30 $(REVB_TOP_DIR)/logs/6_final.log; exit 1; }

$(REVB_TOP_DIR)/6_final.def $(REVB_TOP_DIR)/6_final.v $(REVB_TOP_DIR)/6_final.spef \
	$(REVB_TOP_DIR)/6_final.sdc: $(REVB_TOP_DIR)/6_final.odb

revb-top-db: $(REVB_TOP_DIR)/6_final.odb

$(REVB_TOP_DIR)/hash/gds: $(REVB_TOP_DIR)/6_final.odb FORCE
	$(call stamp,$(REVB_TOP_DIR)/6_final.def $(REVB_PART_DIR)/$(PART).gds $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(REVB_TOP_DIR)/$(TOP).gds: $(REVB_TOP_DIR)/hash/gds
	$(call stream_top,$(REVB_PART_DIR)/$(PART).gds,$(REVB_TOP_DIR),$(REVB_PART_DIR)/$(PART).lef)

define run_revb_top_views
	@mkdir -p $(REVB_TOP_DIR)/logs
	@echo "openroad flow/top/views.tcl ($(1), $(REVB_TOP_DIR))"
	@BUILD_DIR=$(REVB_TOP_DIR) VIEWS_DIR=$(REVB_PART_DIR) CORNER=$(1) $(OPENROAD) \
		flow/top/views.tcl > $(REVB_TOP_DIR)/logs/7_views_$(1).log 2>&1 \
		|| { tail -30 $(REVB_TOP_DIR)/logs/7_views_$(1).log; exit 1; }
endef

$(REVB_TOP_DIR)/hash/views: $(REVB_TOP_DIR)/6_final.odb FORCE
	$(call stamp,$< $(REVB_TOP_DIR)/6_final.spef flow/top/views.tcl \
		$(foreach corner,slow typical fast,$(REVB_PART_DIR)/$(PART)_$(corner).lib))

$(REVB_TOP_DIR)/$(TOP)_slow.lib $(REVB_TOP_DIR)/$(TOP).lef &: $(REVB_TOP_DIR)/hash/views | $(LIB_STAMP)
	$(call run_revb_top_views,slow)

$(REVB_TOP_DIR)/$(TOP)_typical.lib: $(REVB_TOP_DIR)/hash/views | $(LIB_STAMP)
	$(call run_revb_top_views,typical)

$(REVB_TOP_DIR)/$(TOP)_fast.lib: $(REVB_TOP_DIR)/hash/views | $(LIB_STAMP)
	$(call run_revb_top_views,fast)

$(REVB_TOP_DIR)/$(TOP).v $(REVB_TOP_DIR)/$(TOP).spef $(REVB_TOP_DIR)/$(TOP).sdc: $(REVB_TOP_DIR)/$(TOP).%: $(REVB_TOP_DIR)/hash/views
	cp $(REVB_TOP_DIR)/6_final.$* $@

revb-top-gds: $(REVB_TOP_DIR)/$(TOP).gds
revb-top-views: $(foreach view,_slow.lib _typical.lib _fast.lib .lef .v .spef .sdc,$(REVB_TOP_DIR)/$(TOP)$(view))
