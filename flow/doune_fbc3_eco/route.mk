# Release 1.5's layout from the patched chip: routing on the ECO's layers, fill, views and GDS

ECO3_BUILD ?= $(BUILD)/doune_fbc3_eco
ECO3_START ?= $(FBC3_BUILD)
ECO3_PATCH ?= $(ECO3_BUILD)/2_patch
ECO3_LANE ?= $(FBC3_LANE)
ECO3_LANE_BUILD ?= $(BUILD)/$(ECO3_LANE)
ECO3_BASE_NAME ?= release 1.4

# Layers that the ECO may change. The router takes the metals of this list,
# which must follow each other in the stack, and the fill, the checks and
# the GDS splice take the whole list.
ECO3_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3

# Held nets that may be routed again on those layers, to make room at pins
# that the new wiring cannot reach otherwise: a file of net names, one a
# line, or empty for none. When the route fails, 3_1_route_blockers.txt
# lists the held nets beside its violations.
ECO3_RELEASE ?= flow/doune_fbc3_eco/released_nets.txt

ECO3_HOOKS ?= tools/eco3_hooks.tcl
ECO3_GDS_DIR = $(ECO3_BUILD)/3_6_gds
ECO3_FLOW := flow/doune_fbc3_eco
ECO3_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO3_LAYER_ARGS = --layers '$(ECO3_LAYERS)' --lef $(ECO3_TECH_LEF) $(if $(ECO3_RELEASE),--released $(ECO3_RELEASE))
ECO3_ROUTE_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(MACROS_TOP)} 1]' | tclsh) \
  $(ECO3_LANE_BUILD)/views/$(ECO3_LANE).lef

# The GDS rules of chip.mk run again in a second make in which they name the
# ECO's GDS folder. That make reads this file too and must not see these rules.
ifneq ($(CHIP_BUILD),$(ECO3_GDS_DIR))

ECO3_ENV = THREADS=$(THREADS) ECO3_BUILD=$(ECO3_BUILD) ECO3_LAYERS='$(ECO3_LAYERS)' CHIP_MACROS='$(MACROS_TOP)' \
  LANE_LEF=$(ECO3_LANE_BUILD)/views/$(ECO3_LANE).lef LANE_LIB=$(ECO3_LANE_BUILD)/views/$(ECO3_LANE)_slow.lib \
  CHIP_SDC=$(SDC_TOP) ECO3_HOOKS=$(ECO3_HOOKS) ECO3_NETS=$(ECO3_PATCH)_nets.txt ECO3_RELEASE=$(ECO3_RELEASE) \
  ECO3_BASE_NAME='$(ECO3_BASE_NAME)'

# stage: log name, script
define eco3_session
	$(ECO3_ENV) $(PNR) $(ECO3_FLOW)/$(2) > $(ECO3_BUILD)/$(1).log 2>&1 || { tail -20 $(ECO3_BUILD)/$(1).log; exit 1; }
endef

.PHONY: eco3-route eco3-gds eco3-final eco3-check-bad eco3-xor-bad
eco3-route: $(ECO3_BUILD)/final.odb
eco3-gds: $(ECO3_BUILD)/3_7_xor.rpt
eco3-final: eco3-route eco3-gds $(ECO3_BUILD)/final.png

# Routing of the touched nets
# New nets and nets on the ECO's layers alone that lost pins are routed
# anew. Every other touched net keeps its wiring, cut back where it lost
# pins and with a branch to its new pins. All other nets are held as fixed
# wiring in a scratch session read from the patched DEF, and only the
# touched nets' wiring is taken from it.
$(ECO3_BUILD)/3_1_route.stamp: FORCE
	@$(STAMP) $@ $(ECO3_START)/final.def $(ECO3_PATCH).def $(ECO3_PATCH)_nets.txt $(ECO3_FLOW)/route_plan.py \
	  $(ECO3_FLOW)/net_trim.py $(ECO3_FLOW)/def_text.py $(ECO3_FLOW)/route.tcl $(ECO3_RELEASE) --text "$(ECO3_LAYERS)"

$(ECO3_BUILD)/3_1_route.def: $(ECO3_BUILD)/3_1_route.stamp
	python3 $(ECO3_FLOW)/route_plan.py --base $(ECO3_START)/final.def --base-name '$(ECO3_BASE_NAME)' \
	  --patched $(ECO3_PATCH).def \
	  --nets $(ECO3_PATCH)_nets.txt --layers '$(ECO3_LAYERS)' $(foreach lef,$(ECO3_ROUTE_LEFS),--lef $(lef)) \
	  --plan $(ECO3_BUILD)/3_1_route_plan.txt --route-def $(ECO3_BUILD)/3_1_route_in.def \
	  --trimmed $(ECO3_BUILD)/3_1_route_trimmed.txt $(if $(ECO3_RELEASE),--release $(ECO3_RELEASE))
	$(call eco3_session,3_1_route,route.tcl)
	grep -E '^(branch of|held nets|first pass|nets routed)' $(ECO3_BUILD)/3_1_route.log

$(ECO3_BUILD)/3_2_splice.def: $(ECO3_BUILD)/3_1_route.def $(ECO3_FLOW)/splice_wiring.py
	python3 $(ECO3_FLOW)/splice_wiring.py --kept $(ECO3_BUILD)/3_1_route_in.def --patched $(ECO3_PATCH).def \
	  --routed $< --plan $(ECO3_BUILD)/3_1_route_plan.txt \
	  --branches $(ECO3_BUILD)/3_1_route_branches.txt --output $@

# Fill
# density_fill runs on the ECO's fill layers alone, and 1.4's fill is kept
# except around the changed wiring, where the new fill is taken.
$(ECO3_BUILD)/final.def: $(ECO3_BUILD)/3_2_splice.def $(ECO3_FLOW)/route_fill.tcl $(ECO3_FLOW)/fill_cut.py \
    flow/lane/metal_fill.json
	layers=$$(python3 $(ECO3_FLOW)/fill_cut.py rules --rules flow/lane/metal_fill.json --layers '$(ECO3_LAYERS)' \
	  --output $(ECO3_BUILD)/3_3_fill_rules.json) || exit 1; \
	if [ -z "$$layers" ]; then cp $< $@; exit 0; fi; \
	$(ECO3_ENV) ECO3_FILL_LAYERS="$$layers" $(PNR) $(ECO3_FLOW)/route_fill.tcl > $(ECO3_BUILD)/3_3_fill.log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/3_3_fill.log; exit 1; }; \
	python3 $(ECO3_FLOW)/fill_cut.py cut --spliced $< --base-name '$(ECO3_BASE_NAME)' \
	  --rules $(ECO3_BUILD)/3_3_fill_rules.json \
	  --new $(ECO3_BUILD)/3_3_fill_new.txt --old-shapes $(ECO3_BUILD)/3_1_route_old_shapes.txt \
	  --old-shapes $(ECO3_BUILD)/3_1_route_trimmed.txt --new-shapes $(ECO3_BUILD)/3_1_route_shapes.txt --output $@

# Held wiring against 1.4's DEF: every net that is not touched, the cells,
# pins, grid and fill outside the ECO's layers
$(ECO3_BUILD)/3_4_check.rpt: $(ECO3_BUILD)/final.def $(ECO3_FLOW)/check_held.py
	python3 $(ECO3_FLOW)/check_held.py --base $(ECO3_START)/final.def --base-name '$(ECO3_BASE_NAME)' \
	  --eco $< --nets $(ECO3_PATCH)_nets.txt $(ECO3_LAYER_ARGS) --report $@

# Database, netlist, rule and wiring checks, parasitics and timing
$(ECO3_BUILD)/final.odb: $(ECO3_BUILD)/final.def $(ECO3_BUILD)/3_4_check.rpt $(ECO3_FLOW)/route_final.tcl $(ECO3_HOOKS)
	$(call eco3_session,3_5_final,route_final.tcl)

$(ECO3_BUILD)/final.v $(ECO3_BUILD)/final.spef: $(ECO3_BUILD)/final.odb

# GDS
# The chip's own rules, from the merge to the metal fill, make a whole GDS
# of the ECO's DEF in a folder of its own. 1.4's GDS then takes the ECO's
# layers from it and keeps every other layer as it was. The routed database
# counts as made in the second make, so the steps after it are cleared first.
ECO3_GDS_STEPS = $(addprefix $(ECO3_GDS_DIR)/,6_merged.gds 6_sealed.gds 6_front.gds 6_kit_fill.gds final.gds)

$(ECO3_GDS_DIR)/final.gds: $(ECO3_BUILD)/final.odb flow/chip/gds.py flow/chip/fill.py flow/common/metal_fill.py
	mkdir -p $(ECO3_GDS_DIR)
	ln -sf ../final.def $(ECO3_GDS_DIR)/final.def
	ln -sf ../final.odb $(ECO3_GDS_DIR)/final.odb
	rm -f $(ECO3_GDS_STEPS)
	$(MAKE) --no-print-directory CHIP_BUILD=$(ECO3_GDS_DIR) CHIP_LANE=$(ECO3_LANE) CHIP_LANE_BUILD=$(ECO3_LANE_BUILD) \
	  -o $(ECO3_GDS_DIR)/final.odb $@

$(ECO3_BUILD)/final.gds: $(ECO3_GDS_DIR)/final.gds $(ECO3_START)/final.gds $(ECO3_FLOW)/splice_gds.py
	python3 $(ECO3_FLOW)/splice_gds.py --base $(ECO3_START)/final.gds --base-name '$(ECO3_BASE_NAME)' \
	  --new $< --layers '$(ECO3_LAYERS)' --output $@

$(ECO3_BUILD)/3_7_xor.rpt: $(ECO3_BUILD)/final.gds $(ECO3_FLOW)/check_gds.py
	python3 $(ECO3_FLOW)/check_gds.py --base $(ECO3_START)/final.gds --base-name '$(ECO3_BASE_NAME)' \
	  --eco $< --layers '$(ECO3_LAYERS)' --threads $(THREADS) --report $@

$(ECO3_BUILD)/final.png: $(ECO3_BUILD)/final.odb flow/chip/picture.tcl
	THREADS=$(THREADS) CHIP_MACROS='$(MACROS_TOP)' LANE_LEF=$(ECO3_LANE_BUILD)/views/$(ECO3_LANE).lef \
	  PICTURE_DEF=$(ECO3_BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.2 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/chip/picture.tcl > $(ECO3_BUILD)/3_8_picture.log 2>&1 \
	  || { tail -20 $(ECO3_BUILD)/3_8_picture.log; exit 1; }

# Bad cases of both checks
# A copy of the DEF with one held net's first wire moved by 0.48 um must
# fail the held-wiring check on that net, and a copy of the GDS with one
# Metal4 shape moved must fail the XOR on Metal4 alone.
eco3-check-bad: $(ECO3_BUILD)/3_4_check.rpt
	@net=$$(python3 $(ECO3_FLOW)/bad_cases.py def --input $(ECO3_BUILD)/final.def --nets $(ECO3_PATCH)_nets.txt \
	  --output $(ECO3_BUILD)/3_4_check_bad.def) || exit 1; \
	out=$$(python3 $(ECO3_FLOW)/check_held.py --base $(ECO3_START)/final.def --base-name '$(ECO3_BASE_NAME)' \
	  --eco $(ECO3_BUILD)/3_4_check_bad.def \
	  --nets $(ECO3_PATCH)_nets.txt $(ECO3_LAYER_ARGS) --report $(ECO3_BUILD)/3_4_check_bad.rpt); status=$$?; \
	echo "$$out"; [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL held net' <<< "$$out")" -eq 1 ] \
	  && grep -qF "FAIL held net $$net differs from $(ECO3_BASE_NAME)" <<< "$$out"

eco3-xor-bad: $(ECO3_BUILD)/3_7_xor.rpt
	@layer=$$(python3 $(ECO3_FLOW)/bad_cases.py gds --input $(ECO3_BUILD)/final.gds --layer 50/0 \
	  --output $(ECO3_BUILD)/3_7_xor_bad.gds) || exit 1; \
	out=$$(python3 $(ECO3_FLOW)/check_gds.py --base $(ECO3_START)/final.gds --base-name '$(ECO3_BASE_NAME)' \
	  --eco $(ECO3_BUILD)/3_7_xor_bad.gds \
	  --layers '$(ECO3_LAYERS)' --threads $(THREADS) --report $(ECO3_BUILD)/3_7_xor_bad.rpt); status=$$?; \
	echo "$$out"; [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL  ' <<< "$$out")" -eq 1 ] && grep -q "^FAIL    $$layer:" <<< "$$out"

endif
