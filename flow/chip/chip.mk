# Chip stages of doune_fbc, from the synthesized netlist to global placement

CHIP_BUILD ?= build/doune_fbc
CHIP_NETLIST ?= $(CHIP_BUILD)/1_synth.v
CHIP_SDC ?= constraints/doune_fbc.sdc
CHIP_MACROS ?= $(MACROS_TOP)
LANE_VIEWS ?= build/fbc_lane/views
LANE_LEF ?= $(LANE_VIEWS)/fbc_lane.lef
LANE_LIB ?= $(LANE_VIEWS)/fbc_lane_slow.lib
LANE_NETLIST ?= build/fbc_lane/1_synth.v
OPENROAD ?= openroad

# Netlist for the equivalence check, as placed and stitched
TOP_LAST_NETLIST ?= $(CHIP_BUILD)/3_3_place.v

CHIP_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(CHIP_MACROS)} 1]' | tclsh)
CHIP_SCRIPTS := flow/chip/load.tcl flow/chip/supplies.tcl flow/common/kit.tcl
CHIP_ENV = THREADS=$(THREADS) CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_NETLIST) \
  CHIP_SDC=$(CHIP_SDC) CHIP_MACROS='$(CHIP_MACROS)' LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) \
  LANE_NETLIST=$(LANE_NETLIST)

# stage: name of the output, script, name of the input
define chip_stage
	mkdir -p $(CHIP_BUILD)
	$(CHIP_ENV) $(if $(3),STAGE_IN=$(3)) $(PNR) flow/chip/$(2).tcl > $(CHIP_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(CHIP_BUILD)/$(1).log; exit 1; }
endef

.PHONY: top-place top-floorplan
top-floorplan: $(CHIP_BUILD)/2_4_pdn.odb
top-place: $(CHIP_BUILD)/3_3_place.odb $(CHIP_BUILD)/place.png

$(CHIP_BUILD)/size.tcl: $(CHIP_NETLIST) $(LANE_NETLIST) flow/chip/size_core.py
	mkdir -p $(CHIP_BUILD)
	python3 flow/chip/size_core.py --chip $(CHIP_NETLIST) --lane $(LANE_NETLIST) \
	  $(foreach lef,$(CHIP_LEFS),--lef $(lef)) \
	  --tcl $@ --report $(CHIP_BUILD)/size.txt

$(CHIP_BUILD)/2_1_floorplan.odb: $(CHIP_BUILD)/size.tcl $(CHIP_SDC) $(LANE_LIB) \
    flow/chip/floorplan.tcl $(CHIP_SCRIPTS)
	$(call chip_stage,2_1_floorplan,floorplan,)

$(CHIP_BUILD)/2_2_scan_swap.odb: $(CHIP_BUILD)/2_1_floorplan.odb flow/chip/scan_swap.tcl
	$(call chip_stage,2_2_scan_swap,scan_swap,2_1_floorplan)

$(CHIP_BUILD)/2_3_macros.odb: $(CHIP_BUILD)/2_2_scan_swap.odb flow/chip/macros.tcl
	$(call chip_stage,2_3_macros,macros,2_2_scan_swap)

$(CHIP_BUILD)/2_4_pdn.odb: $(CHIP_BUILD)/2_3_macros.odb flow/chip/pdn.tcl
	$(call chip_stage,2_4_pdn,pdn,2_3_macros)

$(CHIP_BUILD)/3_1_place_first.odb: $(CHIP_BUILD)/2_4_pdn.odb flow/chip/place_first.tcl
	$(call chip_stage,3_1_place_first,place_first,2_4_pdn)

$(CHIP_BUILD)/3_2_scan_stitch.odb: $(CHIP_BUILD)/3_1_place_first.odb flow/chip/scan_stitch.tcl
	$(call chip_stage,3_2_scan_stitch,scan_stitch,3_1_place_first)

$(CHIP_BUILD)/3_3_place.odb: $(CHIP_BUILD)/3_2_scan_stitch.odb flow/chip/place.tcl
	$(call chip_stage,3_3_place,place,3_2_scan_stitch)

$(CHIP_BUILD)/3_3_place.v: $(CHIP_BUILD)/3_3_place.odb

# The placer draws no picture, so the open tool reads the DEF.
$(CHIP_BUILD)/place.png: $(CHIP_BUILD)/3_3_place.odb flow/chip/picture.tcl
	$(CHIP_ENV) PICTURE_DEF=$(CHIP_BUILD)/3_3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/chip/picture.tcl \
	  > $(CHIP_BUILD)/place_png.log 2>&1 || { tail -20 $(CHIP_BUILD)/place_png.log; exit 1; }
