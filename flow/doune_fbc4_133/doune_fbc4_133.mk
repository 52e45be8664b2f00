# Speed grade doune_fbc4_133: doune_fbc4 at a CLK period of 7.50 ns, with
# its own lane fbc_lane_133, built through the chip's own stages

FBC4_133_PERIOD := 7.5
FBC4_133_CLOCK := CLK_PERIOD_NS=$(FBC4_133_PERIOD)
FBC4_133_BUILD ?= $(BUILD)/doune_fbc4_133
FBC4_133_DIR ?= $(BUILD)/fbc4_133
FBC4_133_SRC := $(FBC4_133_DIR)/src
FBC4_133_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc4_133

# Release 1.6's series with the grade's own patches on top, and the SPI
# access handshake last
FBC4_133_PATCHES := $(FBC4_RELEASED_PATCHES) $(sort $(wildcard doune_fbc4_133/*.patch)) $(SPI_CROSSING_PATCHES)

.PHONY: fbc4-133-sources fbc4-133-synth fbc4-133-place fbc4-133-final fbc4-133-signoff fbc4-133-equiv \
  lane-133 lane-133-lef lane-133-views lane-133-gds lane-133-signoff equiv-lane-133

# Patched sources, with doune_fbc4's model and slow workload bench, which
# the grade's bench and sign-off runs read
fbc4-133-sources: $(FBC4_133_SRC)/sources.list $(FBC4_MODEL)/fbc_model.py $(FBC4_SLOW_BENCH)

$(FBC4_133_DIR)/sources.stamp: FORCE
	@mkdir -p $(FBC4_133_DIR)
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(FBC4_133_PATCHES)

$(FBC4_133_SRC)/sources.list: $(FBC4_133_DIR)/sources.stamp
	rm -rf $(FBC4_133_SRC)
	mkdir -p $(FBC4_133_SRC)/rtl $(FBC4_133_SRC)/tb
	cp rtl/*.sv $(FBC4_133_SRC)/rtl/
	cp tb/fbc_tb.sv $(FBC4_133_SRC)/tb/
	for patch in $(FBC4_133_PATCHES); do \
	  patch -d $(FBC4_133_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(FBC4_133_SRC) && find rtl tb -type f | sort > sources.list

# Lane
# fbc_lane_lp's function, settings and stage scripts at 7.50 ns
LANE_133 := $(BUILD)/fbc_lane_133
RTL_LANE_133 := $(shell python3 flow/rtl_files.py fbc_lane_133)
LANE_133_SOURCES := $(FBC4_133_SRC)/sources.list
LANE_133_CLOCK := $(FBC4_133_CLOCK)
LANE_133_SETTINGS := $(LANE_LP_SETTINGS)
LANE_133_FLOORPLAN_SCRIPTS := $(LANE_LP_FLOORPLAN_SCRIPTS)
LANE_133_NETLIST ?= $(LANE_133)/1_synth.v

$(eval $(call lane_flow,fbc_lane_133,LANE_133,lane-133))

equiv-lane-133: $(LANE_133_NETLIST)
	$(call lane_equiv,fbc_lane_133,$(RTL_LANE_133),$(LANE_133_NETLIST))

# Chip synthesis with the script and settings of doune_fbc4, the lane a
# black box
FBC4_133_LANE := fbc_lane_133
FBC4_133_RTL = $(shell python3 flow/rtl_files.py doune_fbc4_133)

fbc4-133-synth: $(FBC4_133_BUILD)/1_synth.v

$(SYNTH_DIR)/doune_fbc4_133.stamp: FORCE | $(FBC4_133_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc4_133.json $(FBC4_133_RTL) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE) $(FBC4_133_LANE) $(FBC4_133_CLOCK)"

$(FBC4_133_BUILD)/1_synth.v: $(SYNTH_DIR)/doune_fbc4_133.stamp
	mkdir -p $(FBC4_133_SYNTH_DIR) $(FBC4_133_BUILD)
	$(FBC4_133_CLOCK) $(call run_synth,doune_fbc,$(FBC4_133_RTL),$(SDC_TOP),$(MACROS_TOP),1,$(FBC4_133_LANE),$(FBC4_133_SYNTH_DIR),$@)

# Layout
# doune_fbc4's core, macro arrangement and spare plan, with the grade's lane.
# The CLK period goes to every stage on the command line of make, which
# passes it to the stages' environment.
FBC4_133_CORE_SIDE ?= $(FBC4_CORE_SIDE)
FBC4_133_MACRO_PLAN ?= $(FBC4_MACRO_PLAN)
FBC4_133_SETTINGS = $(FBC4_133_CLOCK) CHIP_BUILD=$(FBC4_133_BUILD) CHIP_NETLIST=$(FBC4_133_BUILD)/1_synth.v \
  CHIP_LANE=$(FBC4_133_LANE) CHIP_LANE_BUILD=$(LANE_133) CHIP_CORE_SIDE=$(FBC4_133_CORE_SIDE) \
  CHIP_MACRO_PLAN=$(FBC4_133_MACRO_PLAN) CHIP_PIN_REGISTERS=1 CHIP_TEST_HOLD=1 \
  CHIP_SRAM_CLOCK_LEAD=0.4 CHIP_SRAM_CLOCK_DELAY=1 CHIP_ROUTE_SETUP_MARGIN=0.6 \
  CHIP_ROUTE_TEST_HOLD=1 CHIP_ROUTE_LAYER_RC=flow/chip/layer_rc.tcl CHIP_SPARE_PLAN=flow/doune_fbc4/spare_plan.tcl
fbc4_133_chip_make = $(MAKE) --no-print-directory $(FBC4_133_SETTINGS) $(1)

fbc4-133-place: $(FBC4_133_BUILD)/1_synth.v
	$(call fbc4_133_chip_make,top-place)

fbc4-133-final: $(FBC4_133_BUILD)/1_synth.v
	$(call fbc4_133_chip_make,top-final)

fbc4-133-signoff: fbc4-133-final fbc4-133-sources
	signoff run signoff/doune_fbc4_133.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Equivalence of the placed and stitched netlist with the grade's RTL
fbc4-133-equiv: fbc4-133-place
	rm -rf $(EQUIV_ROOT)/doune_fbc4_133
	mkdir -p $(EQUIV_ROOT)/doune_fbc4_133
	$(call run_equiv,$(EQUIV_ROOT)/doune_fbc4_133,doune_fbc,$(LIBS_TOP),$(FBC4_133_RTL) --blackbox $(FBC4_133_LANE),,$(realpath $(FBC4_133_BUILD)/3_3_place.v),$(FBC4_133_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)

# Bad case of the bench's restart check
# At a CLK period of 7.00 ns the restart of test=overrun ends on an RX_CLK
# rising edge, so the grade's bench must stop the run there and say so.
FBC4_133_RESTART_BAD := $(BUILD)/checks/fbc4_133/restart_bad

.PHONY: fbc4-133-restart-bad
fbc4-133-restart-bad: fbc4-133-sources
	mkdir -p $(FBC4_133_RESTART_BAD)
	python3 -c "import json, sys; sys.path.insert(0, 'scripts'); from simulation import write_sources; \
	  design = json.load(open('designs/doune_fbc4_133.json')); \
	  write_sources('$(FBC4_133_RESTART_BAD)', 'bench', design['files'] + design['bench']['files'])"
	@$(call sim_rtl,fbc_tb,-f $(FBC4_133_RESTART_BAD)/bench.f +test=overrun +period_ns=7.0) \
	  > $(FBC4_133_RESTART_BAD)/run.log 2>&1; \
	grep -E '^INFO CLK|ERROR|^BENCH' $(FBC4_133_RESTART_BAD)/run.log; \
	grep -q 'ERROR the restart after R([0-9]*) ends .* within 20 ns of the RX_CLK edge' $(FBC4_133_RESTART_BAD)/run.log \
	  && grep -q '^BENCH FAIL' $(FBC4_133_RESTART_BAD)/run.log
