# Hand-off of release 2.1: the ECO top with the unchanged partition, beside release 2.0's files
#
# The top keeps its cell name, stub_finder, so its files are named as in release 2.0. The sessions are those of the
# released hand-off (flow/handoff_*.tcl) on the ECO's routed database and on the parasitics of its sign-off run.

ECO_HANDOFF := $(HANDOFF)/release_2_1
ECO_HANDOFF_TOP := $(ECO_HANDOFF)/stub_finder
ECO_HANDOFF_PARTITION := $(ECO_HANDOFF)/event_partition
ECO_HANDOFF_WORK := $(ECO_DIR)/handoff
ECO_SIGNOFF := build/signoff/stub_finder_eco2

ECO_HANDOFF_TOP_FILES := $(ECO_HANDOFF_TOP)/stub_finder.gds $(ECO_HANDOFF_TOP)/stub_finder.lef \
	$(LAYOUT_CORNERS:%=$(ECO_HANDOFF_TOP)/stub_finder_%.lib) $(ECO_HANDOFF_TOP)/stub_finder.v \
	$(ECO_HANDOFF_TOP)/stub_finder_physical.v $(LAYOUT_CORNERS:%=$(ECO_HANDOFF_TOP)/stub_finder_%.spef) \
	$(HANDOFF_MODES:%=$(ECO_HANDOFF_TOP)/stub_finder_%.sdc) $(ECO_HANDOFF_TOP)/stub_finder_spares.txt
ECO_HANDOFF_PARTITION_FILES := $(patsubst $(HANDOFF)/event_partition/%,$(ECO_HANDOFF_PARTITION)/%,\
	$(call handoff_files,event_partition))
ECO_HANDOFF_SDC_CHECKS := $(HANDOFF_MODES:%=$(ECO_HANDOFF_WORK)/%_standalone.pass)
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),\
	$(foreach file,references.txt effective.sdc clock.rpt,$(ECO_HANDOFF_WORK)/$(mode)_$(file)))

# $(call eco_handoff_session,SCRIPT,LOG,VARIABLES): a hand-off session on the ECO's routed top
define eco_handoff_session
LEVEL=stub_finder BUILD_DIR=$(ECO_DIR) SDC=$(LAYOUT_SDC_stub_finder) DONT_USE=$(CELLS)/dont_use.txt \
	THREADS=$(HANDOFF_THREADS) BLOCK_VIEWS=$(PARTITION_VIEWS) HANDOFF_DIR=$(ECO_HANDOFF_TOP) \
	CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) $3 \
	$(LAYOUT_TOOL) -exit $1 > $(ECO_DIR)/$2.log 2>&1 || { tail -n 40 $(ECO_DIR)/$2.log; exit 1; }
endef

.PHONY: handoff-eco2

handoff: handoff-eco2
handoff-eco2: $(ECO_HANDOFF)/MANIFEST.txt

# GDS, with the partition merged in
$(ECO_HANDOFF_TOP)/stub_finder.gds: $(ECO_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Spare-cell map: the cells that the change used are marked with their new nets, written by the spare check of
# the change, which must pass
$(ECO_HANDOFF_TOP)/stub_finder_spares.txt: $(ECO_DIR)/6_final.done $(ECO_BASE)/6_final.done scripts/check_spares.py \
		flow/stub_finder/settings.tcl
	mkdir -p $(@D)
	$(call spare_eco,stub_finder,$(ECO_DIR)/6_final.def,--map $@.new) > $(ECO_DIR)/handoff_spares.log \
		|| { tail -n 5 $(ECO_DIR)/handoff_spares.log; exit 1; }
	mv -f $@.new $@

# Netlists
$(ECO_HANDOFF_TOP)/stub_finder.v $(ECO_HANDOFF_TOP)/stub_finder_physical.v &: $(ECO_DIR)/6_final.done \
		flow/handoff_netlists.tcl $(CELLS)/physical.txt
	mkdir -p $(ECO_HANDOFF_TOP)
	$(call eco_handoff_session,flow/handoff_netlists.tcl,handoff_netlists,PHYSICAL_CELLS=$(CELLS)/physical.txt)

# Parasitics of the ECO's sign-off run
$(ECO_HANDOFF_TOP)/stub_finder_slow.spef: $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
$(ECO_HANDOFF_TOP)/stub_finder_typ.spef: $(ECO_SIGNOFF)/parasitics/typ_1p20V_25C.spef
$(ECO_HANDOFF_TOP)/stub_finder_fast.spef: $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
$(LAYOUT_CORNERS:%=$(ECO_HANDOFF_TOP)/stub_finder_%.spef):
	mkdir -p $(@D)
	cp $< $@

# Timing models and abstract, one session a corner
$(ECO_HANDOFF_WORK)/views_%.done: $(ECO_DIR)/6_final.done flow/handoff_views.tcl \
		$(call layout_constraints,stub_finder) $(ECO_HANDOFF_TOP)/stub_finder_%.spef \
		$(call HANDOFF_TIMING,stub_finder)
	mkdir -p $(ECO_HANDOFF_TOP) $(ECO_HANDOFF_WORK)
	$(call eco_handoff_session,flow/handoff_views.tcl,handoff_views_$*,CORNERS=$*)
	touch $@

$(ECO_HANDOFF_TOP)/stub_finder_%.lib: $(ECO_HANDOFF_WORK)/views_%.done
	test -s $@ || { echo "$@ was not written"; exit 1; }

$(ECO_HANDOFF_TOP)/stub_finder.lef: $(ECO_HANDOFF_WORK)/views_slow.done
	test -s $@ || { echo "$@ was not written"; exit 1; }

# Constraints of each mode, and the standalone copy that must be timed exactly alike
$(ECO_HANDOFF_WORK)/%_references.txt $(ECO_HANDOFF_WORK)/%_effective.sdc $(ECO_HANDOFF_WORK)/%_clock.rpt &: \
		$(ECO_DIR)/6_final.done flow/handoff_sdc.tcl $(LAYOUT_CORNERS:%=$(ECO_HANDOFF_TOP)/stub_finder_%.spef) \
		constraints/stub_finder_%.sdc constraints/stub_finder_ports.sdc $(SIGNOFF_HELPER) \
		$(call HANDOFF_TIMING,stub_finder)
	mkdir -p $(ECO_HANDOFF_WORK)
	$(call eco_handoff_session,flow/handoff_sdc.tcl,handoff_sdc_$*,CORNERS="$(LAYOUT_CORNERS)" \
		MODE_SDC=constraints/stub_finder_$*.sdc EFFECTIVE_SDC=$(ECO_HANDOFF_WORK)/$*_effective.sdc \
		REFERENCES=$(ECO_HANDOFF_WORK)/$*_references.txt CLOCK_REPORT=$(ECO_HANDOFF_WORK)/$*_clock.rpt)

$(ECO_HANDOFF_TOP)/stub_finder_%.sdc: $(ECO_HANDOFF_WORK)/%_references.txt constraints/stub_finder_%.sdc \
		constraints/stub_finder_ports.sdc scripts/resolve_sdc.py
	python3 scripts/resolve_sdc.py --sdc constraints/stub_finder_$*.sdc --helper $(SIGNOFF_HELPER) \
		--references $< --layout $(ECO_DIR)/6_final.odb --out $@

$(ECO_HANDOFF_WORK)/%_standalone.pass: $(ECO_HANDOFF_TOP)/stub_finder_%.sdc $(ECO_HANDOFF_WORK)/%_effective.sdc \
		$(call HANDOFF_TIMING,stub_finder)
	$(call eco_handoff_session,flow/handoff_sdc.tcl,handoff_sdc_$*_standalone,CORNERS="$(LAYOUT_CORNERS)" \
		MODE_SDC=$< EFFECTIVE_SDC=$(ECO_HANDOFF_WORK)/$*_standalone_effective.sdc)
	grep -q '^create_clock' $(ECO_HANDOFF_WORK)/$*_effective.sdc
	diff <(grep -v '^#' $(ECO_HANDOFF_WORK)/$*_effective.sdc) \
		<(grep -v '^#' $(ECO_HANDOFF_WORK)/$*_standalone_effective.sdc) > $(ECO_HANDOFF_WORK)/$*_standalone.diff \
		|| { head -n 20 $(ECO_HANDOFF_WORK)/$*_standalone.diff; echo "$<: not timed as the original"; exit 1; }
	touch $@

# The partition is release 2.0's
$(ECO_HANDOFF_PARTITION)/%: $(HANDOFF)/event_partition/%
	mkdir -p $(@D)
	cp $< $@

# Manifest, rewritten on every call since it records the checkout's state
$(ECO_HANDOFF)/MANIFEST.txt: $(ECO_HANDOFF_TOP_FILES) $(ECO_HANDOFF_PARTITION_FILES) $(ECO_HANDOFF_SDC_CHECKS) \
		scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(ECO_HANDOFF) --out $@ \
		--signoff event_partition=build/signoff/event_partition/report.json \
		--signoff stub_finder_eco2=$(ECO_SIGNOFF)/report.json \
		$(ECO_HANDOFF_TOP_FILES) $(ECO_HANDOFF_PARTITION_FILES)

# The ECO top's ports through its own timing models, against its sign-off run
.PHONY: check-liberty-ports-eco2

check-liberty-ports-eco2: $(ECO_HANDOFF)/MANIFEST.txt
	$(MAKE) --no-print-directory check-liberty-ports LIBERTY_PORT_VIEWS=$(ECO_HANDOFF_TOP) \
		LIBERTY_PORT_CLOCKS=$(ECO_HANDOFF_WORK)/func_clock.rpt LIBERTY_PORT_SIGNOFF=$(ECO_SIGNOFF)/timing/func \
		LIBERTY_PORT_DIR=build/checks_eco2/liberty_ports
