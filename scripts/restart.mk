# Restart count at four lanes: the derivative's fbc_restart with the package at
# LANES = 4 must send 68 samples as zero, and the count before its fix must not

RESTART_DIR ?= $(BUILD)/restart
RESTART_BAD_DIR ?= $(BUILD)/restart_bad
RESTART_TB := tests/restart/restart_lanes4_tb.sv

.PHONY: restart-check restart-check-bad

# Sources of a folder at four lanes, from the given patches
define restart_sources
	$(MAKE) --no-print-directory fbc3-sources FBC3_DIR=$(1) FBC3_PATCHES="$(2)"
	sed 's/localparam int LANES = 3;/localparam int LANES = 4;/' $(1)/src/rtl/fbc_pkg.sv > $(1)/fbc_pkg.sv
	grep -q 'localparam int LANES = 4;' $(1)/fbc_pkg.sv
	cp $(1)/src/rtl/fbc_restart.sv $(1)/fbc_restart.sv
endef

restart-check:
	$(call restart_sources,$(RESTART_DIR),$(FBC3_PATCHES))
	$(call sim_rtl,restart_lanes4_tb,$(RESTART_DIR)/fbc_pkg.sv $(RESTART_DIR)/fbc_restart.sv $(RESTART_TB)) \
	  > $(RESTART_DIR)/sim.log 2>&1; status=$$?; grep 'RESTART' $(RESTART_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^RESTART PASS: 68 quiet samples' $(RESTART_DIR)/sim.log

# The six-bit count loads 68 as 4, so the bench must fail on exactly that.
restart-check-bad:
	$(call restart_sources,$(RESTART_BAD_DIR),$(filter-out doune_fbc3/restart.patch,$(FBC3_PATCHES)))
	$(call sim_rtl,restart_lanes4_tb,$(RESTART_BAD_DIR)/fbc_pkg.sv $(RESTART_BAD_DIR)/fbc_restart.sv $(RESTART_TB)) \
	  > $(RESTART_BAD_DIR)/sim.log 2>&1; status=$$?; grep 'RESTART' $(RESTART_BAD_DIR)/sim.log; \
	  [ $$status -ne 0 ] && grep -q 'RESTART FAIL: 4 quiet samples' $(RESTART_BAD_DIR)/sim.log
