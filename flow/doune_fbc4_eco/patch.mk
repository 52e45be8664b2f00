# Release 1.8's patch of release 1.6's routed chip, built from its spare cells
# 1.5's scripts do the work, with this release's folders and files.

ECO4_BUILD ?= $(BUILD)/doune_fbc4_eco
ECO4_START ?= $(FBC4_BUILD)
ECO4_LANE ?= $(FBC4_LANE)
ECO4_LANE_BUILD ?= $(BUILD)/$(ECO4_LANE)
ECO4_BASE_NAME ?= release 1.6
ECO4_LANE_VIEWS = $(ECO4_LANE_BUILD)/views
ECO4_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc4_eco

.PHONY: eco4-synth eco4-netlist-patch eco4-map eco4-map-bad eco4-map-bad-placed eco4-patch eco4-equiv-patch

# Synthesis of the patched chip, with the settings of doune_fbc4
ECO4_RTL = $(shell python3 flow/rtl_files.py doune_fbc4_eco)

eco4-synth: $(ECO4_BUILD)/1_synth.v

$(SYNTH_DIR)/doune_fbc4_eco.stamp: FORCE | $(ECO4_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc4_eco.json $(ECO4_RTL) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE) $(ECO4_LANE)"

$(ECO4_BUILD)/1_synth.v: $(SYNTH_DIR)/doune_fbc4_eco.stamp
	mkdir -p $(ECO4_SYNTH_DIR) $(ECO4_BUILD)
	$(call run_synth,doune_fbc,$(ECO4_RTL),$(SDC_TOP),$(MACROS_TOP),1,$(ECO4_LANE),$(ECO4_SYNTH_DIR),$@)

# Release 1.6's build is read as it stands, through a stamp of its content,
# so that no rule of 1.6 is ever started from here.
$(ECO4_BUILD)/start.stamp: FORCE
	@mkdir -p $(ECO4_BUILD)
	@$(STAMP) $@ $(ECO4_START)/1_synth.v $(ECO4_START)/final.v $(ECO4_START)/final.odb $(ECO4_START)/final.def \
	  $(ECO4_LANE_VIEWS)/$(ECO4_LANE).lef $(ECO4_LANE_VIEWS)/$(ECO4_LANE)_slow.lib $(ECO4_LANE_BUILD)/1_synth.v

# Netlist comparison
# The new start condition of the MAC reaches all its control registers, and
# resynthesis redraws each one's next state, so the patch first looks for
# one gate on an old net inside their cones (--inside). A routed net is
# tapped only while it stays under 7 loads, one short of the kit's limit,
# because the spare mapping may rebuild a gate with the net on two pins.
# Placement repair swapped the inverter pair on u_regs' _14362_, so a routed
# net is tapped only where its cone has the structure of the net of its name
# in 1.6's synthesized netlist (--check-taps).
ECO4_LIBS = $(LIBS_TOP) $(ECO4_LANE_VIEWS)/$(ECO4_LANE)_slow.lib
ECO4_NETLIST_ARGS = --loose-support --inside --check-taps --max-fanout 7 --start $(ECO4_START)/1_synth.v \
  --base-name '$(ECO4_BASE_NAME)' --new $(ECO4_BUILD)/1_synth.v \
  $(foreach lib,$(ECO4_LIBS),--liberty $(lib))

eco4-netlist-patch: $(ECO4_BUILD)/1_patch.txt

$(ECO4_BUILD)/1_patch.txt: $(ECO4_BUILD)/1_synth.v $(ECO4_BUILD)/start.stamp scripts/eco_netlist.py
	python3 scripts/eco_netlist.py $(ECO4_NETLIST_ARGS) --routed $(ECO4_START)/final.v \
	  --patch $@ --summary $(ECO4_BUILD)/1_patch_summary.json

# Mapping onto the spares
ECO4_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(MACROS_TOP)} 1]' | tclsh) \
  $(ECO4_LANE_VIEWS)/$(ECO4_LANE).lef
ECO4_MAP_DEF ?= $(ECO4_START)/final.def

# Spares whose pins the router could not reach under the held wiring
# without a spacing fault or short against an abutting cell's pin or a held
# net: both flops of spare_00 (the Q pin of _1_0 beside its own row's
# wiring, that of _1_1 beside nand2_1_0's inputs), spare_00_nand2_1_0,
# spare_15_nand2_1_1 (its output beside the tied inputs of nor2_1_0),
# spare_17_and2_1_0 (its output under the Metal2 of _03384_) and
# spare_16_and2_1_0 (its output beside or2_1_0). The mapping takes the next
# spare of each master within reach.
ECO4_MAP_USED ?= spare_00_sdfrbpq_1_* spare_00_nand2_1_0 spare_15_nand2_1_1 spare_17_and2_1_0 spare_16_and2_1_0
eco4_map = python3 scripts/eco_spares.py --patch $(ECO4_BUILD)/1_patch.txt --def $(ECO4_MAP_DEF) \
  $(foreach lib,$(ECO4_LIBS),--liberty $(lib)) $(foreach lef,$(ECO4_LEFS),--lef $(lef)) \
  $(foreach spare,$(ECO4_MAP_USED),--used '$(spare)') $(1)

eco4-map: $(ECO4_BUILD)/1_spares.txt

$(ECO4_BUILD)/1_spares.txt: $(ECO4_BUILD)/1_patch.txt $(ECO4_BUILD)/start.stamp scripts/eco_spares.py \
    flow/doune_fbc4_eco/patch.mk
	set -o pipefail; $(call eco4_map,--output $@) | tee $(ECO4_BUILD)/1_spares.log

# With every spare flop marked as used, the mapping must fail on the new
# registers and name the nearest spare flop.
eco4-map-bad: $(ECO4_BUILD)/1_spares.txt
	@rm -f $(ECO4_BUILD)/1_spares_bad.txt
	@master=$$(awk '$$1 == "spare" && $$3 ~ /dfrbp/ {print $$3; exit}' $<); kind=$${master#sg13g2_}; \
	  [ -n "$$kind" ] || { echo "eco4-map-bad: the mapping uses no spare flop"; exit 1; }; \
	  out=$$($(call eco4_map,--used "spare_*_$${kind}_*" --output $(ECO4_BUILD)/1_spares_bad.txt) 2>&1); \
	  status=$$?; echo "$$out"; [ $$status -ne 0 ] && [ ! -e $(ECO4_BUILD)/1_spares_bad.txt ] \
	  && grep -qE "$(ECO3_BAD_MESSAGE)" <<< "$$out"

# The same on 1.6's placement with its spares, for a build that stops there
ECO4_PLACED := $(BUILD)/eco4_placed

$(ECO4_PLACED)/1_patch.txt: $(ECO4_BUILD)/1_synth.v $(ECO4_START)/3_3_place.v scripts/eco_netlist.py
	mkdir -p $(ECO4_PLACED)
	python3 scripts/eco_netlist.py $(ECO4_NETLIST_ARGS) --routed $(ECO4_START)/3_3_place.v \
	  --patch $@ --summary $(ECO4_PLACED)/1_patch_summary.json

eco4-map-bad-placed: $(ECO4_PLACED)/1_patch.txt
	$(MAKE) --no-print-directory eco4-map-bad ECO4_BUILD=$(ECO4_PLACED) \
	  ECO4_MAP_DEF=$(ECO4_START)/3_4_spares.def -o $(ECO4_PLACED)/1_patch.txt -o $(ECO4_PLACED)/start.stamp

# Patch of the routed database
ECO4_STAGE_IN ?= final
ECO4_MAX_FANOUT ?=
ECO4_PATCH_ENV = THREADS=$(THREADS) CHIP_BUILD=$(ECO4_START) STAGE_IN=$(ECO4_STAGE_IN) CHIP_SDC=$(SDC_TOP) \
  CHIP_MACROS='$(MACROS_TOP)' CHIP_LANE=$(ECO4_LANE) LANE_LEF=$(ECO4_LANE_VIEWS)/$(ECO4_LANE).lef \
  LANE_LIB=$(ECO4_LANE_VIEWS)/$(ECO4_LANE)_slow.lib LANE_NETLIST=$(ECO4_LANE_BUILD)/1_synth.v \
  ECO3_BUILD=$(ECO4_BUILD) ECO3_SPARES=$(ECO4_BUILD)/1_spares.txt ECO3_BASE_NAME='$(ECO4_BASE_NAME)' \
  $(if $(ECO4_MAX_FANOUT),ECO_MAX_FANOUT=$(ECO4_MAX_FANOUT))

eco4-patch: $(ECO4_BUILD)/2_patch.odb

$(ECO4_BUILD)/2_patch.odb: $(ECO4_BUILD)/1_spares.txt $(ECO4_BUILD)/start.stamp flow/doune_fbc3_eco/patch.tcl \
    flow/chip/load.tcl flow/common/kit.tcl
	$(ECO4_PATCH_ENV) $(PNR) flow/doune_fbc3_eco/patch.tcl > $(ECO4_BUILD)/2_patch.log 2>&1 \
	  || { tail -20 $(ECO4_BUILD)/2_patch.log; exit 1; }

$(ECO4_BUILD)/2_patch.def $(ECO4_BUILD)/2_patch.v $(ECO4_BUILD)/2_patch_nets.txt \
  $(ECO4_BUILD)/2_patch_summary.txt: $(ECO4_BUILD)/2_patch.odb

# Proof of the patched database against the patched RTL
# The proof file is written only when the check passes, and the layout
# stages start from it.
ECO4_EQUIV = $(realpath $(ECO4_BUILD))/equiv_patch

eco4-equiv-patch: $(ECO4_BUILD)/2_patch.proof

$(ECO4_BUILD)/2_patch.proof: $(ECO4_BUILD)/2_patch.odb $(SYNTH_DIR)/doune_fbc4_eco.stamp
	test -d "$(realpath $(ECO4_BUILD))"
	rm -rf $(ECO4_EQUIV)
	mkdir -p $(ECO4_EQUIV)
	$(call run_equiv,$(ECO4_EQUIV),doune_fbc,$(LIBS_TOP),$(ECO4_RTL) --blackbox $(ECO4_LANE),,$(realpath $(ECO4_BUILD)/2_patch.v),$(ECO4_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)
	tail -1 $(ECO4_EQUIV)/equiv.log > $@

$(ECO4_BUILD)/3_1_route.stamp: $(ECO4_BUILD)/2_patch.proof

# CI: the patch on 1.6's placed chip with its spares, proven against the
# ECO's RTL, for a build that stops at make fbc4-place. The clock nets have
# no tree yet, so the fanout limit is lifted for this proof alone.
.PHONY: eco4-ci
eco4-ci: $(ECO4_PLACED)/1_patch.txt
	$(MAKE) --no-print-directory eco4-equiv-patch ECO4_BUILD=$(ECO4_PLACED) ECO4_MAP_DEF=$(ECO4_START)/3_4_spares.def \
	  ECO4_STAGE_IN=3_4_spares ECO4_MAX_FANOUT=100000 -o $(ECO4_PLACED)/1_patch.txt -o $(ECO4_PLACED)/start.stamp
