# Listed misses of doune_fbc4's bench on the grade
# doune_fbc4's locked bench and cases, without the grade's bench patch, on the
# grade's RTL at 7.50 ns. The three runs whose CLK stop ends in a restart
# fail there, because the restart's hold ends within a few ns of an RX_CLK
# rising edge and new sample 0 comes one edge early. Each must fail with the
# error count and first error of its record, and any other outcome fails the
# target, a pass included.
FBC4_133_LOCKED_OUT ?= $(BUILD)/checks/fbc4_133/locked_bench
FBC4_133_LOCKED_BENCH ?= $(FBC4_RELEASED_SRC)/tb/fbc_tb.sv
FBC4_133_LOCKED_PERIOD := 7.5
FBC4_133_LOCKED_MISSES := flow/doune_fbc4_133/locked_misses.txt

.PHONY: fbc4-133-locked-misses fbc4-133-locked-misses-bad

# doune_fbc4's bench as release 1.6 has it, from release 1.6's series in a
# copy of its own, since doune_fbc4's own sources have moved on
FBC4_RELEASED_DIR ?= $(BUILD)/fbc4_released
FBC4_RELEASED_SRC := $(FBC4_RELEASED_DIR)/src

$(FBC4_RELEASED_DIR)/sources.stamp: FORCE
	@mkdir -p $(FBC4_RELEASED_DIR)
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(FBC4_RELEASED_PATCHES)

$(FBC4_RELEASED_SRC)/sources.list: $(FBC4_RELEASED_DIR)/sources.stamp
	rm -rf $(FBC4_RELEASED_SRC)
	mkdir -p $(FBC4_RELEASED_SRC)/rtl $(FBC4_RELEASED_SRC)/tb
	cp rtl/*.sv $(FBC4_RELEASED_SRC)/rtl/
	cp tb/fbc_tb.sv $(FBC4_RELEASED_SRC)/tb/
	for patch in $(FBC4_RELEASED_PATCHES); do \
	  patch -d $(FBC4_RELEASED_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(FBC4_RELEASED_SRC) && find rtl tb -type f | sort > sources.list

# sources: output folder, bench file; each run: output folder, test
define fbc4_133_locked_sources
	mkdir -p $(1)
	python3 -c "import json, sys; sys.path.insert(0, 'scripts'); from simulation import write_sources; \
	  design = json.load(open('designs/doune_fbc4_133.json')); \
	  write_sources('$(1)', 'bench', design['files'] + ['$(2)'])"
endef

# Shell text of the runs, in folder $(1), with their verdict lines
define fbc4_133_locked_runs
status=0; \
while read -r test errors first; do \
  case "$$test" in ''|'#'*) continue;; esac; \
  $(call sim_rtl,fbc_tb,-f $(1)/bench.f +test=$$test +period_ns=$(FBC4_133_LOCKED_PERIOD)) \
    < /dev/null > $(1)/$$test.log 2>&1; \
  verdict=$$(grep '^BENCH ' $(1)/$$test.log | tail -1); \
  seen=$$(grep -m 1 ' ERROR ' $(1)/$$test.log | sed 's/^[0-9.]* ns ERROR //'); \
  if [ "$$verdict" = "BENCH FAIL test $$test, $$errors errors" ] && [ "$$seen" = "$$first" ]; then \
    echo "MISS  $$test  $$errors errors as listed, first: $$seen"; \
  else \
    echo "FAIL  $$test  listed as $$errors errors, first: $$first"; \
    echo "      seen: $${verdict:-no verdict}, first: $${seen:-none}"; \
    status=1; \
  fi; \
done < $(FBC4_133_LOCKED_MISSES); \
if [ $$status -eq 0 ]; then echo "listed misses of doune_fbc4's bench: each failed as listed"; \
else echo "listed misses of doune_fbc4's bench: some did not fail as listed"; fi; \
exit $$status
endef

fbc4-133-locked-misses: $(FBC4_RELEASED_SRC)/sources.list $(FBC4_133_SRC)/sources.list
	$(call fbc4_133_locked_sources,$(FBC4_133_LOCKED_OUT),$(FBC4_133_LOCKED_BENCH))
	@$(call fbc4_133_locked_runs,$(FBC4_133_LOCKED_OUT))

# The grade's own bench, with its patch, passes these runs, so the target
# must fail on each of them there.
FBC4_133_LOCKED_BAD := $(FBC4_133_LOCKED_OUT)_bad

fbc4-133-locked-misses-bad: $(FBC4_133_SRC)/sources.list
	$(call fbc4_133_locked_sources,$(FBC4_133_LOCKED_BAD),$(FBC4_133_SRC)/tb/fbc_tb.sv)
	@( $(call fbc4_133_locked_runs,$(FBC4_133_LOCKED_BAD)) ) > $(FBC4_133_LOCKED_BAD)/verdict.txt; \
	status=$$?; cat $(FBC4_133_LOCKED_BAD)/verdict.txt; \
	[ $$status -ne 0 ] && [ $$(grep -c '^FAIL ' $(FBC4_133_LOCKED_BAD)/verdict.txt) -eq 3 ]

# Restart whose hold ends at an RX_CLK rising edge
# The grade's bench with tests/restart_window/fbc_tb.patch, whose run
# test=restart_window stops CLK as test=overrun does and runs it again so
# that the hold ends at an edge. New sample 0 must then come at one of the
# two edges that the interface allows. Each CLK period of the grade gets two
# runs, CLK period and restart offset after R(k+12) in ns: the hold centred
# on R(k+15) or R(k+16), and the same 15 ns later, which in the RTL takes
# the other allowed edge.
FBC4_133_WINDOW_PATCH := tests/restart_window/fbc_tb.patch
FBC4_133_WINDOW_OUT ?= $(BUILD)/checks/fbc4_133/restart_window
FBC4_133_WINDOW_RUNS := 7.5:7.5 7.5:22.5 8.5:110.5 8.5:125.5

.PHONY: fbc4-133-restart-window fbc4-133-restart-window-bad

# bench copy in a folder
define fbc4_133_window_sources
	rm -rf $(1)
	mkdir -p $(1)/tb
	cp $(FBC4_133_SRC)/tb/fbc_tb.sv $(1)/tb/fbc_tb.sv
	patch -d $(1) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(FBC4_133_WINDOW_PATCH)
	$(call fbc4_133_locked_sources,$(1),$(1)/tb/fbc_tb.sv)
endef

# one run: folder, CLK period, restart offset
define fbc4_133_window_run
$(call sim_rtl,fbc_tb,-f $(1)/bench.f +test=restart_window +period_ns=$(2) +restart_offset_ns=$(3)) \
  < /dev/null > $(1)/run_$(2)_$(3).log 2>&1; \
grep -E '^INFO (CLK stopped|hold|new sample)|ERROR|^BENCH' $(1)/run_$(2)_$(3).log
endef

fbc4-133-restart-window: $(FBC4_133_SRC)/sources.list
	$(call fbc4_133_window_sources,$(FBC4_133_WINDOW_OUT))
	@status=0; \
	for run in $(FBC4_133_WINDOW_RUNS); do \
	  period=$${run%%:*}; offset=$${run##*:}; \
	  echo "CLK $$period ns, running again $$offset ns after R(k+12)"; \
	  $(call fbc4_133_window_run,$(FBC4_133_WINDOW_OUT),$${period},$${offset}); \
	  grep -q '^BENCH PASS' $(FBC4_133_WINDOW_OUT)/run_$${period}_$$offset.log \
	    && grep -q '^INFO new sample 0 at R' $(FBC4_133_WINDOW_OUT)/run_$${period}_$$offset.log || status=1; \
	done; \
	exit $$status

# A restart hold 23 cycles short ends about one RX_CLK period early at
# 7.50 ns, so new sample 0 comes an edge before the allowed two and the run
# must say so.
FBC4_133_WINDOW_BAD := $(FBC4_133_WINDOW_OUT)_bad

fbc4-133-restart-window-bad: $(FBC4_133_SRC)/sources.list
	$(call fbc4_133_window_sources,$(FBC4_133_WINDOW_BAD))
	sed 's/localparam int HOLD_CYCLES = 64;/localparam int HOLD_CYCLES = 41;/' $(FBC4_133_SRC)/rtl/fbc_restart.sv \
	  > $(FBC4_133_WINDOW_BAD)/fbc_restart.sv
	grep -q 'HOLD_CYCLES = 41;' $(FBC4_133_WINDOW_BAD)/fbc_restart.sv
	sed -i 's|^.*/rtl/fbc_restart.sv$$|$(abspath $(FBC4_133_WINDOW_BAD))/fbc_restart.sv|' $(FBC4_133_WINDOW_BAD)/bench.f
	grep -q '$(FBC4_133_WINDOW_BAD)/fbc_restart.sv' $(FBC4_133_WINDOW_BAD)/bench.f
	@$(call fbc4_133_window_run,$(FBC4_133_WINDOW_BAD),7.5,7.5); \
	grep -q '^BENCH FAIL' $(FBC4_133_WINDOW_BAD)/run_7.5_7.5.log \
	  && grep -q 'ERROR new sample 0 at R([0-9]*), only R([0-9]*) or R([0-9]*) allowed' $(FBC4_133_WINDOW_BAD)/run_7.5_7.5.log
