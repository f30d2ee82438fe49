# Release 1.1 ECO: the stub class filter on the released routed top

ECO_DIR := build/stub_finder_eco1
ECO_RELEASE := build/stub_finder
ECO_WRAPPER := $(ECO)/logic/1_synth.v
ECO_WRAPPER_TOP := stub_filter_eco
ECO_CELLS := $(ECO_DIR)/stub_filter_eco.tcl
ECO_MAX_FANOUT := 8

.PHONY: eco-layout eco-pictures signoff-checks-eco1

eco-layout: $(ECO_DIR)/6_final.gds

# Wrapper cells and ports as Tcl lists
$(ECO_DIR)/stub_filter_eco.sha: $(ECO_WRAPPER) FORCE
	@$(call stamp,$@,eco/insert_netlist.py $(ECO_WRAPPER),$(ECO_WRAPPER_TOP))

$(ECO_CELLS): $(ECO_DIR)/stub_filter_eco.sha
	python3 eco/insert_netlist.py $(ECO_WRAPPER) --top $(ECO_WRAPPER_TOP) --out $@

# The stage: released database in, routed and filled ECO database, DEF, netlist and chain list out
# The released files are read through the stamp alone, never as prerequisites, so that no rule of the released flow
# runs again for the ECO. The same holds for the partition's GDS below.
ECO_INPUTS = eco/stub_filter.tcl $(ECO_CELLS) $(ECO_RELEASE)/6_final.odb $(ECO_RELEASE)/scan_chains.txt \
	$(call LAYOUT_COMMON,stub_finder) $(call layout_constraints,stub_finder) $(PLATFORM_DIR)/rcx_patterns.rules
ECO_OUTPUTS := 6_final.odb 6_final.def 6_final.v scan_chains.txt

$(ECO_DIR)/6_final.sha: $(ECO_CELLS) FORCE
	@$(call stamp,$@,$(ECO_INPUTS),$(LAYOUT_VERSION))

$(ECO_DIR)/6_final.done $(ECO_OUTPUTS:%=$(ECO_DIR)/%) &: $(ECO_DIR)/6_final.sha
	LEVEL=stub_finder BUILD_DIR=$(ECO_DIR) RELEASE_DIR=$(ECO_RELEASE) ECO_CELLS=$(ECO_CELLS) \
		SDC=$(LAYOUT_SDC_stub_finder) DONT_USE=$(CELLS)/dont_use.txt THREADS=$(LAYOUT_THREADS) \
		BLOCK_VIEWS=$(PARTITION_VIEWS) CORNERS="slow fast" \
		$(LAYOUT_TOOL) -exit eco/stub_filter.tcl > $(ECO_DIR)/6_final.log 2>&1 \
		|| { tail -n 40 $(ECO_DIR)/6_final.log; exit 1; }
	cd $(ECO_DIR) && sha256sum $(ECO_OUTPUTS) > 6_final.done

# GDS, with the partition's unchanged GDS merged in as for the released top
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

# Own checks of the ECO's top, in a folder of their own, on its netlist, parasitics, GDS and sign-off report and on
# the patched RTL
signoff-checks-eco1: eco-layout eco-sources
	$(MAKE) --no-print-directory signoff-checks TOP=stub_finder_eco1 CHECKS=build/checks_eco1 \
		TOP_SPEF=$(ECO_DIR)/reports/6_final.spef TOP_CLOCK_REPORT=$(ECO_DIR)/reports/6_final_clock.rpt \
		TOP_RTL="$(ECO_RTL)"

# Pictures: the whole top and the region of the ECO, new cells highlighted
ECO_PICTURES := $(ECO_DIR)/6_final_eco.png $(ECO_DIR)/6_final_eco_zoom.png
eco-pictures: $(ECO_PICTURES)

$(ECO_DIR)/6_final_eco.png.sha: $(ECO_DIR)/6_final.done FORCE
	@$(call stamp,$@,eco/eco_picture.tcl $(ECO_DIR)/6_final.done $(filter %.lef,$(LAYOUT_VIEWS_stub_finder)),)

$(ECO_PICTURES) &: $(ECO_DIR)/6_final_eco.png.sha
	DEF=$(ECO_DIR)/6_final.def PICTURE=$(ECO_DIR)/6_final_eco.png ZOOM_PICTURE=$(ECO_DIR)/6_final_eco_zoom.png \
		BLOCK_VIEWS=$(PARTITION_VIEWS) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -exit eco/eco_picture.tcl > $(ECO_DIR)/6_final_eco_picture.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/6_final_eco_picture.log; exit 1; }

# The ECO's region for the documents, scaled down to 64 colours
.PHONY: doc-pictures-eco1
doc-pictures-eco1: $(ECO_PICTURES)
	convert $(ECO_DIR)/6_final_eco_zoom.png -strip -resize 900x -colors 64 doc/images/stub_finder_eco1.png
