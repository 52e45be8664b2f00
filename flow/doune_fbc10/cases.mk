# Cases of the 10 MHz profile from the derivative's model, and its own test

FBC10_CASES_IN ?= tests/cases
FBC10_CASES_OUT ?= $(BUILD)/fbc10_cases
FBC10_CASES_BAD_OUT ?= $(BUILD)/fbc10_cases_bad
# numpy's BLAS pool held to one thread
FBC10_MAKE_CASES := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 $(FBC10_MODEL)/make_cases.py

.PHONY: fbc10-cases fbc10-cases-check fbc10-cases-check-bad fbc10-model-test

fbc10-model-test: $(FBC10_MODEL)/fbc_model.py
	python3 $(FBC10_MODEL)/test_model.py

# The bench reads the clip cases from the same folder as the others.
fbc10-cases: $(FBC10_MODEL)/fbc_model.py
	rm -rf tests/cases/lanes10
	$(FBC10_MAKE_CASES) --profile 10 --out tests/cases/lanes10
	$(FBC10_MAKE_CASES) --profile 10 --clip --out tests/cases/lanes10

# The committed cases must be what the model makes now, and the model must
# still make release 1.8's five-MHz cases byte for byte.
fbc10-cases-check: $(FBC10_MODEL)/fbc_model.py
	rm -rf $(FBC10_CASES_OUT)
	$(FBC10_MAKE_CASES) --profile 10 --out $(FBC10_CASES_OUT)/lanes10 > /dev/null
	$(FBC10_MAKE_CASES) --profile 10 --clip --out $(FBC10_CASES_OUT)/lanes10 > /dev/null
	$(FBC10_MAKE_CASES) --lanes 4 --out $(FBC10_CASES_OUT)/lanes4 > /dev/null
	$(FBC10_MAKE_CASES) --clip --lanes 4 --out $(FBC10_CASES_OUT)/clip4 > /dev/null
	$(FBC10_MAKE_CASES) --late --lanes 4 --out $(FBC10_CASES_OUT)/late4 > /dev/null
	status=0; \
	  for set in lanes10 lanes4 clip4 late4; do diff -r $(FBC10_CASES_IN)/$$set $(FBC10_CASES_OUT)/$$set || status=1; done; \
	  exit $$status

# A copy with the five-MHz workload taps as lanes10/workload.taps must fail
# on that file alone.
fbc10-cases-check-bad:
	rm -rf $(FBC10_CASES_BAD_OUT)
	mkdir -p $(FBC10_CASES_BAD_OUT)/committed
	cp -r tests/cases/lanes10 tests/cases/lanes4 tests/cases/clip4 tests/cases/late4 $(FBC10_CASES_BAD_OUT)/committed/
	cp tests/cases/lanes4/workload.taps $(FBC10_CASES_BAD_OUT)/committed/lanes10/workload.taps
	@out=$$($(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s --no-print-directory fbc10-cases-check \
	  FBC10_CASES_IN=$(FBC10_CASES_BAD_OUT)/committed FBC10_CASES_OUT=$(FBC10_CASES_BAD_OUT)/generated 2>&1); \
	  status=$$?; echo "$$out" | head -20; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^diff \|^Only in' <<< "$$out")" -eq 1 ] \
	  && grep -q '^diff .*/lanes10/workload.taps ' <<< "$$out"
