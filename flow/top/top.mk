# TOP
TOP := bfe_top
TOP_DIR ?= build/$(TOP)
TOP_DESIGN ?= designs/$(TOP).json
PART_VIEWS ?= $(PART_DIR)
PART_DB ?= $(PART_DIR)/6_final.odb

TOP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_COMMON := flow/common/setup.tcl flow/top/setup.tcl flow/top/config.tcl flow/top/rc.tcl constraints/bfe_top_func.sdc
TOP_VIEWS := $(PART_VIEWS)/bfe_part.lef $(PART_VIEWS)/bfe_part_slow.lib $(PART_VIEWS)/bfe_part_fast.lib

.PHONY: top-part-views top-views top-eco top-bump-sources top-synth top-floorplan top-place top-report-place top-cts top-grt top-route top-final top-gds \
	top-early clean-top

define run_top
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	@echo "openroad $(1)"
	@$(3) BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(PART_VIEWS) $(OPENROAD) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 \
		|| { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

# PARTITION VIEWS
# By default the top reads the partition's hand-off views, the same that sign-off reads. Given another folder
# and database, the top can start on views of a placed or routed partition, written one corner a session.
ifneq ($(PART_VIEWS),$(PART_DIR))
define run_part_views
	@mkdir -p $(PART_VIEWS)
	@echo "openroad flow/part/views.tcl ($(1), $(PART_DB))"
	@CORNER=$(1) PART_DB=$(PART_DB) VIEWS_DIR=$(PART_VIEWS) $(OPENROAD) flow/part/views.tcl \
		> $(PART_VIEWS)/$(1).log 2>&1 || { tail -30 $(PART_VIEWS)/$(1).log; exit 1; }
endef

$(PART_VIEWS)/hash/views: $(PART_DB) FORCE
	$(call stamp,$< $(wildcard $(basename $(PART_DB)).spef) flow/part/views.tcl constraints/bfe_part_views.sdc)

$(PART_VIEWS)/bfe_part_slow.lib $(PART_VIEWS)/bfe_part.lef &: $(PART_VIEWS)/hash/views | $(LIB_STAMP)
	$(call run_part_views,slow)

$(PART_VIEWS)/bfe_part_fast.lib: $(PART_VIEWS)/hash/views | $(LIB_STAMP)
	$(call run_part_views,fast)

$(PART_VIEWS)/bfe_part_typical.lib: $(PART_VIEWS)/hash/views | $(LIB_STAMP)
	$(call run_part_views,typical)
endif

top-part-views: $(TOP_VIEWS) $(PART_VIEWS)/bfe_part_typical.lib

# SYNTHESIS
$(TOP_DIR)/hash/synth: FORCE
	@test -f $(TOP_DESIGN) || { echo "$(TOP_DESIGN) is missing"; exit 1; }
	$(call stamp,$(TOP_DESIGN) $(TOP_RTL_FILES) flow/top/synth.tcl)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/hash/synth | $(LIB_STAMP)
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	@echo "yosys flow/top/synth.tcl"
	@BUILD_DIR=$(TOP_DIR) DESIGN_JSON=$(TOP_DESIGN) $(YOSYS) -c flow/top/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -30 $(TOP_DIR)/logs/1_synth.log; exit 1; }

# The partition's hand-off views are read as they lie, so that no top target starts a partition stage. Early
# views in a folder of their own are made here.
ifneq ($(PART_VIEWS),$(PART_DIR))
TOP_VIEW_DEPS := $(TOP_VIEWS)
endif

$(TOP_DIR)/hash/load: $(TOP_DIR)/1_synth.v $(TOP_VIEW_DEPS) FORCE
	$(call stamp,$< $(TOP_VIEWS) flow/top/load.tcl $(TOP_COMMON))

$(TOP_DIR)/1_synth.odb: $(TOP_DIR)/hash/load
	$(call run_top,flow/top/load.tcl,1_synth_odb)

top-synth: $(TOP_DIR)/1_synth.odb

# FLOORPLAN AND PLACEMENT
# Every stage times the partitions by their views, so their content is part of each stamp.
define top_stage
$(TOP_DIR)/hash/$(1): $(TOP_DIR)/$(2) FORCE
	$$(call stamp,$$< flow/top/$(1).tcl $(TOP_COMMON) $(TOP_VIEWS) $(4))

$(TOP_DIR)/$(3): $(TOP_DIR)/hash/$(1)
	$$(call run_top,flow/top/$(1).tcl,$(basename $(3)))
endef

$(eval $(call top_stage,floorplan,1_synth.odb,2_1_floorplan.odb))
$(eval $(call top_stage,scan_swap,2_1_floorplan.odb,2_2_scan.odb))
$(eval $(call top_stage,io,2_2_scan.odb,2_3_io.odb))
$(eval $(call top_stage,pdn,2_3_io.odb,2_floorplan.odb))
$(eval $(call top_stage,place_gp,2_floorplan.odb,3_1_place_gp.odb))
$(eval $(call top_stage,scan_stitch,3_1_place_gp.odb,3_1_scan.odb))
$(eval $(call top_stage,resize,3_1_scan.odb,3_2_resize.odb))
$(eval $(call top_stage,place_dp,3_2_resize.odb,3_place.odb))

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb

# CLOCK TREE, ROUTING AND FILL
$(eval $(call top_stage,cts,3_place.odb,4_1_cts.odb))
$(eval $(call top_stage,repair,4_1_cts.odb,4_cts.odb))
$(eval $(call top_stage,grt,4_cts.odb,5_1_grt.odb,flow/top/partitions.tcl))
$(eval $(call top_stage,route,5_1_grt.odb,5_route.odb))

# The ECO round reads the routed database's parasitics from a session of their own.
$(TOP_DIR)/hash/extract: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/top/extract.tcl $(TOP_COMMON))

$(TOP_DIR)/5_route.spef: $(TOP_DIR)/hash/extract
	$(call run_top,flow/top/extract.tcl,5_2_extract)

$(TOP_DIR)/hash/eco: $(TOP_DIR)/5_route.spef FORCE
	$(call stamp,$< $(TOP_DIR)/5_route.odb flow/top/eco.tcl flow/top/partitions.tcl flow/common/eco.tcl flow/common/summary.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/hash/eco
	$(call run_top,flow/top/eco.tcl,5_3_eco)

$(eval $(call top_stage,final,5_3_eco.odb,6_final.odb))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-final: $(TOP_DIR)/6_final.odb

# GDS
# The partition's own GDS is merged in by name, with the same run-time .lyt as the partition's stream. The
# partition abstract must be the one that the top was routed with.
PART_GDS ?= $(PART_DIR)/$(PART).gds
TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TOP_DIR)/hash/gds: $(TOP_DIR)/6_final.odb FORCE
	$(call stamp,$(TOP_DIR)/6_final.def $(PART_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt)

# $(1) is the partition's GDS, $(2) the folder of the top's DEF, the run-time .lyt and the log, $(3) the
# partition's abstract.
define stream_top
	@test -f $(1) || { echo "$(1) is missing"; exit 1; }
	@mkdir -p $(2)/logs
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_CELL_LEFS) $(3),<lef-files>$(abspath $(lef))</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(2)/klayout.lyt
	@echo "klayout def2stream.py ($(TOP), $(1))"
	@GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) $@ klayout -zz -rd design_name=$(TOP) -rd in_def=$(2)/6_final.def \
		-rd in_files="$(PART_CELL_GDS) $(1)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(2)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(2)/logs/6_gds.log; exit 1; }
endef

$(TOP_DIR)/$(TOP).gds: $(TOP_DIR)/hash/gds
	$(call stream_top,$(PART_GDS),$(TOP_DIR),$(PART_VIEWS)/bfe_part.lef)

top-gds: $(TOP_DIR)/$(TOP).gds

# HAND-OFF VIEWS
# Liberty one corner a session, with the partition's view of the same corner. The slow session writes the
# abstract too.
define run_top_views
	@mkdir -p $(TOP_DIR)/logs
	@echo "openroad flow/top/views.tcl ($(1))"
	@BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(PART_VIEWS) CORNER=$(1) $(OPENROAD) flow/top/views.tcl \
		> $(TOP_DIR)/logs/7_views_$(1).log 2>&1 || { tail -30 $(TOP_DIR)/logs/7_views_$(1).log; exit 1; }
endef

$(TOP_DIR)/hash/views: $(TOP_DIR)/6_final.odb FORCE
	$(call stamp,$< $(TOP_DIR)/6_final.spef $(PART_VIEWS)/bfe_part_typical.lib flow/top/views.tcl $(TOP_VIEWS))

$(TOP_DIR)/$(TOP)_slow.lib $(TOP_DIR)/$(TOP).lef &: $(TOP_DIR)/hash/views | $(LIB_STAMP)
	$(call run_top_views,slow)

$(TOP_DIR)/$(TOP)_typical.lib: $(TOP_DIR)/hash/views | $(LIB_STAMP)
	$(call run_top_views,typical)

$(TOP_DIR)/$(TOP)_fast.lib: $(TOP_DIR)/hash/views | $(LIB_STAMP)
	$(call run_top_views,fast)

$(TOP_DIR)/$(TOP).v $(TOP_DIR)/$(TOP).spef $(TOP_DIR)/$(TOP).sdc: $(TOP_DIR)/$(TOP).%: $(TOP_DIR)/hash/views
	cp $(TOP_DIR)/6_final.$* $@

top-views: $(foreach view,_slow.lib _typical.lib _fast.lib .lef .v .spef .sdc,$(TOP_DIR)/$(TOP)$(view))

$(TOP_DIR)/hash/report_place: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/top/report_place.tcl $(TOP_COMMON))

$(TOP_DIR)/reports/place_summary.txt: $(TOP_DIR)/hash/report_place
	$(call run_top,flow/top/report_place.tcl,3_report)

top-report-place: $(TOP_DIR)/reports/place_summary.txt
	@cat $<

# EARLY SIGN-OFF
top-early: $(TOP_DIR)/1_synth.v
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/flowtop-early

clean-top:
	rm -rf $(TOP_DIR)

# BUMP SOURCES
# Prints the [power] sources for signoff/bfe_top.common.toml from the straps of the floorplan.
top-bump-sources: $(TOP_DIR)/2_floorplan.odb
	@BUMP_DB=$< $(OPENROAD) -no_splash scripts/bump_sources.tcl | grep -v '^\['
