# Stub finder build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := all

LEVELS := event_partition stub_finder

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
MACRO_LIBS_event_partition = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
MACRO_LIBS_stub_finder = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
BOXES_stub_finder := event_partition
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist event_partition
CLOCKS_event_partition := clk_core
CLOCKS_stub_finder := clk_core clk_link
RESETS_stub_finder := rst_core_n rst_link_n

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(sort $(wildcard rtl/*.svh))
CELLS := build/cells

# $(call stamp,FILE,INPUTS,WORDS): FILE changes only when the contents of INPUTS or the WORDS change, so that the
# stage behind it is redone by content, not by date
define stamp
mkdir -p $(dir $1)
{ printf '%s\n' $3; sha256sum $2; } > $1.new
if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi
endef

include tools/tools.mk
-include flow/layout.mk

PLACED_NETLIST_event_partition ?= build/event_partition/3_1_gplace.v

.PHONY: all cells synth test test-audit test-cells test-equivalence FORCE
.PHONY: $(LEVELS:%=synth-%) $(LEVELS:%=audit-%) $(LEVELS:%=equivalence-%) $(LEVELS:%=equivalence-%-synth)
.PHONY: equivalence-event_partition-place

all: synth $(LEVELS:%=audit-%)
synth: $(LEVELS:%=synth-%)
test: test-audit test-cells test-equivalence

# Approved cells
cells: $(CELLS)/approved.txt $(CELLS)/dont_use.txt

$(CELLS)/inputs.sha: FORCE
	@$(call stamp,$@,$(CELL_LIB) scripts/approved_cells.py,)

$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/physical.txt &: $(CELLS)/inputs.sha
	python3 scripts/approved_cells.py $(CELL_LIB) $(CELLS) | tee $(CELLS)/approved.log

# Synthesis
$(LEVELS:%=synth-%): synth-%: build/%/1_synth.v

synthesis_inputs = $(RTL) $(RTL_INCLUDES) $(sort $(wildcard constraints/$1_*.sdc)) /opt/signoff/sdc.tcl \
	tools/synth.tcl tools/tools.mk $(CELLS)/dont_use.txt $(CELLS)/physical.txt $(CELL_LIB) $(MACRO_LIBS_$1)

$(LEVELS:%=build/%/synth.sha): build/%/synth.sha: $(CELLS)/dont_use.txt FORCE
	@$(call stamp,$@,$(call synthesis_inputs,$*),$(SYNTHESIS_VERSION))

$(LEVELS:%=build/%/1_synth.v): build/%/1_synth.v: build/%/synth.sha
	$(call synthesize,$*)

# Cell audits: the synthesized netlist and whatever the layout adds to AUDIT_LAYOUT_<level>
$(LEVELS:%=audit-%): audit-%: build/%/1_synth.v $(CELLS)/approved.txt
	for design in build/$*/1_synth.v $(AUDIT_LAYOUT_$*); do \
		python3 scripts/audit_cells.py --approved $(CELLS)/approved.txt --physical $(CELLS)/physical.txt \
			$(MACROS:%=--macro %) $$design | tee $$design.audit; \
	done

# The audit must reject every case, naming each instance that the case's "expect:" lines list
test-audit: $(CELLS)/approved.txt
	mkdir -p $(CELLS)/tests
	for case in tests/cases/audit_*; do \
		report=$(CELLS)/tests/$$(basename $$case).audit; \
		status=0; \
		python3 scripts/audit_cells.py --approved $(CELLS)/approved.txt --physical $(CELLS)/physical.txt \
			$(MACROS:%=--macro %) $$case > $$report 2>&1 || status=$$?; \
		cat $$report; \
		if [ $$status -ne 1 ]; then echo "$$case: the audit ended with $$status, not with a rejection"; exit 1; fi; \
		grep -q 'expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
		grep 'expect:' $$case | sed 's/.*expect: *//; s/ *\*\/ *$$//' | while read -r line; do \
			grep -qF -- "$$line" $$report || { echo "$$case: '$$line' not reported"; exit 1; }; \
		done; \
	done
	@echo "test-audit: every case was rejected as expected"

# The cell rule must disagree with the excluded names when a library gains an unlisted four-input cell
test-cells: $(CELLS)/approved.txt
	mkdir -p $(CELLS)/tests
	tail -n 1 $(CELL_LIB) | grep -qx '}'
	{ sed '$$d' $(CELL_LIB); cat tests/cases/cells_extra_o22ai.lib; echo '}'; } > $(CELLS)/tests/cells_extra_o22ai.lib
	status=0; \
	python3 scripts/approved_cells.py $(CELLS)/tests/cells_extra_o22ai.lib $(CELLS)/tests/out \
		> $(CELLS)/tests/cells_extra_o22ai.log 2>&1 || status=$$?; \
	cat $(CELLS)/tests/cells_extra_o22ai.log; \
	if [ $$status -ne 1 ]; then echo "the cell rule ended with $$status, not with a disagreement"; exit 1; fi
	grep 'expect:' tests/cases/cells_extra_o22ai.lib | sed 's/.*expect: *//; s/ *\*\/ *$$//' | while read -r line; do \
		grep -qF -- "$$line" $(CELLS)/tests/cells_extra_o22ai.log || { echo "'$$line' not reported"; exit 1; }; \
	done
	@echo "test-cells: the rule caught the unlisted cell"

# Equivalence of a netlist with the RTL
equivalence_environment = RTL="$(RTL)" LIBERTY="$(CELL_LIB) $(MACRO_LIBS_$1)" BOXES="$(BOXES_$1)" \
	CLOCKS="$(CLOCKS_$1)" RESETS="$(RESETS_$1)"
equivalence_inputs = $2 $(RTL) $(RTL_INCLUDES) $(EQUIVALENCE_FILES) \
	$(CELL_LIB) $(MACRO_LIBS_$1)
equivalence_words = $(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION) $(CLOCKS_$1) $(RESETS_$1)

$(LEVELS:%=equivalence-%-synth): equivalence-%-synth: build/%/equivalence_synth.pass

$(LEVELS:%=build/%/equivalence_synth.sha): build/%/equivalence_synth.sha: build/%/1_synth.v FORCE
	@$(call stamp,$@,$(call equivalence_inputs,$*,build/$*/1_synth.v),$(call equivalence_words,$*))

$(LEVELS:%=build/%/equivalence_synth.pass): build/%/equivalence_synth.pass: build/%/equivalence_synth.sha
	$(call equivalence_environment,$*) $(EQUIVALENCE) $* build/$*/1_synth.v build/$*/stages build/$*/equivalence_synth
	touch $@

equivalence-event_partition-place: build/event_partition/equivalence_place.pass

build/event_partition/equivalence_place.sha: $(PLACED_NETLIST_event_partition) build/event_partition/1_synth.v FORCE
	@$(call stamp,$@,$(call equivalence_inputs,event_partition,$(PLACED_NETLIST_event_partition)),\
		$(call equivalence_words,event_partition))

build/event_partition/equivalence_place.pass: build/event_partition/equivalence_place.sha
	$(call equivalence_environment,event_partition) $(EQUIVALENCE) event_partition $(PLACED_NETLIST_event_partition) \
		build/event_partition/stages build/event_partition/equivalence_place
	touch $@

# The partition is proved on its synthesized netlist and, once the layout flow is in, on the placed one
equivalence-event_partition: equivalence-event_partition-synth $(if $(wildcard flow/layout.mk),equivalence-event_partition-place)
equivalence-stub_finder: equivalence-stub_finder-synth

# The equivalence job must reject the partition's netlist with one NAND gate turned into a NOR
FAULT := build/event_partition/fault

test-equivalence: build/event_partition/1_synth.v
	mkdir -p $(FAULT)
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $< > $(FAULT)/netlist.v
	! cmp -s $< $(FAULT)/netlist.v
	status=0; \
	$(call equivalence_environment,event_partition) $(EQUIVALENCE) event_partition $(FAULT)/netlist.v \
		build/event_partition/stages $(FAULT)/equivalence || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the equivalence job ended with $$status, not with a difference"; exit 1; fi
	@echo "test-equivalence: the planted fault was found"

FORCE:

# Sign-off command runs
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
CI_CHECKS ?= lock,design,bench,coverage,mutants
EARLY_INPUT_event_partition := build/event_partition/3_1_gplace.def
EARLY_INPUT_stub_finder := build/stub_finder/3_2_place.def

.PHONY: ci $(LEVELS:%=bench-%) $(LEVELS:%=early-%)

$(LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.bench

$(LEVELS:%=early-%): early-%: $(EARLY_INPUT_$*)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff/$*.early

early-event_partition: $(EARLY_INPUT_event_partition)
early-stub_finder: $(EARLY_INPUT_stub_finder)

# Continuous integration: the bench and its mutants, the flow through placement with its checks, equivalence of the
# partition's placed netlist, the early sign-off of both levels, the cell audits and the checks' own failing cases
# that need no routed layout
ci: $(LEVELS:%=bench-%) gplace-event_partition equivalence-event_partition layout $(LEVELS:%=early-%) \
		$(LEVELS:%=audit-%) test test-check-floorplan check-xcheck test-xcheck test-pin-table test-eco-pins \
		check-bench-record test-bench-record

# Feed points of the chip's TopMetal2 grid (doc/plan.rst, power)
# The sign-off configurations include the committed points. check-feed-points writes them again from each routed
# level and fails where they differ, and feed-points commits new ones after a change of the grid or the layout. The
# south phase gave both levels more drop than the north one (runs/ir_sources.rst).
CHIP_STRAP_PITCH_UM := 720
CHIP_STRAP_WIDTH_UM := 6
CHIP_STRAP_PHASE := south
FEED_POINT_LEVELS := $(LEVELS)

.PHONY: feed-points check-feed-points

$(FEED_POINT_LEVELS:%=build/%/feed_points.toml): build/%/feed_points.toml: build/%/6_final.def scripts/feed_points.py
	python3 scripts/feed_points.py --def $< --tech-lef $(TECH_LEF) --pitch $(CHIP_STRAP_PITCH_UM) \
		--width $(CHIP_STRAP_WIDTH_UM) --phase $(CHIP_STRAP_PHASE) --out $@

check-feed-points: $(FEED_POINT_LEVELS:%=build/%/feed_points.toml)
	for level in $(FEED_POINT_LEVELS); do \
		committed=signoff/$$level.sources.toml; \
		diff <(grep -v '^#' $$committed) <(grep -v '^#' build/$$level/feed_points.toml) > build/$$level/feed_points.diff \
			|| { echo "$$committed: not the feed points of build/$$level/6_final.def (make feed-points)"; exit 1; }; \
	done
	@echo "check-feed-points: the committed feed points are those of the routed levels"

feed-points: $(LEVELS:%=build/%/feed_points.toml)
	for level in $(LEVELS); do cp build/$$level/feed_points.toml signoff/$$level.sources.toml; done

-include checks.mk
include power.mk
-include flow/metal_eco.mk
-include tests/top_slots.mk

# Sign-off: the partition from the checkout to GDS and its whole run, then its views on that run's parasitics, the
# top to GDS and its whole run, then the own checks of both levels. Every step runs, and the target fails at the end
# if any did. SIGNOFF_FLAGS=--release gives the release runs. The own checks read the same partition run, so that
# the views stay those that the top was built and signed off with.
.PHONY: signoff
signoff:
	$(MAKE) gds-event_partition
	failed=""; \
	$(SIGNOFF) run signoff/event_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed event_partition"; \
	$(MAKE) views-event_partition gds-stub_finder check-feed-points \
		PARTITION_SIGNOFF=build/signoff/event_partition || { echo "signoff: failed:$$failed layout"; exit 1; }; \
	$(SIGNOFF) run signoff/stub_finder.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed stub_finder"; \
	$(MAKE) --no-print-directory signoff-checks PARTITION_SIGNOFF=build/signoff/event_partition \
		|| failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Pictures for the documents: the routed levels, scaled down to 64 colours
.PHONY: doc-pictures
doc-pictures: build/stub_finder/6_final.png build/event_partition/6_final.png
	convert build/stub_finder/6_final.png -strip -resize 800x -colors 64 doc/images/stub_finder.png
	convert build/event_partition/6_final.png -strip -resize x700 -colors 64 doc/images/event_partition.png

# Extra DRC rule groups
# The release runs check the kit's main DRC rules only, as for a release above 10,000 cells. These runs add the
# extra rule groups on each level's final GDS, from copies of the configuration that differ only in extra_rules and
# a longer patience, since the groups run for up to an hour each on the top.
EXTRA_DRC_CORES ?= 4
EXTRA_DRC := build/signoff/extra_rules

.PHONY: extra-drc $(LEVELS:%=extra-drc-%) $(LEVELS:%=extra-drc-config-%)
extra-drc: $(LEVELS:%=extra-drc-%)

extra-drc-config-event_partition:
	mkdir -p $(EXTRA_DRC)
	sed '/^design = /a patience = 8' signoff/event_partition.toml > $(EXTRA_DRC)/event_partition.toml
	printf '\n[decks]\nextra_rules = true\n' >> $(EXTRA_DRC)/event_partition.toml

extra-drc-config-stub_finder:
	mkdir -p $(EXTRA_DRC)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/stub_finder.settings.toml \
		> $(EXTRA_DRC)/stub_finder.settings.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC)/stub_finder.settings.toml
	sed -e 's|"signoff/stub_finder.settings.toml"|"$(EXTRA_DRC)/stub_finder.settings.toml"|' \
		-e '/^design = /a patience = 8' signoff/stub_finder.toml > $(EXTRA_DRC)/stub_finder.toml
	grep -qF '"$(EXTRA_DRC)/stub_finder.settings.toml"' $(EXTRA_DRC)/stub_finder.toml

$(LEVELS:%=extra-drc-%): extra-drc-%: build/%/6_final.gds extra-drc-config-%
	$(SIGNOFF) run $(EXTRA_DRC)/$*.toml --only drc -j $(EXTRA_DRC_CORES) --out build/signoff/$*.extra_drc
