# Workload power of a layout stage, before detailed routing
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
	  $(PNR) -log $(POWER_OUT:.rpt=.log) flow/power_estimate.tcl > /dev/null 2>&1 \
	  || { tail -5 $(POWER_OUT:.rpt=.log); exit 1; }
	@grep -A 11 '^ESTIMATE' $(POWER_OUT:.rpt=.log) | tee $(POWER_OUT)
	@grep -q '^Total ' $(POWER_OUT) || { echo "power-estimate: no total in the report"; exit 1; }
