# Metal-only change of a routed level
#
# A change rewires spare cells on the level's final database (METAL_ECO_BASE) as its reconnection table
# (METAL_ECO_TABLE) lists, in flow/eco_metal.tcl, and is built under build/$(METAL_ECO). The table has four
# tab-separated fields a row: instance, pin, new net, net before (- for an open output). A spare flip-flop runs only
# once its cluster's clock gate is opened, so a table that uses one also moves the gate's GATE onto a constant one,
# the output of a spare inverter whose input is tied low (doc/plan.rst, spare cells). Release 2.1 was made this
# way on the 2.0 top (runs/release_2_1.rst). No change is open now, so the stage runs only when a table is given.

METAL_ECO_BASE ?= stub_finder
METAL_ECO ?= $(METAL_ECO_BASE)_eco
METAL_ECO_TABLE ?=
METAL_ECO_DIR := build/$(METAL_ECO)
METAL_ECO_START := build/$(METAL_ECO_BASE)
METAL_ECO_OUTPUTS := 6_final.odb 6_final.def 6_final.v

.PHONY: metal-eco-layout metal-eco-table metal-eco-masks metal-eco-pictures check-eco-pins test-eco-pins

metal-eco-table:
	@test -n "$(METAL_ECO_TABLE)" || { echo "metal-eco: give the reconnection table as METAL_ECO_TABLE"; exit 1; }
	@test -f "$(METAL_ECO_TABLE)" || { echo "metal-eco: $(METAL_ECO_TABLE) does not exist"; exit 1; }

metal-eco-layout: metal-eco-table
	$(MAKE) --no-print-directory $(METAL_ECO_DIR)/6_final.gds

# The stage: the level's final database and the table in, the rewired and routed database, DEF and netlist out
METAL_ECO_INPUTS = flow/eco_metal.tcl $(METAL_ECO_TABLE) $(METAL_ECO_START)/6_final.done \
	$(call LAYOUT_COMMON,$(METAL_ECO_BASE)) $(call layout_constraints,$(METAL_ECO_BASE)) \
	$(PLATFORM_DIR)/rcx_patterns.rules

$(METAL_ECO_DIR)/6_final.sha: $(METAL_ECO_START)/6_final.done FORCE
	@$(call stamp,$@,$(METAL_ECO_INPUTS),$(LAYOUT_VERSION))

$(METAL_ECO_DIR)/6_final.done $(METAL_ECO_OUTPUTS:%=$(METAL_ECO_DIR)/%) &: $(METAL_ECO_DIR)/6_final.sha
	mkdir -p $(METAL_ECO_DIR)
	LEVEL=$(METAL_ECO_BASE) BUILD_DIR=$(METAL_ECO_DIR) START_DB=$(METAL_ECO_START)/6_final.odb \
		ECO_TABLE=$(METAL_ECO_TABLE) SDC=$(LAYOUT_SDC_$(METAL_ECO_BASE)) DONT_USE=$(CELLS)/dont_use.txt \
		THREADS=$(LAYOUT_THREADS) BLOCK_VIEWS=$(PARTITION_VIEWS) CORNERS="slow fast" \
		$(LAYOUT_TOOL) -exit flow/eco_metal.tcl > $(METAL_ECO_DIR)/6_final.log 2>&1 \
		|| { tail -n 40 $(METAL_ECO_DIR)/6_final.log; exit 1; }
	cp $(METAL_ECO_START)/scan_chains.txt $(METAL_ECO_DIR)/scan_chains.txt
	cd $(METAL_ECO_DIR) && sha256sum $(METAL_ECO_OUTPUTS) scan_chains.txt > 6_final.done

# GDS, with the blocks' GDS merged in as for the level itself
METAL_ECO_GDS_INPUTS = scripts/merge_gds.py $(LAYOUT_MAP) $(PLATFORM_LEF) $(GDS_LEF_$(METAL_ECO_BASE)) \
	$(GDS_CELLS_$(METAL_ECO_BASE)) $(GDS_BLOCKS_$(METAL_ECO_BASE)) $(METAL_ECO_DIR)/6_final.done

$(METAL_ECO_DIR)/6_final.gds.sha: $(METAL_ECO_DIR)/6_final.done FORCE
	@$(call stamp,$@,$(METAL_ECO_GDS_INPUTS),$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

$(METAL_ECO_DIR)/6_final.gds: $(METAL_ECO_DIR)/6_final.gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_ECO_DIR)/6_final.def --map $(LAYOUT_MAP) \
		$(foreach lef,$(PLATFORM_LEF) $(GDS_LEF_$(METAL_ECO_BASE)),--lef $(lef)) \
		$(GDS_CELLS_$(METAL_ECO_BASE):%=--gds %) $(GDS_BLOCKS_$(METAL_ECO_BASE):%=--block %) \
		$(GDS_ALLOW_EMPTY:%=--allow-empty %) --out $@.new > $(METAL_ECO_DIR)/6_final_gds.log 2>&1 \
		|| { cat $(METAL_ECO_DIR)/6_final_gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@

# Pins of the change: every pin that is not a spare's keeps its net or moves as the table lists, every row holds, and
# every spare flip-flop used has its clock gate opened
ECO_PINS = python3 scripts/check_eco_pins.py

check-eco-pins: metal-eco-table $(METAL_ECO_DIR)/6_final.done
	mkdir -p $(METAL_ECO_DIR)/checks
	$(ECO_PINS) --start $(METAL_ECO_START)/6_final.def --table $(METAL_ECO_TABLE) --final $(METAL_ECO_DIR)/6_final.def \
		--summary $(METAL_ECO_DIR)/checks/eco_pins.txt

# The check must pass on a change that its table lists, and fail on a pin moved without a row, on a row that does
# not hold and on a spare flip-flop used behind a gate that stays closed. The cases are small DEF files of their own,
# so no change needs to be built.
ECO_PIN_CASES := tests/eco_pins
ECO_PIN_TESTS := build/tests/eco_pins

test-eco-pins:
	mkdir -p $(ECO_PIN_TESTS)
	for case in listed:0:'1 released pins moved' \
			unlisted_pin:1:'gate_b/A moved from data_1 to no net, which the table does not list' \
			row_not_held:1:'spare_core_01_inv_1_0/A is on spare_core_01_tie_net, not on data_1' \
			gate_opened:0:'spare_flops_behind_opened_gates 1' \
			gate_closed:1:'spare_core_01_sdfrbp_1_1 is used and its clock gate spare_core_01_slgcp_1_0 is still closed'; do \
		name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; expect=$${rest#*:}; \
		status=0; \
		$(ECO_PINS) --start $(ECO_PIN_CASES)/start.def --final $(ECO_PIN_CASES)/$$name.def \
			--table $(ECO_PIN_CASES)/$$name.tsv > $(ECO_PIN_TESTS)/$$name.log 2>&1 || status=$$?; \
		if [ $$status -ne $$expected ]; then cat $(ECO_PIN_TESTS)/$$name.log; \
			echo "$$name: the check ended with $$status, not $$expected"; exit 1; fi; \
		grep -qF -- "$$expect" $(ECO_PIN_TESTS)/$$name.log || { echo "$$name: '$$expect' not reported"; exit 1; }; \
	done
	@echo "test-eco-pins: every case ended as expected"

test-checks: test-eco-pins

# Mask layers that the change moved: the level's and the change's GDS compared layer by layer
metal-eco-masks: $(METAL_ECO_DIR)/masks.tsv

$(METAL_ECO_DIR)/masks.tsv: $(METAL_ECO_DIR)/6_final.gds $(METAL_ECO_START)/6_final.gds scripts/compare_masks.py
	$(PYTHON_EXE) scripts/compare_masks.py $(METAL_ECO_START)/6_final.gds $(METAL_ECO_DIR)/6_final.gds \
		--top $(METAL_ECO_BASE) --out $@.new | tee $(METAL_ECO_DIR)/masks.log
	mv -f $@.new $@

# Pictures: the whole level and a region of the change, the used spare cells and their nets highlighted
METAL_ECO_ZOOM_AREA ?= 0 0 500 500
METAL_ECO_PICTURES := $(METAL_ECO_DIR)/6_final_eco.png $(METAL_ECO_DIR)/6_final_eco_zoom.png

metal-eco-pictures: metal-eco-table $(METAL_ECO_DIR)/6_final.done
	LEVEL=$(METAL_ECO_BASE) DEF=$(METAL_ECO_DIR)/6_final.def ECO_TABLE=$(METAL_ECO_TABLE) PICTURE=$(METAL_ECO_DIR)/6_final_eco.png \
		ZOOM_PICTURE=$(METAL_ECO_DIR)/6_final_eco_zoom.png ZOOM_AREA="$(METAL_ECO_ZOOM_AREA)" \
		BLOCK_VIEWS=$(PARTITION_VIEWS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/eco_picture.tcl \
		> $(METAL_ECO_DIR)/6_final_eco_picture.log 2>&1 || { tail -n 20 $(METAL_ECO_DIR)/6_final_eco_picture.log; exit 1; }
