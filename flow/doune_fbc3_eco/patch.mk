# Release 1.5's patch of release 1.4's routed chip, built from its spare cells

ECO3_BUILD ?= $(BUILD)/doune_fbc3_eco
ECO3_START ?= $(FBC3_BUILD)
ECO3_LANE ?= $(FBC3_LANE)
ECO3_LANE_BUILD ?= $(BUILD)/$(ECO3_LANE)
ECO3_BASE_NAME ?= release 1.4
ECO3_LANE_VIEWS = $(ECO3_LANE_BUILD)/views
ECO3_SYNTH_DIR := $(SYNTH_DIR)/doune_fbc3_eco

.PHONY: eco3-synth eco3-netlist-patch eco3-map eco3-map-bad eco3-patch eco3-equiv-patch

# Synthesis of the patched chip, with the settings of doune_fbc3
# The file list names the patched copy, so the stamp waits for it.
ECO3_RTL = $(shell python3 flow/rtl_files.py doune_fbc3_eco)

eco3-synth: $(ECO3_BUILD)/1_synth.v

$(SYNTH_DIR)/doune_fbc3_eco.stamp: FORCE | $(ECO3_SRC)/sources.list
	@$(STAMP) $@ designs/doune_fbc3_eco.json $(ECO3_RTL) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE) $(ECO3_LANE)"

$(ECO3_BUILD)/1_synth.v: $(SYNTH_DIR)/doune_fbc3_eco.stamp
	mkdir -p $(ECO3_SYNTH_DIR) $(ECO3_BUILD)
	$(call run_synth,doune_fbc,$(ECO3_RTL),$(SDC_TOP),$(MACROS_TOP),1,$(ECO3_LANE),$(ECO3_SYNTH_DIR),$@)

# Release 1.4's build is read as it stands, through a stamp of its content,
# so that no rule of 1.4 is ever started from here.
$(ECO3_BUILD)/start.stamp: FORCE
	@mkdir -p $(ECO3_BUILD)
	@$(STAMP) $@ $(ECO3_START)/1_synth.v $(ECO3_START)/final.v $(ECO3_START)/final.odb $(ECO3_START)/final.def \
	  $(ECO3_LANE_VIEWS)/$(ECO3_LANE).lef $(ECO3_LANE_VIEWS)/$(ECO3_LANE)_slow.lib $(ECO3_LANE_BUILD)/1_synth.v

# Netlist comparison
# Resynthesis rebuilds the symbol timing's multipliers, whose bits then reach
# start points that cannot change them. Such endpoints are taken as unchanged
# where simulation shows it (--loose-support), and the proof below decides.
ECO3_LIBS = $(LIBS_TOP) $(ECO3_LANE_VIEWS)/$(ECO3_LANE)_slow.lib

eco3-netlist-patch: $(ECO3_BUILD)/1_patch.txt

$(ECO3_BUILD)/1_patch.txt: $(ECO3_BUILD)/1_synth.v $(ECO3_BUILD)/start.stamp scripts/eco_netlist.py
	python3 scripts/eco_netlist.py --loose-support --start $(ECO3_START)/1_synth.v --base-name '$(ECO3_BASE_NAME)' \
	  --new $(ECO3_BUILD)/1_synth.v --routed $(ECO3_START)/final.v $(foreach lib,$(ECO3_LIBS),--liberty $(lib)) \
	  --patch $@ --summary $(ECO3_BUILD)/1_patch_summary.json

# Mapping onto the spares
# Every new cell becomes a free spare of its master within reach of its pins.
# A gate whose master the spare mix lacks, or runs short of within reach, is
# first rebuilt exactly from other masters of the mix.
ECO3_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(MACROS_TOP)} 1]' | tclsh) \
  $(ECO3_LANE_VIEWS)/$(ECO3_LANE).lef
ECO3_MAP_DEF ?= $(ECO3_START)/final.def
eco3_map = python3 scripts/eco_spares.py --patch $(ECO3_BUILD)/1_patch.txt --def $(ECO3_MAP_DEF) \
  $(foreach lib,$(ECO3_LIBS),--liberty $(lib)) $(foreach lef,$(ECO3_LEFS),--lef $(lef)) $(1)

eco3-map: $(ECO3_BUILD)/1_spares.txt

$(ECO3_BUILD)/1_spares.txt: $(ECO3_BUILD)/1_patch.txt $(ECO3_BUILD)/start.stamp scripts/eco_spares.py
	set -o pipefail; $(call eco3_map,--output $@) | tee $(ECO3_BUILD)/1_spares.log

# With every spare flop marked as used, the mapping must fail on the new
# registers, since no gate can stand in for a flop, and name the nearest.
ECO3_BAD_MESSAGE = ^eco_spares.py: no free spare $$master within [0-9.]+ um of cell .+: none of the [0-9]+ \
  spares of the master is free, nearest spare_[0-9]+_$${kind}_[0-9]+ at [0-9.]+ um \(marked used\)

eco3-map-bad: $(ECO3_BUILD)/1_spares.txt
	@rm -f $(ECO3_BUILD)/1_spares_bad.txt
	@master=$$(awk '$$1 == "spare" && $$3 ~ /dfrbp/ {print $$3; exit}' $<); kind=$${master#sg13g2_}; \
	  out=$$($(call eco3_map,--used "spare_*_$${kind}_*" --output $(ECO3_BUILD)/1_spares_bad.txt) 2>&1); \
	  status=$$?; echo "$$out"; [ $$status -ne 0 ] && [ ! -e $(ECO3_BUILD)/1_spares_bad.txt ] \
	  && grep -qE "$(ECO3_BAD_MESSAGE)" <<< "$$out"

# The same on 1.4's placement with its spares, for a build that stops
# there: the patch is taken against the placed netlist, the spares from the
# spare stage's DEF, and the mapping must first succeed, then fail as above.
ECO3_PLACED := $(BUILD)/eco3_placed

.PHONY: eco3-map-bad-placed
eco3-map-bad-placed: $(ECO3_BUILD)/1_synth.v
	mkdir -p $(ECO3_PLACED)
	python3 scripts/eco_netlist.py --loose-support --start $(ECO3_START)/1_synth.v --base-name '$(ECO3_BASE_NAME)' \
	  --new $(ECO3_BUILD)/1_synth.v \
	  --routed $(ECO3_START)/3_3_place.v $(foreach lib,$(ECO3_LIBS),--liberty $(lib)) \
	  --patch $(ECO3_PLACED)/1_patch.txt --summary $(ECO3_PLACED)/1_patch_summary.json
	$(MAKE) --no-print-directory eco3-map-bad ECO3_BUILD=$(ECO3_PLACED) \
	  ECO3_MAP_DEF=$(ECO3_START)/3_4_spares.def -o $(ECO3_PLACED)/1_patch.txt -o $(ECO3_PLACED)/start.stamp

# Patch of the routed database
ECO3_PATCH_ENV = THREADS=$(THREADS) CHIP_BUILD=$(ECO3_START) STAGE_IN=final CHIP_SDC=$(SDC_TOP) \
  CHIP_MACROS='$(MACROS_TOP)' CHIP_LANE=$(ECO3_LANE) LANE_LEF=$(ECO3_LANE_VIEWS)/$(ECO3_LANE).lef \
  LANE_LIB=$(ECO3_LANE_VIEWS)/$(ECO3_LANE)_slow.lib LANE_NETLIST=$(ECO3_LANE_BUILD)/1_synth.v \
  ECO3_BUILD=$(ECO3_BUILD) ECO3_SPARES=$(ECO3_BUILD)/1_spares.txt ECO3_BASE_NAME='$(ECO3_BASE_NAME)'

eco3-patch: $(ECO3_BUILD)/2_patch.odb

$(ECO3_BUILD)/2_patch.odb: $(ECO3_BUILD)/1_spares.txt $(ECO3_BUILD)/start.stamp flow/doune_fbc3_eco/patch.tcl \
    flow/chip/load.tcl flow/common/kit.tcl
	$(ECO3_PATCH_ENV) $(PNR) flow/doune_fbc3_eco/patch.tcl > $(ECO3_BUILD)/2_patch.log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/2_patch.log; exit 1; }

$(ECO3_BUILD)/2_patch.def $(ECO3_BUILD)/2_patch.v $(ECO3_BUILD)/2_patch_nets.txt \
  $(ECO3_BUILD)/2_patch_summary.txt: $(ECO3_BUILD)/2_patch.odb

# Proof of the patched database against the patched RTL
# The proof file is written only when the check passes, and the layout
# stages start from it. The checker refuses paths through links, so it runs
# in the real folder.
ECO3_EQUIV = $(realpath $(ECO3_BUILD))/equiv_patch

eco3-equiv-patch: $(ECO3_BUILD)/2_patch.proof

$(ECO3_BUILD)/2_patch.proof: $(ECO3_BUILD)/2_patch.odb $(SYNTH_DIR)/doune_fbc3_eco.stamp
	test -d "$(realpath $(ECO3_BUILD))"
	rm -rf $(ECO3_EQUIV)
	mkdir -p $(ECO3_EQUIV)
	$(call run_equiv,$(ECO3_EQUIV),doune_fbc,$(LIBS_TOP),$(ECO3_RTL) --blackbox $(ECO3_LANE),,$(realpath $(ECO3_BUILD)/2_patch.v),$(ECO3_SYNTH_DIR)/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)
	tail -1 $(ECO3_EQUIV)/equiv.log > $@

# The layout stages start from a proven patch.
$(ECO3_BUILD)/3_1_route.stamp: $(ECO3_BUILD)/2_patch.proof
