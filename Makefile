SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# TOOLS AND KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := build/lib/asap7
PYTHON := python3

# Every tool run is logged with its target, wall time and peak memory in build/stages.tsv.
TIMED = $(PYTHON) scripts/timed.py
OPENROAD = $(TIMED) $@ openroad -exit -no_init -threads 4
YOSYS = $(TIMED) $@ yosys

# Yosys's ABC hangs on a long TMPDIR, and OpenROAD draws its pictures off screen.
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export PLATFORM_DIR LIB_DIR

# PARTITION
PART := bfe_part
PART_DIR ?= build/$(PART)
DESIGN_JSON ?= designs/$(PART).json
BMAC_WAYS ?=
PERIOD_PS := 941
export DESIGN_JSON BMAC_WAYS PERIOD_PS

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_COMMON := flow/common/setup.tcl flow/common/constraints.tcl flow/part/config.tcl constraints/bfe_part_func.sdc

.PHONY: all synth floorplan place cts grt route eco final gds views scan-shift scan-shift-fault report-place check-floorplan check-floorplan-fault early ci-flow check-netlist check-netlist-fault ci \
	ci-bench ci-mutants signoff signoff-part signoff-top signoff-revb signoff-revb-top part-build top-build \
	revb-build revb-top-build own-checks handoff clean-part FORCE
all: report-place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds the inputs'
# hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	@mkdir -p $(PART_DIR)/reports $(PART_DIR)/logs
	@echo "openroad $(1)"
	@BUILD_DIR=$(PART_DIR) $(OPENROAD) $(1) > $(PART_DIR)/logs/$(2).log 2>&1 \
		|| { tail -30 $(PART_DIR)/logs/$(2).log; exit 1; }
endef

# LIBRARIES
# ABC reads plain Liberty, so the kit's compressed files are unpacked into the build.
LIB_STAMP := $(LIB_DIR)/.unpacked
$(LIB_STAMP):
	@mkdir -p $(LIB_DIR)
	@for vt in LVT RVT SLVT; do for corner in SS FF TT; do \
		for group in AO_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122 \
			OA_$${vt}_$${corner}_nldm_211120 SIMPLE_$${vt}_$${corner}_nldm_211120; do \
			zcat $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$group.lib.gz > $(LIB_DIR)/asap7sc7p5t_$$group.lib; done; \
		cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(LIB_DIR)/; \
	done; done
	@touch $@

# SYNTHESIS
$(PART_DIR)/hash/synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/part/synth.tcl,BMAC_WAYS=$(BMAC_WAYS))

$(PART_DIR)/1_synth.v: $(PART_DIR)/hash/synth | $(LIB_STAMP)
	@mkdir -p $(PART_DIR)/reports $(PART_DIR)/logs
	@echo "yosys flow/part/synth.tcl"
	@BUILD_DIR=$(PART_DIR) $(YOSYS) -c flow/part/synth.tcl > $(PART_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -30 $(PART_DIR)/logs/1_synth.log; exit 1; }

$(PART_DIR)/hash/load: $(PART_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/part/load.tcl $(FLOW_COMMON))

$(PART_DIR)/1_synth.odb: $(PART_DIR)/hash/load
	$(call run_openroad,flow/part/load.tcl,1_synth)

synth: $(PART_DIR)/1_synth.odb

# FLOORPLAN AND PLACEMENT
# Each stage reads the database of the one before and writes its own.
define stage
$(PART_DIR)/hash/$(1): $(PART_DIR)/$(2) FORCE
	$$(call stamp,$$< flow/part/$(1).tcl $(FLOW_COMMON) $(4))

$(PART_DIR)/$(3): $(PART_DIR)/hash/$(1)
	$$(call run_openroad,flow/part/$(1).tcl,$(basename $(3)))
endef

$(eval $(call stage,floorplan,1_synth.odb,2_1_floorplan.odb))
$(eval $(call stage,scan_swap,2_1_floorplan.odb,2_2_scan.odb))
$(eval $(call stage,io,2_2_scan.odb,2_3_io.odb))
$(eval $(call stage,pdn,2_3_io.odb,2_floorplan.odb))
$(eval $(call stage,place_gp,2_floorplan.odb,3_1_place_gp.odb))
$(eval $(call stage,scan_stitch,3_1_place_gp.odb,3_1_scan.odb))
$(eval $(call stage,resize,3_1_scan.odb,3_2_resize.odb))
$(eval $(call stage,place_dp,3_2_resize.odb,3_place.odb))

floorplan: $(PART_DIR)/2_floorplan.odb
place: $(PART_DIR)/3_place.odb

# CLOCK TREE AND REPAIR
$(eval $(call stage,cts,3_place.odb,4_1_cts.odb))
$(eval $(call stage,repair,4_1_cts.odb,4_cts.odb))

cts: $(PART_DIR)/4_cts.odb

# ROUTING AND FILL
$(eval $(call stage,grt,4_cts.odb,5_1_grt.odb,flow/common/summary.tcl))
$(eval $(call stage,route,5_1_grt.odb,5_route.odb))

# The ECO round reads the routed database's parasitics from a session of their own.
$(PART_DIR)/hash/extract: $(PART_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/part/extract.tcl $(FLOW_COMMON))

$(PART_DIR)/5_route.spef: $(PART_DIR)/hash/extract
	$(call run_openroad,flow/part/extract.tcl,5_2_extract)

$(PART_DIR)/hash/eco: $(PART_DIR)/5_route.spef FORCE
	$(call stamp,$< $(PART_DIR)/5_route.odb flow/part/eco.tcl flow/common/eco.tcl flow/common/summary.tcl $(FLOW_COMMON))

$(PART_DIR)/5_3_eco.odb: $(PART_DIR)/hash/eco
	$(call run_openroad,flow/part/eco.tcl,5_3_eco)

$(eval $(call stage,final,5_3_eco.odb,6_final.odb,flow/common/summary.tcl))

$(PART_DIR)/6_final.def $(PART_DIR)/6_final.v $(PART_DIR)/6_final.spef: $(PART_DIR)/6_final.odb

grt: $(PART_DIR)/5_1_grt.odb
route: $(PART_DIR)/5_route.odb
eco: $(PART_DIR)/5_3_eco.odb
final: $(PART_DIR)/6_final.odb

# GDS
# Streamed by KLayout with the platform's layer map. The .lyt's LEF paths count from the DEF's folder, and a
# DEF read without them loses its vias with only a warning, so the run-time copy names every LEF in full.
# The fakeram macros have no layout and stay empty cells.
KLAYOUT_TECH := $(PART_DIR)/klayout.lyt
PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PART_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_DIR)/hash/gds: $(PART_DIR)/6_final.odb FORCE
	$(call stamp,$(PART_DIR)/6_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(PART_DIR)/6_final.gds: $(PART_DIR)/hash/gds
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(PART_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(KLAYOUT_TECH)
	@echo "klayout def2stream.py"
	@GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) $@ klayout -zz -rd design_name=$(PART) -rd in_def=$(PART_DIR)/6_final.def \
		-rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PART_DIR)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(PART_DIR)/logs/6_gds.log; exit 1; }

$(PART_DIR)/$(PART).gds: $(PART_DIR)/6_final.gds
	cp $< $@

gds: $(PART_DIR)/$(PART).gds

# VIEWS
# Liberty is written one corner a session. The slow session writes the abstract too.
define run_views
	@mkdir -p $(PART_DIR)/logs
	@echo "openroad flow/part/views.tcl ($(1))"
	@PART_DB=$(PART_DIR)/6_final.odb VIEWS_DIR=$(PART_DIR) CORNER=$(1) $(OPENROAD) flow/part/views.tcl \
		> $(PART_DIR)/logs/7_views_$(1).log 2>&1 || { tail -30 $(PART_DIR)/logs/7_views_$(1).log; exit 1; }
endef

$(PART_DIR)/hash/views: $(PART_DIR)/6_final.odb FORCE
	$(call stamp,$< $(PART_DIR)/6_final.spef flow/part/views.tcl constraints/bfe_part_views.sdc)

$(PART_DIR)/$(PART)_slow.lib $(PART_DIR)/$(PART).lef &: $(PART_DIR)/hash/views | $(LIB_STAMP)
	$(call run_views,slow)

$(PART_DIR)/$(PART)_typical.lib: $(PART_DIR)/hash/views | $(LIB_STAMP)
	$(call run_views,typical)

$(PART_DIR)/$(PART)_fast.lib: $(PART_DIR)/hash/views | $(LIB_STAMP)
	$(call run_views,fast)

$(PART_DIR)/$(PART).v $(PART_DIR)/$(PART).spef $(PART_DIR)/$(PART).sdc: $(PART_DIR)/$(PART).%: $(PART_DIR)/hash/views
	cp $(PART_DIR)/6_final.$* $@

views: $(foreach view,_slow.lib _typical.lib _fast.lib .lef .v .spef .sdc,$(PART_DIR)/$(PART)$(view))

$(PART_DIR)/hash/report_place: $(PART_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/part/report_place.tcl $(FLOW_COMMON))

$(PART_DIR)/reports/place_summary.txt: $(PART_DIR)/hash/report_place
	$(call run_openroad,flow/part/report_place.tcl,3_report)

report-place: $(PART_DIR)/reports/place_summary.txt
	@cat $<

# CHECKS
check-floorplan: $(PART_DIR)/3_place.odb
	@CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PART_DIR)/logs/check_floorplan.log \
		| grep -E '^(FAIL|OPEN|FLOORPLAN)'

# The check must refuse a copy of the placed design with one B-MAC way turned to face the die edge and the
# next way dropped onto it.
check-floorplan-fault: $(PART_DIR)/3_place.odb
	@mkdir -p $(PART_DIR)/test
	@BUILD_DIR=$(PART_DIR) $(OPENROAD) tests/cases/turn_macro.tcl > $(PART_DIR)/logs/turn_macro.log 2>&1 \
		|| { tail -20 $(PART_DIR)/logs/turn_macro.log; exit 1; }
	@if CHECK_DB=$(PART_DIR)/test/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(PART_DIR)/logs/check_turned_macro.log 2>&1; then \
		echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep -E '^FAIL macro_orientation' $(PART_DIR)/logs/check_turned_macro.log
	@grep -E '^FAIL macro_gap' $(PART_DIR)/logs/check_turned_macro.log
	@echo "check_floorplan refused the turned macro and the abutted pair"

# SCAN SHIFT
# A random stream is shifted through every chain of the netlist, and the fault test must see a cut chain fail.
SCAN_NETLIST ?= $(PART_DIR)/6_final.v
SCAN_LENGTHS := $(PART_DIR)/reports/scan_lengths.txt

scan-shift: $(SCAN_NETLIST)
	@tests/scan_shift.sh $< $(SCAN_LENGTHS) $(PART_DIR)/test/shift > $(PART_DIR)/logs/scan_shift.log 2>&1 \
		|| { tail -12 $(PART_DIR)/logs/scan_shift.log; exit 1; }
	@tail -10 $(PART_DIR)/logs/scan_shift.log | grep -E '^(chain|SCAN)'

scan-shift-fault: $(SCAN_NETLIST)
	@$(PYTHON) tests/cases/break_chain.py $< $(PART_DIR)/reports/scan_chains.txt 3 $(PART_DIR)/test/broken_chain.v
	@if tests/scan_shift.sh $(PART_DIR)/test/broken_chain.v $(SCAN_LENGTHS) $(PART_DIR)/test/shift_broken \
		> $(PART_DIR)/logs/scan_shift_broken.log 2>&1; then echo "the shift test passed a cut chain"; exit 1; fi
	@grep -E '^(chain 3|SCAN)' $(PART_DIR)/logs/scan_shift_broken.log
	@echo "the shift test refused the cut chain"

early: $(PART_DIR)/3_place.odb
	signoff run signoff/$(PART).toml --early $< --out build/signoff/flow-early

ci-flow: report-place early check-floorplan-fault check-floorplan check-netlist check-netlist-fault fourstate fourstate-fault \
	sram-arcs sram-arcs-fault

# CI
# The sign-off command's lock, design, bench, coverage and mutant checks, then the partition through global
# placement.
ci: ci-bench ci-mutants ci-flow top-early

# Coverage runs from RTL freeze on.
ci-bench:
	signoff run signoff/$(PART).toml --only lock,design,bench,coverage --out build/signoff/ci-bench-part
	signoff run signoff/bfe_top.toml --only lock,design,bench,coverage --out build/signoff/ci-bench-top

ci-mutants:
	signoff run signoff/$(PART).toml --only mutants --out build/signoff/ci-mutants-part
	signoff run signoff/bfe_top.toml --only mutants --out build/signoff/ci-mutants-top

# NETLIST CHECK
# The synthesised base netlist keeps the revision B inputs and the reserved result register.
check-netlist: $(PART_DIR)/1_synth.odb
	@CHECK_DB=$< BUILD_DIR=$(PART_DIR) $(OPENROAD) scripts/check_netlist.tcl 2>&1 \
		| tee $(PART_DIR)/logs/check_netlist.log | grep -E '^(PASS|FAIL|NETLIST)'

check-netlist-fault: $(PART_DIR)/1_synth.odb
	@mkdir -p $(PART_DIR)/test
	@CHECK_DB=$< FAULT_DB=$(PART_DIR)/test/folded_reserved.odb $(OPENROAD) tests/cases/fold_reserved_flop.tcl \
		> $(PART_DIR)/logs/fold_reserved.log 2>&1 || { tail -20 $(PART_DIR)/logs/fold_reserved.log; exit 1; }
	@if CHECK_DB=$(PART_DIR)/test/folded_reserved.odb BUILD_DIR=$(PART_DIR) $(OPENROAD) scripts/check_netlist.tcl \
		> $(PART_DIR)/logs/check_folded_reserved.log 2>&1; then \
		echo "check_netlist passed a folded reserved register"; exit 1; fi
	@grep -E '^FAIL reserved_register' $(PART_DIR)/logs/check_folded_reserved.log
	@echo "check_netlist refused the folded reserved register"

# SIGN-OFF
# make signoff builds both levels of both revisions from their sources, runs the sign-off command on each and
# our own checks, and collects the hand-off. Under make -j the partition's sign-off and revision B of the
# partition run beside the top's build. A top sign-off holds about 28 GB, so the two run one after the other,
# and only once the top's last router has finished. Each sign-off that passes leaves NAME.pass, stamped by
# the content of what it reads, so a second invocation goes on where the first stopped.
# make signoff SIGNOFF_FLAGS=--release applies the release bars. The configurations named in SIGNOFF_RECORD
# write their figures to runs/signoff.csv, for a run after a change that moves them.
SIGNOFF_DIR := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=
PART_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 8
SIGNOFF_SOURCES = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh constraints/*.sdc designs/*.json)) \
	signoff/pending

# folder, configuration, jobs
define run_signoff
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $@
	@echo "signoff run signoff/$(2).toml $(SIGNOFF_FLAGS) $(if $(filter $(2),$(SIGNOFF_RECORD)),--record)"
	@-$(TIMED) $@ signoff run signoff/$(2).toml $(SIGNOFF_FLAGS) $(if $(filter $(2),$(SIGNOFF_RECORD)),--record) \
		-j $(3) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1
	@grep -E '^[A-Z/]+ ' $(SIGNOFF_DIR)/$(1).log
	@tail -1 $(SIGNOFF_DIR)/$(1).log | grep -q '^SIGNOFF PASS' || { echo "signoff/$(2).toml is not signed off"; exit 1; }
	@touch $@
endef

# BUILDS
# Each branch is made by a make of its own, since the top and revision B read the partition's files as they
# lie and name none of its stages. Their syntheses need no partition file and start at once. Their folders
# are set in the make files included below, hence the second expansion.
.SECONDEXPANSION:

part-build: gds views scan-shift scan-shift-fault check-netlist check-netlist-fault check-floorplan \
	check-floorplan-fault

top-build: views $$(TOP_DIR)/1_synth.v
	$(MAKE) top-gds top-views

revb-build: gds views $$(REVB_PART_DIR)/1_synth.v
	$(MAKE) revb-gds revb-views revb-scan revb-scan-fault check-revb-clock check-revb-clock-fault

revb-top-build: top-build revb-build
	$(MAKE) revb-top-db revb-top-gds revb-top-views

# SIGN-OFF RUNS
$(SIGNOFF_DIR)/hash/bfe_part: part-build $$(SRAM_LIBS) sram-arcs FORCE
	$(call stamp,signoff/bfe_part.toml signoff/bfe_part.limits.toml $(SIGNOFF_SOURCES) $(SRAM_LIBS) \
		$(PART_DIR)/1_synth.v $(PART_DIR)/6_final.odb $(PART_DIR)/$(PART).gds,$(SIGNOFF_FLAGS))

$(SIGNOFF_DIR)/bfe_part.pass: $(SIGNOFF_DIR)/hash/bfe_part
	$(call run_signoff,bfe_part,bfe_part,$(PART_SIGNOFF_JOBS))

$(SIGNOFF_DIR)/hash/revb: revb-build $$(SRAM_LIBS) sram-arcs FORCE
	$(call stamp,signoff/bfe_part_revb.toml signoff/bfe_part.limits.toml $(SIGNOFF_SOURCES) $(SRAM_LIBS) \
		$(REVB_DIR)/rtl/.patched $(REVB_PART_DIR)/1_synth.v $(REVB_PART_DIR)/6_final.odb $(PART_DIR)/6_final.odb \
		$(REVB_PART_DIR)/$(PART).gds,$(SIGNOFF_FLAGS))

$(SIGNOFF_DIR)/revb.pass: $(SIGNOFF_DIR)/hash/revb
	$(call run_signoff,revb,bfe_part_revb,$(PART_SIGNOFF_JOBS))

TOP_SIGNOFF_COMMON = signoff/bfe_top.limits.toml signoff/bfe_top.common.toml $(SIGNOFF_SOURCES) $(SRAM_LIBS) \
	$(TOP_DIR)/1_synth.v

$(SIGNOFF_DIR)/hash/bfe_top: top-build $$(SRAM_LIBS) sram-arcs FORCE
	$(call stamp,signoff/bfe_top.toml $(TOP_SIGNOFF_COMMON) $(TOP_DIR)/6_final.odb $(TOP_DIR)/$(TOP).gds \
		$(foreach view,.lef .gds _slow.lib _typical.lib _fast.lib,$(PART_DIR)/$(PART)$(view)),$(SIGNOFF_FLAGS))

$(SIGNOFF_DIR)/bfe_top.pass: $(SIGNOFF_DIR)/hash/bfe_top $(SIGNOFF_DIR)/bfe_part.pass
	$(call run_signoff,bfe_top,bfe_top,$(TOP_SIGNOFF_JOBS))

$(SIGNOFF_DIR)/hash/bfe_top_revb: revb-top-build $$(SRAM_LIBS) sram-arcs FORCE
	$(call stamp,signoff/bfe_top_revb.toml $(TOP_SIGNOFF_COMMON) $(REVB_TOP_DIR)/6_final.odb \
		$(REVB_TOP_DIR)/$(TOP).gds $(TOP_DIR)/6_final.odb \
		$(foreach view,.lef .gds _slow.lib _typical.lib _fast.lib,$(REVB_PART_DIR)/$(PART)$(view)),$(SIGNOFF_FLAGS))

$(SIGNOFF_DIR)/bfe_top_revb.pass: $(SIGNOFF_DIR)/hash/bfe_top_revb $(SIGNOFF_DIR)/revb.pass | $(SIGNOFF_DIR)/bfe_top.pass
	$(call run_signoff,bfe_top_revb,bfe_top_revb,$(TOP_SIGNOFF_JOBS))

signoff-part: $(SIGNOFF_DIR)/bfe_part.pass
signoff-revb: $(SIGNOFF_DIR)/revb.pass
signoff-top: $(SIGNOFF_DIR)/bfe_top.pass
signoff-revb-top: $(SIGNOFF_DIR)/bfe_top_revb.pass

# OWN CHECKS
# One at a time, since they run beside a top sign-off, which peaks at about 30 GB with its routing check. Flat timing of revision B reads its own netlists and
# parasitics, in a folder of its own.
own-checks: top-build revb-top-build
	$(MAKE) -j1 check-targets-part check-targets-top check-targets-fault fourstate fourstate-fault \
		top-scan-shift top-scan-shift-fault sram-arcs-fault
	$(MAKE) -j1 top-scan-shift SCAN_TOP_NETLIST=$(REVB_TOP_DIR)/6_final.v SCAN_PART_DIR=$(REVB_PART_DIR) \
		SCAN_TOP_DIR=build/checks/scan_top_revb
	$(MAKE) -j1 flat-timing flat-timing-fault FLAT_SIDE_BY_SIDE=0
	$(MAKE) -j1 flat-timing FLAT_SIDE_BY_SIDE=0 FLAT_DIR=build/flat_revb TOP_NETLIST=$(REVB_TOP_DIR)/6_final.v \
		TOP_SPEF=$(REVB_TOP_DIR)/6_final.spef PART_NETLIST=$(REVB_PART_DIR)/6_final.v \
		PART_SPEF=$(REVB_PART_DIR)/6_final.spef

signoff: signoff-part signoff-revb signoff-top signoff-revb-top own-checks
	$(MAKE) handoff

# HAND-OFF
# Both revisions at both levels, from the files that their sign-off passed, with a manifest.
handoff:
	@rm -rf build/handoff
	@$(TIMED) $@ $(PYTHON) scripts/handoff.py --out build/handoff

clean-part:
	rm -rf $(PART_DIR)

FORCE:

include flow/top/top.mk
include tests/fourstate/fourstate.mk
include scripts/checks.mk
include scripts/flat.mk
include eco/revb/revb.mk
include scripts/eco_clock.mk
include tests/scan_top.mk
include scripts/drc_window.mk
include formal/mutants/mutants.mk
include scripts/correlate.mk
include scripts/sram_views.mk
