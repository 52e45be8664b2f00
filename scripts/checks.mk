# Own checks beside sign-off: scan shift, reset X, flat timing, figures, the bus plan and the pad list

.PHONY: own-checks own-checks-fbc3 own-checks-cases scan-sim xprop-sim flat-timing figures bus-plan \
  bus-plan-doc bus-plan-doc-fbc3 pad-list-update-fbc3 check-floorplan-fbc3

# Chip under check, doune_fbc's unless set otherwise (see FBC3_CHECKS), and
# the lane that it places: fbc_lane in doune_fbc, fbc_lane_lp in doune_fbc3
# since release 1.3.
CHECK_BUILD ?= build/doune_fbc
CHECK_LANE ?= fbc_lane
CHECK_LANE_BUILD ?= build/$(CHECK_LANE)
CHECK_SIGNOFF ?= build/signoff/doune_fbc
CHECK_DESIGN ?= designs/doune_fbc.json
CHECK_FLOORPLAN ?= $(CHECK_BUILD)/2_2_scan_swap.def
CHECK_NETLIST_STAGES ?= final 3_3_place
CHECK_LAYOUT_STAGES ?= final 5_route 4_cts 3_3_place

CHECKS := build/checks
FLAT := $(CHECKS)/flat
SIGNOFF_OUT := build/signoff
CHECK_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CHECK_LANE_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist

# Views as far as each level has got: the final ones, else the last placed ones
newest = $(firstword $(wildcard $(1)) $(lastword $(1)))
CHECK_CHIP_V = $(call newest,$(foreach stage,$(CHECK_NETLIST_STAGES),$(CHECK_BUILD)/$(stage).v))
CHECK_LANE_V = $(call newest,$(CHECK_LANE_BUILD)/final.v $(CHECK_LANE_BUILD)/3_place.v)
CHECK_CHIP_DEF = $(call newest,$(foreach stage,$(CHECK_LAYOUT_STAGES),$(CHECK_BUILD)/$(stage).def))
CHECK_LANE_DEF = $(call newest,$(foreach stage,final 4_cts 3_place,$(CHECK_LANE_BUILD)/$(stage).def))
CHECK_LANE_FLOORPLAN = $(CHECK_LANE_BUILD)/3_1_scan.def
CHECK_LANE_LEF = $(CHECK_LANE_BUILD)/views/$(CHECK_LANE).lef
CHECK_LANE_LIB = $(CHECK_LANE_BUILD)/views/$(CHECK_LANE)_slow.lib

# Every check runs, even after one has failed.
CHECKS_MAKE ?= $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_CHECKS := scan-sim xprop-sim flat-timing figures bus-plan pad-list wide-space

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: all passed"; else echo "own checks: some failed"; fi; \
	exit $$status

# The three-lane derivative
# Its RTL is the patched copy from make fbc3-sources, and its layout is checked
# as far as it has got. It has its own bus plan and documents, and its SRAM
# read registers and TX_D launch registers are held to their limits. Since
# release 1.3 it places fbc_lane_lp, whose read word registers stand at the
# SRAM pins too, so they are held to the chip's 100 um as well. Since
# release 1.4 it carries spare cells, and every register of its own logic
# must have an idle spare flop within 300 um.
FBC3_CHECK_BUILD ?= build/doune_fbc3
FBC3_CHECK_SIGNOFF ?= build/signoff/doune_fbc3
FBC3_CHECK_OUT ?= build/checks/fbc3
FBC3_CHECK_LANE ?= fbc_lane_lp
FBC3_CHECKS = CHECK_BUILD=$(FBC3_CHECK_BUILD) CHECK_SIGNOFF=$(FBC3_CHECK_SIGNOFF) CHECKS=$(FBC3_CHECK_OUT) \
  CHECK_LANE=$(FBC3_CHECK_LANE) CHECK_DESIGN=designs/doune_fbc3.json BUS_PLAN=flow/doune_fbc3/bus_plan.toml \
  BUS_PLAN_DOC=$(FBC3_BUS_PLAN_DOC) BUS_PLAN_DOC_TARGET=bus-plan-doc-fbc3 \
  PAD_LIST=doc/pad_list_fbc3.rst PAD_LIST_TARGET=pad-list-update-fbc3 PAD_LIST_TITLE='Doune-FBC3 pad list' \
  FIGURE_LIMITS='--sram-limit --launch-limit --lane-sram-limit 100 --spare-limit'

FBC3_BUS_PLAN_DOC ?= doc/bus_plan_fbc3.rst

own-checks-fbc3:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) $(FBC3_CHECKS) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks of doune_fbc3: all passed"; else echo "own checks of doune_fbc3: some failed"; fi; \
	exit $$status

# The spare figure must fail on the placed chip once the spare flops of half
# its clusters are taken out.
SPARES_BAD := $(FBC3_CHECK_OUT)/spares_bad.def
.PHONY: spares-figure-bad
spares-figure-bad:
	mkdir -p $(FBC3_CHECK_OUT)
	grep -Ev '^ *- spare_(0[0-9]|1[01])_sdfrbpq_' $(FBC3_CHECK_BUILD)/3_4_spares.def > $(SPARES_BAD)
	python3 scripts/figures.py --only spares --spare-limit --chip-def $(FBC3_CHECK_BUILD)/3_4_spares.def
	@out=$$(python3 scripts/figures.py --only spares --spare-limit --chip-def $(SPARES_BAD)); status=$$?; echo "$$out"; \
	  [ $$status -eq 1 ] && grep -q '^FAIL  spare_flop_distance' <<< "$$out"

FBC3_CHECK_LANE_BUILD = build/$(FBC3_CHECK_LANE)

check-floorplan-fbc3:
	python3 scripts/check_floorplan.py --chip-build $(FBC3_CHECK_BUILD) --chip-def $(FBC3_CHECK_BUILD)/3_4_spares.def \
	  --lane-master $(FBC3_CHECK_LANE) \
	  --lane-def $(FBC3_CHECK_LANE_BUILD)/3_place.def --lane-floorplan $(FBC3_CHECK_LANE_BUILD)/3_1_scan.def \
	  --lane-lef $(FBC3_CHECK_LANE_BUILD)/views/$(FBC3_CHECK_LANE).lef

# The four-lane part, release 1.14
# Its RTL is the patched copy from make fbc4-sources, and its layout is
# checked as far as it has got, with doune_fbc3's limits. The bus plan finds
# the channels of its own macro arrangement. Its slack comes from sign-off's
# parasitics once a whole run has written them, and from the flow's
# extraction until then, so the documents can follow each rebuild.
FBC4_CHECK_BUILD ?= build/doune_fbc4
FBC4_CHECK_OUT ?= build/checks/fbc4
FBC4_CHECK_LANE ?= fbc_lane_lp
FBC4_CHECK_LANE_BUILD = build/$(FBC4_CHECK_LANE)
FBC4_CHECKS = CHECK_BUILD=$(FBC4_CHECK_BUILD) CHECK_SIGNOFF=build/signoff/doune_fbc4 CHECKS=$(FBC4_CHECK_OUT) \
  CHECK_LANE=$(FBC4_CHECK_LANE) CHECK_DESIGN=designs/doune_fbc4.json BUS_PLAN=flow/doune_fbc4/bus_plan.toml \
  BUS_PLAN_DOC=doc/bus_plan_fbc4.rst BUS_PLAN_DOC_TARGET=bus-plan-doc-fbc4 BUS_PLAN_FLAT_PARASITICS=1 \
  PAD_LIST=doc/pad_list_fbc4.rst PAD_LIST_TARGET=pad-list-update-fbc4 PAD_LIST_TITLE='Doune-FBC4 pad list' \
  FIGURE_LIMITS='--sram-limit --launch-limit --lane-sram-limit 100 --spare-limit'

.PHONY: own-checks-fbc4 check-floorplan-fbc4 bus-plan-doc-fbc4 pad-list-update-fbc4
own-checks-fbc4:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) $(FBC4_CHECKS) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks of doune_fbc4: all passed"; else echo "own checks of doune_fbc4: some failed"; fi; \
	exit $$status

# The bus plan's slack is timed again first, whatever its verdict, since every
# rebuild moves it, so make bus-plan-doc-fbc4 pad-list-update-fbc4 rewrites
# both documents after a rebuild.
bus-plan-doc-fbc4:
	-@$(CHECKS_MAKE) $(FBC4_CHECKS) flat-timing
	@$(CHECKS_MAKE) $(FBC4_CHECKS) bus-plan-doc

pad-list-update-fbc4:
	@$(CHECKS_MAKE) $(FBC4_CHECKS) pad-list-update

# The estimate queue spreads east along the estimator band under the stack,
# so the lanes' pin edge is held against the cancel path's output stage,
# which feeds lane 0.
check-floorplan-fbc4:
	python3 scripts/check_floorplan.py --chip-build $(FBC4_CHECK_BUILD) --chip-def $(FBC4_CHECK_BUILD)/3_4_spares.def \
	  --lane-master $(FBC4_CHECK_LANE) --hub 'u_core.u_cancel.t_' \
	  --lane-def $(FBC4_CHECK_LANE_BUILD)/3_place.def --lane-floorplan $(FBC4_CHECK_LANE_BUILD)/3_1_scan.def \
	  --lane-lef $(FBC4_CHECK_LANE_BUILD)/views/$(FBC4_CHECK_LANE).lef

# Bad cases of the derivative's own checks
# The bus plan must stop on two macro arrangements that its channels do not
# tile, and on the same layout with capture B back in place it must get past
# them. It must also stop when flat timing has not run. The floorplan check,
# the pad list and the spare figure each fail on the derivative's own layout
# or list spoilt.
FBC4_BUS_CASES := tests/cases/bus_plan_fbc4_bad
FBC4_CASES_OUT := $(FBC4_CHECK_OUT)/cases
FBC4_BUS_CASE_ARGS = --lane-lef $(FBC4_BUS_CASES)/lane.lef --lane-master $(FBC4_CHECK_LANE) \
  --plan flow/doune_fbc4/bus_plan.toml --slack $(FBC4_BUS_CASES)/func_net_slack.txt

.PHONY: own-checks-cases-fbc4
own-checks-cases-fbc4:
	mkdir -p $(FBC4_CASES_OUT)
	@failed=0; \
	for case in no_launch_column capture_raised; do \
	  out=$$(python3 scripts/bus_plan.py --def $(FBC4_BUS_CASES)/$$case.def $(FBC4_BUS_CASE_ARGS) \
	    --output $(FBC4_CASES_OUT)/$$case.rst); status=$$?; \
	  if [ $$status -eq 2 ] && grep -q 'so the macros are not arranged as the channels assume' <<< "$$out"; then \
	    echo "PASS  bus plan stopped on $$case.def: $$(sed -n 's/.*: \([^:]*, so the macros .*\)/\1/p' <<< "$$out")"; \
	  else echo "$$out"; echo "FAIL  bus plan on $$case.def: exit $$status, not stopped by its channels"; failed=1; fi; \
	done; \
	sed 's/( 1009440 390440 ) FS/( 1009440 370440 ) FS/' $(FBC4_BUS_CASES)/capture_raised.def > $(FBC4_CASES_OUT)/capture_placed.def; \
	out=$$(python3 scripts/bus_plan.py --def $(FBC4_CASES_OUT)/capture_placed.def $(FBC4_BUS_CASE_ARGS) \
	  --output $(FBC4_CASES_OUT)/capture_placed.rst); status=$$?; \
	if [ $$status -le 1 ] && ! grep -q 'not arranged as the channels assume' <<< "$$out"; then \
	  echo "PASS  bus plan took the channels of capture_raised.def with capture B on the south edge"; \
	else echo "$$out"; echo "FAIL  bus plan did not take the channels with capture B on the south edge"; failed=1; fi; \
	out=$$($(CHECKS_MAKE) $(FBC4_CHECKS) CHECKS=$(FBC4_CASES_OUT)/no_flat bus-plan 2>&1); status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'parasitics.env: missing' <<< "$$out"; then \
	  echo "PASS  bus plan stopped without flat timing: $$(grep -o 'cannot finish: .*' <<< "$$out")"; \
	else echo "$$out"; echo "FAIL  bus plan without flat timing: exit $$status"; failed=1; fi; \
	python3 tests/cases/floorplan_fbc4_bad/run.py | tail -1; [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	$(CHECKS_MAKE) $(FBC4_CHECKS) pad-list-bad || failed=1; \
	$(CHECKS_MAKE) spares-figure-bad FBC3_CHECK_BUILD=$(FBC4_CHECK_BUILD) FBC3_CHECK_OUT=$(FBC4_CASES_OUT) > $(FBC4_CASES_OUT)/spares.log 2>&1 \
	  && echo "PASS  spare figure failed its bad case, the farthest idle spare flop $$(grep -o 'is [0-9.]* um away' $(FBC4_CASES_OUT)/spares.log | tail -1)" \
	  || { cat $(FBC4_CASES_OUT)/spares.log; failed=1; }; \
	if [ $$failed -eq 0 ]; then echo "bad cases of doune_fbc4: every check failed on its own"; else exit 1; fi

# Release 1.7, the four-lane part's speed grade
# doune_fbc4's checks and limits on the grade's own layout and lane, with
# CLK at 7.50 ns in flat timing and in the skew bound of the figures. It has
# its own bus plan, since its placement differs from doune_fbc4's, and its
# own pad list, from the same ring.
FBC4_133_CHECK_BUILD ?= build/doune_fbc4_133
FBC4_133_CHECK_OUT ?= build/checks/fbc4_133
FBC4_133_CHECK_LANE ?= fbc_lane_133
FBC4_133_CHECK_LANE_BUILD = build/$(FBC4_133_CHECK_LANE)
FBC4_133_CHECKS = CHECK_BUILD=$(FBC4_133_CHECK_BUILD) CHECK_SIGNOFF=build/signoff/doune_fbc4_133 CHECKS=$(FBC4_133_CHECK_OUT) \
  CHECK_LANE=$(FBC4_133_CHECK_LANE) CHECK_DESIGN=designs/doune_fbc4_133.json CHECK_CLOCK=CLK_PERIOD_NS=7.5 \
  BUS_PLAN=flow/doune_fbc4_133/bus_plan.toml \
  BUS_PLAN_DOC=doc/bus_plan_fbc4_133.rst BUS_PLAN_DOC_TARGET=bus-plan-doc-fbc4-133 BUS_PLAN_FLAT_PARASITICS=1 \
  PAD_LIST=doc/pad_list_fbc4_133.rst PAD_LIST_TARGET=pad-list-update-fbc4-133 PAD_LIST_TITLE='Doune-FBC4-133 pad list' \
  FIGURE_LIMITS='--sram-limit --launch-limit --lane-sram-limit 100 --spare-limit --clk-period 7.5'

.PHONY: own-checks-fbc4-133 check-floorplan-fbc4-133 bus-plan-doc-fbc4-133 pad-list-update-fbc4-133
own-checks-fbc4-133:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) $(FBC4_133_CHECKS) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks of doune_fbc4_133: all passed"; else echo "own checks of doune_fbc4_133: some failed"; fi; \
	exit $$status

bus-plan-doc-fbc4-133:
	-@$(CHECKS_MAKE) $(FBC4_133_CHECKS) flat-timing
	@$(CHECKS_MAKE) $(FBC4_133_CHECKS) bus-plan-doc

pad-list-update-fbc4-133:
	@$(CHECKS_MAKE) $(FBC4_133_CHECKS) pad-list-update

check-floorplan-fbc4-133:
	python3 scripts/check_floorplan.py --chip-build $(FBC4_133_CHECK_BUILD) --chip-def $(FBC4_133_CHECK_BUILD)/3_4_spares.def \
	  --lane-master $(FBC4_133_CHECK_LANE) --hub 'u_core.u_cancel.t_' \
	  --lane-def $(FBC4_133_CHECK_LANE_BUILD)/3_place.def --lane-floorplan $(FBC4_133_CHECK_LANE_BUILD)/3_1_scan.def \
	  --lane-lef $(FBC4_133_CHECK_LANE_BUILD)/views/$(FBC4_133_CHECK_LANE).lef

# Bad case: the transmit FIFO in the south-east corner taken as the hub must
# fail the lane stack's facing
.PHONY: check-floorplan-fbc4-133-bad
check-floorplan-fbc4-133-bad:
	@mkdir -p $(FBC4_133_CHECK_OUT)
	@! python3 scripts/check_floorplan.py --chip-build $(FBC4_133_CHECK_BUILD) --chip-def $(FBC4_133_CHECK_BUILD)/3_4_spares.def \
	  --lane-master $(FBC4_133_CHECK_LANE) --hub 'u_core.u_tx_fifo.' \
	  --lane-def $(FBC4_133_CHECK_LANE_BUILD)/3_place.def --lane-floorplan $(FBC4_133_CHECK_LANE_BUILD)/3_1_scan.def \
	  --lane-lef $(FBC4_133_CHECK_LANE_BUILD)/views/$(FBC4_133_CHECK_LANE).lef > $(FBC4_133_CHECK_OUT)/floorplan_bad.txt; \
	grep 'lane_stack' $(FBC4_133_CHECK_OUT)/floorplan_bad.txt; \
	grep -q '^FAIL  lane_stack .*is not west of the lanes' $(FBC4_133_CHECK_OUT)/floorplan_bad.txt

scan-sim:
	mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py --chip $(CHECK_CHIP_V) --lane $(CHECK_LANE_V) --lane-master $(CHECK_LANE) \
	  --sim '$(SIM) $(SIM_NETLIST_FLAGS)' --out $(CHECKS)/scan_shift

xprop-sim:
	mkdir -p $(CHECKS)
	python3 scripts/xprop_reset.py --design $(CHECK_DESIGN) --chip $(CHECK_CHIP_V) --lane $(CHECK_LANE_V) \
	  --sim '$(SIM) $(SIM_RTL_FLAGS)' --sim-netlist '$(SIM) $(SIM_NETLIST_FLAGS)' --out $(CHECKS)/xprop

# Flat timing
# Sign-off's extracted parasitics where a whole run has written them, else
# the flow's own extraction of the routed level, else estimates from the
# placed database with a netlist written from it.
CHIP_SIGNOFF_SPEF := $(CHECK_SIGNOFF)/parasitics
LANE_SIGNOFF_SPEF := $(SIGNOFF_OUT)/$(CHECK_LANE)/parasitics
# A speed grade gives its CLK period in CHECK_CLOCK, for the constraints, and
# flat timing holds the period that they give to the design's own.
CHECK_CLOCK ?=
CHECK_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(CHECK_DESIGN)'))['clocks'][0]['period_ns'])")
# A chip with constraints of its own names them in CHECK_SDC.
CHECK_SDC ?= constraints/doune_fbc.sdc
FLAT_ENV = THREADS=$(THREADS) FLAT_OUT=$(FLAT) CHIP_MACROS='$(CHECK_MACROS)' FLAT_LANE_MASTER=$(CHECK_LANE) \
  FLAT_DESIGN_PERIOD=$(CHECK_PERIOD) FLAT_SDC=$(CHECK_SDC) $(CHECK_CLOCK)

$(FLAT)/parasitics.env: FORCE
	mkdir -p $(FLAT)
	@if [ -f $(CHIP_SIGNOFF_SPEF)/slow_1p08V_125C.spef ] && [ -f $(CHECK_BUILD)/final.v ]; then \
	  echo "FLAT_CHIP_NETLIST=$(CHECK_BUILD)/final.v" > $@.new; \
	  echo "FLAT_CHIP_SPEF_SLOW=$(CHIP_SIGNOFF_SPEF)/slow_1p08V_125C.spef" >> $@.new; \
	  echo "FLAT_CHIP_SPEF_FAST=$(CHIP_SIGNOFF_SPEF)/fast_1p32V_m40C.spef" >> $@.new; \
	  echo "FLAT_PROPAGATED=1" >> $@.new; \
	  chip="chip extracted by sign-off"; \
	elif [ -f $(CHECK_BUILD)/final.spef ] && [ -f $(CHECK_BUILD)/final.v ]; then \
	  echo "FLAT_CHIP_NETLIST=$(CHECK_BUILD)/final.v" > $@.new; \
	  echo "FLAT_CHIP_SPEF_SLOW=$(CHECK_BUILD)/final.spef" >> $@.new; \
	  echo "FLAT_CHIP_SPEF_FAST=$(CHECK_BUILD)/final.spef" >> $@.new; \
	  echo "FLAT_PROPAGATED=1" >> $@.new; \
	  chip="chip extracted by the flow at one RC corner"; \
	else \
	  $(FLAT_ENV) FLAT_LEVEL=doune_fbc FLAT_DEF=$(CHECK_CHIP_DEF) FLAT_MACROS='$(CHECK_MACROS)' \
	    LANE_LEF=$(CHECK_LANE_LEF) LANE_LIB=$(CHECK_LANE_LIB) \
	    $(PNR) scripts/flat_parasitics.tcl > $(FLAT)/doune_fbc_parasitics.log 2>&1 \
	    || { tail -5 $(FLAT)/doune_fbc_parasitics.log; exit 1; }; \
	  echo "FLAT_CHIP_NETLIST=$(FLAT)/doune_fbc.v" > $@.new; \
	  echo "FLAT_CHIP_SPEF_SLOW=$(FLAT)/doune_fbc_estimated.spef" >> $@.new; \
	  echo "FLAT_CHIP_SPEF_FAST=$(FLAT)/doune_fbc_estimated.spef" >> $@.new; \
	  case $(CHECK_CHIP_DEF) in *3_3_place.def) echo "FLAT_PROPAGATED=0" >> $@.new;; *) echo "FLAT_PROPAGATED=1" >> $@.new;; esac; \
	  chip="chip estimated from $(CHECK_CHIP_DEF)"; \
	fi; \
	if [ -f $(LANE_SIGNOFF_SPEF)/slow_1p08V_125C.spef ] && [ -f $(CHECK_LANE_BUILD)/final.v ]; then \
	  echo "FLAT_LANE_NETLIST=$(CHECK_LANE_BUILD)/final.v" >> $@.new; \
	  echo "FLAT_LANE_SPEF_SLOW=$(LANE_SIGNOFF_SPEF)/slow_1p08V_125C.spef" >> $@.new; \
	  echo "FLAT_LANE_SPEF_FAST=$(LANE_SIGNOFF_SPEF)/fast_1p32V_m40C.spef" >> $@.new; \
	  lane="lane extracted by sign-off"; \
	elif [ -f $(CHECK_LANE_BUILD)/final.spef ] && [ -f $(CHECK_LANE_BUILD)/final.v ]; then \
	  echo "FLAT_LANE_NETLIST=$(CHECK_LANE_BUILD)/final.v" >> $@.new; \
	  echo "FLAT_LANE_SPEF_SLOW=$(CHECK_LANE_BUILD)/final.spef" >> $@.new; \
	  echo "FLAT_LANE_SPEF_FAST=$(CHECK_LANE_BUILD)/final.spef" >> $@.new; \
	  lane="lane extracted by the flow at one RC corner"; \
	else \
	  $(FLAT_ENV) FLAT_LEVEL=$(CHECK_LANE) FLAT_DEF=$(CHECK_LANE_DEF) FLAT_MACROS='$(CHECK_LANE_MACROS)' \
	    $(PNR) scripts/flat_parasitics.tcl > $(FLAT)/$(CHECK_LANE)_parasitics.log 2>&1 \
	    || { tail -5 $(FLAT)/$(CHECK_LANE)_parasitics.log; exit 1; }; \
	  echo "FLAT_LANE_NETLIST=$(FLAT)/$(CHECK_LANE).v" >> $@.new; \
	  echo "FLAT_LANE_SPEF_SLOW=$(FLAT)/$(CHECK_LANE)_estimated.spef" >> $@.new; \
	  echo "FLAT_LANE_SPEF_FAST=$(FLAT)/$(CHECK_LANE)_estimated.spef" >> $@.new; \
	  lane="lane estimated from $(CHECK_LANE_DEF)"; \
	fi; \
	echo "FLAT_PARASITICS='$$chip and the $$lane'" >> $@.new; \
	mv $@.new $@

flat-timing: $(FLAT)/parasitics.env
	rm -f $(FLAT)/func.txt $(FLAT)/shift.txt $(FLAT)/capture.txt
	@set -a; . $(FLAT)/parasitics.env; set +a; \
	echo "flat timing with parasitics of the $$FLAT_PARASITICS"; \
	failed=0; \
	for mode in func shift capture; do \
	  $(FLAT_ENV) SIGNOFF_MODE=$$mode $(PNR) scripts/flat_timing.tcl > $(FLAT)/$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|note) ' $(FLAT)/$$mode.log; \
	  if [ $$status -ne 0 ]; then \
	    failed=$$((failed + 1)); \
	    grep -q '^VERDICT' $(FLAT)/$$mode.txt 2>/dev/null || { echo "FAIL  $$mode/run  did not finish, see $(FLAT)/$$mode.log"; tail -3 $(FLAT)/$$mode.log; }; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat timing: all passed"; else echo "flat timing: $$failed of 3 modes failed"; exit 1; fi

# The SRAM read registers and the TX_D launch registers are only reported
# unless FIGURE_LIMITS gives their options.
FIGURE_LIMITS ?=

figures:
	python3 scripts/figures.py --flat $(FLAT) --chip $(CHECK_CHIP_V) --chip-def $(CHECK_CHIP_DEF) \
	  --lane $(CHECK_LANE_V) --lane-def $(CHECK_LANE_DEF) --lane-floorplan $(CHECK_LANE_FLOORPLAN) \
	  --lane-lef $(CHECK_LANE_LEF) --lane-master $(CHECK_LANE) --lane-report $(SIGNOFF_OUT)/$(CHECK_LANE)/report.json \
	  --chip-floorplan $(CHECK_FLOORPLAN) --chip-report $(CHECK_SIGNOFF)/report.json $(FIGURE_LIMITS)

# Space beside wide TopMetal2 lines
# The kit's rule TM2.bR, which the kit's deck misses where both lines are
# wide, held on the chip's GDS as the sign-off command checks it.
.PHONY: wide-space wide-space-bad
wide-space:
	python3 scripts/wide_space.py --gds $(CHECK_BUILD)/final.gds

# Each case layout must give its own exit status: 1 for a place that breaks
# the rule, 0 for one that keeps it, 2 for a layout with no TopMetal2.
WIDE_SPACE_CASES := $(CHECKS)/cases/wide_space
wide-space-bad:
	@rm -rf $(WIDE_SPACE_CASES); mkdir -p $(WIDE_SPACE_CASES)
	@python3 tests/cases/wide_space_bad/make_cases.py $(WIDE_SPACE_CASES) > $(WIDE_SPACE_CASES).list
	@failed=0; \
	while read name expected; do \
	  python3 scripts/wide_space.py --gds $(WIDE_SPACE_CASES)/$$name.gds > $(WIDE_SPACE_CASES)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $$expected ]; then echo "PASS  $$name: exit $$status, $$(tail -1 $(WIDE_SPACE_CASES)/$$name.log)"; \
	  else echo "FAIL  $$name: exit $$status, expected $$expected"; cat $(WIDE_SPACE_CASES)/$$name.log; failed=1; fi; \
	done < $(WIDE_SPACE_CASES).list; \
	[ -s $(WIDE_SPACE_CASES).list ] || { echo "FAIL  no case layouts written"; failed=1; }; \
	if [ $$failed -eq 0 ]; then echo "wide space cases: each gave its expected status"; else exit 1; fi

# Bus plan
# The routed chip is held against the plan, and its released document must be
# the one that the routed chip gives. doune_fbc's plan adds the automatic
# restart's buses (flow/chip/bus_plan_restart.toml). Slack comes from the flat
# timing of the same layout with sign-off's parasitics, so those files must be
# there.
BUS_PLAN ?= flow/chip/bus_plan.toml
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_DOC_TARGET ?= bus-plan-doc
BUS_PLAN_PARASITICS := $(foreach folder,$(CHIP_SIGNOFF_SPEF) $(LANE_SIGNOFF_SPEF),\
  $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(folder)/$(corner).spef))
BUS_PLAN_EXTRA ?= $(if $(filter build/doune_fbc,$(CHECK_BUILD)),flow/chip/bus_plan_restart.toml)
# A chip with BUS_PLAN_FLAT_PARASITICS set takes the parasitics that its flat
# timing read, which the recipes load from parasitics.env. The file itself is
# listed too, so that the plan stops when flat timing has not run.
BUS_PLAN_FLAT_PARASITICS ?=
FLAT_SPEF_FILES = $(FLAT)/parasitics.env $$FLAT_CHIP_SPEF_SLOW $$FLAT_CHIP_SPEF_FAST $$FLAT_LANE_SPEF_SLOW $$FLAT_LANE_SPEF_FAST
BUS_PLAN_ARGS = --def $(CHECK_CHIP_DEF) --lane-lef $(CHECK_LANE_LEF) --lane-master $(CHECK_LANE) --plan $(BUS_PLAN) \
  $(foreach plan,$(BUS_PLAN_EXTRA),--extra-plan $(plan)) --document-target $(BUS_PLAN_DOC_TARGET) \
  --slack $(FLAT)/func_net_slack.txt --parasitics $(if $(BUS_PLAN_FLAT_PARASITICS),$(FLAT_SPEF_FILES),$(BUS_PLAN_PARASITICS))

bus-plan:
	@rm -f $(CHECKS)/bus_plan.rst; \
	set -a; . $(FLAT)/parasitics.env 2> /dev/null; set +a; \
	python3 scripts/bus_plan.py $(BUS_PLAN_ARGS) --slack-source "the parasitics of the $${FLAT_PARASITICS:-unknown}" \
	  --output $(CHECKS)/bus_plan.rst; \
	status=$$?; \
	if [ ! -f $(CHECKS)/bus_plan.rst ]; then \
	  echo "FAIL  document               not regenerated, so $(BUS_PLAN_DOC) is unchecked"; status=1; \
	elif [ ! -f $(BUS_PLAN_DOC) ]; then \
	  echo "FAIL  document               $(BUS_PLAN_DOC) is missing, see make $(BUS_PLAN_DOC_TARGET)"; status=1; \
	elif diff -q $(BUS_PLAN_DOC) $(CHECKS)/bus_plan.rst > /dev/null; then \
	  echo "PASS  document               $(BUS_PLAN_DOC) is the routed chip's"; \
	else \
	  echo "FAIL  document               $(BUS_PLAN_DOC) differs from the routed chip's, see make $(BUS_PLAN_DOC_TARGET)"; \
	  diff $(BUS_PLAN_DOC) $(CHECKS)/bus_plan.rst | head -10; status=1; \
	fi; \
	exit $$status

# The released plan, written from the routed chip even where it misses the plan.
# It needs the chip's flat timing first, from its own checks.
bus-plan-doc:
	@set -a; . $(FLAT)/parasitics.env 2> /dev/null; set +a; \
	python3 scripts/bus_plan.py $(BUS_PLAN_ARGS) --slack-source "the parasitics of the $${FLAT_PARASITICS:-unknown}" \
	  --output $(BUS_PLAN_DOC); \
	[ $$? -le 1 ]

bus-plan-doc-fbc3:
	@$(CHECKS_MAKE) $(FBC3_CHECKS) bus-plan-doc

pad-list-update-fbc3:
	@$(CHECKS_MAKE) $(FBC3_CHECKS) pad-list-update

# Each check must fail on its own bad case.
CASES := tests/cases
own-checks-cases:
	mkdir -p $(CHECKS)/cases
	@failed=0; \
	expect_failure() { \
	  if "$$@" > $(CHECKS)/cases/last.log 2>&1; then echo "FAIL  $$1 $$2 passed a bad case"; failed=1; \
	  else echo "PASS  $$(tail -1 $(CHECKS)/cases/last.log)"; fi; \
	}; \
	expect_failure python3 scripts/scan_shift.py --chip $(CASES)/scan_shift_bad/chip.v --lane $(CASES)/scan_shift_bad/lane.v \
	  --sim '$(SIM) $(SIM_NETLIST_FLAGS)' --out $(CHECKS)/cases/scan_shift; \
	expect_failure python3 scripts/xprop_reset.py --only netlist --chip $(CASES)/xprop_reset_bad/chip.v \
	  --lane $(CASES)/xprop_reset_bad/lane.v --sim '$(SIM) $(SIM_RTL_FLAGS)' --sim-netlist '$(SIM) $(SIM_NETLIST_FLAGS)' --out $(CHECKS)/cases/xprop; \
	expect_failure env $(FLAT_ENV) FLAT_OUT=$(CHECKS)/cases SIGNOFF_MODE=func FLAT_PROPAGATED=0 FLAT_PARASITICS=case \
	  FLAT_CHIP_NETLIST=$(CASES)/flat_timing_bad/chip.v FLAT_LANE_NETLIST=$(CASES)/flat_timing_bad/lane.v \
	  FLAT_CHIP_SPEF_SLOW=$(CASES)/flat_timing_bad/chip.spef FLAT_CHIP_SPEF_FAST=$(CASES)/flat_timing_bad/chip.spef \
	  FLAT_LANE_SPEF_SLOW=$(CASES)/flat_timing_bad/lane.spef FLAT_LANE_SPEF_FAST=$(CASES)/flat_timing_bad/lane.spef \
	  $(PNR) scripts/flat_timing.tcl; \
	expect_failure python3 scripts/figures.py --only ir --chip-report $(CASES)/figures_bad/chip_report.json \
	  --lane-report $(CASES)/figures_bad/lane_report.json; \
	for figure in sram launch; do \
	  expect_failure python3 scripts/figures.py --only $$figure --sram-limit --launch-limit \
	    --chip $(CASES)/figures_bad/chip.v --chip-def $(CASES)/figures_bad/chip.def --lane $(CASES)/figures_bad/lane.v \
	    --lane-def $(CASES)/figures_bad/lane.def --lane-lef $(CASES)/figures_bad/lane.lef; \
	done; \
	expect_failure python3 scripts/figures.py --only sram --lane-sram-limit 100 \
	  --chip $(CASES)/figures_bad/chip.v --chip-def $(CASES)/figures_bad/chip.def --lane $(CASES)/figures_bad/lane.v \
	  --lane-def $(CASES)/figures_bad/lane_far.def --lane-lef $(CASES)/figures_bad/lane.lef; \
	expect_failure python3 scripts/bus_plan.py --def $(CASES)/bus_plan_bad/chip.def --lane-lef $(CASES)/bus_plan_bad/lane.lef \
	  --plan flow/chip/bus_plan.toml --slack $(CASES)/bus_plan_bad/func_net_slack.txt --output $(CHECKS)/cases/bus_plan.rst; \
	expect_failure python3 scripts/bus_plan.py --def $(CASES)/bus_plan_bad/sync_delay.def --lane-lef $(CASES)/bus_plan_bad/lane.lef \
	  --plan $(CASES)/bus_plan_bad/two_rows.toml --slack $(CASES)/bus_plan_bad/sync_delay_slack.txt --output $(CHECKS)/cases/bus_plan_sync.rst; \
	expect_failure python3 scripts/bus_plan.py --def $(CASES)/bus_plan_bad/sync_delay.def --lane-lef $(CASES)/bus_plan_bad/lane.lef \
	  --plan $(CASES)/bus_plan_bad/stale_pattern.toml --slack $(CASES)/bus_plan_bad/sync_delay_slack.txt --output $(CHECKS)/cases/bus_plan_stale.rst; \
	$(CHECKS_MAKE) pad-list-bad || failed=1; \
	if [ $$failed -eq 0 ]; then echo "bad cases: every check failed on its own"; else exit 1; fi
