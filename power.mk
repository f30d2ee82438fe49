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
