# 10 MHz profile derivative doune_fbc10 and its lane fbc_lane10: synthesis,
# the lane's layout and views, the chip flow with the derivative's settings,
# sign-off, equivalence and the own checks

FBC10_BUILD ?= $(BUILD)/doune_fbc10
FBC10_NETLIST := $(BUILD)/doune_fbc10/1_synth.v
FBC10_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc10
FBC10_SDC := constraints/doune_fbc10.sdc
FBC10_LANE := fbc_lane10
LANE10 := $(BUILD)/fbc_lane10

# SRAMs of the chip's own logic, and the lane's, which the sizing counts
FBC10_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_64x32_c2

.PHONY: fbc10-synth fbc10-floorplan fbc10-place fbc10-cts fbc10-route fbc10-final fbc10-signoff fbc10-equiv \
  fbc10-trial lane10 lane10-lef lane10-views lane10-gds lane10-signoff lane10-equiv

# Lane
# fbc_lane_lp's settings and stage scripts, with an outline of its own and
# spare cells. Four lanes stand in the chip's stack, so the lane is low
# enough to leave the estimator and symbol timing bands about 75 um each in
# the chip's core of 1,822 um. At 80 rows the lane's first synthesis puts its
# 144,390 um2 of cells, 2,990 um2 of spares and the 50,489 um2 SRAM at 53.3%
# of this width. 81 rows at 52.0% would leave the bands 71 um and the launch
# column 54 um.
RTL_LANE10 := $(shell python3 flow/rtl_files.py fbc_lane10)
LANE10_SOURCES := $(FBC10_SRC)/sources.list
LANE10_SPARE_PLAN := flow/doune_fbc10/lane_spare_plan.tcl
LANE10_CORE_WIDTH ?= 1226.88
LANE10_CORE_ROWS ?= 80
LANE10_SETTINGS := $(LANE_LP_SETTINGS) LANE_CORE_WIDTH=$(LANE10_CORE_WIDTH) LANE_CORE_ROWS=$(LANE10_CORE_ROWS) \
  LANE_SPARE_PLAN=$(LANE10_SPARE_PLAN)
LANE10_FLOORPLAN := flow/doune_fbc10/lane_floorplan.tcl
LANE10_FLOORPLAN_SCRIPTS := $(LANE_LP_FLOORPLAN_SCRIPTS) $(LANE10_SPARE_PLAN)
LANE10_NETLIST ?= $(LANE10)/1_synth.v

$(eval $(call lane_flow,fbc_lane10,LANE10,lane10))

lane10-equiv: $(LANE10_NETLIST)
	$(call lane_equiv,fbc_lane10,$(RTL_LANE10),$(LANE10_NETLIST))

# Chip synthesis with the script of every chip, the lane a black box
FBC10_RTL = $(shell python3 flow/rtl_files.py doune_fbc10)

fbc10-synth: $(FBC10_NETLIST)

$(SYNTH_DIR)/doune_fbc10.stamp: FORCE | $(FBC10_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc10.json $(FBC10_RTL) $(FBC10_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE) $(FBC10_LANE) $(FBC10_MACROS)"

$(FBC10_NETLIST): $(SYNTH_DIR)/doune_fbc10.stamp
	mkdir -p $(FBC10_SYNTH_DIR) $(dir $@)
	$(call run_synth,doune_fbc,$(FBC10_RTL),$(FBC10_SDC),$(FBC10_MACROS),1,$(FBC10_LANE),$(FBC10_SYNTH_DIR),$@)

# Layout
# The chip's own stages with the derivative's folder, netlist, constraints,
# memories, lane, macro script and arrangement, and spare plan. The core is
# the sizing's 52% unless FBC10_CORE_SIDE keeps one. A floorplan trial
# gives its own FBC10_BUILD and FBC10_MACRO_PLAN and reads the same netlist.
# The north arrangement is the chip's, since the south one left the
# estimator's MAC 1.12 ns short after routing (run record of the layout).
FBC10_CORE_SIDE ?=
FBC10_MACRO_PLAN ?= flow/doune_fbc10/arrange_north.tcl
FBC10_SETTINGS = CHIP_BUILD=$(FBC10_BUILD) CHIP_NETLIST=$(FBC10_NETLIST) CHIP_SDC=$(FBC10_SDC) \
  CHIP_MACROS='$(FBC10_MACROS)' CHIP_LANE=$(FBC10_LANE) CHIP_LANE_BUILD=$(LANE10) CHIP_CORE_SIDE=$(FBC10_CORE_SIDE) \
  CHIP_MACRO_SCRIPT=flow/doune_fbc10/macros.tcl CHIP_MACRO_PLAN=$(FBC10_MACRO_PLAN) CHIP_PIN_REGISTERS=1 \
  CHIP_TEST_HOLD=1 CHIP_SRAM_CLOCK_LEAD=0.4 CHIP_SRAM_CLOCK_DELAY=1 CHIP_ROUTE_SETUP_MARGIN=0.6 \
  CHIP_SPARE_PLAN=flow/doune_fbc10/spare_plan.tcl $(FBC10_ROUTE_SETTINGS)

# Route
# The first route read 12 slew misses (up to 2.746 ns against 2.507) on the
# estimator's MAC nets, mostly on Metal3 to Metal5, and a scan-mode hold miss
# of 0.6 ps into the receive FIFO at sign-off. Repair on the global routes
# therefore takes the extraction's Metal5 capacitance, a 10% slew margin and
# the scan modes' hold.
FBC10_ROUTE_SETTINGS ?= CHIP_ROUTE_SLEW_MARGIN=20 CHIP_ROUTE_TEST_HOLD=1 CHIP_ROUTE_LAYER_RC=flow/chip/layer_rc.tcl
fbc10_chip_make = $(MAKE) --no-print-directory $(FBC10_SETTINGS) $(1)

fbc10-floorplan: $(FBC10_NETLIST)
	$(call fbc10_chip_make,top-floorplan)

fbc10-place: $(FBC10_NETLIST)
	$(call fbc10_chip_make,top-place)

fbc10-cts: $(FBC10_NETLIST)
	$(call fbc10_chip_make,top-cts)

fbc10-route: $(FBC10_NETLIST)
	$(call fbc10_chip_make,top-route)

fbc10-final: $(FBC10_NETLIST)
	$(call fbc10_chip_make,top-final)

# Picture of the routed chip for the documents
.PHONY: readme-picture-fbc10
readme-picture-fbc10: fbc10-final
	cp $(FBC10_BUILD)/final.png doc/layout_fbc10.png

# Figures of a placed floorplan trial, as for doune_fbc4's trials
FBC10_TRIAL_ENV = THREADS=$(THREADS) CHIP_BUILD=$(FBC10_BUILD) CHIP_SDC=$(FBC10_SDC) CHIP_MACROS='$(FBC10_MACROS)' \
  LANE_LEF=$(LANE10)/views/$(FBC10_LANE).lef LANE_LIB=$(LANE10)/views/$(FBC10_LANE)_slow.lib STAGE_IN=3_3_place

fbc10-trial: fbc10-place
	$(FBC10_TRIAL_ENV) $(PNR) flow/doune_fbc4/trial_figures.tcl > $(FBC10_BUILD)/trial_figures.log 2>&1 \
	  || { tail -20 $(FBC10_BUILD)/trial_figures.log; exit 1; }
	grep -E '^(slack|wire|sram) ' $(FBC10_BUILD)/trial_figures.log
	python3 scripts/figures.py --only spares --spare-limit --chip-def $(FBC10_BUILD)/3_4_spares.def

# Sign-off of each level; one whole run at a time on the machine
fbc10-signoff: fbc10-final fbc10-sources
	signoff run signoff/doune_fbc10.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Equivalence of the placed and stitched netlist with the derivative's RTL
FBC10_LIBS = $(shell tclsh flow/common/kit_libs.tcl slow '$(FBC10_MACROS)' 1)

fbc10-equiv: fbc10-place
	rm -rf $(EQUIV_ROOT)/doune_fbc10
	mkdir -p $(EQUIV_ROOT)/doune_fbc10
	$(call run_equiv,$(EQUIV_ROOT)/doune_fbc10,doune_fbc,$(FBC10_LIBS),$(FBC10_RTL) --blackbox $(FBC10_LANE),,$(realpath $(FBC10_BUILD)/3_3_place.v),$(FBC10_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)

# Own checks
# doune_fbc4's checks and limits on the derivative's own layout, lane,
# memories and constraints, with the lane's spares held like the chip's.
# Slack comes from sign-off's parasitics once a whole run has written them,
# and from the flow's extraction until then.
FBC10_CHECK_OUT ?= $(BUILD)/checks/fbc10
FBC10_CHECKS = CHECK_BUILD=$(FBC10_BUILD) CHECK_SIGNOFF=$(BUILD)/signoff/doune_fbc10 CHECKS=$(FBC10_CHECK_OUT) \
  CHECK_LANE=$(FBC10_LANE) CHECK_DESIGN=designs/doune_fbc10.json CHECK_MACROS='$(FBC10_MACROS)' CHECK_SDC=$(FBC10_SDC) \
  BUS_PLAN=flow/doune_fbc10/bus_plan.toml BUS_PLAN_DOC=doc/bus_plan_fbc10.rst BUS_PLAN_DOC_TARGET=bus-plan-doc-fbc10 \
  BUS_PLAN_FLAT_PARASITICS=1 PAD_LIST=doc/pad_list_fbc10.rst PAD_LIST_TARGET=pad-list-update-fbc10 \
  PAD_LIST_TITLE='Doune-FBC10 pad list' \
  FIGURE_LIMITS='--sram-limit --launch-limit --lane-sram-limit 100 --spare-limit --lane-spare-limit'

.PHONY: own-checks-fbc10 check-floorplan-fbc10 bus-plan-doc-fbc10 pad-list-update-fbc10 lane10-spare-access \
  own-checks-cases-fbc10
own-checks-fbc10:
	@status=0; \
	for target in $(OWN_CHECKS) lane10-spare-access; do \
	  $(CHECKS_MAKE) $(FBC10_CHECKS) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks of doune_fbc10: all passed"; else echo "own checks of doune_fbc10: some failed"; fi; \
	exit $$status

bus-plan-doc-fbc10:
	-@$(CHECKS_MAKE) $(FBC10_CHECKS) flat-timing
	@$(CHECKS_MAKE) $(FBC10_CHECKS) bus-plan-doc

pad-list-update-fbc10:
	@$(CHECKS_MAKE) $(FBC10_CHECKS) pad-list-update

# Every pin of every spare in the routed lane must take a Via1 clear of other
# nets' Metal2, and no cell may stand within the plan's two sites of a spare.
LANE10_SPARE_PADDING := 2
lane10-spare-access:
	python3 scripts/spare_access.py --def $(LANE10)/final.def --padding $(LANE10_SPARE_PADDING)

# Each arrangement mirrors the macros whose pins face north: the capture
# buffers in the south estimator, the residual banks, the window and the
# accumulator halves in the north one.
FBC10_MIRRORED = $(if $(findstring arrange_north,$(FBC10_MACRO_PLAN)),--mirrored 'u_symsync\.|u_estimator\.u_accumulator' \
  --mirrored-count 5,--mirrored 'u_estimator\.u_capture_' --mirrored-count 2)

check-floorplan-fbc10:
	python3 scripts/check_floorplan.py --chip-build $(FBC10_BUILD) --chip-def $(FBC10_BUILD)/3_4_spares.def \
	  --lane-master $(FBC10_LANE) --hub 'u_core.u_cancel.t_' $(FBC10_MIRRORED) \
	  --lane-def $(LANE10)/3_place.def --lane-floorplan $(LANE10)/3_1_scan.def \
	  --lane-lef $(LANE10)/views/$(FBC10_LANE).lef

# Bad cases of the derivative's own checks of the lane's spares: the spare
# figure without the spare flops of half the clusters, and the access check
# with a Metal2 wire of another net laid over a spare's output.
FBC10_CASES_OUT := $(FBC10_CHECK_OUT)/cases

own-checks-cases-fbc10:
	mkdir -p $(FBC10_CASES_OUT)
	grep -Ev '^ *- spare_0[0-3]_sdfrbpq_' $(LANE10)/3_place.def > $(FBC10_CASES_OUT)/lane_spares_bad.def
	@out=$$(python3 scripts/figures.py --only spares --lane-spare-limit --lane-def $(FBC10_CASES_OUT)/lane_spares_bad.def); \
	  status=$$?; echo "$$out" | grep lane_spare; [ $$status -eq 1 ] && grep -q '^FAIL  lane_spare_flop_distance' <<< "$$out"
	python3 scripts/spare_access.py --def $(LANE10)/final.def --cover spare_00_inv_1_0/Y \
	  --write $(FBC10_CASES_OUT)/lane_access_bad.def > /dev/null
	@out=$$(python3 scripts/spare_access.py --def $(FBC10_CASES_OUT)/lane_access_bad.def --padding $(LANE10_SPARE_PADDING) \
	  --list); status=$$?; grep -E '^(FAIL|PASS) ' <<< "$$out"; \
	  [ $$status -eq 1 ] && grep -q '^spare_00_inv_1_0/Y under' <<< "$$out"
	@echo "bad cases of doune_fbc10: every check failed on its own"
