# Four-lane cases of doune_fbc4 and the four-lane copy of the slow workload bench

FBC4_CASES_IN ?= tests/cases
FBC4_CASES_OUT ?= $(BUILD)/fbc4_cases
FBC4_CASES_BAD_OUT ?= $(BUILD)/fbc4_cases_bad
FBC4_SLOW_BENCH := $(FBC4_DIR)/bench/slow_workload_tb.sv

.PHONY: fbc4-cases fbc4-cases-check fbc4-cases-check-bad

# Both sets come from the model with the derivative's patch, which lengthens
# stop_short at four lanes and adds the clip case stops.
fbc4-cases: $(FBC4_MODEL)/fbc_model.py
	python3 $(FBC4_MODEL)/make_cases.py --lanes 4 --out tests/cases/lanes4
	python3 $(FBC4_MODEL)/make_cases.py --clip --lanes 4 --out tests/cases/clip4

# The committed cases must be what the generator makes now.
fbc4-cases-check: $(FBC4_MODEL)/fbc_model.py
	rm -rf $(FBC4_CASES_OUT)
	python3 $(FBC4_MODEL)/make_cases.py --lanes 4 --out $(FBC4_CASES_OUT)/lanes4 > /dev/null
	python3 $(FBC4_MODEL)/make_cases.py --clip --lanes 4 --out $(FBC4_CASES_OUT)/clip4 > /dev/null
	status=0; \
	  diff -r $(FBC4_CASES_IN)/lanes4 $(FBC4_CASES_OUT)/lanes4 || status=1; \
	  diff -r $(FBC4_CASES_IN)/clip4 $(FBC4_CASES_OUT)/clip4 || status=1; \
	  exit $$status

# A copy with the three-lane stop_long.cfg in lanes4/ must fail on that file
# alone.
fbc4-cases-check-bad:
	rm -rf $(FBC4_CASES_BAD_OUT)
	mkdir -p $(FBC4_CASES_BAD_OUT)/committed
	cp -r tests/cases/lanes4 tests/cases/clip4 $(FBC4_CASES_BAD_OUT)/committed/
	cp tests/cases/lanes3/stop_long.cfg $(FBC4_CASES_BAD_OUT)/committed/lanes4/
	@out=$$($(MAKE) -s --no-print-directory fbc4-cases-check FBC4_CASES_IN=$(FBC4_CASES_BAD_OUT)/committed \
	  FBC4_CASES_OUT=$(FBC4_CASES_BAD_OUT)/generated 2>&1); status=$$?; echo "$$out"; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^diff \|^Only in' <<< "$$out")" -eq 1 ] \
	  && grep -q '^diff .*/lanes4/stop_long.cfg ' <<< "$$out"

# The slow workload bench of release 1.3 reads the three-lane cases, so the
# derivative gets a patched copy, built with its sources.
fbc4-sources: $(FBC4_SLOW_BENCH)

$(FBC4_SLOW_BENCH): tests/bench13/slow_workload_tb.sv tests/bench16/slow_workload_tb.patch
	mkdir -p $(@D)
	cp tests/bench13/slow_workload_tb.sv $@
	patch -d $(@D) -p3 --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/tests/bench16/slow_workload_tb.patch
