# Doune-FBC build: synthesis, the lane's layout and views, the chip through placement

include tools/tools.mk
include tools/activity.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all cases cases-check cases-check-bad check-floorplan check-docs check-docs-bad synth lane lane-lef lane-views lane-gds lane-signoff \
  lane-lp lane-lp-lef lane-lp-views lane-lp-gds lane-lp-signoff top-place ci-flow equiv equiv-lane equiv-lane-lp clean FORCE

BUILD := build
STAMP := python3 flow/stamp.py
COMMON_TCL := $(wildcard flow/common/*.tcl)

all: synth lane

cases:
	python3 model/make_cases.py

# The committed cases must be what their generator makes now, at the lane
# count of rtl/, at the derivative's three lanes in lanes3/, and the clip
# cases of release 1.5 in clip3/ from the model with its patch. The
# four-lane cases have their own check, fbc4-cases-check, and the update
# deadline guard's late cases theirs, fbc4-late-cases-check, as the 10 MHz cases have
# fbc10-cases-check.
CASES_CHECK_IN ?= tests/cases
CASES_CHECK_OUT ?= $(BUILD)/cases

cases-check: $(BUILD)/eco3/model/fbc_model.py
	rm -rf $(CASES_CHECK_OUT)
	python3 model/make_cases.py --out $(CASES_CHECK_OUT) > /dev/null
	python3 model/make_cases.py --lanes 3 --out $(CASES_CHECK_OUT)/lanes3 > /dev/null
	python3 $(BUILD)/eco3/model/make_cases.py --clip --lanes 3 --out $(CASES_CHECK_OUT)/clip3 > /dev/null
	diff -r -x '*_bad' -x lanes4 -x clip4 -x late4 -x lanes10 $(CASES_CHECK_IN) $(CASES_CHECK_OUT)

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
# fbc_lane_lp is the low-power lane of release 1.3. Its RTL is patched into
# the three-lane sources by make fbc3-sources.
LANE := $(BUILD)/fbc_lane
LANE_LP := $(BUILD)/fbc_lane_lp
TOP := $(BUILD)/doune_fbc
SYNTH_DIR := $(BUILD)/synth

RTL_LANE := $(shell python3 flow/rtl_files.py fbc_lane)
RTL_LANE_LP := $(shell python3 flow/rtl_files.py fbc_lane_lp)
RTL_TOP := $(shell python3 flow/rtl_files.py doune_fbc)

# Release 1.17's chip, as release 1.13's, is release 1.1's function, the
# automatic restart included, with the SPI access handshake, built in full
# from a patched copy of the frozen RTL. fbc_lane reads the frozen RTL itself.
TOP_DIR := $(BUILD)/fbc_part
TOP_SRC := $(TOP_DIR)/src
TOP_PATCHES := eco/rtl.patch eco/tb.patch spi_crossing/rtl.patch spi_crossing/tb_eco.patch
LANE_LP_SOURCES := $(BUILD)/fbc3/src/sources.list

# The SPI access handshake, which every part revised since release 1.8 carries
SPI_CROSSING_PATCHES := spi_crossing/rtl.patch $(wildcard spi_crossing/tb.patch)

SDC_LANE := constraints/fbc_lane.sdc
SDC_TOP := constraints/doune_fbc.sdc

SRAM_64 := RM_IHPSG13_1P_64x64_c2_bm_bist
MACROS_LANE := $(SRAM_64)
MACROS_TOP := $(SRAM_64) RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis
# A stage depends on a stamp that changes only with the content of its inputs.
# Stamps are remade on every call, after the stages they name as order-only
# prerequisites, so an unchanged netlist stops the chain. The lanes' rules
# are in the lane section.
synth: $(LANE)/1_synth.v $(TOP)/1_synth.v

.PHONY: top-sources
top-sources: $(TOP_SRC)/sources.list

$(TOP_DIR)/sources.stamp: FORCE
	@mkdir -p $(TOP_DIR)
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(TOP_PATCHES)

$(TOP_SRC)/sources.list: $(TOP_DIR)/sources.stamp
	rm -rf $(TOP_SRC)
	mkdir -p $(TOP_SRC)/rtl $(TOP_SRC)/tb
	cp rtl/*.sv $(TOP_SRC)/rtl/
	cp tb/fbc_tb.sv $(TOP_SRC)/tb/
	for patch in $(TOP_PATCHES); do \
	  patch -d $(TOP_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(TOP_SRC) && find rtl tb -type f | sort > sources.list

$(SYNTH_DIR)/doune_fbc.stamp: FORCE | $(TOP_SRC)/sources.list
	@$(STAMP) $@ $(RTL_TOP) $(SDC_TOP) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE)"

# The lane is a black box here, with the ports of its RTL.
$(TOP)/1_synth.v: $(SYNTH_DIR)/doune_fbc.stamp
	mkdir -p $(SYNTH_DIR)/doune_fbc $(TOP)
	$(call run_synth,doune_fbc,$(RTL_TOP),$(SDC_TOP),$(MACROS_TOP),1,fbc_lane,$(SYNTH_DIR)/doune_fbc,$@)

# Lanes
# fbc_lane and fbc_lane_lp are built by the same rules and stage scripts,
# each in its own folder. Each stage saves its database and a DEF, since
# sign-off reads DEF. The GDS and picture are made by the open tools from the
# routed DEF.
KLAYOUT ?= klayout
OPENROAD ?= openroad

# Liberty of each corner is written in a session of its own, so that no
# corner's clock-to-output leaks into another's view.
LANE_CORNERS := slow typ fast

# Settings of the low-power lane, over the scripts' defaults, which are
# fbc_lane's. Its read word registers are placed at the SRAM pins before
# the first global placement. At fbc_lane's placement density of 0.65 its
# first global route left one Metal4 edge a track over, so it is placed at
# 0.60. Its clock tree is built of buffers alone, because the tree builder
# put inverters at the top of it, which left the SRAM clock no net of clk's
# polarity to hang on.
LANE_LP_SETTINGS := LANE_READ_REGISTERS=1 PLACE_DENSITY=0.60 \
  CTS_BUFFERS='sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16'
LANE_LP_FLOORPLAN_SCRIPTS := flow/lane/read_registers.tcl

# Rules of one lane: its name, the prefix of its variables and of its targets.
# A speed grade's lane sets its CLK period for every stage in $(2)_CLOCK.
# A lane of another outline names its own floorplan script in
# $(2)_FLOORPLAN, and a lane with spare cells its plan in $(2)_SPARE_PLAN,
# whose spares go in after placement, in a session of their own.
define lane_flow
$(2)_ENV = DESIGN=$(1) RESULTS=$($(2)) SDC_FILE=$(SDC_LANE) MACROS='$(MACROS_LANE)' $($(2)_CLOCK) $($(2)_SETTINGS)
$(2)_STAMP_TEXT := $(if $($(2)_SETTINGS),--text "$($(2)_SETTINGS)") $(if $($(2)_CLOCK),--text "$($(2)_CLOCK)")

# Synthesis
$(SYNTH_DIR)/$(1).stamp: FORCE $(if $($(2)_SOURCES),| $($(2)_SOURCES))
	@$$(STAMP) $$@ $(RTL_$(2)) $(SDC_LANE) $(SYNTH_SCRIPT) tools/tools.mk $(COMMON_TCL) \
	  --text "$(SYNTH_DONT_USE)" $(if $($(2)_CLOCK),--text "$($(2)_CLOCK)")

$($(2))/1_synth.v: $(SYNTH_DIR)/$(1).stamp
	mkdir -p $(SYNTH_DIR)/$(1) $($(2))
	$($(2)_CLOCK) $$(call run_synth,$(1),$(RTL_$(2)),$(SDC_LANE),$(MACROS_LANE),0,,$(SYNTH_DIR)/$(1),$$@)

# Floorplan, scan and placement
$(3): $(3)-gds $(3)-lef $(3)-views

$($(2))/2_floorplan.stamp: FORCE | $($(2))/1_synth.v
	@$$(STAMP) $$@ $($(2))/1_synth.v $(SDC_LANE) $(COMMON_TCL) $(or $($(2)_FLOORPLAN),flow/lane/floorplan.tcl) \
	  flow/lane/pins.tcl flow/lane/pdn.tcl flow/lane/scan_swap.tcl $$($(2)_FLOORPLAN_SCRIPTS) $$($(2)_STAMP_TEXT)

$($(2))/2_floorplan.odb: $($(2))/2_floorplan.stamp
	mkdir -p $($(2))/logs $($(2))/reports
	$$($(2)_ENV) $$(PNR) -log $($(2))/logs/2_floorplan.log $(or $($(2)_FLOORPLAN),flow/lane/floorplan.tcl)

$($(2))/3_1_scan.stamp: FORCE | $($(2))/2_floorplan.odb
	@$$(STAMP) $$@ $($(2))/2_floorplan.odb $(SDC_LANE) flow/lane/scan_stitch.tcl $$($(2)_STAMP_TEXT)

$($(2))/3_1_scan.odb: $($(2))/3_1_scan.stamp
	$$($(2)_ENV) $$(PNR) -log $($(2))/logs/3_1_scan.log flow/lane/scan_stitch.tcl

$($(2))/3_place.stamp: FORCE | $($(2))/3_1_scan.odb
	@$$(STAMP) $$@ $($(2))/3_1_scan.odb $(SDC_LANE) flow/lane/place.tcl $$($(2)_STAMP_TEXT)$(if $($(2)_SPARE_PLAN), flow/lane/spares.tcl $($(2)_SPARE_PLAN))

$($(2))/3_place.odb: $($(2))/3_place.stamp
	$$($(2)_ENV) $$(PNR) -log $($(2))/logs/3_place.log flow/lane/place.tcl
	$(if $($(2)_SPARE_PLAN),$$($(2)_ENV) LANE_SPARE_PLAN=$($(2)_SPARE_PLAN) $$(PNR) -log $($(2))/logs/3_2_spares.log flow/lane/spares.tcl)

$($(2))/3_place.v: $($(2))/3_place.odb

# Clock tree, repair at both corners, routing and fill
$($(2))/4_cts.stamp: FORCE | $($(2))/3_place.odb
	@$$(STAMP) $$@ $($(2))/3_place.odb $(SDC_LANE) $(COMMON_TCL) flow/lane/read_corners.tcl flow/lane/cts.tcl \
	  $$($(2)_STAMP_TEXT)

$($(2))/4_cts.odb: $($(2))/4_cts.stamp
	$$($(2)_ENV) $$(PNR) -log $($(2))/logs/4_cts.log flow/lane/cts.tcl

$($(2))/5_route.stamp: FORCE | $($(2))/4_cts.odb
	@$$(STAMP) $$@ $($(2))/4_cts.odb $(SDC_LANE) $(COMMON_TCL) flow/lane/read_corners.tcl flow/lane/route.tcl \
	  flow/lane/metal_fill.json $$($(2)_STAMP_TEXT)

$($(2))/final.odb: $($(2))/5_route.stamp
	$$($(2)_ENV) $$(PNR) -log $($(2))/logs/5_route.log flow/lane/route.tcl

$($(2))/final.def $($(2))/final.v $($(2))/final.spef: $($(2))/final.odb

# GDS and picture
$(3)-gds: $($(2))/final.gds $($(2))/final.png

$($(2))/6_merged.gds: $($(2))/final.odb flow/lane/gds.py
	$$(KLAYOUT) -zz -r flow/lane/gds.py -rd def_file=$($(2))/final.def -rd gds_file=$$@ \
	  -rd top_name=$(1) -rd macro_names='$(MACROS_LANE)' > $($(2))/logs/6_gds.log 2>&1 \
	  || { tail -20 $($(2))/logs/6_gds.log; exit 1; }

# Metal2 and Metal3 fill in the gaps that the router's fill leaves
$($(2))/final.gds: $($(2))/6_merged.gds flow/common/metal_fill.py
	python3 flow/common/metal_fill.py --input $$< --output $$@ --top $(1) --keep-out RM_IHPSG13 \
	  --jobs $$(THREADS) > $($(2))/logs/6_metal_fill.log 2>&1 || { tail -20 $($(2))/logs/6_metal_fill.log; exit 1; }

$($(2))/final.png: $($(2))/final.odb flow/lane/picture.tcl
	$$($(2)_ENV) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -threads $$(THREADS) -exit \
	  flow/lane/picture.tcl > $($(2))/logs/6_png.log 2>&1 || { tail -20 $($(2))/logs/6_png.log; exit 1; }

# Views for the chip, from the routed lane
$(3)-lef: $($(2))/views/$(1).lef

$($(2))/views/lef.stamp: FORCE | $($(2))/final.odb
	@$$(STAMP) $$@ $($(2))/final.odb flow/lane/write_lef.tcl

$($(2))/views/$(1).lef: $($(2))/views/lef.stamp
	$$($(2)_ENV) $$(PNR) -log $($(2))/logs/6_lef.log flow/lane/write_lef.tcl

$(2)_LIBS := $(foreach corner,$(LANE_CORNERS),$($(2))/views/$(1)_$(corner).lib)

$(3)-views: $$($(2)_LIBS)

$($(2))/views/lib.stamp: FORCE | $($(2))/final.odb
	@$$(STAMP) $$@ $($(2))/final.odb $($(2))/final.spef $(SDC_LANE) flow/lane/write_lib.tcl

$($(2))/views/$(1)_%.lib: $($(2))/views/lib.stamp
	$$($(2)_ENV) CORNER=$$* $$(PNR) -log $($(2))/logs/6_lib_$$*.log flow/lane/write_lib.tcl

# Sign-off, all checks; one whole run at a time on the machine
$(3)-signoff: $(3)-gds $(3)-lef $(3)-views $($(2)_SOURCES)
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_ARGS)
endef

$(eval $(call lane_flow,fbc_lane,LANE,lane))
$(eval $(call lane_flow,fbc_lane_lp,LANE_LP,lane-lp))

# Chip
# Its stage scripts and rules live in flow/chip/ and define top-place.
-include flow/chip/chip.mk

# The scripts of release 1.1's functional ECO on release 1.0
# (flow/eco/) run from release 1.8's commit.

# The three-lane part, release 1.16: release 1.5's function with the SPI
# access handshake, as release 1.12, built from its RTL through the chip's
# own stages. Release 1.5's series and model are made by
# flow/doune_fbc3_eco/sources.mk; the scripts of its metal-only ECO on
# release 1.4 (flow/doune_fbc3_eco/) run from release 1.8's commit.
-include flow/doune_fbc3/doune_fbc3.mk
-include flow/doune_fbc3_eco/sources.mk

# The four-lane part, release 1.14: release 1.8's function with the SPI
# access handshake, as release 1.10, built from its RTL through the chip's
# own stages
-include flow/doune_fbc4/doune_fbc4.mk
-include flow/doune_fbc4/cases.mk

# Release 1.15, the four-lane part's 133.3 MHz speed grade with its own lane
# and the SPI access handshake, as release 1.11
-include flow/doune_fbc4_133/doune_fbc4_133.mk
-include flow/doune_fbc4_133/restart_runs.mk

# The four-lane part's CLK limit runs, its late update cases and model test,
# and the late update runs on its routed netlist. The scripts of release
# 1.8's metal-only ECO on release 1.6 (flow/doune_fbc4_eco/) run from
# release 1.8's commit.
-include flow/doune_fbc4/limits.mk
-include flow/doune_fbc4/gatesim.mk

# 10 MHz profile derivative doune_fbc10 and its lane fbc_lane10
-include flow/doune_fbc10/sources.mk
-include $(filter-out flow/doune_fbc10/sources.mk,$(sort $(wildcard flow/doune_fbc10/*.mk)))

# Own checks beside sign-off
include scripts/checks.mk

# Restart count at four lanes
include scripts/restart.mk

# Global-route overflow of a routed chip by layer and place
include scripts/route_overflow.mk

# Workload power of a layout stage, before detailed routing
include flow/power.mk

ci-flow: lane-lef lane-views top-place

# Equivalence
# The checker refuses paths through links, so it runs in the real build folder.
EQUIV_ROOT = $(realpath $(BUILD))/equiv
TOP_LAST_NETLIST ?= $(TOP)/3_place.v
LANE_NETLIST ?= $(LANE)/1_synth.v
LANE_LP_NETLIST ?= $(LANE_LP)/1_synth.v
LIBS_TOP = $(shell tclsh flow/common/kit_libs.tcl slow '$(MACROS_TOP)' 1)
LIBS_LANE = $(shell tclsh flow/common/kit_libs.tcl slow '$(MACROS_LANE)' 0)

equiv: $(TOP_LAST_NETLIST)
	rm -rf $(EQUIV_ROOT)/doune_fbc
	mkdir -p $(EQUIV_ROOT)/doune_fbc
	$(call run_equiv,$(EQUIV_ROOT)/doune_fbc,doune_fbc,$(LIBS_TOP),$(RTL_TOP) --blackbox fbc_lane,,$(realpath $(TOP_LAST_NETLIST)),$(SYNTH_DIR)/doune_fbc/stages,CLK RX_CLK SCK,SCAN_EN=0 TEST_MODE=0)

# A lane, without its scan output: name, RTL, netlist
define lane_equiv
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)
	$(call run_equiv,$(EQUIV_ROOT)/$(1),$(1),$(LIBS_LANE),$(2),scan_out,$(realpath $(3)),$(SYNTH_DIR)/$(1)/stages,clk,scan_en=0)
endef

equiv-lane: $(LANE_NETLIST)
	$(call lane_equiv,fbc_lane,$(RTL_LANE),$(LANE_NETLIST))

equiv-lane-lp: $(LANE_LP_NETLIST)
	$(call lane_equiv,fbc_lane_lp,$(RTL_LANE_LP),$(LANE_LP_NETLIST))

clean:
	rm -rf $(foreach lane,$(LANE) $(LANE_LP),$(lane)/*.odb $(lane)/*.def $(lane)/*.v $(lane)/*.stamp $(lane)/*.gds \
	  $(lane)/*.spef $(lane)/*.png $(lane)/logs $(lane)/reports $(lane)/views) \
	  $(TOP)/1_synth.v $(SYNTH_DIR) $(BUILD)/equiv

FORCE:

# Sign-off of every level
# Every level is rebuilt from its sources to GDS: fbc_lane and release
# 1.17's doune_fbc, fbc_lane_lp and release 1.16's doune_fbc3, release 1.14's
# doune_fbc4, and release 1.15's fbc_lane_133 and doune_fbc4_133, each chip
# from its own RTL. The sign-off command runs at the three lanes and the four
# chips, each lane ahead of the chips that place it, and the own checks and
# floorplan checks follow on the four chips. Each step runs even after one
# has failed, so that every miss is seen at once.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
# The low-power lane's views are built first, since both parts that place
# it read them. The four parts then run side by side, each part's steps in
# order, with its log in build/signoff_PART.log. The four-lane part waits for
# the low-power lane's sign-off run before its own, because the chip's levels
# check reads that run. Release 1.7's speed grade builds its own lane and
# runs that lane's sign-off before the chip's. Its sources come first, since
# they also make doune_fbc4's model and slow workload bench, which the
# four-lane part reads only after its layout. The four-lane part's late
# update runs follow its sign-off run on its routed netlist, which the
# sign-off command's gate-level check leaves out as an extra bench.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS_RELEASED := top-sources lane-signoff chip-signoff own-checks check-floorplan
SIGNOFF_STEPS_FBC3 := lane-lp-signoff-marked fbc3-signoff own-checks-fbc3 check-floorplan-fbc3
SIGNOFF_STEPS_FBC4 := fbc4-final fbc4-sources lane-lp-signoff-wait fbc4-signoff fbc4-gatesim-late \
  own-checks-fbc4 check-floorplan-fbc4
SIGNOFF_STEPS_FBC4_133 := fbc4-133-sources lane-133 fbc4-133-final lane-133-signoff fbc4-133-signoff \
  own-checks-fbc4-133 check-floorplan-fbc4-133
SIGNOFF_PARTS := released fbc3 fbc4 fbc4_133
LANE_LP_SIGNOFF_DONE := $(BUILD)/signoff_lane_lp.done
.PHONY: signoff handoff readme-picture readme-picture-fbc3 readme-picture-fbc4 readme-picture-fbc4-133 \
  $(addprefix signoff-part-,$(SIGNOFF_PARTS))


signoff:
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff_*.status $(LANE_LP_SIGNOFF_DONE)
	@$(MAKE) --no-print-directory lane-lp-gds lane-lp-lef lane-lp-views > $(BUILD)/signoff_lane_lp_views.log 2>&1; \
	status=$$?; echo $$status > $(BUILD)/signoff_lane_lp_views.status; \
	[ $$status -eq 0 ] || echo "make signoff step lane-lp views failed" >> $(BUILD)/signoff_lane_lp_views.log
	@$(MAKE) --no-print-directory -j 4 $(addprefix signoff-part-,$(SIGNOFF_PARTS)); \
	status=0; \
	for part in lane_lp_views $(SIGNOFF_PARTS); do \
	  echo "make signoff: part $$part, log in $(BUILD)/signoff_$$part.log"; \
	  grep -E '^(SIGNOFF |make signoff step|floorplan check:|own checks)' $(BUILD)/signoff_$$part.log; \
	  [ "$$(cat $(BUILD)/signoff_$$part.status 2> /dev/null)" = 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: all levels and checks passed"; \
	else echo "make signoff: some steps failed, see above and signoff/pending"; fi; \
	exit $$status

# The low-power lane's sign-off run leaves its exit status where the
# four-lane part waits for it, for at most two hours.
.PHONY: lane-lp-signoff-marked lane-lp-signoff-wait
lane-lp-signoff-marked:
	$(MAKE) --no-print-directory lane-lp-signoff; status=$$?; echo $$status > $(LANE_LP_SIGNOFF_DONE); exit $$status

lane-lp-signoff-wait:
	@for second in $$(seq 0 10 7200); do [ -s $(LANE_LP_SIGNOFF_DONE) ] && break; sleep 10; done; \
	[ "$$(cat $(LANE_LP_SIGNOFF_DONE) 2> /dev/null)" = 0 ] \
	  || { echo "lane-lp-signoff-wait: no passing sign-off run of fbc_lane_lp"; exit 1; }

signoff-part-released: SIGNOFF_PART_STEPS = $(SIGNOFF_STEPS_RELEASED)
signoff-part-fbc3: SIGNOFF_PART_STEPS = $(SIGNOFF_STEPS_FBC3)
signoff-part-fbc4: SIGNOFF_PART_STEPS = $(SIGNOFF_STEPS_FBC4)
signoff-part-fbc4_133: SIGNOFF_PART_STEPS = $(SIGNOFF_STEPS_FBC4_133)
$(addprefix signoff-part-,$(SIGNOFF_PARTS)):
	@status=0; \
	for target in $(SIGNOFF_PART_STEPS); do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "make signoff step $$target failed"; }; \
	done > $(BUILD)/signoff_$(@:signoff-part-%=%).log 2>&1; \
	echo $$status > $(BUILD)/signoff_$(@:signoff-part-%=%).status

# Lane of each chip: doune_fbc3 places fbc_lane_lp since release 1.3, as
# doune_fbc4 does, the speed grade places its own fbc_lane_133, and
# doune_fbc places fbc_lane.
chip_lane = $(if $(filter doune_fbc4_133,$(1)),fbc_lane_133,$(if $(filter doune_fbc3 doune_fbc4,$(1)),$(FBC3_LANE),fbc_lane))

# Release
# The release bars on the build that make signoff left, at the releases'
# lane and chips. Release 1.14 is doune_fbc4 with fbc_lane_lp.
# RELEASE_CHIP=doune_fbc3 gives release 1.16 with the same lane,
# RELEASE_CHIP=doune_fbc release 1.17 with fbc_lane, and
# RELEASE_CHIP=doune_fbc4_133 release 1.15 with fbc_lane_133. Releases 1.0 to
# 1.13 are built from their release commits. The lane goes first,
# since the chips take the lane's passing run as the proof that its GDS is
# clean, and the chips then run side by side, each with its log in the build
# folder.
RELEASE_CHIP ?= doune_fbc4
RELEASE_LANE ?= $(call chip_lane,$(firstword $(RELEASE_CHIP)))
.PHONY: release
release:
	signoff run signoff/$(RELEASE_LANE).toml -j $(THREADS) --release
	@for chip in $(RELEASE_CHIP); do \
	  { signoff run signoff/$$chip.toml -j $(THREADS) --release > $(BUILD)/release_$$chip.log 2>&1; \
	    echo $$? > $(BUILD)/release_$$chip.status; } & \
	done; \
	wait; \
	status=0; \
	for chip in $(RELEASE_CHIP); do \
	  echo "signoff run signoff/$$chip.toml -j $(THREADS) --release"; cat $(BUILD)/release_$$chip.log; \
	  [ "$$(cat $(BUILD)/release_$$chip.status)" = 0 ] || status=1; \
	done; \
	exit $$status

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

# HANDOFF_CHIP=doune_fbc gives release 1.17's two-lane chip, doune_fbc3
# release 1.16's three-lane part, doune_fbc4 release 1.14's four-lane part
# and doune_fbc4_133 release 1.15's speed grade, each with the lane that it
# places.
HANDOFF_CHIP ?= doune_fbc
HANDOFF_TOP := $(BUILD)/$(HANDOFF_CHIP)
HANDOFF_CHIP_SIGNOFF := $(SIGNOFF_OUT_DIR)/$(HANDOFF_CHIP)
HANDOFF_LANE := $(call chip_lane,$(HANDOFF_CHIP))
HANDOFF_LANE_BUILD := $(BUILD)/$(HANDOFF_LANE)
HANDOFF_LANE_SIGNOFF := $(SIGNOFF_OUT_DIR)/$(HANDOFF_LANE)
HANDOFF_LANE_VIEWS := $(HANDOFF_LANE_BUILD)/views
HANDOFF_LANE_LIBS := $(foreach corner,$(LANE_CORNERS),$(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_$(corner).lib)

# Names and documents of each chip
# The two-lane chip is handed off under the name doune_fbc. The
# three-lane part's files and libraries are named doune_fbc3 so that they
# cannot be mistaken for theirs, and its pad list is checked against its own
# routed chip.
# The bus plan is not checked here, because its slack comes from the flat
# timing of the own checks, which hold it to the routed chip in make signoff.
ifeq ($(HANDOFF_CHIP),doune_fbc4_133)
HANDOFF_NAME := doune_fbc4_133
HANDOFF_DOCUMENTS := doc/pad_list_fbc4_133.rst doc/bus_plan_fbc4_133.rst
HANDOFF_PAD_CHECK = $(FBC4_133_CHECKS) PAD_LIST_DEF=$(HANDOFF_TOP)/final.def
HANDOFF_TIMING_RECORD ?= runs/handoff_timing_fbc4_133.rst
HANDOFF_TIMING_TITLE := Hand-off timing of doune_fbc4_133
HANDOFF_COMMAND := make handoff HANDOFF_CHIP=doune_fbc4_133
HANDOFF_CLOCK := $(FBC4_133_CLOCK)
else ifeq ($(HANDOFF_CHIP),doune_fbc4)
HANDOFF_NAME := doune_fbc4
HANDOFF_DOCUMENTS := doc/pad_list_fbc4.rst doc/bus_plan_fbc4.rst
HANDOFF_PAD_CHECK = $(FBC4_CHECKS) PAD_LIST_DEF=$(HANDOFF_TOP)/final.def
HANDOFF_TIMING_RECORD ?= runs/handoff_timing_fbc4.rst
HANDOFF_TIMING_TITLE := Hand-off timing of doune_fbc4
HANDOFF_COMMAND := make handoff HANDOFF_CHIP=doune_fbc4
else ifeq ($(HANDOFF_CHIP),doune_fbc3)
HANDOFF_NAME := doune_fbc3
HANDOFF_DOCUMENTS := doc/pad_list_fbc3.rst doc/bus_plan_fbc3.rst
HANDOFF_PAD_CHECK = $(FBC3_CHECKS) PAD_LIST_DEF=$(HANDOFF_TOP)/final.def
HANDOFF_TIMING_RECORD ?= runs/handoff_timing_fbc3.rst
HANDOFF_TIMING_TITLE := Hand-off timing of $(HANDOFF_CHIP)
HANDOFF_COMMAND := make handoff HANDOFF_CHIP=$(HANDOFF_CHIP)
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

# A speed grade's views and reports are written at its own CLK period.
HANDOFF_CLOCK ?=
CHIP_HANDOFF_ENV = DESIGN=doune_fbc HANDOFF_NAME=$(HANDOFF_NAME) RESULTS=$(HANDOFF_TOP) SDC_FILE=$(SDC_TOP) \
  MACROS='$(MACROS_TOP)' PADS=1 LANE_LEF=$(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE).lef HANDOFF=$(HANDOFF) $(HANDOFF_CLOCK)
LANE_HANDOFF_ENV = DESIGN=$(HANDOFF_LANE) RESULTS=$(HANDOFF_LANE_BUILD) SDC_FILE=$(SDC_LANE) MACROS='$(MACROS_LANE)' \
  HANDOFF_NAME=$(HANDOFF_LANE) HANDOFF=$(HANDOFF) $(HANDOFF_CLOCK)

# A sign-off run writes its parasitics long before its report, so the report
# is what shows that the run has finished.
HANDOFF_INPUTS = $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v \
  $(HANDOFF_LANE_BUILD)/final.gds $(HANDOFF_LANE_BUILD)/final.odb $(HANDOFF_LANE_BUILD)/final.v \
  $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE).lef $(HANDOFF_LANE_LIBS) \
  $(HANDOFF_CHIP_SIGNOFF)/report.json $(HANDOFF_LANE_SIGNOFF)/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHIP_SIGNOFF)/parasitics/$(corner).spef \
    $(HANDOFF_LANE_SIGNOFF)/parasitics/$(corner).spef)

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
	cp $(HANDOFF_LANE_BUILD)/final.gds $(HANDOFF)/gds/$(HANDOFF_LANE).gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/netlist/$(HANDOFF_NAME).v
	cp $(HANDOFF_LANE_BUILD)/final.v $(HANDOFF)/netlist/$(HANDOFF_LANE).v
	cp $(HANDOFF_TOP)/final.def $(HANDOFF)/$(HANDOFF_NAME).def
	cp $(HANDOFF_DOCUMENTS) $(HANDOFF)/
	cp $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE).lef $(HANDOFF)/lef/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_$${corner%%_*}.lib $(HANDOFF)/lib/$(HANDOFF_LANE)_$$corner.lib; \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/spef/$(HANDOFF_NAME)_$$corner.spef; \
	  cp $(HANDOFF_LANE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/spef/$(HANDOFF_LANE)_$$corner.spef; \
	done

# Chip abstract and timing models
	@$(call handoff_session,$(HANDOFF_NAME)_lef,$(CHIP_HANDOFF_ENV),flow/handoff_lef.tcl)
	@for corner in $(HANDOFF_CORNERS); do \
	  short=$${corner%%_*}; \
	  $(call handoff_session,$(HANDOFF_NAME)_lib_$$corner,$(CHIP_HANDOFF_ENV) CORNER=$$short CORNER_NAME=$$corner \
	    LANE_LIB=$(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_$$short.lib SPEF=$(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef,flow/handoff_lib.tcl); \
	  python3 scripts/handoff_pad_supply.py $(HANDOFF)/lib/$(HANDOFF_NAME)_$$corner.lib $(HANDOFF_PAD_LIBS) || exit 1; \
	done

# Constraints and timing of each mode
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,$(HANDOFF_LANE)_sdc_$$mode,$(LANE_HANDOFF_ENV) SIGNOFF_MODE=$$mode,flow/handoff.tcl); \
	  $(call handoff_session,$(HANDOFF_NAME)_sdc_$$mode,$(CHIP_HANDOFF_ENV) SIGNOFF_MODE=$$mode LANE_LIB=$(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_slow.lib,flow/handoff.tcl); \
	  for corner in $(HANDOFF_CORNERS); do \
	    short=$${corner%%_*}; \
	    $(call handoff_session,$(HANDOFF_LANE)_timing_$${mode}_$$corner,$(LANE_HANDOFF_ENV) SIGNOFF_MODE=$$mode CORNER=$$short \
	      SPEF=$(HANDOFF_LANE_SIGNOFF)/parasitics/$$corner.spef TIMING_OUT=$(HANDOFF)/timing/$(HANDOFF_LANE)_$${mode}_$$corner,flow/handoff_timing.tcl); \
	    $(call handoff_session,$(HANDOFF_NAME)_timing_$${mode}_$$corner,$(CHIP_HANDOFF_ENV) SIGNOFF_MODE=$$mode CORNER=$$short \
	      LANE_LIB=$(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_$$short.lib SPEF=$(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef \
	      TIMING_OUT=$(HANDOFF)/timing/$(HANDOFF_NAME)_$${mode}_$$corner,flow/handoff_timing.tcl); \
	  done; \
	done
	python3 scripts/handoff_timing.py --timing $(HANDOFF)/timing --signoff $(SIGNOFF_OUT_DIR) --chip $(HANDOFF_NAME) \
	  --chip-signoff $(HANDOFF_CHIP) --lane $(HANDOFF_LANE) --run '$(HANDOFF_RUN)' --output $(HANDOFF_TIMING_RECORD) \
	  --title '$(HANDOFF_TIMING_TITLE)' --command '$(HANDOFF_COMMAND)'
	@echo "handoff: views in $(HANDOFF)"; cd $(HANDOFF) && find . -type f ! -path './logs/*' | sort

# Pictures of the routed chips, from a finished build: the two-lane chip
# in doc/layout.png, the three-lane part's in doc/layout_fbc3.png and the
# four-lane part's, which the README shows, in doc/layout_fbc4.png
readme-picture: $(HANDOFF_TOP)/final.png
	cp $< doc/layout.png

readme-picture-fbc3: $(FBC3_BUILD)/final.png
	cp $< doc/layout_fbc3.png

readme-picture-fbc4: $(FBC4_BUILD)/final.png
	cp $< doc/layout_fbc4.png

# Release 1.7's speed grade
readme-picture-fbc4-133: $(FBC4_133_BUILD)/final.png
	cp $< doc/layout_fbc4_133.png
