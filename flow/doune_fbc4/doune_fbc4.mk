# Four-lane derivative doune_fbc4: sources, synthesis and the chip flow with
# the derivative's settings

FBC4_BUILD ?= $(BUILD)/doune_fbc4
FBC4_DIR ?= $(BUILD)/fbc4
FBC4_SRC := $(FBC4_DIR)/src
FBC4_MODEL := $(FBC4_DIR)/model
FBC4_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc4

# Release 1.6's series is release 1.5's with the derivative's own patches on
# top, and the speed grade and the 10 MHz part build on it. Release 1.10 adds
# release 1.8's update deadline guard and the SPI access handshake, and is
# built in full from that series, as is release 1.14.
FBC4_RELEASED_PATCHES := $(ECO3_PATCHES) doune_fbc4/rtl.patch $(wildcard doune_fbc4/tb.patch)
FBC4_GUARD_PATCHES := doune_fbc4_eco/rtl.patch doune_fbc4_eco/tb.patch
FBC4_PATCHES := $(FBC4_RELEASED_PATCHES) $(FBC4_GUARD_PATCHES) $(SPI_CROSSING_PATCHES)
FBC4_RELEASED_MODEL_PATCHES := $(ECO3_MODEL_PATCH) $(wildcard doune_fbc4/model.patch)
FBC4_MODEL_PATCHES := $(FBC4_RELEASED_MODEL_PATCHES) doune_fbc4_eco/model.patch

# fbc_lane_lp is placed four times exactly as released.
FBC4_LANE := fbc_lane_lp
FBC4_LANE_BUILD := $(BUILD)/$(FBC4_LANE)

.PHONY: fbc4-sources fbc4-model fbc4-synth fbc4-place fbc4-final fbc4-signoff fbc4-equiv fbc4-cases

# Patched sources
fbc4-sources: $(FBC4_SRC)/sources.list $(FBC4_MODEL)/fbc_model.py

$(FBC4_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(FBC4_PATCHES)

$(FBC4_SRC)/sources.list: $(FBC4_DIR)/sources.stamp
	rm -rf $(FBC4_SRC)
	mkdir -p $(FBC4_SRC)/rtl $(FBC4_SRC)/tb
	cp rtl/*.sv $(FBC4_SRC)/rtl/
	cp tb/fbc_tb.sv $(FBC4_SRC)/tb/
	for patch in $(FBC4_PATCHES); do \
	  patch -d $(FBC4_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(FBC4_SRC) && find rtl tb -type f | sort > sources.list

# The reference model with release 1.5's clip flag, in a copy
fbc4-model: $(FBC4_MODEL)/fbc_model.py

$(FBC4_DIR)/model.stamp: FORCE
	@$(STAMP) $@ $(wildcard model/*.py) $(FBC4_MODEL_PATCHES)

$(FBC4_MODEL)/fbc_model.py: $(FBC4_DIR)/model.stamp
	rm -rf $(FBC4_MODEL)
	mkdir -p $(FBC4_MODEL)/model
	cp model/*.py $(FBC4_MODEL)/model/
	for patch in $(FBC4_MODEL_PATCHES); do \
	  patch -d $(FBC4_MODEL) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	mv $(FBC4_MODEL)/model/*.py $(FBC4_MODEL)/
	rmdir $(FBC4_MODEL)/model

# Synthesis with the script and settings of doune_fbc3, the lane a black box
FBC4_RTL = $(shell python3 flow/rtl_files.py doune_fbc4)

fbc4-synth: $(FBC4_BUILD)/1_synth.v

$(SYNTH_DIR)/doune_fbc4.stamp: FORCE | $(FBC4_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc4.json $(FBC4_RTL) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE) $(FBC4_LANE)"

$(FBC4_BUILD)/1_synth.v: $(SYNTH_DIR)/doune_fbc4.stamp
	mkdir -p $(FBC4_SYNTH_DIR) $(FBC4_BUILD)
	$(call run_synth,doune_fbc,$(FBC4_RTL),$(SDC_TOP),$(MACROS_TOP),1,$(FBC4_LANE),$(FBC4_SYNTH_DIR),$@)

# Layout
# The chip's own stages with the derivative's folder, netlist, lane, core,
# macro arrangement and spare plan. The lanes and SRAMs are found by query,
# so the lane count comes from the netlist.
FBC4_CORE_SIDE ?= 1617.84
FBC4_MACRO_PLAN ?= flow/doune_fbc4/arrange_south.tcl
FBC4_SETTINGS = CHIP_BUILD=$(FBC4_BUILD) CHIP_NETLIST=$(FBC4_BUILD)/1_synth.v \
  CHIP_LANE=$(FBC4_LANE) CHIP_LANE_BUILD=$(FBC4_LANE_BUILD) CHIP_CORE_SIDE=$(FBC4_CORE_SIDE) \
  CHIP_MACRO_PLAN=$(FBC4_MACRO_PLAN) CHIP_PIN_REGISTERS=1 CHIP_TEST_HOLD=1 \
  CHIP_SRAM_CLOCK_LEAD=0.4 CHIP_SRAM_CLOCK_DELAY=1 CHIP_ROUTE_SETUP_MARGIN=0.6 CHIP_SPARE_PLAN=flow/doune_fbc4/spare_plan.tcl \
  CHIP_ROUTE_SLEW_MARGIN=10 CHIP_ROUTE_TEST_HOLD=1
fbc4_chip_make = $(MAKE) --no-print-directory $(FBC4_SETTINGS) $(1)

fbc4-place: $(FBC4_BUILD)/1_synth.v
	$(call fbc4_chip_make,top-place)

fbc4-final: $(FBC4_BUILD)/1_synth.v
	$(call fbc4_chip_make,top-final)

fbc4-signoff: fbc4-final fbc4-sources
	signoff run signoff/doune_fbc4.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Equivalence of the placed and stitched netlist with the derivative's RTL
fbc4-equiv: fbc4-place
	rm -rf $(EQUIV_ROOT)/doune_fbc4
	mkdir -p $(EQUIV_ROOT)/doune_fbc4
	$(call run_equiv,$(EQUIV_ROOT)/doune_fbc4,doune_fbc,$(LIBS_TOP),$(FBC4_RTL) --blackbox $(FBC4_LANE),,$(realpath $(FBC4_BUILD)/3_3_place.v),$(FBC4_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)
