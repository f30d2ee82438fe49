# Clock tree scatter: the clock tree stage on slightly moved placements of a level

# Variants: seed, then the largest move in sites and in rows
SCATTER_VARIANTS := unmoved seed1 seed2 seed3 seed4
SCATTER_MOVE_unmoved := 0 0 0
SCATTER_MOVE_seed1 := 1 4 1
SCATTER_MOVE_seed2 := 2 4 1
SCATTER_MOVE_seed3 := 3 8 1
SCATTER_MOVE_seed4 := 4 8 1

# The trees do not depend on the thread count, but the runs are pinned anyway.
SCATTER_THREADS := 3

# Sign-off runs of the levels, for their activity and routed figures
SCATTER_SIGNOFF ?= build/signoff

.PHONY: $(LAYOUT_LEVELS:%=tree-scatter-%)
$(LAYOUT_LEVELS:%=tree-scatter-%): tree-scatter-%: build/%/scatter/band.txt

scatter_dir = build/$1/scatter/$2
scatter_session = $(call layout_stage,$1,$3,scatter/$2/$4,BUILD_DIR=$(call scatter_dir,$1,$2) \
	THREADS=$(SCATTER_THREADS) $5)

scatter_estimate = CORNERS="typ slow" CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) \
	ACTIVITY=$(SCATTER_SIGNOFF)/$1/activity/activity.tcl

# The placed and routed levels are read as they stand: the scatter never starts a flow stage.
define scatter_rules
build/$1/scatter/$2.sha: FORCE
	@$$(call stamp,$$@,flow/tree_scatter.tcl flow/cts.tcl $(CTS_SCRIPTS_$1) flow/handoff_common.tcl $(call LAYOUT_COMMON,$1) \
		$(call layout_constraints,$1) $(SIGNOFF_CELL_LIBS) build/$1/3_2_place.odb \
		$(SCATTER_SIGNOFF)/$1/activity/activity.tcl,$$(LAYOUT_VERSION) $(SCATTER_MOVE_$2))

$(call scatter_dir,$1,$2)/tree_scatter.txt: build/$1/scatter/$2.sha
	rm -rf $(call scatter_dir,$1,$2)
	mkdir -p $(call scatter_dir,$1,$2)
	$$(call scatter_session,$1,$2,flow/tree_scatter.tcl,move,SCATTER_STEP=move \
		PLACED_DB=build/$1/3_2_place.odb SCATTER_SEED=$(word 1,$(SCATTER_MOVE_$2)) \
		SCATTER_SITES=$(word 2,$(SCATTER_MOVE_$2)) SCATTER_ROWS=$(word 3,$(SCATTER_MOVE_$2)))
	$$(call scatter_session,$1,$2,flow/cts.tcl,4_cts,CORNERS="slow fast")
	$$(call scatter_session,$1,$2,flow/tree_scatter.tcl,estimate,SCATTER_STEP=estimate \
		$(call scatter_estimate,$1) SCATTER_DB=$(call scatter_dir,$1,$2)/4_cts.odb PARASITICS=placement \
		CELLS_BY_NAME=$(call scatter_dir,$1,$2)/placed_cells.txt)
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach variant,$(SCATTER_VARIANTS),\
	$(eval $(call scatter_rules,$(level),$(variant)))))

# Sign-off's own layout and extraction through the same estimate, which splits
# the unmoved variant's offset from sign-off into the estimate's and the rest
$(LAYOUT_LEVELS:%=build/%/scatter/signoff.sha): build/%/scatter/signoff.sha: FORCE
	@$(call stamp,$@,flow/tree_scatter.tcl flow/handoff_common.tcl $(call LAYOUT_COMMON,$*) \
		$(call layout_constraints,$*) $(SIGNOFF_CELL_LIBS) build/$*/6_final.odb \
		$(SCATTER_SIGNOFF)/$*/activity/activity.tcl \
		$(foreach corner,typ slow,$(SCATTER_SIGNOFF)/$*/parasitics/$(SIGNOFF_CORNER_$(corner)).spef),$(LAYOUT_VERSION))

$(LAYOUT_LEVELS:%=build/%/scatter/signoff/tree_scatter.txt): build/%/scatter/signoff/tree_scatter.txt: \
		build/%/scatter/signoff.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call scatter_session,$*,signoff,flow/tree_scatter.tcl,estimate,SCATTER_STEP=estimate \
		$(call scatter_estimate,$*) SCATTER_DB=build/$*/6_final.odb \
		PARASITICS=$(SCATTER_SIGNOFF)/$*/parasitics CELLS_BY_NAME=all)

$(LAYOUT_LEVELS:%=build/%/scatter/band.txt): build/%/scatter/band.txt: scripts/tree_band.py \
		$(foreach variant,$(SCATTER_VARIANTS) signoff,build/%/scatter/$(variant)/tree_scatter.txt) \
		$(SCATTER_SIGNOFF)/%/report.json
	python3 scripts/tree_band.py --signoff $(SCATTER_SIGNOFF)/$*/report.json \
		$(foreach variant,$(SCATTER_VARIANTS),--variant $(variant)=build/$*/scatter/$(variant)) \
		--routed build/$*/scatter/signoff > $@.new
	mv $@.new $@
	cat $@
