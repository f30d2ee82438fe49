# Power analysis of a sign-off power run
# Without CROSSINGS or CROSSINGS_FIGURE, the crossings are counted as three clk_core cycles each over the window.
POWER_RUN ?=
LEVEL ?=
PARTITION_RUN ?= build/signoff/event_partition
CROSSINGS ?=
CROSSINGS_FIGURE ?=
WINDOW_FIGURES ?=
POWER_OUT ?= build/power/$(notdir $(POWER_RUN))

power_block_event_partition =
power_block_stub_finder = --block event_partition=$(PARTITION_RUN)
power_crossings = $(if $(CROSSINGS),--crossings $(CROSSINGS),$(if $(CROSSINGS_FIGURE),--crossings-figure \
	$(CROSSINGS_FIGURE),--crossing-cycles 3 --crossing-clock clk_core))

.PHONY: power-analysis test-power-analysis

power-analysis:
	@test -n "$(POWER_RUN)" -a -n "$(LEVEL)" || { echo "power-analysis: give POWER_RUN and LEVEL"; exit 1; }
	@test "$(origin power_block_$(LEVEL))" = file || { echo "power-analysis: LEVEL is one of $(LEVELS)"; exit 1; }
	mkdir -p $(POWER_OUT)
	python3 scripts/power_analysis.py $(POWER_RUN) $(power_block_$(LEVEL)) $(power_crossings) \
		$(if $(WINDOW_FIGURES),--window-figures $(WINDOW_FIGURES)) --out $(POWER_OUT) > $(POWER_OUT)/analysis.log
	@echo "power-analysis: $(POWER_OUT)/summary.rst"

# Damaged copies of a partition run: instances.tsv and activity.tcl cut short, and a power that is no number.
# The analysis must end with 2 on each and name the fault.
TEST_POWER_RUN ?= build/signoff/event_partition
POWER_TESTS := build/power/tests

test-power-analysis:
	rm -rf $(POWER_TESTS)
	for case in tsv_cut activity_cut tsv_word; do \
		for file in report.json power/power.tcl power/instances.tsv activity/activity.tcl activity/run.log.cmd \
				layout/final.v; do \
			mkdir -p $(POWER_TESTS)/$$case/$$(dirname $$file); \
			ln -s $(abspath $(TEST_POWER_RUN))/$$file $(POWER_TESTS)/$$case/$$file; \
		done; \
	done
	rm $(POWER_TESTS)/tsv_cut/power/instances.tsv $(POWER_TESTS)/tsv_word/power/instances.tsv \
		$(POWER_TESTS)/activity_cut/activity/activity.tcl
	head -n 30000 $(TEST_POWER_RUN)/power/instances.tsv > $(POWER_TESTS)/tsv_cut/power/instances.tsv
	head -n 40000 $(TEST_POWER_RUN)/activity/activity.tcl > $(POWER_TESTS)/activity_cut/activity/activity.tcl
	sed '1000s/\t[^\t]*$$/\tnan/' $(TEST_POWER_RUN)/power/instances.tsv > $(POWER_TESTS)/tsv_word/power/instances.tsv
	! cmp -s $(TEST_POWER_RUN)/power/instances.tsv $(POWER_TESTS)/tsv_word/power/instances.tsv
	for expected in "tsv_cut:no row for" "activity_cut:ends before the loop" "tsv_word:a power that is not a number"; do \
		case=$${expected%%:*}; status=0; \
		python3 scripts/power_analysis.py $(POWER_TESTS)/$$case --crossing-cycles 3 --out $(POWER_TESTS)/$$case/out \
			> $(POWER_TESTS)/$$case.log 2>&1 || status=$$?; \
		cat $(POWER_TESTS)/$$case.log; \
		if [ $$status -ne 2 ]; then echo "$$case: the analysis ended with $$status, not 2"; exit 1; fi; \
		grep -qF "$${expected#*:}" $(POWER_TESTS)/$$case.log || { echo "$$case: '$${expected#*:}' not reported"; exit 1; }; \
		test ! -e $(POWER_TESTS)/$$case/out/summary.rst || { echo "$$case: tables written all the same"; exit 1; }; \
	done
	@echo "test-power-analysis: each damaged run was refused"

test-checks: test-power-analysis

# Power of each window of the workload run, a pair of sign-off runs on the same window, the partition's first
# The top counts each partition with the power of the partition run that it names. That run must also judge the
# layout (lvs), or the top takes the partition's power from its Liberty view alone.
POWER_WINDOWS := sustained idle quarter half
POWER_PAIRS := build/signoff/power_windows
POWER_PAIR_CORES ?= 4
power_window_vars = -D power_from=power_$1_from_ns -D power_to=power_$1_to_ns

.PHONY: power-windows $(POWER_WINDOWS:%=power-window-%)

power-windows: $(POWER_WINDOWS:%=power-window-%)

define power_window_rules
power-window-$1:
	rm -rf $(POWER_PAIRS)/$1
	mkdir -p $(POWER_PAIRS)
	$(SIGNOFF) run signoff/event_partition.toml --only power,lvs -j $(POWER_PAIR_CORES) $(call power_window_vars,$1) \
		--out $(POWER_PAIRS)/$1/event_partition > $(POWER_PAIRS)_$1_event_partition.log 2>&1 \
		|| { tail -n 20 $(POWER_PAIRS)_$1_event_partition.log; exit 1; }
	$(SIGNOFF) run signoff/stub_finder.toml --only power -j $(POWER_PAIR_CORES) $(call power_window_vars,$1) \
		-D partition_report=$(POWER_PAIRS)/$1/event_partition/report.json \
		--out $(POWER_PAIRS)/$1/stub_finder > $(POWER_PAIRS)_$1_stub_finder.log 2>&1 \
		|| { tail -n 20 $(POWER_PAIRS)_$1_stub_finder.log; exit 1; }
	grep -qF '"$(POWER_PAIRS)/$1/event_partition/report.json"' $(POWER_PAIRS)/$1/stub_finder/report.json \
		|| { echo "power-window-$1: the top's run did not read the partition run of its window"; exit 1; }
	$(MAKE) --no-print-directory power-analysis POWER_RUN=$(POWER_PAIRS)/$1/event_partition LEVEL=event_partition \
		WINDOW_FIGURES="power_$1_from_ns power_$1_to_ns" POWER_OUT=build/power/$1/event_partition
	$(MAKE) --no-print-directory power-analysis POWER_RUN=$(POWER_PAIRS)/$1/stub_finder LEVEL=stub_finder \
		PARTITION_RUN=$(POWER_PAIRS)/$1/event_partition WINDOW_FIGURES="power_$1_from_ns power_$1_to_ns" \
		POWER_OUT=build/power/$1/stub_finder
endef
$(foreach window,$(POWER_WINDOWS),$(eval $(call power_window_rules,$(window))))

# Power targets over the paired runs of the four windows, each judged with its level's clock group at the upper edge
# of the tree scatter band. The sustained targets are the [[goal]] bounds on power_mw in the sign-off configurations.
# The half and quarter windows may draw no more than the revision C baseline (runs/power_analysis_c.rst). The check
# reads the pairs and bands as they stand and builds none of them, so it runs after make power-windows and
# make tree-scatter-<level> on the same layouts.
POWER_TARGETS := event_partition:idle=3.2 event_partition:half=7.680 event_partition:quarter=6.105 \
	stub_finder:idle=20.5 stub_finder:half=55.547 stub_finder:quarter=39.082
POWER_TARGET_PAIRS ?= $(POWER_PAIRS)
POWER_BAND_event_partition ?= build/event_partition/scatter/band.txt
POWER_BAND_stub_finder ?= build/stub_finder/scatter/band.txt
POWER_PENDING ?= signoff/pending
power_target_options = --windows $(POWER_WINDOWS) $(LEVELS:%=--goals signoff/%.toml) $(POWER_TARGETS:%=--target %)

.PHONY: check-power-targets test-power-targets power-table

check-power-targets:
	mkdir -p build/power
	python3 scripts/power_targets.py check $(power_target_options) --pairs $(POWER_TARGET_PAIRS) \
		$(foreach level,$(LEVELS),--band $(level)=$(POWER_BAND_$(level))) --pending $(POWER_PENDING) \
		--table build/power/targets.txt

# Each case is planted into a set of runs, bands and open list that meets every target, and the check must end with
# the case's status and print its expect: lines. The base case plants nothing and must pass.
POWER_TARGET_CASES := $(sort $(wildcard tests/cases/power_targets_*.txt))
POWER_TARGET_TESTS := build/power/test_targets

test-power-targets:
	test -n "$(POWER_TARGET_CASES)"
	rm -rf $(POWER_TARGET_TESTS)
	for case in $(POWER_TARGET_CASES); do \
		dir=$(POWER_TARGET_TESTS)/$$(basename $$case .txt); \
		expected=$$(sed -n 's/^# status: *//p' $$case); \
		[ -n "$$expected" ] && grep -q '^# expect:' $$case || { echo "$$case: no status or expect: line"; exit 1; }; \
		python3 scripts/power_targets.py plant $(power_target_options) --case $$case --out $$dir; \
		status=0; \
		python3 scripts/power_targets.py check $(power_target_options) --pairs $$dir/pairs \
			$(foreach level,$(LEVELS),--band $(level)=$$dir/bands/$(level).txt) --pending $$dir/pending \
			> $$dir/check.log 2>&1 || status=$$?; \
		cat $$dir/check.log; \
		if [ $$status -ne $$expected ]; then echo "$$case: the check ended with $$status, not $$expected"; exit 1; fi; \
		sed -n 's/^# expect: *//p' $$case | while read -r line; do \
			grep -qF -- "$$line" $$dir/check.log || { echo "$$case: '$$line' not reported"; exit 1; }; \
		done || exit 1; \
	done
	@echo "test-power-targets: every case ended as expected and was reported"

test-checks: test-power-targets

# Power by window, level and group before and after, from two sets of paired runs and their analyses, as a table for
# a run record. POWER_BEFORE names the earlier set's run folder (build/signoff/power_windows of its build) and
# POWER_BEFORE_ANALYSIS its build/power. The names, such as "revision C baseline, 12538a0", go into the caption.
POWER_BEFORE ?=
POWER_BEFORE_ANALYSIS ?=
POWER_BEFORE_NAME ?=
POWER_AFTER_NAME ?=
POWER_TABLE ?= build/power/before_after.rst
POWER_TABLE_WINDOWS := sustained half quarter idle

power-table:
	@test -n "$(POWER_BEFORE)" -a -n "$(POWER_BEFORE_ANALYSIS)" \
		|| { echo "power-table: give POWER_BEFORE and POWER_BEFORE_ANALYSIS"; exit 1; }
	mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_targets.py table --windows $(POWER_TABLE_WINDOWS) --before $(POWER_BEFORE) \
		--before-analysis $(POWER_BEFORE_ANALYSIS) --after $(POWER_TARGET_PAIRS) --after-analysis build/power \
		$(if $(POWER_BEFORE_NAME),--before-name "$(POWER_BEFORE_NAME)") \
		$(if $(POWER_AFTER_NAME),--after-name "$(POWER_AFTER_NAME)") --out $(POWER_TABLE)
