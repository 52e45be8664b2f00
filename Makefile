# Doune-FBC build: synthesis, the lane's layout and views, the chip through placement

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all cases cases-check cases-check-bad check-floorplan check-docs check-docs-bad synth lane lane-lef lane-views lane-gds lane-signoff top-place ci-flow equiv equiv-lane clean FORCE

BUILD := build
STAMP := python3 flow/stamp.py
COMMON_TCL := $(wildcard flow/common/*.tcl)

all: synth lane

cases:
	python3 model/make_cases.py

# The committed cases must be what their generator makes now, at the lane
# count of rtl/ and at the derivative's three lanes in lanes3/.
CASES_CHECK_IN ?= tests/cases
CASES_CHECK_OUT ?= $(BUILD)/cases

cases-check:
	rm -rf $(CASES_CHECK_OUT)
	python3 model/make_cases.py --out $(CASES_CHECK_OUT) > /dev/null
	python3 model/make_cases.py --lanes 3 --out $(CASES_CHECK_OUT)/lanes3 > /dev/null
	diff -r -x '*_bad' $(CASES_CHECK_IN) $(CASES_CHECK_OUT)

# A copy of the cases with the two-lane stop_long.cfg in lanes3/ must fail
# on that file alone.
CASES_BAD_OUT ?= $(BUILD)/cases_bad

cases-check-bad:
	rm -rf $(CASES_BAD_OUT)
	mkdir -p $(CASES_BAD_OUT)
	cp -r tests/cases $(CASES_BAD_OUT)/committed
	cp tests/cases/cases_bad/lanes3/stop_long.cfg $(CASES_BAD_OUT)/committed/lanes3/
	@out=$$($(MAKE) -s --no-print-directory cases-check CASES_CHECK_IN=$(CASES_BAD_OUT)/committed \
	  CASES_CHECK_OUT=$(CASES_BAD_OUT)/generated 2>&1); status=$$?; echo "$$out"; \
	  [ $$status -ne 0 ] && [ "$$(grep -c '^diff \|^Only in' <<< "$$out")" -eq 1 ] \
	  && grep -q '^diff .*/lanes3/stop_long.cfg ' <<< "$$out"

check-floorplan:
	python3 scripts/check_floorplan.py

check-docs:
	python3 scripts/check_docs.py doc runs

# A checker that cannot run also exits with 1, so the planted faults and the
# clean README must both show in its output.
check-docs-bad:
	@out=$$(python3 scripts/check_docs.py tests/cases/docs_bad); status=$$?; echo "$$out"; \
	  [ $$status -eq 1 ] && grep -q '^PASS tests/cases/docs_bad/README.rst' <<< "$$out" \
	  && grep -q 'Undefined substitution referenced: "a-b"' <<< "$$out" && grep -q 'Malformed table' <<< "$$out"

# Levels
LANE := $(BUILD)/fbc_lane
TOP := $(BUILD)/doune_fbc
SYNTH_DIR := $(BUILD)/synth

RTL_LANE := $(shell python3 flow/rtl_files.py fbc_lane)
RTL_TOP := $(shell python3 flow/rtl_files.py doune_fbc)

SDC_LANE := constraints/fbc_lane.sdc
SDC_TOP := constraints/doune_fbc.sdc

SRAM_64 := RM_IHPSG13_1P_64x64_c2_bm_bist
MACROS_LANE := $(SRAM_64)
MACROS_TOP := $(SRAM_64) RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis
# A stage depends on a stamp that changes only with the content of its inputs.
# Stamps are remade on every call, after the stages they name as order-only
# prerequisites, so an unchanged netlist stops the chain.
synth: $(LANE)/1_synth.v $(TOP)/1_synth.v

$(SYNTH_DIR)/fbc_lane.stamp: FORCE
	@$(STAMP) $@ $(RTL_LANE) $(SDC_LANE) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE)"

$(LANE)/1_synth.v: $(SYNTH_DIR)/fbc_lane.stamp
	mkdir -p $(SYNTH_DIR)/fbc_lane $(LANE)
	$(call run_synth,fbc_lane,$(RTL_LANE),$(SDC_LANE),$(MACROS_LANE),0,,$(SYNTH_DIR)/fbc_lane,$@)

$(SYNTH_DIR)/doune_fbc.stamp: FORCE
	@$(STAMP) $@ $(RTL_TOP) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE)"

# The lane is a black box here, with the ports of its RTL.
$(TOP)/1_synth.v: $(SYNTH_DIR)/doune_fbc.stamp
	mkdir -p $(SYNTH_DIR)/doune_fbc $(TOP)
	$(call run_synth,doune_fbc,$(RTL_TOP),$(SDC_TOP),$(MACROS_TOP),1,fbc_lane,$(SYNTH_DIR)/doune_fbc,$@)

# Lane layout
# Each stage saves its database and a DEF, since sign-off reads DEF.
LANE_ENV = DESIGN=fbc_lane RESULTS=$(LANE) SDC_FILE=$(SDC_LANE) MACROS='$(MACROS_LANE)'

lane: lane-gds lane-lef lane-views

$(LANE)/2_floorplan.stamp: FORCE | $(LANE)/1_synth.v
	@$(STAMP) $@ $(LANE)/1_synth.v $(SDC_LANE) $(COMMON_TCL) flow/lane/floorplan.tcl \
	  flow/lane/pins.tcl flow/lane/pdn.tcl flow/lane/scan_swap.tcl

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp
	mkdir -p $(LANE)/logs $(LANE)/reports
	$(LANE_ENV) $(PNR) -log $(LANE)/logs/2_floorplan.log flow/lane/floorplan.tcl

$(LANE)/3_1_scan.stamp: FORCE | $(LANE)/2_floorplan.odb
	@$(STAMP) $@ $(LANE)/2_floorplan.odb $(SDC_LANE) flow/lane/scan_stitch.tcl

$(LANE)/3_1_scan.odb: $(LANE)/3_1_scan.stamp
	$(LANE_ENV) $(PNR) -log $(LANE)/logs/3_1_scan.log flow/lane/scan_stitch.tcl

$(LANE)/3_place.stamp: FORCE | $(LANE)/3_1_scan.odb
	@$(STAMP) $@ $(LANE)/3_1_scan.odb $(SDC_LANE) flow/lane/place.tcl

$(LANE)/3_place.odb: $(LANE)/3_place.stamp
	$(LANE_ENV) $(PNR) -log $(LANE)/logs/3_place.log flow/lane/place.tcl

$(LANE)/3_place.v: $(LANE)/3_place.odb

# Clock tree, repair at both corners, routing and fill
$(LANE)/4_cts.stamp: FORCE | $(LANE)/3_place.odb
	@$(STAMP) $@ $(LANE)/3_place.odb $(SDC_LANE) $(COMMON_TCL) flow/lane/read_corners.tcl flow/lane/cts.tcl

$(LANE)/4_cts.odb: $(LANE)/4_cts.stamp
	$(LANE_ENV) $(PNR) -log $(LANE)/logs/4_cts.log flow/lane/cts.tcl

$(LANE)/5_route.stamp: FORCE | $(LANE)/4_cts.odb
	@$(STAMP) $@ $(LANE)/4_cts.odb $(SDC_LANE) $(COMMON_TCL) flow/lane/read_corners.tcl flow/lane/route.tcl \
	  flow/lane/metal_fill.json

$(LANE)/final.odb: $(LANE)/5_route.stamp
	$(LANE_ENV) $(PNR) -log $(LANE)/logs/5_route.log flow/lane/route.tcl

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/final.odb

# GDS and picture, by the open tools from the routed DEF
KLAYOUT ?= klayout
OPENROAD ?= openroad

lane-gds: $(LANE)/final.gds $(LANE)/final.png

$(LANE)/6_merged.gds: $(LANE)/final.odb flow/lane/gds.py
	$(KLAYOUT) -zz -r flow/lane/gds.py -rd def_file=$(LANE)/final.def -rd gds_file=$@ \
	  -rd top_name=fbc_lane -rd macro_names='$(MACROS_LANE)' > $(LANE)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(LANE)/logs/6_gds.log; exit 1; }

# Metal2 and Metal3 fill in the gaps that the router's fill leaves
$(LANE)/final.gds: $(LANE)/6_merged.gds flow/common/metal_fill.py
	python3 flow/common/metal_fill.py --input $< --output $@ --top fbc_lane --keep-out RM_IHPSG13 \
	  --jobs $(THREADS) > $(LANE)/logs/6_metal_fill.log 2>&1 || { tail -20 $(LANE)/logs/6_metal_fill.log; exit 1; }

$(LANE)/final.png: $(LANE)/final.odb flow/lane/picture.tcl
	$(LANE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit \
	  flow/lane/picture.tcl > $(LANE)/logs/6_png.log 2>&1 || { tail -20 $(LANE)/logs/6_png.log; exit 1; }

# Views for the chip, from the routed lane
lane-lef: $(LANE)/views/fbc_lane.lef

$(LANE)/views/lef.stamp: FORCE | $(LANE)/final.odb
	@$(STAMP) $@ $(LANE)/final.odb flow/lane/write_lef.tcl

$(LANE)/views/fbc_lane.lef: $(LANE)/views/lef.stamp
	$(LANE_ENV) $(PNR) -log $(LANE)/logs/6_lef.log flow/lane/write_lef.tcl

# Liberty of each corner, each in a session of its own, so that no corner's
# clock-to-output leaks into another's view
LANE_CORNERS := slow typ fast
LANE_LIBS := $(foreach corner,$(LANE_CORNERS),$(LANE)/views/fbc_lane_$(corner).lib)

lane-views: $(LANE_LIBS)

$(LANE)/views/lib.stamp: FORCE | $(LANE)/final.odb
	@$(STAMP) $@ $(LANE)/final.odb $(LANE)/final.spef $(SDC_LANE) flow/lane/write_lib.tcl

$(LANE)/views/fbc_lane_%.lib: $(LANE)/views/lib.stamp
	$(LANE_ENV) CORNER=$* $(PNR) -log $(LANE)/logs/6_lib_$*.log flow/lane/write_lib.tcl

# Sign-off of the lane, all checks; one whole run at a time on the machine
lane-signoff: lane-gds lane-lef lane-views
	signoff run signoff/fbc_lane.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Chip
# Its stage scripts and rules live in flow/chip/ and define top-place.
-include flow/chip/chip.mk

# Functional ECO of the routed chip
-include flow/eco/eco.mk
-include flow/eco/layout.mk

# Three-lane derivative, built from its RTL through the chip's own stages
-include flow/doune_fbc3/doune_fbc3.mk

# Own checks beside sign-off
include scripts/checks.mk

ci-flow: lane-lef lane-views top-place

# Equivalence
# The checker refuses paths through links, so it runs in the real build folder.
EQUIV_ROOT = $(realpath $(BUILD))/equiv
TOP_LAST_NETLIST ?= $(TOP)/3_place.v
LANE_NETLIST ?= $(LANE)/1_synth.v
LIBS_TOP = $(shell tclsh flow/common/kit_libs.tcl slow '$(MACROS_TOP)' 1)
LIBS_LANE = $(shell tclsh flow/common/kit_libs.tcl slow '$(MACROS_LANE)' 0)

equiv: $(TOP_LAST_NETLIST)
	rm -rf $(EQUIV_ROOT)/doune_fbc
	mkdir -p $(EQUIV_ROOT)/doune_fbc
	$(call run_equiv,$(EQUIV_ROOT)/doune_fbc,doune_fbc,$(LIBS_TOP),$(RTL_TOP) --blackbox fbc_lane,,$(realpath $(TOP_LAST_NETLIST)),$(SYNTH_DIR)/doune_fbc/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)

equiv-lane: $(LANE_NETLIST)
	rm -rf $(EQUIV_ROOT)/fbc_lane
	mkdir -p $(EQUIV_ROOT)/fbc_lane
	$(call run_equiv,$(EQUIV_ROOT)/fbc_lane,fbc_lane,$(LIBS_LANE),$(RTL_LANE),scan_out,$(realpath $(LANE_NETLIST)),$(SYNTH_DIR)/fbc_lane/stages,clk,scan_en=0)

clean:
	rm -rf $(LANE)/*.odb $(LANE)/*.def $(LANE)/*.v $(LANE)/*.stamp $(LANE)/*.gds $(LANE)/*.spef $(LANE)/*.png \
	  $(LANE)/logs $(LANE)/reports \
	  $(LANE)/views $(TOP)/1_synth.v $(SYNTH_DIR) $(BUILD)/equiv

FORCE:

# Sign-off of every level
# Every level is rebuilt from its sources to GDS: release 1.0's chip, release
# 1.1's ECO on its routed database, and the three-lane derivative of release
# 1.2 from its own RTL. The sign-off command runs at the lane, at the 1.0
# chip, at the ECO and at the derivative, and the own checks follow on the
# three chips. Each step runs even after one has failed, so that every miss
# is seen at once. SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := lane-signoff chip-signoff eco-signoff fbc3-signoff own-checks own-checks-eco own-checks-fbc3
.PHONY: signoff handoff readme-picture readme-picture-fbc3 eco-signoff

eco-signoff: eco-final eco-sources
	signoff run signoff/doune_fbc_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff:
	@status=0; \
	for target in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: all levels and checks passed"; \
	else echo "make signoff: some steps failed, see above and signoff/pending"; fi; \
	exit $$status

# Release
# The release bars on the build that make signoff left, at the lane and at
# the chip of the release, which for release 1.2 is the derivative
# (RELEASE_CHIP=doune_fbc_eco gives release 1.1's). The lane goes first, since
# the chip takes the lane's passing run as the proof that its GDS is clean.
RELEASE_CHIP ?= doune_fbc3
.PHONY: release
release:
	signoff run signoff/fbc_lane.toml -j $(THREADS) --release
	signoff run signoff/$(RELEASE_CHIP).toml -j $(THREADS) --release

# Hand-off views
# Everything is taken from a finished sign-off build, and no flow target is
# named here, so that a hand-off never starts a layout step. A missing input
# stops it by name. The chip's abstract, its Liberty views and the timing
# reports are written from the routed database with sign-off's parasitics,
# one corner to a session, because with several corners loaded the fast view
# gets the slow corner's clock-to-output.
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT_DIR := $(BUILD)/signoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture
HANDOFF_RUN ?= the sign-off build in $(BUILD)

# Release 1.1 hands off the chip after its ECO. HANDOFF_CHIP=doune_fbc gives
# release 1.0's chip and HANDOFF_CHIP=doune_fbc3 the three-lane derivative.
HANDOFF_CHIP ?= doune_fbc_eco
HANDOFF_TOP := $(BUILD)/$(HANDOFF_CHIP)
HANDOFF_CHIP_SIGNOFF := $(SIGNOFF_OUT_DIR)/$(HANDOFF_CHIP)

# Names and documents of each chip
# Both releases are handed off under the name doune_fbc. The derivative's
# files and libraries are named doune_fbc3 so that they cannot be mistaken
# for a release's, and its pad list is checked against its own routed chip.
# Its bus plan is not checked here, because its slack comes from the flat
# timing of the own checks, which hold it to the routed chip in make signoff.
ifeq ($(HANDOFF_CHIP),doune_fbc3)
HANDOFF_NAME := doune_fbc3
HANDOFF_DOCUMENTS := doc/pad_list_fbc3.rst doc/bus_plan_fbc3.rst
HANDOFF_PAD_CHECK = $(FBC3_CHECKS) PAD_LIST_DEF=$(HANDOFF_TOP)/final.def
HANDOFF_TIMING_RECORD ?= runs/handoff_timing_fbc3.rst
HANDOFF_TIMING_TITLE := Hand-off timing of doune_fbc3
HANDOFF_COMMAND := make handoff HANDOFF_CHIP=doune_fbc3
else
HANDOFF_NAME := doune_fbc
HANDOFF_DOCUMENTS := doc/pad_list.rst
HANDOFF_PAD_CHECK :=
HANDOFF_TIMING_RECORD ?= runs/handoff_timing.rst
HANDOFF_TIMING_TITLE := Hand-off timing
HANDOFF_COMMAND := make handoff
endif

# The router writes the IO supply at the core voltage, so each chip Liberty
# view takes it from the pad Liberty at the same core voltage and temperature.
HANDOFF_PAD_LIBS := $(foreach corner,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(corner).lib)

CHIP_HANDOFF_ENV = DESIGN=doune_fbc HANDOFF_NAME=$(HANDOFF_NAME) RESULTS=$(HANDOFF_TOP) SDC_FILE=$(SDC_TOP) \
  MACROS='$(MACROS_TOP)' PADS=1 LANE_LEF=$(LANE)/views/fbc_lane.lef HANDOFF=$(HANDOFF)
LANE_HANDOFF_ENV = $(LANE_ENV) HANDOFF_NAME=fbc_lane HANDOFF=$(HANDOFF)

# A sign-off run writes its parasitics long before its report, so the report
# is what shows that the run has finished.
HANDOFF_INPUTS = $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v \
  $(LANE)/final.gds $(LANE)/final.odb $(LANE)/final.v $(LANE)/views/fbc_lane.lef $(LANE_LIBS) \
  $(HANDOFF_CHIP_SIGNOFF)/report.json $(SIGNOFF_OUT_DIR)/fbc_lane/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHIP_SIGNOFF)/parasitics/$(corner).spef \
    $(SIGNOFF_OUT_DIR)/fbc_lane/parasitics/$(corner).spef)

include scripts/pads.mk

# One session of the router's shell: log name, environment, script
handoff_session = echo "handoff: $(1)"; $(2) $(PNR) -log $(HANDOFF)/logs/$(1).log $(3) > /dev/null 2>&1 \
  || { tail -5 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }

handoff:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: $(BUILD) holds no finished sign-off build of $(HANDOFF_CHIP); run make signoff first"; fi; \
	for file in $(HANDOFF_DOCUMENTS); do \
	  [ -s $$file ] || { echo "handoff: missing document $$file"; missing=1; }; \
	done; \
	exit $$missing
	$(MAKE) --no-print-directory pad-list $(HANDOFF_PAD_CHECK)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc timing logs)

# Finished files
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/gds/$(HANDOFF_NAME).gds
	cp $(LANE)/final.gds $(HANDOFF)/gds/fbc_lane.gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/netlist/$(HANDOFF_NAME).v
	cp $(LANE)/final.v $(HANDOFF)/netlist/fbc_lane.v
	cp $(HANDOFF_TOP)/final.def $(HANDOFF)/$(HANDOFF_NAME).def
	cp $(HANDOFF_DOCUMENTS) $(HANDOFF)/
	cp $(LANE)/views/fbc_lane.lef $(HANDOFF)/lef/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE)/views/fbc_lane_$${corner%%_*}.lib $(HANDOFF)/lib/fbc_lane_$$corner.lib; \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/spef/$(HANDOFF_NAME)_$$corner.spef; \
	  cp $(SIGNOFF_OUT_DIR)/fbc_lane/parasitics/$$corner.spef $(HANDOFF)/spef/fbc_lane_$$corner.spef; \
	done

# Chip abstract and timing models
	@$(call handoff_session,$(HANDOFF_NAME)_lef,$(CHIP_HANDOFF_ENV),flow/handoff_lef.tcl)
	@for corner in $(HANDOFF_CORNERS); do \
	  short=$${corner%%_*}; \
	  $(call handoff_session,$(HANDOFF_NAME)_lib_$$corner,$(CHIP_HANDOFF_ENV) CORNER=$$short CORNER_NAME=$$corner \
	    LANE_LIB=$(LANE)/views/fbc_lane_$$short.lib SPEF=$(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef,flow/handoff_lib.tcl); \
	  python3 scripts/handoff_pad_supply.py $(HANDOFF)/lib/$(HANDOFF_NAME)_$$corner.lib $(HANDOFF_PAD_LIBS) || exit 1; \
	done

# Constraints and timing of each mode
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,fbc_lane_sdc_$$mode,$(LANE_HANDOFF_ENV) SIGNOFF_MODE=$$mode,flow/handoff.tcl); \
	  $(call handoff_session,$(HANDOFF_NAME)_sdc_$$mode,$(CHIP_HANDOFF_ENV) SIGNOFF_MODE=$$mode LANE_LIB=$(LANE)/views/fbc_lane_slow.lib,flow/handoff.tcl); \
	  for corner in $(HANDOFF_CORNERS); do \
	    short=$${corner%%_*}; \
	    $(call handoff_session,fbc_lane_timing_$${mode}_$$corner,$(LANE_HANDOFF_ENV) SIGNOFF_MODE=$$mode CORNER=$$short \
	      SPEF=$(SIGNOFF_OUT_DIR)/fbc_lane/parasitics/$$corner.spef TIMING_OUT=$(HANDOFF)/timing/fbc_lane_$${mode}_$$corner,flow/handoff_timing.tcl); \
	    $(call handoff_session,$(HANDOFF_NAME)_timing_$${mode}_$$corner,$(CHIP_HANDOFF_ENV) SIGNOFF_MODE=$$mode CORNER=$$short \
	      LANE_LIB=$(LANE)/views/fbc_lane_$$short.lib SPEF=$(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef \
	      TIMING_OUT=$(HANDOFF)/timing/$(HANDOFF_NAME)_$${mode}_$$corner,flow/handoff_timing.tcl); \
	  done; \
	done
	python3 scripts/handoff_timing.py --timing $(HANDOFF)/timing --signoff $(SIGNOFF_OUT_DIR) --chip $(HANDOFF_NAME) \
	  --chip-signoff $(HANDOFF_CHIP) --run '$(HANDOFF_RUN)' --output $(HANDOFF_TIMING_RECORD) \
	  --title '$(HANDOFF_TIMING_TITLE)' --command '$(HANDOFF_COMMAND)'
	@echo "handoff: views in $(HANDOFF)"; cd $(HANDOFF) && find . -type f ! -path './logs/*' | sort

# Pictures of the routed chips, from a finished build: release 1.1's chip
# in doc/layout.png and the derivative's, which the README shows, in
# doc/layout_fbc3.png
readme-picture: $(HANDOFF_TOP)/final.png
	cp $< doc/layout.png

readme-picture-fbc3: $(FBC3_BUILD)/final.png
	cp $< doc/layout_fbc3.png
