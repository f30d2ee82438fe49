# Layout stages, from the synthesized netlist to the routed design, its GDS and the partition's views

LAYOUT_LEVELS := event_partition stub_finder
LAYOUT_THREADS ?= 4
LAYOUT_CORNERS := slow typ fast
PARTITION_VIEWS := build/event_partition/views
PLATFORM_DIR = $(or $(FLOW_HOME),$(error FLOW_HOME is not set))/platforms/ihp-sg13g2
OPENROAD ?= openroad
PYTHON_EXE ?= python3

LAYOUT_SDC_event_partition ?= constraints/event_partition_func.sdc
LAYOUT_SDC_stub_finder ?= constraints/stub_finder_func.sdc

# The top's clock trunks are built by a script of their own inside the tree stage
CTS_SCRIPTS_stub_finder := flow/clock_trunk.tcl

PLACED_NETLIST_event_partition := build/event_partition/3_1_gplace.v
AUDIT_LAYOUT_event_partition := build/event_partition/3_2_place.def
AUDIT_LAYOUT_stub_finder := build/stub_finder/3_2_place.def
$(LAYOUT_LEVELS:%=audit-%): audit-%: build/%/3_2_place.def

# Stage stamps
# Every stage depends on build/LEVEL/STAGE.sha, the hash of what it reads: its scripts, the settings, the
# constraints, the libraries and the output stamp (STAGE.done) of the stage before it. The stamp is rewritten only
# when that hash changes, so a stage is redone when the content of an input changes and never for a file's date
# alone. STAGE.done holds the hash of what the stage wrote.
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version)

PLATFORM_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_VIEWS = $(PLATFORM_LEF) \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
sram_views = $(foreach macro,$1,$(KIT)/sg13g2_sram/lef/$(macro).lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT)/sg13g2_sram/lib/$(macro)_$(corner).lib))
LAYOUT_VIEWS_event_partition = $(KIT_VIEWS) $(call sram_views,RM_IHPSG13_2P_256x32_c2_bm_bist)
LAYOUT_VIEWS_stub_finder = $(KIT_VIEWS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist) \
	$(PARTITION_VIEWS)/event_partition.lef $(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib)

LAYOUT_COMMON = flow/common.tcl flow/reports.tcl flow/$1/settings.tcl $(CELLS)/dont_use.txt $(LAYOUT_VIEWS_$1)
layout_constraints = constraints/$1_func.sdc constraints/$1_ports.sdc /opt/signoff/sdc.tcl $(PLATFORM_DIR)/setRC.tcl

# $(call layout_stage,LEVEL,SCRIPT,LOG,VARIABLES): one stage script of a level, its log in build/LEVEL/LOG.log
define layout_stage
LEVEL=$1 BUILD_DIR=build/$1 NETLIST=build/$1/1_synth.v SDC=$(LAYOUT_SDC_$1) \
	DONT_USE=$(CELLS)/dont_use.txt THREADS=$(LAYOUT_THREADS) BLOCK_VIEWS=$(PARTITION_VIEWS) $(4) \
	$(LAYOUT_TOOL) -exit $2 > build/$1/$3.log 2>&1 || { tail -n 40 build/$1/$3.log; exit 1; }
endef

# $(call stage_rules,LEVEL,STAGE,SCRIPT,UPSTREAM,INPUTS,OUTPUTS,VARIABLES): the stamp and the run of one stage
define stage_rules
build/$1/$2.sha: $(if $4,build/$1/$4.done) $(call LAYOUT_COMMON,$1) $5 FORCE
	@$$(call stamp,$$@,$3 $(call LAYOUT_COMMON,$1) $5 $(if $4,build/$1/$4.done),$$(LAYOUT_VERSION) $7)

build/$1/$2.done $(6:%=build/$1/%) &: build/$1/$2.sha
	$$(call layout_stage,$1,$3,$2,$7)
	cd build/$1 && sha256sum $6 > $2.done
endef

define level_rules
$(call stage_rules,$1,2_1_floorplan,flow/$1/floorplan.tcl,,\
	flow/pins.tcl flow/tracks.tcl build/$1/1_synth.v,2_1_floorplan.odb)
$(call stage_rules,$1,2_2_scan,flow/scan_swap.tcl,2_1_floorplan,,2_2_scan.odb 2_2_scan.def)
$(call stage_rules,$1,2_3_grid,flow/power_grid.tcl,2_2_scan,,2_3_grid.odb)
$(call stage_rules,$1,3_1_gplace,flow/global_place.tcl,2_3_grid,\
	flow/spare_cells.tcl flow/scan_stitch.tcl $(call layout_constraints,$1),3_1_gplace.odb 3_1_gplace.def 3_1_gplace.v)
$(call stage_rules,$1,3_2_place,flow/place.tcl,3_1_gplace,\
	flow/reset_tree.tcl $(call layout_constraints,$1),3_2_place.odb 3_2_place.def 3_2_place.v)
$(call stage_rules,$1,4_cts,flow/cts.tcl,3_2_place,\
	$(CTS_SCRIPTS_$1) $(call layout_constraints,$1),4_cts.odb 4_cts.def,CORNERS="slow fast")
$(call stage_rules,$1,5_2_route,flow/route.tcl,4_cts,\
	$(call layout_constraints,$1),5_2_route.odb 5_2_route.def,CORNERS="slow fast")
$(call stage_rules,$1,5_3_eco,flow/eco.tcl,5_2_route,\
	$(call layout_constraints,$1) $(PLATFORM_DIR)/rcx_patterns.rules,5_3_eco.odb 5_3_eco.def,CORNERS="slow fast")
$(call stage_rules,$1,6_final,flow/finish.tcl,5_3_eco,,6_final.odb 6_final.def 6_final.v)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: layout layout-final layout-pictures route-pictures check-floorplan test-check-floorplan abstract-event_partition views-event_partition
.PHONY: $(foreach stage,floorplan gplace place cts route eco finish gds grt check-floorplan audit-final,\
	$(LAYOUT_LEVELS:%=$(stage)-%))

layout: $(LAYOUT_LEVELS:%=place-%) check-floorplan layout-pictures
layout-final: $(LAYOUT_LEVELS:%=gds-%) views-event_partition route-pictures

$(LAYOUT_LEVELS:%=floorplan-%): floorplan-%: build/%/2_3_grid.done
$(LAYOUT_LEVELS:%=gplace-%): gplace-%: build/%/3_1_gplace.done
$(LAYOUT_LEVELS:%=place-%): place-%: build/%/3_2_place.done
$(LAYOUT_LEVELS:%=cts-%): cts-%: build/%/4_cts.done
$(LAYOUT_LEVELS:%=route-%): route-%: build/%/5_2_route.done
$(LAYOUT_LEVELS:%=eco-%): eco-%: build/%/5_3_eco.done
$(LAYOUT_LEVELS:%=finish-%): finish-%: build/%/6_final.done
$(LAYOUT_LEVELS:%=gds-%): gds-%: build/%/6_final.gds

# Global route alone, for trying settings: it writes build/LEVEL/5_1_grt.odb and its reports, and no stamp
$(LAYOUT_LEVELS:%=grt-%): grt-%: build/%/4_cts.done
	$(call layout_stage,$*,flow/route.tcl,5_1_grt,CORNERS="slow fast" GLOBAL_ROUTE_ONLY=1)

# GDS
# The kit's cells and SRAMs, and at the top the partition's own GDS, replace the views of the routed DEF. The top
# names the partition's SRAM too, so that the partition's copy of it keeps the kit's name.
LAYOUT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_LEF_event_partition := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_LEF_stub_finder := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PARTITION_VIEWS)/event_partition.lef
GDS_CELLS_event_partition := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
GDS_CELLS_stub_finder := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
GDS_BLOCKS_stub_finder := build/event_partition/6_final.gds
# Layout-free placeholders inside the kit's SRAMs
GDS_ALLOW_EMPTY := $(foreach cell,CORNER EDGE_TB LE_con_corner LE_con_edge_lr LE_con_tap_lr POWER_ramtap TAP TAP_LR,\
	RM_IHPSG13_2P_BITKIT_16x2_$(cell))
gds_inputs = scripts/merge_gds.py $(LAYOUT_MAP) $(PLATFORM_LEF) $(GDS_LEF_$1) $(GDS_CELLS_$1) $(GDS_BLOCKS_$1) \
	build/$1/6_final.done

$(LAYOUT_LEVELS:%=build/%/6_final.gds.sha): build/%/6_final.gds.sha: build/%/6_final.done FORCE
	@$(call stamp,$@,$(call gds_inputs,$*),$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

build/stub_finder/6_final.gds.sha: $(GDS_BLOCKS_stub_finder) $(GDS_LEF_stub_finder)

$(LAYOUT_LEVELS:%=build/%/6_final.gds): build/%/6_final.gds: build/%/6_final.gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def build/$*/6_final.def --map $(LAYOUT_MAP) \
		$(foreach lef,$(PLATFORM_LEF) $(GDS_LEF_$*),--lef $(lef)) \
		$(GDS_CELLS_$*:%=--gds %) $(GDS_BLOCKS_$*:%=--block %) $(GDS_ALLOW_EMPTY:%=--allow-empty %) \
		--out $@.new > build/$*/6_final_gds.log 2>&1 || { cat build/$*/6_final_gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@

# Partition views, from the routed partition, one session a corner
# Each corner's model is written on sign-off's parasitics of that corner and with the cell Liberty that sign-off
# reads, so that the top is timed through the partition as sign-off times the partition. PARTITION_SIGNOFF names the
# run that gives the parasitics: by default a run of the parasitics check alone (about half a minute), and in
# make signoff the partition's whole run.
SIGNOFF_CELL_LIB_DIR = $(PLATFORM_DIR)/lib
SIGNOFF_CELL_LIBS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(SIGNOFF_CELL_LIB_DIR)/sg13g2_stdcell_$(corner).lib)
PARASITICS_RUN := build/signoff/event_partition.parasitics
PARTITION_SIGNOFF ?= $(PARASITICS_RUN)
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
partition_spef = $(PARTITION_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$1).spef

$(foreach corner,$(LAYOUT_CORNERS),$(PARASITICS_RUN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) &: \
		build/event_partition/6_final.done
	$(SIGNOFF) run signoff/event_partition.toml --only parasitics -j $(SIGNOFF_CORES) --out $(PARASITICS_RUN) \
		> build/event_partition/parasitics_run.log 2>&1 || { tail -n 20 build/event_partition/parasitics_run.log; exit 1; }

abstract-event_partition: views-event_partition
views-event_partition: $(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib) $(PARTITION_VIEWS)/event_partition.lef

$(LAYOUT_CORNERS:%=build/event_partition/views_%.sha): build/event_partition/views_%.sha: \
		build/event_partition/6_final.done FORCE
	@$(call stamp,$@,flow/abstract.tcl flow/handoff_common.tcl $(call LAYOUT_COMMON,event_partition) \
		$(call layout_constraints,event_partition) $(SIGNOFF_CELL_LIBS) $(call partition_spef,$*) \
		build/event_partition/6_final.done,$(LAYOUT_VERSION) $*)

$(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib): $(PARTITION_VIEWS)/event_partition_%.lib: \
		build/event_partition/views_%.sha
	$(call layout_stage,event_partition,flow/abstract.tcl,views_$*,CORNERS=$* CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) \
		PARTITION_SPEF=$(call partition_spef,$*) REFERENCE_REPORT=build/event_partition/views_$*_reference.txt)

$(foreach corner,$(LAYOUT_CORNERS),$(eval build/event_partition/views_$(corner).sha: $(call partition_spef,$(corner))))

$(PARTITION_VIEWS)/event_partition.lef: $(PARTITION_VIEWS)/event_partition_slow.lib

# Cell audit of the final database and netlist
$(LAYOUT_LEVELS:%=audit-final-%): audit-final-%: build/%/6_final.done $(CELLS)/approved.txt
	for design in build/$*/6_final.v build/$*/6_final.def; do \
		python3 scripts/audit_cells.py --approved $(CELLS)/approved.txt --physical $(CELLS)/physical.txt \
			$(MACROS:%=--macro %) $$design | tee $$design.audit; \
	done

# Floorplan and scan targets
check_floorplan = LEVEL=$1 FLOORPLAN_DEF=build/$1/2_2_scan.def PLACED_DEF=build/$1/3_2_place.def \
	BLOCK_VIEWS=$(PARTITION_VIEWS) $(2) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT_LEVELS:%=check-floorplan-%)

$(LAYOUT_LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/2_2_scan.done build/%/3_2_place.done
	$(call check_floorplan,$*) 2>&1 | tee build/$*/check_floorplan.log

# Each case breaks one target on a placed level, and the check must fail naming it
test-check-floorplan: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/2_2_scan.done build/$(level)/3_2_place.done)
	for level in $(LAYOUT_LEVELS); do \
		mkdir -p build/$$level/tests; \
		for case in tests/cases/floorplan_$${level}_*.tcl; do \
			report=build/$$level/tests/$$(basename $$case .tcl).log; \
			status=0; \
			$(call check_floorplan,$$level,CASE=$$case) > $$report 2>&1 || status=$$?; \
			grep '^FAIL' $$report || true; \
			if [ $$status -eq 0 ]; then echo "$$case: the check passed"; exit 1; fi; \
			grep -q 'expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
			grep 'expect:' $$case | sed 's/.*expect: *//' | while read -r line; do \
				grep -qF -- "$$line" $$report || { echo "$$case: '$$line' not reported"; exit 1; }; \
			done; \
		done; \
	done
	@echo "test-check-floorplan: every case failed as expected"

# Pictures of the placed and the routed levels
LAYOUT_PICTURES := $(foreach level,$(LAYOUT_LEVELS),build/$(level)/3_2_place.png build/$(level)/6_final.png)
layout-pictures: $(LAYOUT_LEVELS:%=build/%/3_2_place.png)
route-pictures: $(LAYOUT_LEVELS:%=build/%/6_final.png)

$(LAYOUT_PICTURES:%=%.sha): build/%.png.sha: build/%.done FORCE
	@$(call stamp,$@,scripts/layout_picture.tcl build/$*.done $(filter %.lef,$(LAYOUT_VIEWS_$(firstword $(subst /, ,$*)))),)

$(LAYOUT_PICTURES): build/%.png: build/%.png.sha
	LEVEL=$(firstword $(subst /, ,$*)) DEF=build/$*.def PICTURE=$@ BLOCK_VIEWS=$(PARTITION_VIEWS) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit scripts/layout_picture.tcl > build/$*_picture.log 2>&1 \
		|| { tail -n 20 build/$*_picture.log; exit 1; }

# Routing congestion map of the partition after global route
# The router draws no pictures, so OpenROAD routes the clock tree DEF again with the flow's settings.
CONGESTION_MAP := build/event_partition/5_1_grt_congestion.png
.PHONY: congestion-map-event_partition
congestion-map-event_partition: $(CONGESTION_MAP)

$(CONGESTION_MAP).sha: build/event_partition/4_cts.done FORCE
	@$(call stamp,$@,scripts/congestion_map.tcl $(call LAYOUT_COMMON,event_partition) \
		$(call layout_constraints,event_partition) build/event_partition/4_cts.done,$(shell $(OPENROAD) -version))

$(CONGESTION_MAP): $(CONGESTION_MAP).sha
	LEVEL=event_partition BUILD_DIR=build/event_partition SDC=$(LAYOUT_SDC_event_partition) THREADS=$(LAYOUT_THREADS) \
		BLOCK_VIEWS=$(PARTITION_VIEWS) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -exit scripts/congestion_map.tcl > build/event_partition/5_1_grt_congestion.log 2>&1 \
		|| { tail -n 20 build/event_partition/5_1_grt_congestion.log; exit 1; }

-include flow/handoff.mk
-include flow/scatter.mk
