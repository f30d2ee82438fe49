# The bench on an RTL copy with TOP_SLOTS = 6, where count_truncated steps (RTL only, no netlist at this setting)

TOP_SLOTS_TEST := 6
TOP_SLOTS_COPY := build/top_slots_$(TOP_SLOTS_TEST)
TOP_SLOTS_PACKAGE := $(TOP_SLOTS_COPY)/src/rtl/stub_finder_pkg.sv

.PHONY: bench-top-slots-6

bench-top-slots-6:
	rm -rf $(TOP_SLOTS_COPY)
	mkdir -p $(TOP_SLOTS_COPY)/src
	cp -r rtl tb design.json $(TOP_SLOTS_COPY)/src/
	sed -i 's/^\(  localparam int TOP_SLOTS = \)[0-9][0-9]*;/\1$(TOP_SLOTS_TEST);/' $(TOP_SLOTS_PACKAGE)
	@grep -q '^  localparam int TOP_SLOTS = $(TOP_SLOTS_TEST);' $(TOP_SLOTS_PACKAGE) || \
		{ echo "FAIL bench-top-slots-6: TOP_SLOTS not set in $(TOP_SLOTS_PACKAGE)"; exit 1; }
	python3 scripts/relocate_design.py $(TOP_SLOTS_COPY)/src
	sed 's|^design = "design.json"$$|design = "$(TOP_SLOTS_COPY)/src/design.json"|' signoff/stub_finder.toml \
		> $(TOP_SLOTS_COPY)/stub_finder.toml
	@grep -q '^design = "$(TOP_SLOTS_COPY)/src/design.json"$$' $(TOP_SLOTS_COPY)/stub_finder.toml || \
		{ echo "FAIL bench-top-slots-6: design not replaced in the copied configuration"; exit 1; }
	$(SIGNOFF) run $(TOP_SLOTS_COPY)/stub_finder.toml --only design,bench -j $(SIGNOFF_CORES) \
		--out build/signoff/top_slots_$(TOP_SLOTS_TEST)
