# Chip stages of doune_fbc, from the synthesized netlist to global placement

CHIP_BUILD ?= build/doune_fbc
CHIP_NETLIST ?= $(CHIP_BUILD)/1_synth.v
CHIP_SDC ?= constraints/doune_fbc.sdc
CHIP_MACROS ?= $(MACROS_TOP)
CHIP_LANE ?= fbc_lane
CHIP_LANE_BUILD ?= build/$(CHIP_LANE)
LANE_VIEWS ?= $(CHIP_LANE_BUILD)/views
LANE_LEF ?= $(LANE_VIEWS)/$(CHIP_LANE).lef
LANE_LIB ?= $(LANE_VIEWS)/$(CHIP_LANE)_slow.lib
LANE_NETLIST ?= $(CHIP_LANE_BUILD)/1_synth.v
LANE_GDS ?= $(CHIP_LANE_BUILD)/final.gds
CHIP_MACRO_PLAN ?= flow/chip/arrange.tcl
CHIP_MACRO_SCRIPT ?= flow/chip/macros.tcl
CHIP_PIN_REGISTERS ?= 0
CHIP_TEST_HOLD ?= 0
CHIP_SRAM_CLOCK_LEAD ?=
CHIP_SRAM_CLOCK_DELAY ?= 0
CHIP_ROUTE_SETUP_MARGIN ?=
CHIP_ROUTE_SLEW_MARGIN ?=
CHIP_ROUTE_TEST_HOLD ?= 0
CHIP_ROUTE_LAYER_RC ?=
# doune_fbc keeps release 1.0's core, so that its die, pad ring and supply
# points stay where they were, and every other chip names its own.
CHIP_CORE_SIDE ?= 1398.60
CHIP_SPARE_PLAN ?=

# The clock tree starts from the spare stage where the chip has spares.
CHIP_CTS_IN := $(if $(CHIP_SPARE_PLAN),3_4_spares,3_3_place)
OPENROAD ?= openroad

# Netlist for the equivalence check, as placed and stitched
TOP_LAST_NETLIST ?= $(CHIP_BUILD)/3_3_place.v

CHIP_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(CHIP_MACROS)} 1]' | tclsh)
CHIP_SCRIPTS := flow/chip/load.tcl flow/chip/supplies.tcl flow/common/kit.tcl
CHIP_ENV = THREADS=$(THREADS) CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_NETLIST) \
  CHIP_SDC=$(CHIP_SDC) CHIP_MACROS='$(CHIP_MACROS)' CHIP_LANE=$(CHIP_LANE) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) \
  LANE_NETLIST=$(LANE_NETLIST) CHIP_MACRO_PLAN=$(CHIP_MACRO_PLAN) CHIP_PIN_REGISTERS=$(CHIP_PIN_REGISTERS) \
  CHIP_TEST_HOLD=$(CHIP_TEST_HOLD) CHIP_SRAM_CLOCK_LEAD='$(CHIP_SRAM_CLOCK_LEAD)' CHIP_SRAM_CLOCK_DELAY=$(CHIP_SRAM_CLOCK_DELAY) \
  CHIP_ROUTE_SETUP_MARGIN='$(CHIP_ROUTE_SETUP_MARGIN)' CHIP_ROUTE_SLEW_MARGIN='$(CHIP_ROUTE_SLEW_MARGIN)' \
  CHIP_ROUTE_TEST_HOLD=$(CHIP_ROUTE_TEST_HOLD) CHIP_ROUTE_LAYER_RC=$(CHIP_ROUTE_LAYER_RC) CHIP_SPARE_PLAN=$(CHIP_SPARE_PLAN)

# stage: name of the output, script, name of the input, and a script of the
# chip's own in place of flow/chip/SCRIPT.tcl
define chip_stage
	mkdir -p $(CHIP_BUILD)
	$(CHIP_ENV) $(if $(3),STAGE_IN=$(3)) $(PNR) $(or $(4),flow/chip/$(2).tcl) > $(CHIP_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(CHIP_BUILD)/$(1).log; exit 1; }
endef

.PHONY: top-place top-floorplan
top-floorplan: $(CHIP_BUILD)/2_4_pdn.odb
top-place: $(CHIP_BUILD)/3_3_place.odb $(CHIP_BUILD)/place.png $(CHIP_BUILD)/$(CHIP_CTS_IN).odb

# The core side is a setting, so a stamp of its text redoes the sizing when
# it changes.
$(CHIP_BUILD)/size.stamp: FORCE | $(CHIP_NETLIST)
	@mkdir -p $(CHIP_BUILD)
	@$(STAMP) $@ $(CHIP_NETLIST) $(LANE_NETLIST) flow/chip/size_core.py --text "$(CHIP_CORE_SIDE)"

$(CHIP_BUILD)/size.tcl: $(CHIP_BUILD)/size.stamp
	mkdir -p $(CHIP_BUILD)
	python3 flow/chip/size_core.py --chip $(CHIP_NETLIST) --lane $(LANE_NETLIST) --lane-master $(CHIP_LANE) \
	  $(foreach lef,$(CHIP_LEFS),--lef $(lef)) $(if $(CHIP_CORE_SIDE),--core-side $(CHIP_CORE_SIDE)) \
	  --tcl $@ --report $(CHIP_BUILD)/size.txt

$(CHIP_BUILD)/2_1_floorplan.odb: $(CHIP_BUILD)/size.tcl $(CHIP_SDC) $(CHIP_BUILD)/lane_views.stamp \
    flow/chip/floorplan.tcl $(CHIP_SCRIPTS)
	$(call chip_stage,2_1_floorplan,floorplan,)

$(CHIP_BUILD)/2_2_scan_swap.odb: $(CHIP_BUILD)/2_1_floorplan.odb flow/chip/scan_swap.tcl
	$(call chip_stage,2_2_scan_swap,scan_swap,2_1_floorplan)

# A chip whose memories differ from release 1.0's finds them by a script of
# its own.
$(CHIP_BUILD)/2_3_macros.odb: $(CHIP_BUILD)/2_2_scan_swap.odb $(CHIP_MACRO_SCRIPT) $(CHIP_MACRO_PLAN)
	$(call chip_stage,2_3_macros,macros,2_2_scan_swap,$(CHIP_MACRO_SCRIPT))

$(CHIP_BUILD)/2_4_pdn.odb: $(CHIP_BUILD)/2_3_macros.odb flow/chip/pdn.tcl
	$(call chip_stage,2_4_pdn,pdn,2_3_macros)

$(CHIP_BUILD)/3_1_place_first.odb: $(CHIP_BUILD)/2_4_pdn.odb flow/chip/place_first.tcl flow/chip/pin_registers.tcl
	$(call chip_stage,3_1_place_first,place_first,2_4_pdn)

$(CHIP_BUILD)/3_2_scan_stitch.odb: $(CHIP_BUILD)/3_1_place_first.odb flow/chip/scan_stitch.tcl
	$(call chip_stage,3_2_scan_stitch,scan_stitch,3_1_place_first)

$(CHIP_BUILD)/3_3_place.odb: $(CHIP_BUILD)/3_2_scan_stitch.odb flow/chip/place.tcl
	$(call chip_stage,3_3_place,place,3_2_scan_stitch)

$(CHIP_BUILD)/3_3_place.v: $(CHIP_BUILD)/3_3_place.odb

# Spare cells, where the chip has a plan for them, in clusters placed after
# the last global placement and legalized with the clock tree's cells
ifneq ($(CHIP_SPARE_PLAN),)
$(CHIP_BUILD)/3_4_spares.odb: $(CHIP_BUILD)/3_3_place.odb flow/chip/spares.tcl $(CHIP_SPARE_PLAN)
	$(call chip_stage,3_4_spares,spares,3_3_place)
endif

# The placer draws no picture, so the open tool reads the DEF.
$(CHIP_BUILD)/place.png: $(CHIP_BUILD)/3_3_place.odb flow/chip/picture.tcl
	$(CHIP_ENV) PICTURE_DEF=$(CHIP_BUILD)/3_3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/chip/picture.tcl \
	  > $(CHIP_BUILD)/place_png.log 2>&1 || { tail -20 $(CHIP_BUILD)/place_png.log; exit 1; }

# Clock trees to GDS
# Options that only the router takes live with the tools.
CHIP_HOOKS ?= tools/chip_hooks.tcl
CHIP_LATE_ENV = $(CHIP_ENV) CHIP_HOOKS=$(CHIP_HOOKS) CHIP_CORNERS='slow fast'

# The lane's views are read as they stand, through a stamp of their content,
# so that the chip's stages never start the lane's own rules.
$(CHIP_BUILD)/lane_views.stamp: FORCE
	@mkdir -p $(CHIP_BUILD)
	@$(STAMP) $@ $(LANE_LEF) $(LANE_VIEWS)/$(CHIP_LANE)_slow.lib $(LANE_VIEWS)/$(CHIP_LANE)_fast.lib

$(CHIP_BUILD)/lane_gds.stamp: FORCE
	@mkdir -p $(CHIP_BUILD)
	@$(STAMP) $@ $(LANE_GDS)

define chip_late_stage
	mkdir -p $(CHIP_BUILD)
	$(CHIP_LATE_ENV) STAGE_IN=$(3) $(PNR) flow/chip/$(2).tcl > $(CHIP_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(CHIP_BUILD)/$(1).log; exit 1; }
endef

.PHONY: top-cts top-route top-gds top-final chip-signoff
top-cts: $(CHIP_BUILD)/4_cts.odb
top-route: $(CHIP_BUILD)/final.odb
top-gds: $(CHIP_BUILD)/final.gds
top-final: $(CHIP_BUILD)/final.gds $(CHIP_BUILD)/final.png

$(CHIP_BUILD)/4_cts.odb: $(CHIP_BUILD)/$(CHIP_CTS_IN).odb flow/chip/cts.tcl flow/common/sram_clock.tcl $(CHIP_HOOKS) \
    $(CHIP_BUILD)/lane_views.stamp
	$(call chip_late_stage,4_cts,cts,$(CHIP_CTS_IN))

$(CHIP_BUILD)/final.odb: $(CHIP_BUILD)/4_cts.odb flow/chip/route.tcl flow/common/layers.tcl \
    flow/lane/metal_fill.json $(CHIP_ROUTE_LAYER_RC)
	$(call chip_late_stage,5_route,route,4_cts)


# GDS
# The DEF is merged with the kit's layouts and the lane's, and the kit's
# script adds the seal ring, as wide as the die.
KLAYOUT ?= klayout
KIT_KLAYOUT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 $(KLAYOUT) -n sg13g2 -zz

# The GDS and the picture depend on the database, which the route stage
# writes together with its DEF, so that make sees the DEF change.
$(CHIP_BUILD)/6_merged.gds: $(CHIP_BUILD)/final.odb flow/chip/gds.py $(CHIP_BUILD)/lane_views.stamp \
    $(CHIP_BUILD)/lane_gds.stamp
	$(KLAYOUT) -zz -r flow/chip/gds.py -rd def_file=$(CHIP_BUILD)/final.def -rd gds_file=$@ \
	  -rd lane_name=$(CHIP_LANE) -rd lane_lef=$(LANE_LEF) -rd lane_gds=$(LANE_GDS) -rd macro_names='$(CHIP_MACROS)' \
	  > $(CHIP_BUILD)/6_gds.log 2>&1 || { tail -20 $(CHIP_BUILD)/6_gds.log; exit 1; }

$(CHIP_BUILD)/6_sealed.gds: $(CHIP_BUILD)/6_merged.gds
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(CHIP_BUILD)/final.def); \
	$(KIT_KLAYOUT) -r $(KIT_KLAYOUT_SCRIPTS)/sealring.py -rd input=$< -rd width=$$die -rd height=$$die \
	  -rd output=$@ > $(CHIP_BUILD)/6_seal.log 2>&1 || { tail -20 $(CHIP_BUILD)/6_seal.log; exit 1; }

# Activ and GatPoly are filled by our own script, only where no cell is.
# The kit's script keeps them clear of drawn shapes but not of cell
# outlines, and takes over 20 minutes here. It then fills the metals alone.
$(CHIP_BUILD)/6_front.gds: $(CHIP_BUILD)/6_sealed.gds flow/chip/fill.py
	$(KLAYOUT) -zz -r flow/chip/fill.py -rd input_gds=$< -rd output_gds=$@ \
	  > $(CHIP_BUILD)/6_front.log 2>&1 || { tail -20 $(CHIP_BUILD)/6_front.log; exit 1; }

$(CHIP_BUILD)/6_kit_fill.gds: $(CHIP_BUILD)/6_front.gds
	$(KIT_KLAYOUT) -r $(KIT_KLAYOUT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	  > $(CHIP_BUILD)/6_fill.log 2>&1 || { tail -20 $(CHIP_BUILD)/6_fill.log; exit 1; }

# Metal2 and Metal3 fill in the gaps that both fills leave. The router's
# squares left an 800 um window over the west column at 24.7% on Metal2.
CHIP_FILL_KEEP_OUT = $(CHIP_LANE),RM_IHPSG13,sg13g2_IOPad,sg13g2_Corner,sg13g2_Filler,bondpad
$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/6_kit_fill.gds flow/common/metal_fill.py
	python3 flow/common/metal_fill.py --input $< --output $@ --top doune_fbc --inside-seal \
	  --keep-out $(CHIP_FILL_KEEP_OUT) --jobs $(THREADS) > $(CHIP_BUILD)/6_metal_fill.log 2>&1 \
	  || { tail -20 $(CHIP_BUILD)/6_metal_fill.log; exit 1; }

# Picture for the README, about 1,000 pixels across the die
$(CHIP_BUILD)/final.png: $(CHIP_BUILD)/final.odb flow/chip/picture.tcl
	$(CHIP_ENV) PICTURE_DEF=$(CHIP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.2 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/chip/picture.tcl \
	  > $(CHIP_BUILD)/final_png.log 2>&1 || { tail -20 $(CHIP_BUILD)/final_png.log; exit 1; }

# Whole sign-off of the chip. Only one whole run at a time fits the machine.
chip-signoff: top-final
	signoff run signoff/doune_fbc.toml -j $(THREADS) $(SIGNOFF_ARGS)
