# Release 1.8's layout from the patched chip: routing on the ECO's layers,
# fill, views and GDS, by the scripts of release 1.5

ECO4_BUILD ?= $(BUILD)/doune_fbc4_eco
ECO4_START ?= $(FBC4_BUILD)
ECO4_PATCH ?= $(ECO4_BUILD)/2_patch
ECO4_LANE ?= $(FBC4_LANE)
ECO4_LANE_BUILD ?= $(BUILD)/$(ECO4_LANE)
ECO4_BASE_NAME ?= release 1.6

ECO4_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3

# Held nets that may be routed again on the ECO's layers, a file of net
# names or empty for none
ECO4_RELEASE ?= $(wildcard flow/doune_fbc4_eco/released_nets.txt)

ECO4_GDS_DIR = $(ECO4_BUILD)/3_6_gds
ECO3_FLOW := flow/doune_fbc3_eco
ECO4_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO4_LAYER_ARGS = --layers '$(ECO4_LAYERS)' --lef $(ECO4_TECH_LEF) $(if $(ECO4_RELEASE),--released $(ECO4_RELEASE))
ECO4_ROUTE_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(MACROS_TOP)} 1]' | tclsh) \
  $(ECO4_LANE_BUILD)/views/$(ECO4_LANE).lef

# The GDS rules of chip.mk run again in a second make in which they name the
# ECO's GDS folder. That make reads this file too and must not see these rules.
ifneq ($(CHIP_BUILD),$(ECO4_GDS_DIR))

ECO4_ENV = THREADS=$(THREADS) ECO3_BUILD=$(ECO4_BUILD) ECO3_LAYERS='$(ECO4_LAYERS)' CHIP_MACROS='$(MACROS_TOP)' \
  LANE_LEF=$(ECO4_LANE_BUILD)/views/$(ECO4_LANE).lef LANE_LIB=$(ECO4_LANE_BUILD)/views/$(ECO4_LANE)_slow.lib \
  CHIP_SDC=$(SDC_TOP) ECO3_HOOKS=$(ECO3_HOOKS) ECO3_NETS=$(ECO4_PATCH)_nets.txt ECO3_RELEASE=$(ECO4_RELEASE) \
  ECO3_BASE_NAME='$(ECO4_BASE_NAME)'

# stage: log name, script
define eco4_session
	$(ECO4_ENV) $(PNR) $(ECO3_FLOW)/$(2) > $(ECO4_BUILD)/$(1).log 2>&1 || { tail -20 $(ECO4_BUILD)/$(1).log; exit 1; }
endef

.PHONY: eco4-route eco4-gds eco4-final eco4-check-bad eco4-xor-bad
eco4-route: $(ECO4_BUILD)/final.odb
eco4-gds: $(ECO4_BUILD)/3_7_xor.rpt
eco4-final: eco4-route eco4-gds $(ECO4_BUILD)/final.png

# Routing of the touched nets, every other net held
# A cut-back net loses a via that nothing reaches from below any more, even
# on the landing of a frozen via (--cut-vias): the Via2 that _17779_ kept
# over the D pin of u_regs.irq shorted the new wire to that pin.
$(ECO4_BUILD)/3_1_route.stamp: FORCE
	@$(STAMP) $@ $(ECO4_START)/final.def $(ECO4_PATCH).def $(ECO4_PATCH)_nets.txt $(ECO3_FLOW)/route_plan.py \
	  $(ECO3_FLOW)/net_trim.py $(ECO3_FLOW)/def_text.py $(ECO3_FLOW)/route.tcl $(ECO4_RELEASE) --text "$(ECO4_LAYERS)"

$(ECO4_BUILD)/3_1_route.def: $(ECO4_BUILD)/3_1_route.stamp
	python3 $(ECO3_FLOW)/route_plan.py --base $(ECO4_START)/final.def --base-name '$(ECO4_BASE_NAME)' \
	  --patched $(ECO4_PATCH).def \
	  --nets $(ECO4_PATCH)_nets.txt --layers '$(ECO4_LAYERS)' $(foreach lef,$(ECO4_ROUTE_LEFS),--lef $(lef)) \
	  --plan $(ECO4_BUILD)/3_1_route_plan.txt --route-def $(ECO4_BUILD)/3_1_route_in.def \
	  --trimmed $(ECO4_BUILD)/3_1_route_trimmed.txt $(if $(ECO4_RELEASE),--release $(ECO4_RELEASE)) --cut-vias
	$(call eco4_session,3_1_route,route.tcl)
	grep -E '^(branch of|held nets|first pass|nets routed)' $(ECO4_BUILD)/3_1_route.log

# The spliced wiring loses its dead ends on the ECO's layers, such as a
# via stack that the router dropped onto a branch's anchor.
$(ECO4_BUILD)/3_2_splice.def: $(ECO4_BUILD)/3_1_route.def $(ECO3_FLOW)/splice_wiring.py \
    flow/doune_fbc4_eco/clean_ends.py $(ECO3_FLOW)/net_trim.py
	python3 $(ECO3_FLOW)/splice_wiring.py --kept $(ECO4_BUILD)/3_1_route_in.def --patched $(ECO4_PATCH).def \
	  --routed $< --plan $(ECO4_BUILD)/3_1_route_plan.txt \
	  --branches $(ECO4_BUILD)/3_1_route_branches.txt --output $(ECO4_BUILD)/3_2_splice_joined.def
	python3 flow/doune_fbc4_eco/clean_ends.py --spliced $(ECO4_BUILD)/3_2_splice_joined.def \
	  --plan $(ECO4_BUILD)/3_1_route_plan.txt --layers '$(ECO4_LAYERS)' $(foreach lef,$(ECO4_ROUTE_LEFS),--lef $(lef)) \
	  --output $@

# Fill of the ECO's layers, 1.6's kept except around the changed wiring
$(ECO4_BUILD)/final.def: $(ECO4_BUILD)/3_2_splice.def $(ECO3_FLOW)/route_fill.tcl $(ECO3_FLOW)/fill_cut.py \
    flow/lane/metal_fill.json
	layers=$$(python3 $(ECO3_FLOW)/fill_cut.py rules --rules flow/lane/metal_fill.json --layers '$(ECO4_LAYERS)' \
	  --output $(ECO4_BUILD)/3_3_fill_rules.json) || exit 1; \
	if [ -z "$$layers" ]; then cp $< $@; exit 0; fi; \
	$(ECO4_ENV) ECO3_FILL_LAYERS="$$layers" $(PNR) $(ECO3_FLOW)/route_fill.tcl > $(ECO4_BUILD)/3_3_fill.log 2>&1 \
	  || { tail -20 $(ECO4_BUILD)/3_3_fill.log; exit 1; }; \
	python3 $(ECO3_FLOW)/fill_cut.py cut --spliced $< --base-name '$(ECO4_BASE_NAME)' \
	  --rules $(ECO4_BUILD)/3_3_fill_rules.json \
	  --new $(ECO4_BUILD)/3_3_fill_new.txt --old-shapes $(ECO4_BUILD)/3_1_route_old_shapes.txt \
	  --old-shapes $(ECO4_BUILD)/3_1_route_trimmed.txt --new-shapes $(ECO4_BUILD)/3_1_route_shapes.txt --output $@

# Held wiring against 1.6's DEF
$(ECO4_BUILD)/3_4_check.rpt: $(ECO4_BUILD)/final.def $(ECO3_FLOW)/check_held.py
	python3 $(ECO3_FLOW)/check_held.py --base $(ECO4_START)/final.def --base-name '$(ECO4_BASE_NAME)' \
	  --eco $< --nets $(ECO4_PATCH)_nets.txt $(ECO4_LAYER_ARGS) --report $@

# Database, netlist, rule and wiring checks, parasitics and timing
$(ECO4_BUILD)/final.odb: $(ECO4_BUILD)/final.def $(ECO4_BUILD)/3_4_check.rpt $(ECO3_FLOW)/route_final.tcl $(ECO3_HOOKS)
	$(call eco4_session,3_5_final,route_final.tcl)

$(ECO4_BUILD)/final.v $(ECO4_BUILD)/final.spef: $(ECO4_BUILD)/final.odb

# GDS
# A whole GDS of the ECO's DEF from the chip's own rules, in a folder of its
# own, then 1.6's GDS with the ECO's layers taken from it
ECO4_GDS_STEPS = $(addprefix $(ECO4_GDS_DIR)/,6_merged.gds 6_sealed.gds 6_front.gds 6_kit_fill.gds final.gds)

$(ECO4_GDS_DIR)/final.gds: $(ECO4_BUILD)/final.odb flow/chip/gds.py flow/chip/fill.py flow/common/metal_fill.py
	mkdir -p $(ECO4_GDS_DIR)
	ln -sf ../final.def $(ECO4_GDS_DIR)/final.def
	ln -sf ../final.odb $(ECO4_GDS_DIR)/final.odb
	rm -f $(ECO4_GDS_STEPS)
	$(MAKE) --no-print-directory CHIP_BUILD=$(ECO4_GDS_DIR) CHIP_LANE=$(ECO4_LANE) CHIP_LANE_BUILD=$(ECO4_LANE_BUILD) \
	  -o $(ECO4_GDS_DIR)/final.odb $@

$(ECO4_BUILD)/final.gds: $(ECO4_GDS_DIR)/final.gds $(ECO4_START)/final.gds $(ECO3_FLOW)/splice_gds.py
	python3 $(ECO3_FLOW)/splice_gds.py --base $(ECO4_START)/final.gds --base-name '$(ECO4_BASE_NAME)' \
	  --new $< --layers '$(ECO4_LAYERS)' --output $@

$(ECO4_BUILD)/3_7_xor.rpt: $(ECO4_BUILD)/final.gds $(ECO3_FLOW)/check_gds.py
	python3 $(ECO3_FLOW)/check_gds.py --base $(ECO4_START)/final.gds --base-name '$(ECO4_BASE_NAME)' \
	  --eco $< --layers '$(ECO4_LAYERS)' --threads $(THREADS) --report $@

$(ECO4_BUILD)/final.png: $(ECO4_BUILD)/final.odb flow/chip/picture.tcl
	THREADS=$(THREADS) CHIP_MACROS='$(MACROS_TOP)' LANE_LEF=$(ECO4_LANE_BUILD)/views/$(ECO4_LANE).lef \
	  PICTURE_DEF=$(ECO4_BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.2 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/chip/picture.tcl > $(ECO4_BUILD)/3_8_picture.log 2>&1 \
	  || { tail -20 $(ECO4_BUILD)/3_8_picture.log; exit 1; }

# Bad cases of both checks
# A copy of the DEF with one held net's first wire moved must fail the
# held-wiring check on that net alone, and a copy of the GDS with one Metal4
# shape moved must fail the XOR on Metal4 alone.
eco4-check-bad: $(ECO4_BUILD)/3_4_check.rpt
	@net=$$(python3 $(ECO3_FLOW)/bad_cases.py def --input $(ECO4_BUILD)/final.def --nets $(ECO4_PATCH)_nets.txt \
	  --output $(ECO4_BUILD)/3_4_check_bad.def) || exit 1; \
	out=$$(python3 $(ECO3_FLOW)/check_held.py --base $(ECO4_START)/final.def --base-name '$(ECO4_BASE_NAME)' \
	  --eco $(ECO4_BUILD)/3_4_check_bad.def \
	  --nets $(ECO4_PATCH)_nets.txt $(ECO4_LAYER_ARGS) --report $(ECO4_BUILD)/3_4_check_bad.rpt); status=$$?; \
	echo "$$out"; [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL held net' <<< "$$out")" -eq 1 ] \
	  && grep -qF "FAIL held net $$net differs from $(ECO4_BASE_NAME)" <<< "$$out"

eco4-xor-bad: $(ECO4_BUILD)/3_7_xor.rpt
	@layer=$$(python3 $(ECO3_FLOW)/bad_cases.py gds --input $(ECO4_BUILD)/final.gds --layer 50/0 \
	  --output $(ECO4_BUILD)/3_7_xor_bad.gds) || exit 1; \
	out=$$(python3 $(ECO3_FLOW)/check_gds.py --base $(ECO4_START)/final.gds --base-name '$(ECO4_BASE_NAME)' \
	  --eco $(ECO4_BUILD)/3_7_xor_bad.gds \
	  --layers '$(ECO4_LAYERS)' --threads $(THREADS) --report $(ECO4_BUILD)/3_7_xor_bad.rpt); status=$$?; \
	echo "$$out"; [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL  ' <<< "$$out")" -eq 1 ] && grep -q "^FAIL    $$layer:" <<< "$$out"

endif

# Sign-off of the ECO, and its picture from the routed DEF
.PHONY: eco4-signoff readme-picture-eco4
eco4-signoff: eco4-final eco4-sources
	signoff run signoff/doune_fbc4_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

readme-picture-eco4: $(ECO4_BUILD)/final.png
	cp $< doc/layout_fbc4_eco.png
