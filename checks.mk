# Own sign-off checks, and the cases that each must fail on

# The simulator's options stand apart from tools.mk, whose content the synthesis stamp holds
include tools/simulation.mk

CHECKS := build/checks
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PARTITION_NETLIST := build/event_partition/6_final.v

# The top's files. A metal-only change of the top has a build and sign-off run of its own name (TOP=NAME, see
# flow/metal_eco.mk) and keeps the design's top module and constraints.
TOP := stub_finder
TOP_MODULE := stub_finder
TOP_BUILD := build/$(TOP)
TOP_NETLIST := $(TOP_BUILD)/6_final.v
TOP_CLOCK_REPORT := $(TOP_BUILD)/reports/5_3_eco_clock.rpt
CHECK_LEVELS := event_partition $(TOP)
FINAL_LEVELS := build/event_partition/6_final.done $(TOP_BUILD)/6_final.done

.PHONY: signoff-checks test-checks check-audit check-scan check-xcheck check-xcheck-netlist check-flat-timing check-targets
.PHONY: check-antenna test-scan test-xcheck test-xcheck-netlist test-flat-timing test-targets test-antenna \
	test-targets-antenna $(CHECK_LEVELS:%=check-scan-%) $(CHECK_LEVELS:%=check-antenna-%) audit-final-top
.PHONY: check-current-density test-current-density $(CHECK_LEVELS:%=check-current-density-%)

# Every check runs, and the target fails if any of them did
SIGNOFF_CHECKS := check-audit check-scan check-xcheck check-xcheck-netlist check-flat-timing check-antenna \
	check-targets check-current-density check-partition-ports check-correlation check-spares check-views \
	check-clock-arrival

signoff-checks:
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi
	@echo "signoff-checks: all $(words $(SIGNOFF_CHECKS)) passed"

test-checks: test-audit test-scan test-xcheck test-xcheck-netlist test-flat-timing test-targets test-targets-antenna \
	test-antenna test-current-density test-partition-ports test-correlation test-correlation-outputs test-spares test-views \
	test-handoff-sdc test-liberty-ports-early test-clock-arrival

# Approved cells in each level's final netlist and routed DEF
check-audit: audit-final-event_partition audit-final-top

audit-final-top: $(TOP_BUILD)/6_final.done $(CELLS)/approved.txt
	for design in $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def; do \
		python3 scripts/audit_cells.py --approved $(CELLS)/approved.txt --physical $(CELLS)/physical.txt \
			$(MACROS:%=--macro %) $$design | tee $$design.audit; \
	done

# Scan shift
# $(call scan_shift,LEVEL,PARTITION,DIR): shifts through every chain of LEVEL with PARTITION as the partition's
# netlist, and fails unless each pattern comes out after exactly its chain's length
scan_netlists_event_partition = $1
scan_netlists_$(TOP) = $1 $(TOP_NETLIST)
scan_block_chains_$(TOP) := --block-chains build/event_partition/scan_chains.txt
scan_defines_$(TOP) := STUB_FINDER

define scan_shift
mkdir -p $3
python3 scripts/scan_lengths.py --chains build/$1/scan_chains.txt --netlist $(lastword $(call scan_netlists_$1,$2)) \
	$(scan_block_chains_$1) --out $3/lengths.f
printf '%s\n' $(KIT_MODELS) $(call scan_netlists_$1,$2) tests/scan/scan_shift_tb.sv > $3/files.f
cat $3/lengths.f >> $3/files.f
status=0; \
$(call simulate_four_state,$3/files.f,scan_shift_tb,$(scan_defines_$1),$3/scan.log) || status=$$?; \
grep 'SCAN' $3/scan.log || true; \
[ $$status -eq 0 ] && grep -q '^SCAN PASS' $3/scan.log
endef

check-scan: $(CHECK_LEVELS:%=check-scan-%)

$(CHECK_LEVELS:%=check-scan-%): check-scan-%: $(FINAL_LEVELS)
	$(call scan_shift,$*,$(PARTITION_NETLIST),$(CHECKS)/scan_$*)

# The case bypasses one flop of a partition chain, and both levels must find the chains one flop short
SCAN_CASE := tests/cases/scan_event_partition_skip.txt

test-scan: $(FINAL_LEVELS)
	mkdir -p $(CHECKS)/test_scan
	python3 scripts/plant_scan_skip.py --case $(SCAN_CASE) --chains build/event_partition/scan_chains.txt \
		--netlist $(PARTITION_NETLIST) --out $(CHECKS)/test_scan/event_partition.v
	for level in $(LEVELS); do \
		if $(MAKE) --no-print-directory scan-case SCAN_LEVEL=$$level; then \
			echo "$(SCAN_CASE): the scan check passed at $$level"; exit 1; \
		fi; \
		grep "^expect $$level:" $(SCAN_CASE) | sed 's/^expect [a-z_]*: *//' | while read -r line; do \
			grep -qF -- "$$line" $(CHECKS)/test_scan/$$level/scan.log \
				|| { echo "$(SCAN_CASE): '$$line' not reported at $$level"; exit 1; }; \
		done; \
	done
	@echo "test-scan: the bypassed flop was found at both levels"

.PHONY: scan-case
scan-case:
	$(call scan_shift,$(SCAN_LEVEL),$(CHECKS)/test_scan/event_partition.v,$(CHECKS)/test_scan/$(SCAN_LEVEL))

# Unknown control outputs after reset, in four states on the RTL and on the routed netlists
# $(call xcheck,DESIGN,DIR): runs the traffic on the DESIGN files and fails on an unknown valid, or unknown data
# while valid
define xcheck
mkdir -p $2
printf '%s\n' $1 $(KIT_MODELS) tests/xcheck/xcheck_tb.sv > $2/files.f
status=0; \
$(call simulate_four_state,$2/files.f,xcheck_tb,,$2/xcheck.log) || status=$$?; \
grep 'XCHECK' $2/xcheck.log | head -n 20 || true; \
[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $2/xcheck.log
endef

XCHECK_RTL ?= $(RTL)

check-xcheck:
	$(call xcheck,$(XCHECK_RTL),$(CHECKS)/xcheck)

# The case is a sed script on one RTL file of a copy, and names the file and what must be reported
XCHECK_CASE := tests/cases/xcheck_fifo_buffer_count.sed
XCHECK_FAULT := $(CHECKS)/test_xcheck

test-xcheck:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)/rtl
	cp $(RTL) $(RTL_INCLUDES) $(XCHECK_FAULT)/rtl/
	file=$$(sed -n 's/^# file: *//p' $(XCHECK_CASE)); \
	[ -f "$$file" ] || { echo "$(XCHECK_CASE): no file: line"; exit 1; }; \
	sed -f $(XCHECK_CASE) $$file > $(XCHECK_FAULT)/$$file; \
	! cmp -s $$file $(XCHECK_FAULT)/$$file || { echo "$(XCHECK_CASE) changes nothing in $$file"; exit 1; }
	if $(MAKE) --no-print-directory xcheck-case; then \
		echo "$(XCHECK_CASE): the check passed"; exit 1; \
	fi
	grep -q '^# expect:' $(XCHECK_CASE) || { echo "$(XCHECK_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(XCHECK_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(XCHECK_FAULT)/xcheck.log || { echo "$(XCHECK_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-xcheck: the register without reset was found"

.PHONY: xcheck-case
xcheck-case:
	$(call xcheck,$(RTL:%=$(XCHECK_FAULT)/%),$(XCHECK_FAULT))

# The top's routed netlist with the partition's routed netlist for its four instances. The bench holds scan_en,
# test_mode and scan_in at 0, as on the RTL.
XCHECK_NETLISTS := $(PARTITION_NETLIST) $(TOP_NETLIST)

check-xcheck-netlist: $(FINAL_LEVELS)
	$(call xcheck,$(XCHECK_NETLISTS),$(CHECKS)/xcheck_netlist)

# The case is a sed script on a copy of one of the two netlists, and names the netlist and what must be reported
XCHECK_NETLIST_CASE := tests/cases/xcheck_netlist_port_valid_reset.sed
XCHECK_NETLIST_FAULT := $(CHECKS)/test_xcheck_netlist

test-xcheck-netlist: $(FINAL_LEVELS)
	rm -rf $(XCHECK_NETLIST_FAULT)
	for netlist in $(XCHECK_NETLISTS); do \
		mkdir -p $(XCHECK_NETLIST_FAULT)/$$(dirname $$netlist); \
		cp $$netlist $(XCHECK_NETLIST_FAULT)/$$netlist; \
	done
	file=$$(sed -n 's/^# file: *//p' $(XCHECK_NETLIST_CASE)); \
	[ -f "$(XCHECK_NETLIST_FAULT)/$$file" ] || { echo "$(XCHECK_NETLIST_CASE): no file: line naming a netlist"; exit 1; }; \
	sed -f $(XCHECK_NETLIST_CASE) $$file > $(XCHECK_NETLIST_FAULT)/$$file; \
	! cmp -s $$file $(XCHECK_NETLIST_FAULT)/$$file || { echo "$(XCHECK_NETLIST_CASE) changes nothing in $$file"; exit 1; }
	if $(MAKE) --no-print-directory xcheck-netlist-case; then \
		echo "$(XCHECK_NETLIST_CASE): the check passed"; exit 1; \
	fi
	grep -q '^# expect:' $(XCHECK_NETLIST_CASE) || { echo "$(XCHECK_NETLIST_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(XCHECK_NETLIST_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(XCHECK_NETLIST_FAULT)/xcheck.log \
			|| { echo "$(XCHECK_NETLIST_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-xcheck-netlist: the flop without reset was found"

.PHONY: xcheck-netlist-case
xcheck-netlist-case:
	$(call xcheck,$(XCHECK_NETLISTS:%=$(XCHECK_NETLIST_FAULT)/%),$(XCHECK_NETLIST_FAULT))

# Flat timing, one session a mode and corner
# Each session reads sign-off's final netlists of both levels and its parasitics of the corner, from the whole runs
# (FLAT_SIGNOFF_<level>), and builds none of them. The port budgets count from the register that sign-off picks on
# the top with the partitions as models, the one of the top's own registers nearest their mean clock arrival.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_THREADS ?= 4
FLAT_SIGNOFF_event_partition ?= build/signoff/event_partition
FLAT_SIGNOFF_TOP ?= build/signoff/$(TOP)
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C

# $(call flat_timing,MODE,CORNER,DIR,VARIABLES): prints the session's result and ends as it did
define flat_timing
mkdir -p $3
for file in $(FLAT_SIGNOFF_event_partition)/layout/final.v $(FLAT_SIGNOFF_TOP)/layout/final.v \
		$(FLAT_SIGNOFF_event_partition)/parasitics/$(FLAT_CORNER_$2).spef $(FLAT_SIGNOFF_TOP)/parasitics/$(FLAT_CORNER_$2).spef; do \
	[ -f $$file ] || { echo "FAIL flat timing $1 $2: no $$file"; exit 1; }; \
done
status=0; \
MODE=$1 CORNER=$2 OUT_DIR=$3 THREADS=$(FLAT_THREADS) CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) \
	DESIGN=$(TOP_MODULE) SDC=constraints/$(TOP_MODULE)_$1.sdc \
	PARTITION_NETLIST=$(FLAT_SIGNOFF_event_partition)/layout/final.v TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v \
	PARTITION_SPEF=$(FLAT_SIGNOFF_event_partition)/parasitics/$(FLAT_CORNER_$2).spef \
	TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/$(FLAT_CORNER_$2).spef $4 \
	$(LAYOUT_TOOL) -exit scripts/flat_timing.tcl > $3/flat_timing.log 2>&1 || status=$$?; \
grep -E '^(FAIL|PASS|flat timing|hierarchical timing|no parasitics|case:|reference)' $3/flat_timing.log || tail -n 20 $3/flat_timing.log; \
exit $$status
endef

check-flat-timing: $(FLAT_SESSIONS:%=check-flat-timing-%)

$(FLAT_SESSIONS:%=check-flat-timing-%): check-flat-timing-%:
	$(call flat_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(CHECKS)/flat_timing/$*)
	grep -q '^PASS flat timing' $(CHECKS)/flat_timing/$*/flat_timing.log

# End points of the paths from the top's reset pins in one mode, for tracing the end points that the reset exceptions
# cover (runs/exceptions_c.rst). It times the netlist and effective constraints of a top's sign-off run with the
# partitions as their slow view, and writes one sorted line a reset pin and end point. A listing, not a check.
RESET_ENDPOINTS_MODE ?= shift
RESET_ENDPOINTS_SIGNOFF ?= $(FLAT_SIGNOFF_TOP)
RESET_ENDPOINTS_VIEW ?= $(PARTITION_VIEWS)/event_partition_slow.lib
RESET_ENDPOINTS ?= $(CHECKS)/reset_endpoints_$(RESET_ENDPOINTS_MODE).txt
.PHONY: reset-endpoints

reset-endpoints:
	mkdir -p $(dir $(RESET_ENDPOINTS))
	MODE=$(RESET_ENDPOINTS_MODE) DESIGN=$(TOP_MODULE) CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) OUT=$(RESET_ENDPOINTS) \
		SDC=$(RESET_ENDPOINTS_SIGNOFF)/timing/$(RESET_ENDPOINTS_MODE)/slow_1p08V_125C/effective.sdc \
		TOP_NETLIST=$(RESET_ENDPOINTS_SIGNOFF)/layout/final.v PARTITION_VIEW=$(RESET_ENDPOINTS_VIEW) \
		$(LAYOUT_TOOL) -exit scripts/reset_endpoints.tcl > $(RESET_ENDPOINTS:.txt=.log) 2>&1 \
		|| { tail -n 20 $(RESET_ENDPOINTS:.txt=.log); exit 1; }
	grep '^reset end points' $(RESET_ENDPOINTS:.txt=.log)

# Arrival of the core reset at the partitions' rst_core_n pins in the shift mode at each corner, from the top's
# sign-off run, for the partition's shift budget (doc/plan.rst, resets). A listing, not a check.
RESET_ARRIVAL_CORNERS := slow typ fast
RESET_ARRIVAL := $(CHECKS)/reset_arrival
.PHONY: reset-arrival

reset-arrival:
	mkdir -p $(RESET_ARRIVAL)
	for corner in $(RESET_ARRIVAL_CORNERS); do \
		case $$corner in slow) full=slow_1p08V_125C;; typ) full=typ_1p20V_25C;; fast) full=fast_1p32V_m40C;; esac; \
		MODE=shift CORNER=$$corner DESIGN=$(TOP_MODULE) CELL_LIB_DIR=$(SIGNOFF_CELL_LIB_DIR) \
			OUT=$(RESET_ARRIVAL)/$$corner.txt SDC=$(FLAT_SIGNOFF_TOP)/timing/shift/$$full/effective.sdc \
			TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/$$full.spef \
			PARTITION_VIEWS=$(PARTITION_VIEWS) $(LAYOUT_TOOL) -exit scripts/reset_arrival.tcl \
			> $(RESET_ARRIVAL)/$$corner.log 2>&1 || { tail -n 20 $(RESET_ARRIVAL)/$$corner.log; exit 1; }; \
		grep '^reset arrival' $(RESET_ARRIVAL)/$$corner.log; \
	done

# The case delays the clock inside one partition, and the func session at the slow corner must fail on it
FLAT_TIMING_CASE := tests/cases/flat_timing_partition_clock_late.tcl

test-flat-timing:
	if $(MAKE) --no-print-directory flat-timing-case; then \
		echo "$(FLAT_TIMING_CASE): the check passed"; exit 1; \
	fi
	grep -q '^# expect:' $(FLAT_TIMING_CASE) || { echo "$(FLAT_TIMING_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(FLAT_TIMING_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(CHECKS)/test_flat_timing/flat_timing.log \
			|| { echo "$(FLAT_TIMING_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-flat-timing: the late partition clock was found"

.PHONY: flat-timing-case
flat-timing-case:
	$(call flat_timing,func,slow,$(CHECKS)/test_flat_timing,CASE=$(FLAT_TIMING_CASE))

# Targets that sign-off does not judge
# IR drop comes from each level's whole sign-off run, the worst antenna ratios from check-antenna, and the flat clock
# figures from the sessions above where they ran. The crossing latency is a goal of the top's sign-off run.
SIGNOFF_REPORT_event_partition ?= build/signoff/event_partition/report.json
SIGNOFF_REPORT_stub_finder ?= build/signoff/$(TOP)/report.json
CLOCK_REPORT_event_partition := build/event_partition/reports/5_3_eco_clock.rpt
CLOCK_REPORT_stub_finder := $(TOP_CLOCK_REPORT)

# $(call targets,TOP_DEF,PARTITION_ANTENNA_FIGURES)
define targets
python3 scripts/check_targets.py \
	--partition-floorplan build/event_partition/2_2_scan.def --partition build/event_partition/6_final.def --top $1 \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
		--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	$(foreach level,$(LEVELS),--clock-report $(level)=$(CLOCK_REPORT_$(level)) \
		--signoff $(level)=$(SIGNOFF_REPORT_$(level)) --limits $(level)=signoff/$(level).limits.toml) \
	--antenna event_partition=$(or $2,$(ANTENNA_FIGURES_event_partition)) \
	--antenna stub_finder=$(ANTENNA_FIGURES_stub_finder) \
	$(foreach corner,slow fast,--flat-clock-report $(corner)=$(CHECKS)/flat_timing/func_$(corner)/clock.rpt)
endef

check-targets: build/event_partition/2_2_scan.done $(FINAL_LEVELS)
	mkdir -p $(CHECKS)
	$(call targets,$(TOP_BUILD)/6_final.def) 2>&1 | tee $(CHECKS)/targets.log

# The case is a top whose outline and one channel miss
TARGETS_CASE := tests/cases/targets_top_wide_channel.def

test-targets: build/event_partition/2_2_scan.done $(FINAL_LEVELS)
	mkdir -p $(CHECKS)/test_targets
	status=0; \
	$(call targets,$(TARGETS_CASE)) > $(CHECKS)/test_targets/targets.log 2>&1 || status=$$?; \
	grep '^FAIL' $(CHECKS)/test_targets/targets.log || true; \
	if [ $$status -ne 1 ]; then echo "$(TARGETS_CASE): the check ended with $$status, not with a miss"; exit 1; fi
	grep -q '^# expect:' $(TARGETS_CASE) || { echo "$(TARGETS_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(TARGETS_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(CHECKS)/test_targets/targets.log \
			|| { echo "$(TARGETS_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-targets: the wide channel and the outline were found"

# The case is a strict deck report of the partition with one net at a Metal4 ratio of 185, under the deck's limit of
# 200 and over the target of 180. The antenna check must pass it and the targets must not.
TARGETS_ANTENNA_CASE := tests/cases/targets_antenna_ratio_185.lyrdb
TARGETS_ANTENNA_FAULT := $(CHECKS)/test_targets_antenna

test-targets-antenna: build/event_partition/2_2_scan.done $(FINAL_LEVELS)
	rm -rf $(TARGETS_ANTENNA_FAULT)
	mkdir -p $(TARGETS_ANTENNA_FAULT)
	python3 scripts/strict_antenna.py report --report $(TARGETS_ANTENNA_CASE) --report-share $(ANTENNA_REPORT_SHARE) \
		--gds $(ANTENNA_PARTITION_GDS) --figures $(TARGETS_ANTENNA_FAULT)/figures.json \
		--summary $(TARGETS_ANTENNA_FAULT)/antenna.txt > /dev/null \
		|| { cat $(TARGETS_ANTENNA_FAULT)/antenna.txt; echo "$(TARGETS_ANTENNA_CASE): the antenna check failed"; exit 1; }
	status=0; \
	$(call targets,$(TOP_BUILD)/6_final.def,$(TARGETS_ANTENNA_FAULT)/figures.json) > $(TARGETS_ANTENNA_FAULT)/targets.log 2>&1 \
		|| status=$$?; \
	grep '^FAIL antenna' $(TARGETS_ANTENNA_FAULT)/targets.log || true; \
	if [ $$status -ne 1 ]; then echo "$(TARGETS_ANTENNA_CASE): the check ended with $$status, not with a miss"; exit 1; fi
	grep -q '^# expect:' $(TARGETS_ANTENNA_CASE) || { echo "$(TARGETS_ANTENNA_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(TARGETS_ANTENNA_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(TARGETS_ANTENNA_FAULT)/targets.log \
			|| { echo "$(TARGETS_ANTENNA_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-targets-antenna: the ratio of 185 was found over its target"

# Strict antenna check of each level's final GDS
# The kit's antenna deck, edited at run time, runs on the partition's GDS and on the top's GDS with the partitions
# merged in. Its ratio rules mark every net from half of their limits on, so that the report gives each level's worst
# ratio, and the check fails only on a net at or over a limit. The worst ratios go to figures.json, which
# check-targets holds to 90% of the limits. The targets read the files named below and build none of them, so that
# they can run on a snapshot.
ANTENNA_GDS ?= $(TOP_BUILD)/6_final.gds
ANTENNA_DEF ?= $(TOP_BUILD)/6_final.def
ANTENNA_PARTITION_GDS ?= build/event_partition/6_final.gds
ANTENNA_PARTITION_DEF ?= build/event_partition/6_final.def
ANTENNA_PARTITION_LEF ?= $(PARTITION_VIEWS)/event_partition.lef
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_REPORT_SHARE := 0.5
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 3h
ANTENNA_LEF_event_partition := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ANTENNA_LEF_$(TOP) := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ANTENNA_PARTITION_LEF) \
	$(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT)/sg13g2_sram/lef/$(macro).lef)
antenna_partition_event_partition :=
antenna_partition_$(TOP) := --partition-def $(ANTENNA_PARTITION_DEF)
antenna_cell_event_partition := event_partition
antenna_cell_$(TOP) := stub_finder
ANTENNA_FIGURES_event_partition ?= $(CHECKS)/antenna/event_partition/figures.json
ANTENNA_FIGURES_stub_finder ?= $(CHECKS)/antenna/$(TOP)/figures.json

# $(call strict_antenna,LEVEL,GDS,DEF,DIR): one shell command that ends with 1 on a net at or over a limit, and with
# 2 when an input is missing or the deck or its report fails
define strict_antenna
rm -rf $4 && mkdir -p $4 || exit 2; \
for file in $2 $3 $(ANTENNA_PARTITION_DEF) $(ANTENNA_LEF_$1); do \
	[ -f $$file ] || { echo "FAIL antenna: no $$file"; exit 2; }; \
done; \
python3 scripts/strict_antenna.py deck --kit-deck $(ANTENNA_KIT_DECK) --report-share $(ANTENNA_REPORT_SHARE) \
	--out $4/strict_antenna.drc || exit 2; \
start=$$(date +%s); status=0; \
timeout $(ANTENNA_TIMEOUT) klayout -b -r $4/strict_antenna.drc -rd input=$(abspath $2) -rd topcell=$(antenna_cell_$1) \
	-rd report=$(abspath $4)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $4/klayout.log 2>&1 || status=$$?; \
echo "strict antenna deck: exit $$status after $$(( $$(date +%s) - start )) s on $2" > $4/run.txt; \
cat $4/run.txt; \
if [ $$status -ne 0 ]; then tail -n 20 $4/klayout.log; echo "FAIL antenna: the deck ended with $$status"; exit 2; fi; \
status=0; \
python3 scripts/strict_antenna.py report --report $4/antenna.lyrdb --report-share $(ANTENNA_REPORT_SHARE) \
	--def $3 $(antenna_partition_$1) $(ANTENNA_LEF_$1:%=--lef %) --gds $2 --figures $4/figures.json \
	--summary $4/summary.txt || status=$$?; \
cat $4/run.txt >> $4/summary.txt; \
exit $$status
endef

check-antenna: $(CHECK_LEVELS:%=check-antenna-%)

check-antenna-event_partition:
	$(call strict_antenna,event_partition,$(ANTENNA_PARTITION_GDS),$(ANTENNA_PARTITION_DEF),$(CHECKS)/antenna/event_partition)

check-antenna-$(TOP):
	$(call strict_antenna,$(TOP),$(ANTENNA_GDS),$(ANTENNA_DEF),$(CHECKS)/antenna/$(TOP))

# The case takes the diodes on one partition's outputs out of the routed top and streams it as the flow does. The
# wires that reached the diodes stay.
ANTENNA_CASE := tests/cases/antenna_partition_outputs.txt
ANTENNA_FAULT := $(CHECKS)/test_antenna

test-antenna:
	rm -rf $(ANTENNA_FAULT)
	mkdir -p $(ANTENNA_FAULT)
	python3 scripts/strict_antenna.py plant --case $(ANTENNA_CASE) --def $(ANTENNA_DEF) --lef $(ANTENNA_PARTITION_LEF) \
		--out $(ANTENNA_FAULT)/stub_finder.def | tee $(ANTENNA_FAULT)/plant.log
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ANTENNA_FAULT)/stub_finder.def --map $(LAYOUT_MAP) \
		$(foreach lef,$(PLATFORM_LEF) $(GDS_LEF_stub_finder),--lef $(lef)) \
		$(GDS_CELLS_stub_finder:%=--gds %) $(ANTENNA_PARTITION_GDS:%=--block %) $(GDS_ALLOW_EMPTY:%=--allow-empty %) \
		--out $(ANTENNA_FAULT)/stub_finder.gds > $(ANTENNA_FAULT)/merge.log 2>&1 || { cat $(ANTENNA_FAULT)/merge.log; exit 1; }
	status=0; \
	( $(call strict_antenna,$(TOP),$(ANTENNA_FAULT)/stub_finder.gds,$(ANTENNA_FAULT)/stub_finder.def,$(ANTENNA_FAULT)/check) ) \
		|| status=$$?; \
	if [ $$status -ne 1 ]; then echo "$(ANTENNA_CASE): the check ended with $$status, not with a marker"; exit 1; fi
	grep -q '^# expect:' $(ANTENNA_CASE) || { echo "$(ANTENNA_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(ANTENNA_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(ANTENNA_FAULT)/check/summary.txt \
			|| { echo "$(ANTENNA_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-antenna: the gates without their diodes were found"

# Current density of the supply wires and vias
# The check reads the current files of each level's whole sign-off run, the DEF that the run read and the LEF
# views whose supply pins carry current. Like the antenna targets, it builds none of them.
CURRENT_DENSITY_IR_event_partition ?= build/signoff/event_partition/ir
CURRENT_DENSITY_IR_$(TOP) ?= build/signoff/$(TOP)/ir
current_density_lef_event_partition = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
current_density_lef_$(TOP) = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PARTITION_VIEWS)/event_partition.lef

# $(call current_density,LEVEL,IR,DIR): ends with 1 on a segment or via over its limit, and with 2 when a file is
# missing or a line can't be placed on a wire or via of the DEF
define current_density
mkdir -p $3 && python3 scripts/current_density.py check --ir $2 --def build/$1/6_final.def --tech-lef $(TECH_LEF) \
	$(current_density_lef_$1:%=--lef %) --summary $3/current_density.txt
endef

check-current-density: $(CHECK_LEVELS:%=check-current-density-%)

$(CHECK_LEVELS:%=check-current-density-%): check-current-density-%:
	$(call current_density,$*,$(CURRENT_DENSITY_IR_$*),$(CHECKS)/current_density_$*)

# The case raises the partition's busiest TopMetal1 segment over its limit in a copy of the run's files
CURRENT_DENSITY_CASE := tests/cases/current_density_strap_overload.txt
CURRENT_DENSITY_FAULT := $(CHECKS)/test_current_density

test-current-density:
	rm -rf $(CURRENT_DENSITY_FAULT)
	python3 scripts/current_density.py plant --case $(CURRENT_DENSITY_CASE) \
		--ir $(CURRENT_DENSITY_IR_event_partition) --out $(CURRENT_DENSITY_FAULT)/run
	status=0; \
	$(call current_density,event_partition,$(CURRENT_DENSITY_FAULT)/run/ir,$(CURRENT_DENSITY_FAULT)) \
		> $(CURRENT_DENSITY_FAULT)/check.log 2>&1 || status=$$?; \
	grep '^FAIL' $(CURRENT_DENSITY_FAULT)/check.log || true; \
	if [ $$status -ne 1 ]; then echo "$(CURRENT_DENSITY_CASE): the check ended with $$status, not with a limit"; exit 1; fi
	grep -q '^# expect:' $(CURRENT_DENSITY_CASE) || { echo "$(CURRENT_DENSITY_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(CURRENT_DENSITY_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(CURRENT_DENSITY_FAULT)/check.log \
			|| { echo "$(CURRENT_DENSITY_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-current-density: the overloaded strap segment was found"

# Correlation of flat timing with the top's hierarchical sign-off
# For each mode and corner the worst paths of sign-off's session (between top registers, through the partitions,
# from the inputs and to the outputs) are timed twice on sign-off's netlists and parasitics: with the partitions'
# timing models that sign-off read, which must give sign-off's slack within 5 ps, and flat through the partitions'
# netlists. Both sessions must average the clock arrival over the same registers as sign-off for the budgets'
# reference. A session that fails on its slack still writes its paths, and a path that it did not write fails the
# table. The table goes to runs/correlation_<top>.txt, and the check fails on a difference over 50 ps that
# runs/correlation_explained.csv does not explain. CORRELATION_VIEWS names the partition views that the top's
# sign-off run read. With views that no sign-off run has read yet, CORRELATION_AGAINST=hierarchical holds flat
# timing to the hierarchical session instead.
CORRELATION_VIEWS ?= $(PARTITION_VIEWS)
CORRELATION_AGAINST ?= signoff
CORRELATION_EXPLAINED ?= runs/correlation_explained.csv
CORRELATION_TABLE ?= runs/correlation_$(TOP).txt
CORRELATION_DIR ?= $(CHECKS)/correlation_$(TOP)
CORRELATION_SESSIONS := func_slow func_fast shift_slow shift_fast
CORRELATION_FLAT_CASE ?=
CORRELATION_HIERARCHICAL_CASE ?=
# $(call correlation_run,DIR,SESSION): sign-off's facts, the paths and both sessions' folders of one mode and corner
correlation_timing = $(FLAT_SIGNOFF_TOP)/timing/$(firstword $(subst _, ,$1))/$(FLAT_CORNER_$(lastword $(subst _, ,$1)))
correlation_run = $(subst _,:,$2):$(call correlation_timing,$2)/sta.tsv:$1/$2/paths.tsv:$1/$2/hierarchical:$1/$2/flat

# $(call correlation,DIR,EXPLAINED,TABLE)
define correlation
for session in $(CORRELATION_SESSIONS); do \
	mode=$${session%_*}; corner=$${session#*_}; \
	case $$corner in slow) full=$(FLAT_CORNER_slow);; fast) full=$(FLAT_CORNER_fast);; esac; \
	mkdir -p $1/$$session; \
	python3 scripts/correlation.py select --signoff $(FLAT_SIGNOFF_TOP)/timing/$$mode/$$full/sta.tsv \
		--out $1/$$session/paths.tsv || exit 1; \
	for style in hierarchical flat; do \
		$(MAKE) --no-print-directory correlation-$$style CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner \
			CORRELATION_SESSION_DIR=$1/$$session || echo "correlation: the $$style session of $$session failed"; \
	done; \
done
python3 scripts/correlation.py compare $(foreach session,$(CORRELATION_SESSIONS),\
	--run $(call correlation_run,$1,$(session))) \
	$(if $2,--explained $2) --against $(CORRELATION_AGAINST) --out $3
endef

.PHONY: check-correlation test-correlation test-correlation-outputs correlation-hierarchical correlation-flat

check-correlation:
	$(call correlation,$(CORRELATION_DIR),$(CORRELATION_EXPLAINED),$(CORRELATION_TABLE))

# The two sessions of one mode and corner
correlation-hierarchical:
	$(call flat_timing,$(CORRELATION_MODE),$(CORRELATION_CORNER),$(CORRELATION_SESSION_DIR)/hierarchical,\
		PATHS=$(CORRELATION_SESSION_DIR)/paths.tsv \
		OUTPUT_READINGS=$(call correlation_timing,$(CORRELATION_MODE)_$(CORRELATION_CORNER))/sta.tsv \
		PARTITION_VIEW=$(CORRELATION_VIEWS)/event_partition_$(CORRELATION_CORNER).lib \
		$(if $(CORRELATION_HIERARCHICAL_CASE),CASE=$(CORRELATION_HIERARCHICAL_CASE)))

correlation-flat:
	$(call flat_timing,$(CORRELATION_MODE),$(CORRELATION_CORNER),$(CORRELATION_SESSION_DIR)/flat,\
		PATHS=$(CORRELATION_SESSION_DIR)/paths.tsv $(if $(CORRELATION_FLAT_CASE),CASE=$(CORRELATION_FLAT_CASE)))

# The first case adds 80 ps to the clock-to-output arcs of one output in a copy of the partition's slow view, as a
# partition model derated twice would read. The second moves two port budgets by 60 ps in the flat sessions alone.
# Flat timing is held to the hierarchical session on that copy, and the check must name the paths out of that pin
# and through both ports, and fail.
CORRELATION_CASE := tests/cases/correlation_partition_output_late.txt
CORRELATION_PORT_CASE := tests/cases/correlation_port_budgets_moved.tcl
CORRELATION_FAULT := $(CHECKS)/test_correlation

test-correlation:
	rm -rf $(CORRELATION_FAULT) && mkdir -p $(CORRELATION_FAULT)/views
	cp $(CORRELATION_VIEWS)/event_partition_slow.lib $(CORRELATION_VIEWS)/event_partition_fast.lib \
		$(CORRELATION_VIEWS)/event_partition.lef $(CORRELATION_FAULT)/views/
	python3 scripts/liberty_ports.py plant --case $(CORRELATION_CASE) \
		--lib $(CORRELATION_VIEWS)/event_partition_slow.lib --out $(CORRELATION_FAULT)/views/event_partition_slow.lib
	status=0; \
	$(MAKE) --no-print-directory check-correlation CORRELATION_VIEWS=$(CORRELATION_FAULT)/views CORRELATION_AGAINST=hierarchical \
		CORRELATION_FLAT_CASE=$(CORRELATION_PORT_CASE) CORRELATION_DIR=$(CORRELATION_FAULT) \
		CORRELATION_TABLE=$(CORRELATION_FAULT)/correlation.txt > $(CORRELATION_FAULT)/check.log 2>&1 || status=$$?; \
	grep '^FAIL' $(CORRELATION_FAULT)/check.log | head -n 5 || true; \
	if [ $$status -eq 0 ]; then echo "$(CORRELATION_CASE) and $(CORRELATION_PORT_CASE): the check passed"; exit 1; fi
	for case in $(CORRELATION_CASE) $(CORRELATION_PORT_CASE); do \
		grep -q '^# expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
		sed -n 's/^# expect: *//p' $$case | while read -r line; do \
			grep -qF -- "$$line" $(CORRELATION_FAULT)/correlation.txt \
				|| { echo "$$case: '$$line' not reported"; exit 1; }; \
		done; \
	done
	@echo "test-correlation: the late partition output and both moved port budgets were found"

# The case tightens one output's setup budget in both sessions until it meets the budget read on the data path's
# side and misses it on the capture side, and the check must name that reading alone. Flat timing is held to the
# hierarchical session, which carries the same budget.
CORRELATION_OUTPUT_CASE := tests/cases/correlation_output_capture_side.tcl
CORRELATION_OUTPUT_FAULT := $(CHECKS)/test_correlation_outputs

test-correlation-outputs:
	rm -rf $(CORRELATION_OUTPUT_FAULT) && mkdir -p $(CORRELATION_OUTPUT_FAULT)
	status=0; \
	$(MAKE) --no-print-directory check-correlation CORRELATION_AGAINST=hierarchical \
		CORRELATION_HIERARCHICAL_CASE=$(CORRELATION_OUTPUT_CASE) CORRELATION_FLAT_CASE=$(CORRELATION_OUTPUT_CASE) \
		CORRELATION_DIR=$(CORRELATION_OUTPUT_FAULT) CORRELATION_TABLE=$(CORRELATION_OUTPUT_FAULT)/correlation.txt \
		> $(CORRELATION_OUTPUT_FAULT)/check.log 2>&1 || status=$$?; \
	grep '^FAIL' $(CORRELATION_OUTPUT_FAULT)/check.log | head -n 5 || true; \
	if [ $$status -eq 0 ]; then echo "$(CORRELATION_OUTPUT_CASE): the check passed"; exit 1; fi
	grep -q '^# expect:' $(CORRELATION_OUTPUT_CASE) || { echo "$(CORRELATION_OUTPUT_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(CORRELATION_OUTPUT_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(CORRELATION_OUTPUT_FAULT)/correlation.txt \
			|| { echo "$(CORRELATION_OUTPUT_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-correlation-outputs: the output budget missed on the capture side alone was found"

# Spare cells
# Each level's routed clusters must hold the mix of its layout settings, and every register must have a whole
# cluster of its own clock domain within the reach.
SPARE_LEVELS := $(CHECK_LEVELS)
SPARE_CELL_VIEWS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lib $(CELL_LIB)
.PHONY: check-spares test-spares spares-case check-spares-metal-eco $(LEVELS:%=check-spares-%)

# $(call spare_check,LEVEL,DEF,OPTIONS): ends with 1 on a cluster short of a cell or a register out of reach, and
# with 2 when a file or line can't be read
spare_check = python3 scripts/check_spares.py check --def $2 --settings flow/$1/settings.tcl $(SPARE_CELL_VIEWS) $3

check-spares: $(SPARE_LEVELS:%=check-spares-%)

$(LEVELS:%=check-spares-%): check-spares-%: build/%/6_final.done
	mkdir -p $(CHECKS)
	$(call spare_check,$*,build/$*/6_final.def,--summary $(CHECKS)/spares_$*.txt)

# A metal-only change of a level (flow/metal_eco.mk) is checked in the eco mode against the level's DEF: every spare
# that it leaves in reserve keeps its place, orientation and tie nets, and the reach of the clusters still whole is
# reported by domain, not judged.
# $(call spare_eco,START LEVEL,DEF,OPTIONS): ends with 1 on a spare in reserve moved, changed or left open
spare_eco = python3 scripts/check_spares.py eco --def $2 --start build/$1/6_final.def --settings flow/$1/settings.tcl \
	$(SPARE_CELL_VIEWS) $3

check-spares-metal-eco: metal-eco-table
	mkdir -p $(METAL_ECO_DIR)/checks
	$(call spare_eco,$(METAL_ECO_BASE),$(METAL_ECO_DIR)/6_final.def,--summary $(METAL_ECO_DIR)/checks/spares.txt)

# Each case is planted into a copy of its level's routed DEF and checked in its mode, check or eco (against the
# level's routed DEF as the start). The check must end with the case's status and print its "expect:" lines.
SPARES_CASES := $(sort $(wildcard tests/cases/spares_*.txt))
SPARES_FAULT := $(CHECKS)/test_spares

test-spares: build/event_partition/6_final.done build/stub_finder/6_final.done
	test -n "$(SPARES_CASES)"
	rm -rf $(SPARES_FAULT)
	for case in $(SPARES_CASES); do \
		level=$$(sed -n 's/^# level: *//p' $$case); \
		mode=$$(sed -n 's/^# mode: *//p' $$case); \
		expected=$$(sed -n 's/^# status: *//p' $$case); \
		[ -f build/$$level/6_final.def ] && { [ "$$mode" = check ] || [ "$$mode" = eco ]; } \
			&& { [ "$$expected" = 0 ] || [ "$$expected" = 1 ]; } \
			|| { echo "$$case: no level, mode or status line"; exit 1; }; \
		dir=$(SPARES_FAULT)/$$(basename $$case .txt); \
		mkdir -p $$dir; \
		python3 scripts/check_spares.py plant --case $$case --def build/$$level/6_final.def --out $$dir/$$level.def; \
		$(MAKE) --no-print-directory spares-case SPARES_CASE_MODE=$$mode SPARES_CASE_LEVEL=$$level SPARES_CASE_DIR=$$dir; \
		status=$$(cat $$dir/status); \
		cat $$dir/check.log; \
		if [ "$$status" != "$$expected" ]; then echo "$$case: the check ended with $$status, not $$expected"; exit 1; fi; \
		grep -q '^# expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
		sed -n 's/^# expect: *//p' $$case | while read -r line; do \
			grep -qF -- "$$line" $$dir/check.log || { echo "$$case: '$$line' not reported"; exit 1; }; \
		done; \
	done
	@echo "test-spares: every case ended as expected and was reported"

spares-case:
	status=0; \
	$(if $(filter eco,$(SPARES_CASE_MODE)),\
		$(call spare_eco,$(SPARES_CASE_LEVEL),$(SPARES_CASE_DIR)/$(SPARES_CASE_LEVEL).def,),\
		$(call spare_check,$(SPARES_CASE_LEVEL),$(SPARES_CASE_DIR)/$(SPARES_CASE_LEVEL).def,)) \
		> $(SPARES_CASE_DIR)/check.log 2>&1 || status=$$?; \
	echo $$status > $(SPARES_CASE_DIR)/status

# Partition views
# The top's layout stages and its sign-off run must have read the partition views that stand in the build. Every
# stage of the top hashes the views into its stamp and is redone when their content changes, but an own check run
# without PARTITION_SIGNOFF writes them again from a parasitics-only run (flow/layout.mk), and nothing redoes the
# sign-off run then. The check reads the stamps and the run's report and builds nothing.
VIEWS_TOP_STAGES := 2_1_floorplan 2_2_scan 2_3_grid 3_1_gplace 3_2_place 4_cts 5_2_route 5_3_eco 6_final 6_final.gds
VIEWS_STAMPS ?= $(VIEWS_TOP_STAGES:%=$(TOP_BUILD)/%.sha)
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_REPORT_stub_finder)
PARTITION_VIEW_FILES := event_partition.lef $(LAYOUT_CORNERS:%=event_partition_%.lib)
.PHONY: check-views test-views

# $(call view_check,VIEWS,OPTIONS): ends with 1 on a view whose content differs from what a reader read, and with 2
# when a stamp or the report is missing or lists none of the views
view_check = python3 scripts/check_views.py --views $1 --recorded $(PARTITION_VIEWS) \
	$(PARTITION_VIEW_FILES:%=--view %) $(VIEWS_STAMPS:%=--stamp %) \
	--report $(VIEWS_SIGNOFF_REPORT) $2

check-views:
	mkdir -p $(CHECKS)
	$(call view_check,$(PARTITION_VIEWS),--summary $(CHECKS)/views.txt)

# The case rewrites the slow view with one output's arcs 5 ps later, as views from other parasitics would read
VIEWS_CASE := tests/cases/views_partition_output_late.txt
VIEWS_FAULT := $(CHECKS)/test_views

test-views:
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)/views
	cp $(PARTITION_VIEW_FILES:%=$(PARTITION_VIEWS)/%) $(VIEWS_FAULT)/views/
	python3 scripts/liberty_ports.py plant --case $(VIEWS_CASE) --lib $(PARTITION_VIEWS)/event_partition_slow.lib \
		--out $(VIEWS_FAULT)/views/event_partition_slow.lib
	status=0; \
	$(call view_check,$(VIEWS_FAULT)/views,) > $(VIEWS_FAULT)/check.log 2>&1 || status=$$?; \
	cat $(VIEWS_FAULT)/check.log; \
	if [ $$status -ne 1 ]; then echo "$(VIEWS_CASE): the check ended with $$status, not with a difference"; exit 1; fi
	grep -q '^# expect:' $(VIEWS_CASE) || { echo "$(VIEWS_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(VIEWS_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(VIEWS_FAULT)/check.log || { echo "$(VIEWS_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-views: the rewritten view was found"

# The bench record: both design files' runs, the sign-off power windows and the FIGURE lines that bound them
BENCH_RECORD_CASES := $(sort $(wildcard tests/cases/bench_record_*.sed))
BENCH_RECORD_FAULT := $(CHECKS)/test_bench_record

.PHONY: check-bench-record test-bench-record

check-bench-record:
	python3 scripts/check_bench_record.py

# Each case edits a copy of the file that it names, and the check must fail with the expected line
test-bench-record:
	rm -rf $(BENCH_RECORD_FAULT)
	mkdir -p $(BENCH_RECORD_FAULT)
	test -n "$(BENCH_RECORD_CASES)"
	python3 scripts/check_bench_record.py
	for case in $(BENCH_RECORD_CASES); do \
		name=$$(basename $$case .sed); \
		file=$$(sed -n 's/^# file: *//p' $$case); \
		test -n "$$file" || { echo "$$case: no file: line"; exit 1; }; \
		grep -q '^# expect:' $$case || { echo "$$case: no expect: line"; exit 1; }; \
		sed -f $$case $$file > $(BENCH_RECORD_FAULT)/$$name.copy; \
		if cmp -s $$file $(BENCH_RECORD_FAULT)/$$name.copy; then echo "$$case: $$file unchanged"; exit 1; fi; \
		status=0; \
		python3 scripts/check_bench_record.py --replace $$file=$(BENCH_RECORD_FAULT)/$$name.copy \
			> $(BENCH_RECORD_FAULT)/$$name.log 2>&1 || status=$$?; \
		cat $(BENCH_RECORD_FAULT)/$$name.log; \
		if [ $$status -ne 1 ]; then echo "$$case: the check ended with $$status, not with a failure"; exit 1; fi; \
		sed -n 's/^# expect: *//p' $$case | while read -r line; do \
			grep -qF -- "$$line" $(BENCH_RECORD_FAULT)/$$name.log || { echo "$$case: '$$line' not reported"; exit 1; }; \
		done || exit 1; \
	done
	@echo "test-bench-record: every planted change was named"

# Clock arrival at the top's registers
# The mean arrival of each clock at every corner, from the top's sign-off report (func mode), must lie within 50 ps of
# the figures that the integration notes publish and against which the chip balances its interface registers. A
# hand-off clock report of the same layout can be held to sign-off's figures too (CLOCK_ARRIVAL_HANDOFF). The check
# also fails while it passes and its row still stands in signoff/pending.
CLOCK_ARRIVAL_PUBLISHED := clk_core=3.937,2.443,1.642 clk_link=1.195,0.749,0.506
CLOCK_ARRIVAL_REPORT ?= $(SIGNOFF_REPORT_stub_finder)
CLOCK_ARRIVAL_HANDOFF ?=
.PHONY: check-clock-arrival test-clock-arrival

# $(call clock_arrival,REPORT,OPTIONS): ends with 1 on a figure beyond 50 ps, and with 2 when one can't be read
clock_arrival = python3 scripts/check_clock_arrival.py check --report $1 \
	$(CLOCK_ARRIVAL_PUBLISHED:%=--published %) --pending signoff/pending $2

check-clock-arrival:
	mkdir -p $(CHECKS)
	$(call clock_arrival,$(CLOCK_ARRIVAL_REPORT),$(if $(CLOCK_ARRIVAL_HANDOFF),--clock-report $(CLOCK_ARRIVAL_HANDOFF)) \
		--summary $(CHECKS)/clock_arrival.txt)

# The case sets one figure of a copy of the report 51 ps late, and the check must name it
CLOCK_ARRIVAL_CASE := tests/cases/clock_arrival_link_late.txt
CLOCK_ARRIVAL_FAULT := $(CHECKS)/test_clock_arrival

test-clock-arrival:
	rm -rf $(CLOCK_ARRIVAL_FAULT)
	mkdir -p $(CLOCK_ARRIVAL_FAULT)
	python3 scripts/check_clock_arrival.py plant --case $(CLOCK_ARRIVAL_CASE) --report $(CLOCK_ARRIVAL_REPORT) \
		--out $(CLOCK_ARRIVAL_FAULT)/report.json
	status=0; \
	$(call clock_arrival,$(CLOCK_ARRIVAL_FAULT)/report.json,) > $(CLOCK_ARRIVAL_FAULT)/check.log 2>&1 || status=$$?; \
	cat $(CLOCK_ARRIVAL_FAULT)/check.log; \
	if [ $$status -ne 1 ]; then echo "$(CLOCK_ARRIVAL_CASE): the check ended with $$status, not with a miss"; exit 1; fi
	grep -q '^# expect:' $(CLOCK_ARRIVAL_CASE) || { echo "$(CLOCK_ARRIVAL_CASE): no expect: line"; exit 1; }
	sed -n 's/^# expect: *//p' $(CLOCK_ARRIVAL_CASE) | while read -r line; do \
		grep -qF -- "$$line" $(CLOCK_ARRIVAL_FAULT)/check.log || { echo "$(CLOCK_ARRIVAL_CASE): '$$line' not reported"; exit 1; }; \
	done
	@echo "test-clock-arrival: the late clk_link arrival was found"
