# Global-route overflow of a routed chip, by layer and by place
# The route stage's own figures, against the capacity that the layer
# adjustments leave. A later route, such as an ECO's, names its own log and
# report.
ROUTE_OVERFLOW_BUILD ?= $(BUILD)/doune_fbc4_133
ROUTE_OVERFLOW_LOG ?= $(ROUTE_OVERFLOW_BUILD)/5_route.log
ROUTE_OVERFLOW_REPORT ?= $(ROUTE_OVERFLOW_BUILD)/5_route_congestion.rpt
ROUTE_OVERFLOW_DEF ?= $(ROUTE_OVERFLOW_BUILD)/final.def
ROUTE_OVERFLOW_LANE = $(shell grep -o -m 1 ' fbc_lane[a-z0-9_]* + ' $(ROUTE_OVERFLOW_DEF) 2>/dev/null | cut -d' ' -f2)
ROUTE_OVERFLOW_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [kit_lefs {$(MACROS_TOP)} 1]' | tclsh) \
  $(if $(ROUTE_OVERFLOW_LANE),$(BUILD)/$(ROUTE_OVERFLOW_LANE)/views/$(ROUTE_OVERFLOW_LANE).lef)

.PHONY: route-overflow
route-overflow:
	python3 scripts/route_overflow.py --log $(ROUTE_OVERFLOW_LOG) --congestion $(ROUTE_OVERFLOW_REPORT) \
	  --def $(ROUTE_OVERFLOW_DEF) $(foreach lef,$(ROUTE_OVERFLOW_LEFS),--lef $(lef))
