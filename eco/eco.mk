# Release 2.1: the metal-only change on the routed 2.0 top

ECO_DIR := build/stub_finder_eco2
ECO_BASE := build/stub_finder
ECO_TABLE := eco/reconnect.tsv
ECO_OUTPUTS := 6_final.odb 6_final.def 6_final.v

.PHONY: eco-layout eco-pictures signoff-checks-eco2

eco-layout: $(ECO_DIR)/6_final.gds

# The stage: the 2.0 top's final database and the table in, the rewired and routed database, DEF and netlist out
ECO_INPUTS = flow/eco_metal.tcl $(ECO_TABLE) $(ECO_BASE)/6_final.done $(call LAYOUT_COMMON,stub_finder) \
	$(call layout_constraints,stub_finder) $(PLATFORM_DIR)/rcx_patterns.rules

$(ECO_DIR)/6_final.sha: $(ECO_BASE)/6_final.done FORCE
	@$(call stamp,$@,$(ECO_INPUTS),$(LAYOUT_VERSION))

$(ECO_DIR)/6_final.done $(ECO_OUTPUTS:%=$(ECO_DIR)/%) &: $(ECO_DIR)/6_final.sha
	mkdir -p $(ECO_DIR)
	LEVEL=stub_finder BUILD_DIR=$(ECO_DIR) START_DB=$(ECO_BASE)/6_final.odb ECO_TABLE=$(ECO_TABLE) \
		SDC=$(LAYOUT_SDC_stub_finder) DONT_USE=$(CELLS)/dont_use.txt THREADS=$(LAYOUT_THREADS) \
		BLOCK_VIEWS=$(PARTITION_VIEWS) CORNERS="slow fast" \
		$(LAYOUT_TOOL) -exit flow/eco_metal.tcl > $(ECO_DIR)/6_final.log 2>&1 \
		|| { tail -n 40 $(ECO_DIR)/6_final.log; exit 1; }
	cp $(ECO_BASE)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	cd $(ECO_DIR) && sha256sum $(ECO_OUTPUTS) scan_chains.txt > 6_final.done

# GDS, with the partition's GDS merged in as for the 2.0 top
ECO_GDS_INPUTS = scripts/merge_gds.py $(LAYOUT_MAP) $(PLATFORM_LEF) $(GDS_LEF_stub_finder) $(GDS_CELLS_stub_finder) \
	$(GDS_BLOCKS_stub_finder) $(ECO_DIR)/6_final.done

$(ECO_DIR)/6_final.gds.sha: $(ECO_DIR)/6_final.done FORCE
	@$(call stamp,$@,$(ECO_GDS_INPUTS),$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/6_final.def --map $(LAYOUT_MAP) \
		$(foreach lef,$(PLATFORM_LEF) $(GDS_LEF_stub_finder),--lef $(lef)) \
		$(GDS_CELLS_stub_finder:%=--gds %) $(GDS_BLOCKS_stub_finder:%=--block %) $(GDS_ALLOW_EMPTY:%=--allow-empty %) \
		--out $@.new > $(ECO_DIR)/6_final_gds.log 2>&1 || { cat $(ECO_DIR)/6_final_gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@

# Own checks of the ECO top, in a folder of their own, on its netlist, parasitics, GDS and sign-off report and on
# the patched RTL
signoff-checks-eco2: eco-layout eco-sources
	$(MAKE) --no-print-directory signoff-checks TOP=stub_finder_eco2 CHECKS=build/checks_eco2 \
		SIGNOFF_CHECKS="$(SIGNOFF_CHECKS) check-eco-pins" \
		TOP_CLOCK_REPORT=$(ECO_DIR)/reports/6_final_clock.rpt XCHECK_RTL="$(ECO_RTL)" \
		VIEWS_STAMPS="$(VIEWS_TOP_STAGES:%=$(ECO_BASE)/%.sha) $(ECO_DIR)/6_final.sha $(ECO_DIR)/6_final.gds.sha"

# Pins of the change: every released pin keeps its net or moves as the table lists, and every row holds
.PHONY: check-eco-pins test-eco-pins
ECO_PINS = python3 scripts/check_eco_pins.py --start $(ECO_BASE)/6_final.def --table $(ECO_TABLE)

check-eco-pins: $(ECO_DIR)/6_final.done
	mkdir -p $(ECO_DIR)/checks
	$(ECO_PINS) --final $(ECO_DIR)/6_final.def --summary $(ECO_DIR)/checks/eco_pins.txt

# The check must fail on a DEF where a released pin left its net without a row of the table, and on one where a
# row of the table does not hold
test-eco-pins: $(ECO_DIR)/6_final.done
	mkdir -p $(ECO_DIR)/tests
	sed 's/ ( _06078_ A )//' $(ECO_DIR)/6_final.def > $(ECO_DIR)/tests/unlisted_pin.def
	sed 's/ ( rebuffer5661 A )//' $(ECO_DIR)/6_final.def > $(ECO_DIR)/tests/row_not_held.def
	for case in unlisted_pin:'_06078_/A moved from net5627 to no net' \
			row_not_held:'rebuffer5661/A is on no net, not on eco_clear_40_n'; do \
		name=$${case%%:*}; expect=$${case#*:}; \
		! cmp -s $(ECO_DIR)/6_final.def $(ECO_DIR)/tests/$$name.def || { echo "$$name: nothing planted"; exit 1; }; \
		status=0; \
		$(ECO_PINS) --final $(ECO_DIR)/tests/$$name.def > $(ECO_DIR)/tests/$$name.log 2>&1 || status=$$?; \
		if [ $$status -ne 1 ]; then cat $(ECO_DIR)/tests/$$name.log; echo "$$name: the check ended with $$status"; exit 1; fi; \
		grep -qF -- "$$expect" $(ECO_DIR)/tests/$$name.log || { echo "$$name: '$$expect' not reported"; exit 1; }; \
	done
	@echo "test-eco-pins: both cases failed as expected"

test-checks: test-eco-pins

# Pictures: the whole top and the region of the change, the used spare cells and their nets highlighted
ECO_PICTURES := $(ECO_DIR)/6_final_eco.png $(ECO_DIR)/6_final_eco_zoom.png
ECO_ZOOM_AREA := 1450 140 1880 520
eco-pictures: $(ECO_PICTURES)

$(ECO_DIR)/6_final_eco.png.sha: $(ECO_DIR)/6_final.done FORCE
	@$(call stamp,$@,eco/eco_picture.tcl $(ECO_TABLE) $(ECO_DIR)/6_final.done \
		$(filter %.lef,$(LAYOUT_VIEWS_stub_finder)),$(ECO_ZOOM_AREA))

$(ECO_PICTURES) &: $(ECO_DIR)/6_final_eco.png.sha
	DEF=$(ECO_DIR)/6_final.def ECO_TABLE=$(ECO_TABLE) PICTURE=$(ECO_DIR)/6_final_eco.png \
		ZOOM_PICTURE=$(ECO_DIR)/6_final_eco_zoom.png ZOOM_AREA="$(ECO_ZOOM_AREA)" BLOCK_VIEWS=$(PARTITION_VIEWS) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit eco/eco_picture.tcl \
		> $(ECO_DIR)/6_final_eco_picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/6_final_eco_picture.log; exit 1; }

# The pictures for the documents, scaled down to 64 colours
.PHONY: doc-pictures-eco2
doc-pictures-eco2: $(ECO_PICTURES)
	convert $(ECO_DIR)/6_final_eco.png -strip -resize 800x -colors 64 doc/images/stub_finder_eco2.png
	convert $(ECO_DIR)/6_final_eco_zoom.png -strip -resize 900x -colors 64 doc/images/stub_finder_eco2_zoom.png

# The kit's extra DRC rule groups on the change's GDS, from a copy of its configuration as for the levels
.PHONY: extra-drc-stub_finder_eco2 extra-drc-config-stub_finder_eco2
extra-drc: extra-drc-stub_finder_eco2

extra-drc-config-stub_finder_eco2: extra-drc-config-stub_finder
	sed -e 's|"signoff/stub_finder.settings.toml"|"$(EXTRA_DRC)/stub_finder.settings.toml"|' \
		-e '/^design = /a patience = 8' signoff/stub_finder_eco2.toml > $(EXTRA_DRC)/stub_finder_eco2.toml
	grep -qF '"$(EXTRA_DRC)/stub_finder.settings.toml"' $(EXTRA_DRC)/stub_finder_eco2.toml

extra-drc-stub_finder_eco2: $(ECO_DIR)/6_final.gds extra-drc-config-stub_finder_eco2
	$(SIGNOFF) run $(EXTRA_DRC)/stub_finder_eco2.toml --only drc -j $(EXTRA_DRC_CORES) \
		--out build/signoff/stub_finder_eco2.extra_drc

# Mask layers that the change moved: 2.0's and 2.1's top GDS compared layer by layer
.PHONY: eco-masks
eco-masks: $(ECO_DIR)/masks.tsv

$(ECO_DIR)/masks.tsv: $(ECO_DIR)/6_final.gds $(ECO_BASE)/6_final.gds scripts/compare_masks.py
	$(PYTHON_EXE) scripts/compare_masks.py $(ECO_BASE)/6_final.gds $(ECO_DIR)/6_final.gds --top stub_finder \
		--out $@.new | tee $(ECO_DIR)/masks.log
	mv -f $@.new $@

# Planted faults of the change: each fault in eco/faults/ goes onto a copy of the patched sources, and the bench's
# tests of the change must fail on it. count_truncated never steps at TOP_SLOTS = 9, so no port can show the fault
# that leaves it out of the clear, and the bench must pass with that one.
.PHONY: test-eco-bench
ECO_FAULTS := $(sort $(wildcard eco/faults/*.patch))

test-eco-bench: eco-sources
	python3 scripts/eco_bench_faults.py $(ECO_FAULTS) $(ECO_PATCHES:%=--patch %) --unseen truncated_left_out \
		--out $(ECO)/faults --cores $(SIGNOFF_CORES) --summary $(ECO)/faults/summary.txt
