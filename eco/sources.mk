# Release 2.1 sources: the 2.0 RTL, bench and design.json, copied into the build folder with the patches of eco/
# applied in order. The 2.0 files themselves never change.

ECO := build/eco2
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL))

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SOURCES)/design.json

$(ECO)/sources.sha: FORCE
	@$(call stamp,$@,$(RTL) $(RTL_INCLUDES) $(sort $(wildcard tb/*.sv)) design.json $(ECO_PATCHES) \
		scripts/relocate_design.py,)

$(ECO_SOURCES)/design.json: $(ECO)/sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py $(ECO_SOURCES)

$(ECO_RTL): $(ECO_SOURCES)/design.json

# The patched design, synthesized with the 2.0 settings: the reference for equivalence only
eco-synth: $(ECO)/synth/1_synth.v

$(ECO)/synth.sha: $(ECO_SOURCES)/design.json $(CELLS)/dont_use.txt FORCE
	@$(call stamp,$@,$(ECO_RTL) $(sort $(wildcard constraints/stub_finder_*.sdc)) /opt/signoff/sdc.tcl \
		tools/synth.tcl tools/tools.mk $(CELLS)/dont_use.txt $(CELLS)/physical.txt $(CELL_LIB) \
		$(MACRO_LIBS_stub_finder),$(SYNTHESIS_VERSION))

$(ECO)/synth/1_synth.v: $(ECO)/synth.sha
	$(call synthesize_into,stub_finder,$(ECO)/synth,$(ECO_RTL))
