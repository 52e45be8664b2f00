# Release 1.8: CLK limit runs of the four-lane parts, the late update cases
# and the model's own test

LIMITS_DIR ?= $(BUILD)/limits
LIMITS_BENCH := tests/limits/limits_tb.sv tests/limits/update_margin_monitor.sv
LIMITS_TESTS := workload slow phase rst dp_reset spi symsync fullscale drift silence underrun overrun

.PHONY: fbc4-limits fbc4-limit-952 fbc4-limit-952-bad eco4-model-test eco4-cases eco4-cases-check \
  eco4-cases-check-bad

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

# Release 1.6's bench at 8.50, 9.00 and 9.52 ns and release 1.7's at 7.50 ns,
# all at the fastest RX_CLK. Runs at 9.52 ns fail, and the figures are
# recorded in the run record of the limit runs.
fbc4-limits: fbc4-sources fbc4-133-sources
	$(call limits_sources,$(LIMITS_DIR)/doune_fbc4,designs/doune_fbc4.json)
	$(call limits_sources,$(LIMITS_DIR)/doune_fbc4_133,designs/doune_fbc4_133.json)
	@{ $(call limits_runs,$(LIMITS_DIR)/doune_fbc4,8.5 9.0 9.52); } | tee $(LIMITS_DIR)/doune_fbc4.txt
	@{ $(call limits_runs,$(LIMITS_DIR)/doune_fbc4_133,7.5); } | tee $(LIMITS_DIR)/doune_fbc4_133.txt

# Release 1.6's known limit. At 9.52 ns the first update of the workload ends
# 21.5 samples after its swap position at sample 3,452, the estimator's
# update_before_swap assertion is the first to fire, TX_D first differs from
# the case at sample 3,456, where the model takes its first new taps, and
# the second update writes its first tap from the old bank. The target passes
# only when the run fails in exactly that way.
LIMIT_DESIGN ?= designs/doune_fbc4.json
LIMIT_MODEL ?= $(FBC4_MODEL)
LIMIT_952_DIR ?= $(LIMITS_DIR)/limit_952

fbc4-limit-952: fbc4-sources
	$(call limits_sources,$(LIMIT_952_DIR),$(LIMIT_DESIGN))
	@log=$(LIMIT_952_DIR)/workload_9.52.log; \
	$(call sim_rtl,limits_tb,-f $(LIMIT_952_DIR)/bench.f +test=workload +period_ns=9.52) > $$log 2>&1; \
	python3 tests/limits/first_tap.py --model $(LIMIT_MODEL) --case tests/cases/lanes4/workload $$log \
	  > $(LIMIT_952_DIR)/first_tap.txt || exit 1; \
	assertion=$$(grep -o 'u_estimator\.[a-z_]*' $$log | head -1); \
	sample=$$(grep -m1 'ERROR TX_D sample' $$log | sed 's/.*ERROR //'); \
	margin=$$(grep -m1 '^MARGIN update' $$log | sed 's/, MAC.*//'); \
	tap=$$(cat $(LIMIT_952_DIR)/first_tap.txt); \
	echo "first assertion: $$assertion"; echo "first sample: $$sample"; echo "first margin: $$margin"; \
	echo "$$tap"; grep -m1 '^BENCH' $$log; \
	grep -q '^BENCH FAIL test workload' $$log && \
	[ "$$assertion" = "u_estimator.update_before_swap" ] && \
	[ "$$sample" = "TX_D sample 3456 I expected f55 seen f5d" ] && \
	[ "$$margin" = "MARGIN update 1 at sample 3452: -21.5 samples" ] && \
	[ "$$tap" = "FIRST TAP update 2 lane 0 tap 0: model 008ed8001c4d, run ffd6f500006f" ]

# The ECO's sources, where the guard holds the taps whole, must not pass it.
fbc4-limit-952-bad: eco4-sources
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory fbc4-limit-952 LIMIT_DESIGN=designs/doune_fbc4_eco.json \
	  LIMIT_952_DIR=$(LIMITS_DIR)/limit_952_bad; then \
	  echo "fbc4-limit-952 passed on the ECO's sources"; exit 1; \
	else \
	  echo "fbc4-limit-952 fails on the ECO's sources, as it must"; \
	fi

# The model's own test with the ECO's patch
eco4-model-test: $(ECO4_MODEL)/fbc_model.py
	python3 $(ECO4_MODEL)/test_model.py

# Late update cases at 9.52 ns and at 9.00 ns with readbacks. The ECO's model
# must also make release 1.6's four-lane and clip cases unchanged.
ECO4_CASES_IN ?= tests/cases
ECO4_CASES_OUT ?= $(BUILD)/eco4_cases
ECO4_CASES_BAD_OUT ?= $(BUILD)/eco4_cases_bad

eco4-cases: $(ECO4_MODEL)/fbc_model.py
	python3 $(ECO4_MODEL)/make_cases.py --late --lanes 4 --out tests/cases/late4

eco4-cases-check: $(ECO4_MODEL)/fbc_model.py
	rm -rf $(ECO4_CASES_OUT)
	python3 $(ECO4_MODEL)/make_cases.py --late --lanes 4 --out $(ECO4_CASES_OUT)/late4 > /dev/null
	python3 $(ECO4_MODEL)/make_cases.py --lanes 4 --out $(ECO4_CASES_OUT)/lanes4 > /dev/null
	python3 $(ECO4_MODEL)/make_cases.py --clip --lanes 4 --out $(ECO4_CASES_OUT)/clip4 > /dev/null
	status=0; \
	  for set in late4 lanes4 clip4; do diff -r $(ECO4_CASES_IN)/$$set $(ECO4_CASES_OUT)/$$set || status=1; done; \
	  exit $$status

# A copy with release 1.6's workload taps as late.taps must fail on that file
# alone.
eco4-cases-check-bad:
	rm -rf $(ECO4_CASES_BAD_OUT)
	mkdir -p $(ECO4_CASES_BAD_OUT)/committed
	cp -r tests/cases/late4 tests/cases/lanes4 tests/cases/clip4 $(ECO4_CASES_BAD_OUT)/committed/
	cp tests/cases/lanes4/workload.taps $(ECO4_CASES_BAD_OUT)/committed/late4/late.taps
	@out=$$($(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory eco4-cases-check ECO4_CASES_IN=$(ECO4_CASES_BAD_OUT)/committed \
	  ECO4_CASES_OUT=$(ECO4_CASES_BAD_OUT)/generated 2>&1); status=$$?; echo "$$out" | head -20; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^diff \|^Only in' <<< "$$out")" -eq 1 ] \
	  && grep -q '^diff .*/late4/late.taps ' <<< "$$out"
