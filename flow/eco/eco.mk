# Functional ECO of the routed 1.0 chip, up to the patched database

ECO_START ?= $(BUILD)/doune_fbc
ECO_BUILD ?= $(BUILD)/doune_fbc_eco
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc_eco
ECO_LANE_VIEWS ?= $(BUILD)/fbc_lane/views

ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= $(wildcard eco/tb.patch)

.PHONY: eco-sources eco-synth eco-patch eco-equiv-patch

# Patched sources
# The frozen RTL and testbench are copied and patched in the copy. A hunk
# must apply exactly, without fuzz, since the patches are written against
# the frozen files.
eco_patch_copy = patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1))

eco-sources: $(ECO_SRC)/sources.list

$(ECO_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

$(ECO_SRC)/sources.list: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp rtl/*.sv $(ECO_SRC)/rtl/
	cp tb/fbc_tb.sv $(ECO_SRC)/tb/
	$(call eco_patch_copy,$(ECO_RTL_PATCH))
	$(if $(ECO_TB_PATCH),$(call eco_patch_copy,$(ECO_TB_PATCH)))
	cd $(ECO_SRC) && find rtl tb -type f | sort > sources.list

# Synthesis of the patched chip, with the settings of 1.0
# The file list names the patched copy, so the stamp waits for it.
ECO_RTL = $(shell python3 flow/rtl_files.py doune_fbc_eco)

eco-synth: $(ECO_BUILD)/1_synth.v

$(SYNTH_DIR)/doune_fbc_eco.stamp: FORCE | $(ECO_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc_eco.json $(ECO_RTL) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE)"

$(ECO_BUILD)/1_synth.v: $(SYNTH_DIR)/doune_fbc_eco.stamp
	mkdir -p $(ECO_SYNTH_DIR) $(ECO_BUILD)
	$(call run_synth,doune_fbc,$(ECO_RTL),$(SDC_TOP),$(MACROS_TOP),1,fbc_lane,$(ECO_SYNTH_DIR),$@)

# The 1.0 build is read as it stands, through a stamp of its content, so that
# no rule of 1.0 is ever started from here.
$(ECO_BUILD)/start.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_START)/1_synth.v $(ECO_START)/final.v $(ECO_START)/final.odb \
	  $(ECO_LANE_VIEWS)/fbc_lane.lef $(ECO_LANE_VIEWS)/fbc_lane_slow.lib

# Patch of the routed database
# The netlists are compared cone by cone, and the new cones are written
# into the 1.0 database with every new flop swapped for its scan twin. The
# new cells are left unplaced for the placement stage.
ECO_LIBS = $(LIBS_TOP) $(ECO_LANE_VIEWS)/fbc_lane_slow.lib
ECO_ENV = THREADS=$(THREADS) CHIP_BUILD=$(ECO_START) STAGE_IN=final CHIP_SDC=$(SDC_TOP) \
  CHIP_MACROS='$(MACROS_TOP)' LANE_LEF=$(ECO_LANE_VIEWS)/fbc_lane.lef \
  LANE_LIB=$(ECO_LANE_VIEWS)/fbc_lane_slow.lib ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_BUILD)/1_patch.txt

eco-patch: $(ECO_BUILD)/1_patch.odb

$(ECO_BUILD)/1_patch.txt: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/start.stamp scripts/eco_netlist.py
	python3 scripts/eco_netlist.py --start $(ECO_START)/1_synth.v --base-name 'release 1.0' \
	  --new $(ECO_BUILD)/1_synth.v \
	  --routed $(ECO_START)/final.v $(foreach lib,$(ECO_LIBS),--liberty $(lib)) \
	  --patch $@ --summary $(ECO_BUILD)/1_patch_summary.json

$(ECO_BUILD)/1_patch.odb: $(ECO_BUILD)/1_patch.txt $(ECO_BUILD)/start.stamp flow/eco/patch.tcl \
    flow/chip/load.tcl flow/chip/supplies.tcl flow/common/kit.tcl
	$(ECO_ENV) $(PNR) flow/eco/patch.tcl > $(ECO_BUILD)/1_patch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/1_patch.log; exit 1; }

$(ECO_BUILD)/1_patch.def $(ECO_BUILD)/1_patch.v: $(ECO_BUILD)/1_patch.odb

# Proof of the patched database against the patched RTL, before any layout
# step. The later stages start from the proof file, which is written only
# when the check passes. It depends on the database, which its stage writes
# together with the netlist. The checker refuses paths through links, so it
# runs in the real folder, which exists once the netlist is written.
ECO_EQUIV = $(realpath $(ECO_BUILD))/equiv_patch

eco-equiv-patch: $(ECO_BUILD)/1_patch.proof

$(ECO_BUILD)/1_patch.proof: $(ECO_BUILD)/1_patch.odb $(SYNTH_DIR)/doune_fbc_eco.stamp
	test -d "$(realpath $(ECO_BUILD))"
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)
	$(call run_equiv,$(ECO_EQUIV),doune_fbc,$(LIBS_TOP),$(ECO_RTL) --blackbox fbc_lane,,$(realpath $(ECO_BUILD)/1_patch.v),$(ECO_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)
	tail -1 $(ECO_EQUIV)/equiv.log > $@
