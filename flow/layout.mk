# Layout stages, from the synthesized netlist to the placed design and its views

LAYOUT_LEVELS := event_partition stub_finder
LAYOUT_THREADS ?= 4
LAYOUT_CORNERS := slow typ fast
PARTITION_VIEWS := build/event_partition/abstract
OPENROAD ?= openroad

LAYOUT_SDC_event_partition ?= constraints/event_partition_func.sdc
LAYOUT_SDC_stub_finder ?= constraints/stub_finder_func.sdc

PLACED_NETLIST_event_partition := build/event_partition/3_1_gplace.v
AUDIT_LAYOUT_event_partition := build/event_partition/3_2_place.def
AUDIT_LAYOUT_stub_finder := build/stub_finder/3_2_place.def
$(LAYOUT_LEVELS:%=audit-%): audit-%: build/%/3_2_place.def

# $(call layout_stage,LEVEL,SCRIPT,NAME): one stage script of a level, its log in build/LEVEL/NAME.log
define layout_stage
LEVEL=$1 BUILD_DIR=build/$1 NETLIST=build/$1/1_synth.v SDC=$(LAYOUT_SDC_$1) \
	DONT_USE=$(CELLS)/dont_use.txt THREADS=$(LAYOUT_THREADS) BLOCK_VIEWS=$(PARTITION_VIEWS) $(4) \
	$(LAYOUT_TOOL) -exit $2 > build/$1/$3.log 2>&1 || { tail -n 40 build/$1/$3.log; exit 1; }
endef

.PHONY: layout layout-pictures check-floorplan test-check-floorplan abstract-event_partition
.PHONY: $(LAYOUT_LEVELS:%=floorplan-%) $(LAYOUT_LEVELS:%=gplace-%) $(LAYOUT_LEVELS:%=place-%)
.PHONY: $(LAYOUT_LEVELS:%=check-floorplan-%)

layout: $(LAYOUT_LEVELS:%=place-%) check-floorplan layout-pictures

$(LAYOUT_LEVELS:%=floorplan-%): floorplan-%: build/%/2_3_grid.odb
$(LAYOUT_LEVELS:%=gplace-%): gplace-%: build/%/3_1_gplace.odb
$(LAYOUT_LEVELS:%=place-%): place-%: build/%/3_2_place.odb
abstract-event_partition: $(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib) $(PARTITION_VIEWS)/event_partition.lef

# Stages
LAYOUT_COMMON = flow/common.tcl flow/%/settings.tcl

$(LAYOUT_LEVELS:%=build/%/2_1_floorplan.odb): build/%/2_1_floorplan.odb: build/%/1_synth.v $(CELLS)/dont_use.txt \
		flow/%/floorplan.tcl flow/pins.tcl flow/tracks.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,flow/$*/floorplan.tcl,2_1_floorplan)

build/stub_finder/2_1_floorplan.odb: $(PARTITION_VIEWS)/event_partition.lef \
	$(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib)

$(LAYOUT_LEVELS:%=build/%/2_2_scan.odb): build/%/2_2_scan.odb: build/%/2_1_floorplan.odb flow/scan_swap.tcl \
		$(LAYOUT_COMMON)
	$(call layout_stage,$*,flow/scan_swap.tcl,2_2_scan)

$(LAYOUT_LEVELS:%=build/%/2_2_scan.def): build/%/2_2_scan.def: build/%/2_2_scan.odb

$(LAYOUT_LEVELS:%=build/%/2_3_grid.odb): build/%/2_3_grid.odb: build/%/2_2_scan.odb flow/power_grid.tcl \
		$(LAYOUT_COMMON)
	$(call layout_stage,$*,flow/power_grid.tcl,2_3_grid)

$(LAYOUT_LEVELS:%=build/%/3_1_gplace.odb): build/%/3_1_gplace.odb: build/%/2_3_grid.odb flow/global_place.tcl \
		flow/scan_stitch.tcl constraints/%_func.sdc constraints/%_ports.sdc $(LAYOUT_COMMON)
	$(call layout_stage,$*,flow/global_place.tcl,3_1_gplace)

$(LAYOUT_LEVELS:%=build/%/3_1_gplace.def): build/%/3_1_gplace.def: build/%/3_1_gplace.odb
$(LAYOUT_LEVELS:%=build/%/3_1_gplace.v): build/%/3_1_gplace.v: build/%/3_1_gplace.odb

$(LAYOUT_LEVELS:%=build/%/3_2_place.odb): build/%/3_2_place.odb: build/%/3_1_gplace.odb flow/place.tcl \
		$(LAYOUT_COMMON)
	$(call layout_stage,$*,flow/place.tcl,3_2_place)

$(LAYOUT_LEVELS:%=build/%/3_2_place.def): build/%/3_2_place.def: build/%/3_2_place.odb

# Partition views, one session a corner
$(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib): $(PARTITION_VIEWS)/event_partition_%.lib: \
		build/event_partition/3_2_place.odb flow/abstract.tcl flow/common.tcl flow/event_partition/settings.tcl
	$(call layout_stage,event_partition,flow/abstract.tcl,abstract_$*,CORNER=$*)

$(PARTITION_VIEWS)/event_partition.lef: $(PARTITION_VIEWS)/event_partition_slow.lib

# Floorplan and scan targets
check_floorplan = LEVEL=$1 FLOORPLAN_DEF=build/$1/2_2_scan.def PLACED_DEF=build/$1/3_2_place.def \
	BLOCK_VIEWS=$(PARTITION_VIEWS) $(2) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT_LEVELS:%=check-floorplan-%)

$(LAYOUT_LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/2_2_scan.def build/%/3_2_place.def \
		scripts/check_floorplan.tcl
	$(call check_floorplan,$*) 2>&1 | tee build/$*/check_floorplan.log

# Each case breaks one target on a placed level, and the check must fail naming it
test-check-floorplan: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/2_2_scan.def build/$(level)/3_2_place.def) \
		scripts/check_floorplan.tcl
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

# Pictures
layout-pictures: $(LAYOUT_LEVELS:%=build/%/3_2_place.png)

$(LAYOUT_LEVELS:%=build/%/3_2_place.png): build/%/3_2_place.png: build/%/3_2_place.def scripts/layout_picture.tcl
	LEVEL=$* DEF=$< PICTURE=$@ BLOCK_VIEWS=$(PARTITION_VIEWS) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > build/$*/picture.log 2>&1 \
		|| { tail -n 20 build/$*/picture.log; exit 1; }
