# Three-lane derivative doune_fbc3: sources, synthesis and the chip flow with
# the derivative's settings

FBC3_BUILD ?= $(BUILD)/doune_fbc3
FBC3_DIR ?= $(BUILD)/fbc3
FBC3_SRC := $(FBC3_DIR)/src
FBC3_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc3
FBC3_PATCHES := eco/rtl.patch eco/tb.patch doune_fbc3/rtl.patch doune_fbc3/tb.patch \
  doune_fbc3/restart.patch doune_fbc3/lane_lp.patch doune_fbc3/chip_gates.patch doune_fbc3/reset_gates.patch

# Releases 1.12 and 1.16 are release 1.5's series (release 1.4's with CLIPPED)
# with the SPI access handshake, built in full as doune_fbc3 with release 1.4's
# settings and spares, in a copy of its own. fbc_lane_lp and its bench keep
# release 1.4's series in build/fbc3/src.
FBC3_PART_DIR ?= $(BUILD)/fbc3_part
FBC3_PART_SRC := $(FBC3_PART_DIR)/src
FBC3_PART_PATCHES = $(ECO3_PATCHES) $(SPI_CROSSING_PATCHES)

# Release 1.3 places the low-power lane, and keeps release 1.2's core, so
# that the die, the pad ring and the supply sources stay where they were
# (specification, section Layout of the revision).
FBC3_LANE := fbc_lane_lp
FBC3_LANE_BUILD := $(BUILD)/$(FBC3_LANE)
FBC3_CORE_SIDE := 1504.44

.PHONY: fbc3-sources fbc3-synth fbc3-place fbc3-final fbc3-signoff fbc3-equiv fbc3-cases

# Patched sources
# The frozen RTL and testbench take release 1.1's patches, then the
# derivative's own: three lanes, and the bench reading the three-lane cases.
# The part's own copy adds release 1.5's and the handshake's patches, and its
# bench reads release 1.5's model.
fbc3-sources: $(FBC3_SRC)/sources.list $(FBC3_PART_SRC)/sources.list eco3-model

$(FBC3_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(FBC3_PATCHES)

$(FBC3_SRC)/sources.list: $(FBC3_DIR)/sources.stamp
	rm -rf $(FBC3_SRC)
	mkdir -p $(FBC3_SRC)/rtl $(FBC3_SRC)/tb
	cp rtl/*.sv $(FBC3_SRC)/rtl/
	cp tb/fbc_tb.sv $(FBC3_SRC)/tb/
	for patch in $(FBC3_PATCHES); do \
	  patch -d $(FBC3_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(FBC3_SRC) && find rtl tb -type f | sort > sources.list

$(FBC3_PART_DIR)/sources.stamp: FORCE
	@mkdir -p $(FBC3_PART_DIR)
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(FBC3_PART_PATCHES)

$(FBC3_PART_SRC)/sources.list: $(FBC3_PART_DIR)/sources.stamp
	rm -rf $(FBC3_PART_SRC)
	mkdir -p $(FBC3_PART_SRC)/rtl $(FBC3_PART_SRC)/tb
	cp rtl/*.sv $(FBC3_PART_SRC)/rtl/
	cp tb/fbc_tb.sv $(FBC3_PART_SRC)/tb/
	for patch in $(FBC3_PART_PATCHES); do \
	  patch -d $(FBC3_PART_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(FBC3_PART_SRC) && find rtl tb -type f | sort > sources.list

# Three-lane cases from the reference model, beside the two-lane ones
fbc3-cases:
	python3 model/make_cases.py --lanes 3 --out tests/cases/lanes3

# Synthesis with the script and settings of doune_fbc, the lane a black box
FBC3_RTL = $(shell python3 flow/rtl_files.py doune_fbc3)

fbc3-synth: $(FBC3_BUILD)/1_synth.v

$(SYNTH_DIR)/doune_fbc3.stamp: FORCE | $(FBC3_PART_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc3.json $(FBC3_RTL) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE) $(FBC3_LANE)"

$(FBC3_BUILD)/1_synth.v: $(SYNTH_DIR)/doune_fbc3.stamp
	mkdir -p $(FBC3_SYNTH_DIR) $(FBC3_BUILD)
	$(call run_synth,doune_fbc,$(FBC3_RTL),$(SDC_TOP),$(MACROS_TOP),1,$(FBC3_LANE),$(FBC3_SYNTH_DIR),$@)

# Layout
# The chip's own stages run in a second make with the derivative's folder,
# netlist, lane and macro arrangement, and since release 1.4 its spare plan. The lanes and SRAMs are found by
# query, so the lane count comes from the netlist. The lane's views,
# netlist and GDS are read from its own build folder.
FBC3_SETTINGS = CHIP_BUILD=$(FBC3_BUILD) CHIP_NETLIST=$(FBC3_BUILD)/1_synth.v \
  CHIP_LANE=$(FBC3_LANE) CHIP_LANE_BUILD=$(FBC3_LANE_BUILD) CHIP_CORE_SIDE=$(FBC3_CORE_SIDE) \
  CHIP_MACRO_PLAN=flow/doune_fbc3/arrange.tcl CHIP_PIN_REGISTERS=1 CHIP_TEST_HOLD=1 \
  CHIP_SRAM_CLOCK_LEAD=0.4 CHIP_SPARE_PLAN=flow/doune_fbc3/spare_plan.tcl
fbc3_chip_make = $(MAKE) --no-print-directory $(FBC3_SETTINGS) $(1)

fbc3-place: $(FBC3_BUILD)/1_synth.v
	$(call fbc3_chip_make,top-place)

fbc3-final: $(FBC3_BUILD)/1_synth.v
	$(call fbc3_chip_make,top-final)

fbc3-signoff: fbc3-final fbc3-sources
	signoff run signoff/doune_fbc3.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Equivalence of the placed and stitched netlist with the derivative's RTL
fbc3-equiv: fbc3-place
	rm -rf $(EQUIV_ROOT)/doune_fbc3
	mkdir -p $(EQUIV_ROOT)/doune_fbc3
	$(call run_equiv,$(EQUIV_ROOT)/doune_fbc3,doune_fbc,$(LIBS_TOP),$(FBC3_RTL) --blackbox $(FBC3_LANE),,$(realpath $(FBC3_BUILD)/3_3_place.v),$(FBC3_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)
