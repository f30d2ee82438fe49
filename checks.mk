# Own sign-off checks, and the cases that each must fail on

# The simulator's options stand apart from tools.mk, whose content the synthesis stamp holds
include tools/simulation.mk

CHECKS := build/checks
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PARTITION_NETLIST := build/event_partition/6_final.v
TOP_NETLIST := build/stub_finder/6_final.v
FINAL_LEVELS := $(LEVELS:%=build/%/6_final.done)

.PHONY: signoff-checks test-checks check-audit check-scan check-xcheck check-xcheck-netlist check-flat-timing check-targets
.PHONY: test-scan test-xcheck test-xcheck-netlist test-flat-timing test-targets $(LEVELS:%=check-scan-%)

# Every check runs, and the target fails if any of them did
SIGNOFF_CHECKS := check-audit check-scan check-xcheck check-xcheck-netlist check-flat-timing check-targets

signoff-checks:
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi
	@echo "signoff-checks: all $(words $(SIGNOFF_CHECKS)) passed"

test-checks: test-audit test-scan test-xcheck test-xcheck-netlist test-flat-timing test-targets

# Approved cells in each level's final netlist and routed DEF
check-audit: $(LEVELS:%=audit-final-%)

# Scan shift
# $(call scan_shift,LEVEL,PARTITION,DIR): shifts through every chain of LEVEL with PARTITION as the partition's
# netlist, and fails unless each pattern comes out after exactly its chain's length
scan_netlists_event_partition = $1
scan_netlists_stub_finder = $1 $(TOP_NETLIST)
scan_block_chains_stub_finder := --block-chains build/event_partition/scan_chains.txt
scan_defines_stub_finder := STUB_FINDER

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

check-scan: $(LEVELS:%=check-scan-%)

$(LEVELS:%=check-scan-%): check-scan-%: $(FINAL_LEVELS)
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

check-xcheck:
	$(call xcheck,$(RTL),$(CHECKS)/xcheck)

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
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# $(call flat_timing,MODE,CORNER,DIR,VARIABLES): prints the session's result and ends as it did
define flat_timing
mkdir -p $3
status=0; \
MODE=$1 CORNER=$2 OUT_DIR=$3 THREADS=4 PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	PARTITION_SPEF=build/event_partition/reports/5_3_eco.spef TOP_SPEF=build/stub_finder/reports/5_3_eco.spef $4 \
	$(LAYOUT_TOOL) -exit scripts/flat_timing.tcl > $3/flat_timing.log 2>&1 || status=$$?; \
grep -E '^(FAIL|PASS|flat timing|no parasitics|case:)' $3/flat_timing.log || tail -n 20 $3/flat_timing.log; \
exit $$status
endef

check-flat-timing: $(FLAT_SESSIONS:%=check-flat-timing-%)

$(FLAT_SESSIONS:%=check-flat-timing-%): check-flat-timing-%: $(FINAL_LEVELS)
	$(call flat_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(CHECKS)/flat_timing/$*)
	grep -q '^PASS flat timing' $(CHECKS)/flat_timing/$*/flat_timing.log

# The case delays the clock inside one partition, and the func session at the slow corner must fail on it
FLAT_TIMING_CASE := tests/cases/flat_timing_partition_clock_late.tcl

test-flat-timing: $(FINAL_LEVELS)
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
# IR drop comes from each level's whole sign-off run, and the flat clock figures from the sessions above where they
# ran. The crossing latency is a goal of the top's sign-off run.
SIGNOFF_REPORT_event_partition ?= build/signoff/event_partition/report.json
SIGNOFF_REPORT_stub_finder ?= build/signoff/stub_finder/report.json

# $(call targets,TOP_DEF)
define targets
python3 scripts/check_targets.py \
	--partition-floorplan build/event_partition/2_2_scan.def --partition build/event_partition/6_final.def --top $1 \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
		--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) \
	$(foreach level,$(LEVELS),--clock-report $(level)=build/$(level)/reports/5_3_eco_clock.rpt \
		--signoff $(level)=$(SIGNOFF_REPORT_$(level)) --limits $(level)=signoff/$(level).limits.toml) \
	$(foreach corner,slow fast,--flat-clock-report $(corner)=$(CHECKS)/flat_timing/func_$(corner)/clock.rpt)
endef

check-targets: build/event_partition/2_2_scan.done $(FINAL_LEVELS)
	mkdir -p $(CHECKS)
	$(call targets,build/stub_finder/6_final.def) 2>&1 | tee $(CHECKS)/targets.log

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
