# CLK limit runs of the four-lane parts, and the update deadline guard's late
# update cases and model test

LIMITS_DIR ?= $(BUILD)/limits
LIMITS_BENCH := tests/limits/limits_tb.sv tests/limits/update_margin_monitor.sv
LIMITS_TESTS := workload slow phase rst dp_reset spi symsync fullscale drift silence underrun overrun

.PHONY: fbc4-limits fbc4-model-test fbc4-late-cases fbc4-late-cases-check fbc4-late-cases-check-bad

# File list of a design's sources and locked bench with the monitor beside
# it: folder, design file
define limits_sources
	mkdir -p $(1)
	python3 -c "import json, sys; sys.path.insert(0, 'scripts'); from simulation import write_sources; \
	  design = json.load(open('$(2)')); \
	  write_sources('$(1)', 'bench', design['files'] + design['bench']['files'] + '$(LIMITS_BENCH)'.split())"
endef

# Every run of the bench at the given CLK periods: folder, periods. A run that
# prints no verdict or no margin summary has not run.
define limits_runs
	status=0; \
	for period in $(2); do \
	  for test in $(LIMITS_TESTS); do \
	    log=$(1)/$${test}_$${period}.log; \
	    $(call sim_rtl,limits_tb,-f $(1)/bench.f +test=$$test +period_ns=$$period) > $$log 2>&1; \
	    verdict=$$(grep -m1 '^BENCH' $$log); summary=$$(grep -m1 '^MARGIN [0-9n]' $$log); \
	    [ -n "$$verdict" ] && [ -n "$$summary" ] || { echo "$$log: the run did not finish"; status=1; }; \
	    echo "$$period ns $$test: $$verdict, $$summary"; \
	  done; \
	done; \
	exit $$status
endef

# The four-lane part's bench at 8.50, 9.00 and 9.52 ns and release 1.7's at
# 7.50 ns, all at the fastest RX_CLK, with the update margin monitor beside
# each. The figures are recorded in the run record of the limit runs.
fbc4-limits: fbc4-sources fbc4-133-sources
	$(call limits_sources,$(LIMITS_DIR)/doune_fbc4,designs/doune_fbc4.json)
	$(call limits_sources,$(LIMITS_DIR)/doune_fbc4_133,designs/doune_fbc4_133.json)
	@{ $(call limits_runs,$(LIMITS_DIR)/doune_fbc4,8.5 9.0 9.52); } | tee $(LIMITS_DIR)/doune_fbc4.txt
	@{ $(call limits_runs,$(LIMITS_DIR)/doune_fbc4_133,7.5); } | tee $(LIMITS_DIR)/doune_fbc4_133.txt

# The model's own test with the guard's patch
fbc4-model-test: $(FBC4_MODEL)/fbc_model.py
	python3 $(FBC4_MODEL)/test_model.py

# Late update cases at 9.52 ns and at 9.00 ns with readbacks. The four-lane
# and clip cases from the same model have their own check, fbc4-cases-check.
FBC4_LATE_CASES_IN ?= tests/cases
FBC4_LATE_CASES_OUT ?= $(BUILD)/fbc4_late_cases
FBC4_LATE_CASES_BAD_OUT ?= $(BUILD)/fbc4_late_cases_bad

fbc4-late-cases: $(FBC4_MODEL)/fbc_model.py
	python3 $(FBC4_MODEL)/make_cases.py --late --lanes 4 --out tests/cases/late4

fbc4-late-cases-check: $(FBC4_MODEL)/fbc_model.py
	rm -rf $(FBC4_LATE_CASES_OUT)
	python3 $(FBC4_MODEL)/make_cases.py --late --lanes 4 --out $(FBC4_LATE_CASES_OUT)/late4 > /dev/null
	diff -r $(FBC4_LATE_CASES_IN)/late4 $(FBC4_LATE_CASES_OUT)/late4

# A copy with the four-lane workload taps as late.taps must fail on that
# file alone.
fbc4-late-cases-check-bad:
	rm -rf $(FBC4_LATE_CASES_BAD_OUT)
	mkdir -p $(FBC4_LATE_CASES_BAD_OUT)/committed
	cp -r tests/cases/late4 $(FBC4_LATE_CASES_BAD_OUT)/committed/
	cp tests/cases/lanes4/workload.taps $(FBC4_LATE_CASES_BAD_OUT)/committed/late4/late.taps
	@out=$$($(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory fbc4-late-cases-check \
	  FBC4_LATE_CASES_IN=$(FBC4_LATE_CASES_BAD_OUT)/committed FBC4_LATE_CASES_OUT=$(FBC4_LATE_CASES_BAD_OUT)/generated 2>&1); \
	  status=$$?; echo "$$out" | head -20; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^diff \|^Only in' <<< "$$out")" -eq 1 ] \
	  && grep -q '^diff .*/late4/late.taps ' <<< "$$out"
