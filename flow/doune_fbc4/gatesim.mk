# The update deadline guard's late update runs on the four-lane part's
# routed netlists

GATESIM_DIR ?= $(BUILD)/gatesim_fbc4
GATESIM_BENCH := $(FBC4_SRC)/tb/fbc_tb.sv
GATESIM_SEED ?= 7

# Runs as test:period:start, where the flops start at X unless the start is
# ones or seed. Every run below the update's CLK limit starts from X, and the
# shortest one-period run starts from the other two as well.
GATESIM_RUNS := late:9.52:x late_readback:9.0:x late_modes:9.52:x late_band:9.115:x \
  late:9.52:ones late:9.52:seed

.PHONY: fbc4-gatesim-late fbc4-gatesim-late-bad

# File list of the bench on a chip netlist and its lane's routed netlist:
# folder, chip netlist, lane netlist
define gatesim_sources
	mkdir -p $(1)
	python3 -c "import sys; sys.path.insert(0, 'scripts'); from simulation import write_sources; \
	  write_sources('$(1)', 'bench', '$(2) $(3) $(GATESIM_BENCH)'.split())"
endef

# Bench runs on a file list: folder, runs. A run passes on BENCH PASS with no
# line of error, failure or assertion in its log, since the bench counts only
# its own checks.
define gatesim_runs
	status=0; \
	for run in $(2); do \
	  IFS=: read -r test period start <<< "$$run"; \
	  case $$start in \
	    x) flags= ;; \
	    ones) flags='$(SIM_START_ONES)' ;; \
	    seed) flags='$(call sim_start_random,$(GATESIM_SEED))' ;; \
	    *) echo "$$run: unknown start"; status=1; continue ;; \
	  esac; \
	  log=$(1)/$${test}_$${period}_$${start}.log; \
	  begin=$$(date +%s%N); \
	  $(SIM) $(SIM_NETLIST_FLAGS) $$flags --top fbc_tb -f $(1)/bench.f +test=$$test +period_ns=$$period > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$begin) / 1e9 }"); \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qiE 'error|fail|assert' $$log; then \
	    echo "PASS  $$test $$period ns from $$start, $$seconds s"; \
	  else \
	    first=$$(grep -m1 -iE 'error|fail|assert' $$log); \
	    echo "FAIL  $$test $$period ns from $$start, $$seconds s, exit $$code: $${first:-no verdict}"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

fbc4-gatesim-late: fbc4-sources
	$(call gatesim_sources,$(GATESIM_DIR),$(BUILD)/doune_fbc4/final.v,$(BUILD)/fbc_lane_lp/final.v)
	@$(call gatesim_runs,$(GATESIM_DIR),$(GATESIM_RUNS))

# Release 1.7's routed chip has neither the guard nor UPDATE_LATE, so the late
# run must fail there. A run that fails without the bench's verdict has not
# run, and does not count.
GATESIM_BAD_DIR := $(GATESIM_DIR)/bad

fbc4-gatesim-late-bad: fbc4-sources
	$(call gatesim_sources,$(GATESIM_BAD_DIR),$(BUILD)/doune_fbc4_133/final.v,$(BUILD)/fbc_lane_133/final.v)
	@if ( $(call gatesim_runs,$(GATESIM_BAD_DIR),late:9.52:x) ); then \
	  echo "the late run passed on release 1.7's netlist"; exit 1; \
	fi; \
	grep -m1 '^BENCH FAIL' $(GATESIM_BAD_DIR)/late_9.52_x.log && \
	echo "the late run fails on release 1.7's netlist, as it must"
