# Hand-off of both routed levels to chip integration, and the top's pin table

HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

handoff_files = $(HANDOFF)/$1/$1.gds $(HANDOFF)/$1/$1.lef $(LAYOUT_CORNERS:%=$(HANDOFF)/$1/$1_%.lib) \
	$(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_physical.v $(LAYOUT_CORNERS:%=$(HANDOFF)/$1/$1_%.spef) \
	$(foreach mode,$(HANDOFF_MODES),$(LAYOUT_CORNERS:%=$(HANDOFF)/$1/$1_$(mode)_%.sdc)) $(HANDOFF)/$1/$1_spares.txt
HANDOFF_FILES := $(foreach level,$(LAYOUT_LEVELS),$(call handoff_files,$(level)))
HANDOFF_SDC_CHECKS := $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(LAYOUT_CORNERS:%=build/$(level)/handoff/$(mode)_%_standalone.pass)))
.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach file,references.txt effective.sdc clock.rpt,build/$(level)/handoff/$(mode)_$(file))))

# The budgets' reference registers are sign-off's, read from its timing facts of each mode and corner, and each
# must lie no more than this much farther from the mean clock arrival than the nearest register in the hand-off's
# own session (ns)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_REFERENCE_LIMIT := 0.002
handoff_facts = $(HANDOFF_SIGNOFF)/$1/timing/$2/$(SIGNOFF_CORNER_$3)/sta.tsv

# The timing sessions of the hand-off read the flow platform's copy of the cell Liberty, which sign-off times with
# (SIGNOFF_CELL_LIB_DIR, flow/layout.mk), in place of the kit's own revision that the layout steps read.
HANDOFF_TIMING = flow/handoff_common.tcl $(LAYOUT_VIEWS_$1) $(SIGNOFF_CELL_LIBS)

# $(call handoff_session,LEVEL,SCRIPT,LOG,VARIABLES): a session on the routed level, its log in build/LEVEL/LOG.log
handoff_session = $(call layout_stage,$1,$2,$3,THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF)/$1 \
	CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) $4)

.PHONY: handoff pin-table test-pin-table

handoff: $(HANDOFF)/MANIFEST.txt

define handoff_rules
# GDS: the top's holds the partitions
$(HANDOFF)/$1/$1.gds: build/$1/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# Netlists
$(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_physical.v &: build/$1/6_final.done flow/handoff_netlists.tcl \
		$(CELLS)/physical.txt
	mkdir -p $(HANDOFF)/$1
	$$(call handoff_session,$1,flow/handoff_netlists.tcl,handoff_netlists,PHYSICAL_CELLS=$(CELLS)/physical.txt)

# Spare-cell map, written by the spare check of the routed level, which must pass
$(HANDOFF)/$1/$1_spares.txt: build/$1/6_final.done scripts/check_spares.py flow/$1/settings.tcl
	mkdir -p $$(@D)
	$$(call spare_check,$1,build/$1/6_final.def,--map $$@.new)
	mv -f $$@.new $$@

# Parasitics: the sign-off run's own extraction of each corner, which the block was timed with
$(HANDOFF)/$1/$1_slow.spef: build/signoff/$1/parasitics/slow_1p08V_125C.spef
$(HANDOFF)/$1/$1_typ.spef: build/signoff/$1/parasitics/typ_1p20V_25C.spef
$(HANDOFF)/$1/$1_fast.spef: build/signoff/$1/parasitics/fast_1p32V_m40C.spef
$(LAYOUT_CORNERS:%=$(HANDOFF)/$1/$1_%.spef):
	mkdir -p $$(@D)
	cp $$< $$@

# Timing views and abstract, one session a corner, on the handed-off parasitics of that corner
build/$1/handoff/views_%.done: build/$1/6_final.done flow/handoff_views.tcl $(call layout_constraints,$1) \
		$(HANDOFF)/$1/$1_%.spef $(call HANDOFF_TIMING,$1)
	mkdir -p $(HANDOFF)/$1 build/$1/handoff
	$$(call handoff_session,$1,flow/handoff_views.tcl,handoff_views_$$*,CORNERS=$$*)
	touch $$@

# Constraints of each mode as timed, sign-off's reference registers of each corner and the clock arrivals, on the
# original files
build/$1/handoff/%_references.txt build/$1/handoff/%_effective.sdc build/$1/handoff/%_clock.rpt: \
		build/$1/6_final.done flow/handoff_sdc.tcl $(LAYOUT_CORNERS:%=$(HANDOFF)/$1/$1_%.spef) constraints/$1_%.sdc \
		constraints/$1_ports.sdc $(SIGNOFF_HELPER) $(call HANDOFF_TIMING,$1) \
		$(foreach corner,$(LAYOUT_CORNERS),$(call handoff_facts,$1,%,$(corner)))
	mkdir -p build/$1/handoff
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,handoff_sdc_$$*,CORNERS="$(LAYOUT_CORNERS)" \
		MODE_SDC=constraints/$1_$$*.sdc EFFECTIVE_SDC=build/$1/handoff/$$*_effective.sdc \
		REFERENCES=build/$1/handoff/$$*_references.txt CLOCK_REPORT=build/$1/handoff/$$*_clock.rpt \
		SIGNOFF_FACTS="$(foreach corner,$(LAYOUT_CORNERS),$(corner)=$(call handoff_facts,$1,$$*,$(corner)))" \
		REFERENCE_LIMIT=$(HANDOFF_REFERENCE_LIMIT))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_rules,$(level))))

# $(call handoff_standalone,LEVEL,MODE,CORNER,SDC,DIR,LOG): times SDC as the original was timed, and fails unless
# its constraints are the original's with every budget counting from sign-off's register of that mode and corner
define handoff_standalone
mkdir -p $5
$(call handoff_session,$1,flow/handoff_sdc.tcl,$6,CORNERS="$(LAYOUT_CORNERS)" \
	MODE_SDC=$4 EFFECTIVE_SDC=$5/$2_$3_standalone_effective.sdc)
python3 scripts/resolve_sdc.py check --original build/$1/handoff/$2_effective.sdc \
	--standalone $5/$2_$3_standalone_effective.sdc --facts $(call handoff_facts,$1,$2,$3) --label "$1 $2 $3" \
	> $5/$2_$3_standalone.txt 2>&1 || { cat $5/$2_$3_standalone.txt; exit 1; }
endef

# One standalone copy of each mode's constraints a corner
define handoff_sdc_rules
$(HANDOFF)/$1/$1_$2_$3.sdc: build/$1/handoff/$2_references.txt constraints/$1_$2.sdc constraints/$1_ports.sdc \
		scripts/resolve_sdc.py
	python3 scripts/resolve_sdc.py write --sdc constraints/$1_$2.sdc --helper $(SIGNOFF_HELPER) --references $$< \
		--corner $3 --layout build/$1/6_final.odb --out $$@

build/$1/handoff/$2_$3_standalone.pass: $(HANDOFF)/$1/$1_$2_$3.sdc build/$1/handoff/$2_effective.sdc \
		$(call handoff_facts,$1,$2,$3) scripts/resolve_sdc.py $(call HANDOFF_TIMING,$1)
	$$(call handoff_standalone,$1,$2,$3,$$<,build/$1/handoff,handoff_sdc_$2_$3_standalone)
	touch $$@
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# The partition's timing views and abstract are the ones that the top was built and signed off with
$(HANDOFF)/event_partition/event_partition_%.lib: $(PARTITION_VIEWS)/event_partition_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/event_partition/event_partition.lef: $(PARTITION_VIEWS)/event_partition.lef
	mkdir -p $(@D)
	cp $< $@

# The top's timing model of each corner is written in that corner's extraction session, and its abstract in the
# slow one
$(HANDOFF)/stub_finder/stub_finder_%.lib: build/stub_finder/handoff/views_%.done
	test -s $@ || { echo "$@ was not written"; exit 1; }

$(HANDOFF)/stub_finder/stub_finder.lef: build/stub_finder/handoff/views_slow.done
	test -s $@ || { echo "$@ was not written"; exit 1; }

$(LAYOUT_CORNERS:%=build/stub_finder/handoff/views_%.done): \
	$(LAYOUT_CORNERS:%=$(PARTITION_VIEWS)/event_partition_%.lib) $(PARTITION_VIEWS)/event_partition.lef

# Manifest, rewritten on every call since it records the checkout's state
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_SDC_CHECKS) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ \
		$(foreach level,$(LAYOUT_LEVELS),--signoff $(level)=build/signoff/$(level)/report.json) $(HANDOFF_FILES)

# The case gives one corner's constraints another corner's registers, as a hand-off with one register for every
# corner would, and the check must name the budgets that count from them
HANDOFF_SDC_CASES := $(sort $(wildcard tests/cases/handoff_sdc_*.txt))
HANDOFF_SDC_FAULT := build/checks/test_handoff_sdc

.PHONY: test-handoff-sdc handoff-sdc-case
test-handoff-sdc: $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF_MODES:%=build/$(level)/handoff/%_references.txt))
	test -n "$(HANDOFF_SDC_CASES)"
	rm -rf $(HANDOFF_SDC_FAULT)
	for case in $(HANDOFF_SDC_CASES); do \
		level=$$(sed -n 's/^level *//p' $$case); mode=$$(sed -n 's/^mode *//p' $$case); \
		corner=$$(sed -n 's/^corner *//p' $$case); other=$$(sed -n 's/^registers of *//p' $$case); \
		references=build/$$level/handoff/$${mode}_references.txt; \
		[ -f "$$references" ] && [ -n "$$corner" ] && [ -n "$$other" ] || { echo "$$case: no level, mode, corner or registers line"; exit 1; }; \
		dir=$(HANDOFF_SDC_FAULT)/$$(basename $$case .txt); \
		mkdir -p $$dir; \
		awk -v corner=$$corner -v other=$$other '$$2 == other { print $$1, corner, $$3 } $$2 != corner { print }' \
			$$references > $$dir/references.txt; \
		! cmp -s <(grep " $$corner " $$references) <(grep " $$corner " $$dir/references.txt) \
			|| { echo "$$case: sign-off picks the same registers at $$corner and $$other, so the case changes nothing"; exit 1; }; \
		python3 scripts/resolve_sdc.py write --sdc constraints/$${level}_$$mode.sdc --helper $(SIGNOFF_HELPER) \
			--references $$dir/references.txt --corner $$corner --layout build/$$level/6_final.odb \
			--out $$dir/$${level}_$${mode}_$$corner.sdc || exit 1; \
		if $(MAKE) --no-print-directory handoff-sdc-case HANDOFF_SDC_CASE_LEVEL=$$level HANDOFF_SDC_CASE_MODE=$$mode \
				HANDOFF_SDC_CASE_CORNER=$$corner HANDOFF_SDC_CASE_DIR=$$dir; then \
			echo "$$case: the check passed"; exit 1; \
		fi; \
		grep -q '^# expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
		sed -n 's/^# expect: *//p' $$case | while read -r line; do \
			grep -qF -- "$$line" $$dir/$${mode}_$${corner}_standalone.txt || { echo "$$case: '$$line' not reported"; exit 1; }; \
		done || exit 1; \
	done
	@echo "test-handoff-sdc: every corner's constraints with another corner's registers were found"

handoff_sdc_case_file = $(HANDOFF_SDC_CASE_DIR)/$(HANDOFF_SDC_CASE_LEVEL)_$(HANDOFF_SDC_CASE_MODE)_$(HANDOFF_SDC_CASE_CORNER).sdc

handoff-sdc-case:
	$(call handoff_standalone,$(HANDOFF_SDC_CASE_LEVEL),$(HANDOFF_SDC_CASE_MODE),$(HANDOFF_SDC_CASE_CORNER),$(handoff_sdc_case_file),$(HANDOFF_SDC_CASE_DIR),handoff_sdc_case)

# Ports of a block through its own timing models
# One session a corner times the model in a one-cell wrapper with the port budgets (scripts/port_budgets/BLOCK.tcl),
# setup at the slow corner and hold at the fast one, and the table fails on a port group more than 50 ps from
# sign-off's figure, or without a path on either side. check-liberty-ports takes the top's hand-off models and
# check-partition-ports the partition's views, in a wrapper that carries the top's derates. Both targets read the
# files named below and build none of them.
LIBERTY_PORT_VIEWS ?= $(HANDOFF)/stub_finder
LIBERTY_PORT_CLOCKS ?= build/stub_finder/handoff/func_clock.rpt
LIBERTY_PORT_SIGNOFF ?= build/signoff/stub_finder/timing/func
LIBERTY_PORT_LIMIT := 0.050
LIBERTY_PORT_DIR ?= build/checks/liberty_ports
PARTITION_PORT_CLOCKS ?= $(foreach corner,slow fast,build/event_partition/views_$(corner)_reference.txt)
PARTITION_PORT_SIGNOFF ?= build/signoff/event_partition/timing/func
PARTITION_PORT_DIR ?= build/checks/partition_ports

port_views_stub_finder = $(LIBERTY_PORT_VIEWS)
port_clocks_stub_finder = $(LIBERTY_PORT_CLOCKS)
port_signoff_stub_finder = $(LIBERTY_PORT_SIGNOFF)
port_views_event_partition = $(PARTITION_VIEWS)
port_clocks_event_partition = $(PARTITION_PORT_CLOCKS)
port_signoff_event_partition = $(PARTITION_PORT_SIGNOFF)

# $(call liberty_port_session,BLOCK,CORNER,LIBRARY CORNER,VIEW,DIR)
define liberty_port_session
rm -rf $5 && mkdir -p $5
for file in $4 $(port_clocks_$1) scripts/port_budgets/$1.tcl; do \
	[ -f $$file ] || { echo "FAIL liberty ports: no $$file"; exit 1; }; \
done
CORNER=$2 VIEW=$4 CELL_LIB=$(SIGNOFF_CELL_LIB_DIR)/sg13g2_stdcell_$3.lib ARRIVALS="$(port_clocks_$1)" \
	BUDGETS=scripts/port_budgets/$1.tcl OUT_DIR=$5 THREADS=$(HANDOFF_THREADS) \
	$(LAYOUT_TOOL) -exit scripts/liberty_port_timing.tcl > $5/session.log 2>&1 \
	|| { tail -n 20 $5/session.log; echo "FAIL liberty ports: the $2 session ended with an error"; exit 1; }
endef

# Sign-off lists the worst path to each end point only, which hides an input's own worst path wherever that ends
# at a register whose worst path starts elsewhere (stub0_ready into the FIFO macro's B_MEN at the fast corner). For
# the top, a timing session of sign-off's netlists and parasitics with the partitions as models, as sign-off times
# the top (scripts/flat_timing.tcl), gives every port's own worst path in function mode, and the table takes it
# where it is worse than sign-off's line. The partition is read as sign-off lists it.
port_timer_stub_finder = yes
port_timer_event_partition =

# $(call liberty_port_timer,DIR): the two sessions of the top's ports. A case may give the sessions a script of
# their own (LIBERTY_PORT_SESSION_CASE), which flat_timing.tcl sources as it sources its own cases.
LIBERTY_PORT_SESSION_CASE ?=
liberty_port_session_case = $(if $(LIBERTY_PORT_SESSION_CASE),CASE=$(LIBERTY_PORT_SESSION_CASE))
define liberty_port_timer
$(call flat_timing,func,slow,$1/timer_slow,PARTITION_VIEW=$(PARTITION_VIEWS)/event_partition_slow.lib PORT_SLACKS=1 \
	$(liberty_port_session_case))
$(call flat_timing,func,fast,$1/timer_fast,PARTITION_VIEW=$(PARTITION_VIEWS)/event_partition_fast.lib PORT_SLACKS=1 \
	$(liberty_port_session_case))
endef

# $(call liberty_ports,BLOCK,VIEW DIR,DIR): the models BLOCK_slow.lib and BLOCK_fast.lib of VIEW DIR
define liberty_ports
$(call liberty_port_session,$1,slow,slow_1p08V_125C,$2/$1_slow.lib,$3/slow)
$(call liberty_port_session,$1,fast,fast_1p32V_m40C,$2/$1_fast.lib,$3/fast)
$(if $(port_timer_$1),$(call liberty_port_timer,$3))
python3 scripts/liberty_ports.py compare --view-setup $3/slow/port_slack.tsv --view-hold $3/fast/port_slack.tsv \
	--signoff-setup $(port_signoff_$1)/slow_1p08V_125C/sta.tsv \
	--signoff-hold $(port_signoff_$1)/fast_1p32V_m40C/sta.tsv \
	$(if $(port_timer_$1),--timer-setup $3/timer_slow/port_slacks.tsv --timer-hold $3/timer_fast/port_slacks.tsv) \
	--limit $(LIBERTY_PORT_LIMIT) --out $3/table.txt
endef

# $(call liberty_port_cases,BLOCK,CASES,DIR): each case edits one timing group of a copy of one corner's view, and
# the table must name what it lists. A case with a "session" line has the top's timing sessions source that script
# as well.
define liberty_port_cases
test -n "$2"
for case in $2; do \
	corner=$$(sed -n 's/^corner *//p' $$case); \
	[ "$$corner" = slow ] || [ "$$corner" = fast ] || { echo "$$case: no corner line"; exit 1; }; \
	dir=$3/$$(basename $$case .txt); \
	rm -rf $$dir && mkdir -p $$dir; \
	cp $(port_views_$1)/$1_slow.lib $(port_views_$1)/$1_fast.lib $$dir/; \
	python3 scripts/liberty_ports.py plant --case $$case --lib $(port_views_$1)/$1_$$corner.lib \
		--out $$dir/$1_$$corner.lib; \
	! cmp -s $$dir/$1_$$corner.lib $(port_views_$1)/$1_$$corner.lib || { echo "$$case changes nothing"; exit 1; }; \
	session=$$(sed -n 's/^session *//p' $$case); \
	[ -z "$$session" ] || [ -f "$$session" ] || { echo "$$case: no $$session"; exit 1; }; \
	if $(MAKE) --no-print-directory liberty-ports-case LIBERTY_PORT_CASE_BLOCK=$1 LIBERTY_PORT_CASE_DIR=$$dir \
			LIBERTY_PORT_SESSION_CASE=$$session; then \
		echo "$$case: the check passed"; exit 1; \
	fi; \
	grep -q '^# expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
	sed -n 's/^# expect: *//p' $$case | while read -r line; do \
		grep -qF -- "$$line" $$dir/table.txt || { echo "$$case: '$$line' not reported"; exit 1; }; \
	done; \
done
endef

.PHONY: check-liberty-ports test-liberty-ports test-liberty-ports-early check-partition-ports test-partition-ports liberty-ports-case

check-liberty-ports:
	$(call liberty_ports,stub_finder,$(LIBERTY_PORT_VIEWS),$(LIBERTY_PORT_DIR))

check-partition-ports:
	$(call liberty_ports,event_partition,$(PARTITION_VIEWS),$(PARTITION_PORT_DIR))

test-liberty-ports:
	$(call liberty_port_cases,stub_finder,$(sort $(wildcard tests/cases/liberty_ports_*.txt)),build/checks/test_liberty_ports)
	@echo "test-liberty-ports: every planted arc fault was named"

# The cases of a model fault that a timing session's early read of the same port would carry past the check. Run
# with the other own checks' cases, it builds the top's models and clock report where they are missing.
test-liberty-ports-early: $(LIBERTY_PORT_VIEWS)/stub_finder_slow.lib $(LIBERTY_PORT_VIEWS)/stub_finder_fast.lib \
		$(LIBERTY_PORT_CLOCKS)
	$(call liberty_port_cases,stub_finder,$(sort $(wildcard tests/cases/liberty_ports_*_early_read.txt)),build/checks/test_liberty_ports_early)
	@echo "test-liberty-ports-early: every model fault was named beside the session's early read"

test-partition-ports:
	$(call liberty_port_cases,event_partition,$(sort $(wildcard tests/cases/partition_ports_*.txt)),build/checks/test_partition_ports)
	@echo "test-partition-ports: every planted arc fault was named"

liberty-ports-case:
	$(call liberty_ports,$(LIBERTY_PORT_CASE_BLOCK),$(LIBERTY_PORT_CASE_DIR),$(LIBERTY_PORT_CASE_DIR))

# Pin table of the top, with the check of the readout core's order
pin-table: doc/pin_table.rst

doc/pin_table.rst: build/stub_finder/6_final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< --out $@

# The case swaps two cluster bus pins and moves a test pin north, and the check must name both
PIN_ORDER_CASES := $(sort $(wildcard tests/cases/pin_order_*.def))

test-pin-table:
	mkdir -p build/checks/test_pin_table
	test -n "$(PIN_ORDER_CASES)"
	for case in $(PIN_ORDER_CASES); do \
		report=build/checks/test_pin_table/$$(basename $$case .def).log; \
		status=0; \
		python3 scripts/pin_table.py $$case > $$report 2>&1 || status=$$?; \
		cat $$report; \
		if [ $$status -ne 1 ]; then echo "$$case: the check ended with $$status, not with a failure"; exit 1; fi; \
		grep -q '^# expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
		sed -n 's/^# expect: *//p' $$case | while read -r line; do \
			grep -qF -- "$$line" $$report || { echo "$$case: '$$line' not reported"; exit 1; }; \
		done; \
	done
	@echo "test-pin-table: every planted pin fault was named"
