# Workload power of a layout stage
# The activity comes from the level's last sign-off power check, or from the
# file that POWER_ACTIVITY names. A chip's figure leaves its lanes out, since
# their timing views carry no power; add each lane's own estimate to it.
# After the clock tree the estimate read 0.91 of the sign-off figure on
# release 1.2's fbc_lane and 0.90 on fbc_lane_lp. Activity from an earlier
# netlist leaves renamed and newly gated registers at that netlist's
# activity, so such an estimate cannot see a new clock gate.
POWER_LEVEL ?= fbc_lane_lp
POWER_STAGE ?= 3_place
POWER_ACTIVITY ?= $(BUILD)/signoff/$(POWER_LEVEL)/activity/activity.tcl
POWER_OUT := $(BUILD)/power/$(POWER_LEVEL)_$(POWER_STAGE).rpt

# A SAIF activity file needs the instance whose nets are read (POWER_SCOPE),
# and a routed stage may take extracted parasitics (POWER_SPEF).
POWER_SCOPE ?=
POWER_SPEF ?=

ifneq ($(filter doune_fbc%,$(POWER_LEVEL)),)
POWER_LANE ?= fbc_lane_lp
POWER_ENV = MACROS='$(MACROS_TOP)' PADS=1 SDC_FILE=$(SDC_TOP) \
  LANE_LEF=$(BUILD)/$(POWER_LANE)/views/$(POWER_LANE).lef LANE_LIB=$(BUILD)/$(POWER_LANE)/views/$(POWER_LANE)_typ.lib
else
POWER_ENV = MACROS='$(MACROS_LANE)' PADS=0 SDC_FILE=$(SDC_LANE)
endif

.PHONY: power-estimate
power-estimate:
	@[ -s $(POWER_ACTIVITY) ] || { echo "power-estimate: no activity in $(POWER_ACTIVITY)"; exit 1; }
	@[ -s $(BUILD)/$(POWER_LEVEL)/$(POWER_STAGE).odb ] || { echo "power-estimate: no $(BUILD)/$(POWER_LEVEL)/$(POWER_STAGE).odb"; exit 1; }
	mkdir -p $(dir $(POWER_OUT))
	$(POWER_ENV) STAGE_ODB=$(BUILD)/$(POWER_LEVEL)/$(POWER_STAGE).odb ACTIVITY=$(POWER_ACTIVITY) \
	  ACTIVITY_SCOPE='$(POWER_SCOPE)' SPEF=$(POWER_SPEF) $(PNR) -log $(POWER_OUT:.rpt=.log) flow/power_estimate.tcl > /dev/null 2>&1 \
	  || { tail -5 $(POWER_OUT:.rpt=.log); exit 1; }
	@grep -A 11 '^ESTIMATE' $(POWER_OUT:.rpt=.log) | tee $(POWER_OUT)
	@grep -q '^Total ' $(POWER_OUT) || { echo "power-estimate: no total in the report"; exit 1; }

# Each lane copy of a chip from its own activity
# Sign-off's chip figure counts the lane's own run, which samples lane 0, for
# every copy. Here each copy's nets come from a SAIF file of the chip's
# workload run with the lane's routed netlist in every copy, and the power is
# taken on the lane's routed layout with sign-off's typical parasitics.
# POWER_CHIP is a chip of designs/ built from patched sources, and the lane
# count comes from its package unless given. The lane and the CLK period are
# the chip's own, from its design file, so a speed grade runs the workload
# and times its lane at its own period.
POWER_CHIP ?= doune_fbc3
POWER_CHIP_DESIGN = designs/$(POWER_CHIP).json
POWER_CHIP_LANE ?= $(shell python3 -c "import json; print(*[m for m in json.load(open('$(POWER_CHIP_DESIGN)'))['macros'] if m.startswith('fbc_lane')])")
POWER_CHIP_PERIOD ?= $(shell python3 -c "import json; print(json.load(open('$(POWER_CHIP_DESIGN)'))['clocks'][0]['period_ns'])")
POWER_CHIP_RTL = $(shell python3 flow/rtl_files.py $(POWER_CHIP))
POWER_CHIP_SRC = $(patsubst %/rtl/doune_fbc.sv,%,$(filter %/rtl/doune_fbc.sv,$(POWER_CHIP_RTL)))
POWER_LANE_COUNT ?= $(shell sed -n 's/^ *localparam int LANES = \([0-9][0-9]*\);.*/\1/p' $(POWER_CHIP_SRC)/rtl/fbc_pkg.sv 2>/dev/null)
POWER_LANES_OUT ?= $(BUILD)/power/$(POWER_CHIP)
POWER_LANES_ACTIVITY ?= $(POWER_LANES_OUT)/workload_lanes.saif
POWER_CELL_MODELS = $(foreach file,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS_TOP),sg13g2_sram/verilog/$(macro).v),-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/$(file))

# The workload run of the chip's bench with the lane's routed netlist in
# every copy, its activity written for the core
.PHONY: power-lanes-activity
power-lanes-activity:
	@[ -n "$(POWER_CHIP_SRC)" ] || { echo "power-lanes-activity: no patched sources of $(POWER_CHIP) in designs/$(POWER_CHIP).json"; exit 1; }
	@[ -n "$(POWER_CHIP_LANE)" ] && [ -n "$(POWER_CHIP_PERIOD)" ] || { echo "power-lanes-activity: no lane or CLK period in $(POWER_CHIP_DESIGN)"; exit 1; }
	@[ -s $(BUILD)/$(POWER_CHIP_LANE)/final.v ] || { echo "power-lanes-activity: no routed $(POWER_CHIP_LANE)"; exit 1; }
	$(MAKE) --no-print-directory $(POWER_CHIP_SRC)/sources.list
	mkdir -p $(POWER_LANES_OUT)
	{ echo +define+FUNCTIONAL; \
	  for file in $(filter-out %/$(POWER_CHIP_LANE).sv,$(POWER_CHIP_RTL)) $(POWER_CHIP_SRC)/tb/fbc_tb.sv $(BUILD)/$(POWER_CHIP_LANE)/final.v; do \
	    echo $(CURDIR)/$$file; done; \
	  for model in $(POWER_CELL_MODELS); do echo $$model; done | paste -d' ' - -; } > $(POWER_LANES_OUT)/workload_lanes.f
	$(SIM) $(SIM_NETLIST_FLAGS) -f $(POWER_LANES_OUT)/workload_lanes.f --top fbc_tb --seed 1 +test=workload +period_ns=$(POWER_CHIP_PERIOD) \
	  $(call sim_activity,$(POWER_LANES_ACTIVITY),fbc_tb.dut.u_core) > $(POWER_LANES_OUT)/workload_lanes.log 2>&1 \
	  || { tail -5 $(POWER_LANES_OUT)/workload_lanes.log; exit 1; }
	grep -q 'BENCH PASS' $(POWER_LANES_OUT)/workload_lanes.log

.PHONY: power-lanes
power-lanes:
	@[ -s $(POWER_LANES_ACTIVITY) ] || { echo "power-lanes: no activity in $(POWER_LANES_ACTIVITY)"; exit 1; }
	@[ -n "$(POWER_LANE_COUNT)" ] || { echo "power-lanes: no lane count of $(POWER_CHIP)"; exit 1; }
	@[ -n "$(POWER_CHIP_LANE)" ] && [ -n "$(POWER_CHIP_PERIOD)" ] || { echo "power-lanes: no lane or CLK period in $(POWER_CHIP_DESIGN)"; exit 1; }
	@for lane in $$(seq 0 $$(($(POWER_LANE_COUNT) - 1))); do \
	  echo "lane $$lane"; \
	  $(MAKE) --no-print-directory power-estimate POWER_LEVEL=$(POWER_CHIP_LANE) POWER_STAGE=final \
	    CLK_PERIOD_NS=$(POWER_CHIP_PERIOD) \
	    POWER_ACTIVITY=$(POWER_LANES_ACTIVITY) POWER_SCOPE="u_core.g_lane[$$lane].u_lane" \
	    POWER_SPEF=$(BUILD)/signoff/$(POWER_CHIP_LANE)/parasitics/typ_1p20V_25C.spef \
	    POWER_OUT=$(POWER_LANES_OUT)/$(POWER_CHIP_LANE)_final_lane$$lane.rpt || exit 1; \
	done
