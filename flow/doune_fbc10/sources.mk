# 10 MHz profile derivative doune_fbc10: patched sources, model and bench

FBC10_DIR ?= $(BUILD)/fbc10
FBC10_SRC := $(FBC10_DIR)/src
FBC10_MODEL := $(FBC10_DIR)/model

# Release 1.8's series with the derivative's own patches on top, and the SPI
# access handshake last. A patch that is not written yet is left out, so that
# each unit can land alone.
FBC10_RTL_PATCHES := $(wildcard $(addprefix doune_fbc10/,chip.patch lane.patch estimator.patch symsync.patch))
FBC10_PATCHES := $(FBC4_RELEASED_PATCHES) $(FBC4_GUARD_PATCHES) $(FBC10_RTL_PATCHES) \
  $(wildcard doune_fbc10/tb.patch) $(SPI_CROSSING_PATCHES)
FBC10_MODEL_PATCHES := $(FBC4_MODEL_PATCHES) $(wildcard doune_fbc10/model.patch)

.PHONY: fbc10-sources fbc10-model

fbc10-sources: $(FBC10_SRC)/sources.list $(FBC10_MODEL)/fbc_model.py

$(FBC10_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv) tb/fbc_tb.sv $(FBC10_PATCHES)

$(FBC10_SRC)/sources.list: $(FBC10_DIR)/sources.stamp
	rm -rf $(FBC10_SRC)
	mkdir -p $(FBC10_SRC)/rtl $(FBC10_SRC)/tb
	cp rtl/*.sv $(FBC10_SRC)/rtl/
	cp tb/fbc_tb.sv $(FBC10_SRC)/tb/
	for patch in $(FBC10_PATCHES); do \
	  patch -d $(FBC10_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(FBC10_SRC) && find rtl tb -type f | sort > sources.list

fbc10-model: $(FBC10_MODEL)/fbc_model.py

$(FBC10_DIR)/model.stamp: FORCE
	@$(STAMP) $@ $(wildcard model/*.py) $(FBC10_MODEL_PATCHES)

$(FBC10_MODEL)/fbc_model.py: $(FBC10_DIR)/model.stamp
	rm -rf $(FBC10_MODEL)
	mkdir -p $(FBC10_MODEL)/model
	cp model/*.py $(FBC10_MODEL)/model/
	for patch in $(FBC10_MODEL_PATCHES); do \
	  patch -d $(FBC10_MODEL) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	mv $(FBC10_MODEL)/model/*.py $(FBC10_MODEL)/
	rmdir $(FBC10_MODEL)/model
